#!/usr/bin/env bash
# Single-port property check
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-prove}
config=tests/formal/single_port_property.sby
copy=build/single_port/rtl
out=build/formal/single_port
mutation=tests/formal/release_ignores_row_loads.patch
case $mode in
  prove) name=single-port-property ;;
  selftest) name=single-port-property-selftest ;;
  *) echo "single-port-property: unknown mode $mode (prove or selftest)"; exit 1 ;;
esac

# Check the inputs
for file in "$config" tests/formal/single_port_property.sv tests/formal/sg13g2_slgcp_1.sv \
  tests/formal/RM_IHPSG13_1P_512x32_c2_bm_bist.sv "$copy/clock_gate.sv" "$copy/sram_1p_512x32.sv" \
  "$copy/mesh_ingress.sv" "$copy/lane_dispatch.sv"; do
  if [ ! -f "$file" ]; then
    echo "$name: FAIL, $file is missing"
    exit 1
  fi
done
if ! command -v sby > /dev/null; then
  echo "$name: FAIL, sby is not installed"
  exit 1
fi
mkdir -p "$out"

# Remove the dispatcher's wait for the row load pipeline before a release
if [ "$mode" = selftest ]; then
  rm -rf "$out/selftest_rtl"
  mkdir -p "$out/selftest_rtl"
  cp "$copy/lane_dispatch.sv" "$out/selftest_rtl/"
  if ! patch -s -p1 -d "$out/selftest_rtl" < "$mutation"; then
    echo "$name: FAIL, $mutation does not apply to $copy/lane_dispatch.sv"
    exit 1
  fi
  if cmp -s "$copy/lane_dispatch.sv" "$out/selftest_rtl/lane_dispatch.sv"; then
    echo "$name: FAIL, the mutation left lane_dispatch.sv unchanged"
    exit 1
  fi
  echo "$name: mesh_release no longer waits for row loads ($mutation)"
fi

# Run the prover
# The outer limit catches a prover that hangs past its own time-out.
engine=$(sed -n '/^\[engines\]/{n;p;}' "$config")
limit=$(sed -n 's/^timeout //p' "$config")
work=$out/$mode
log=$out/$mode.log
echo "$name: proving $copy with $engine, time-out $limit s, work in $work"
start=$(date +%s)
status=0
timeout $((limit + 100)) sby -f -d "$work" "$config" "$mode" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, the prover ran past $((limit + 100)) s"
  exit 1
fi

# Read the final status line and the status file
done_line=$(grep -E "\] DONE \([A-Z]+, rc=[0-9]+\)$" "$log" | tail -n 1 || true)
result=$(echo "$done_line" | sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*)$/\1/p')
recorded=$(cut -d ' ' -f 1 "$work/status" 2>/dev/null || true)
if [ -z "$result" ] || [ "$result" != "$recorded" ]; then
  echo "$name: FAIL, no final status after $seconds s (last line \"$(tail -n 1 "$log")\", status file" \
    "\"$recorded\"), see $log"
  exit 1
fi
echo "$name: prover exit code $status after $seconds s, ${done_line##*] }"
if [ "$result" != PASS ] && [ "$result" != FAIL ]; then
  echo "$name: FAIL, the prover gave $result, see $log"
  exit 1
fi

# List every assertion's status
table=$out/$mode.properties.csv
if ! sby --statusfmt csv "$work" > "$table" 2> /dev/null; then
  echo "$name: FAIL, no property statuses in $work"
  exit 1
fi
asserts=$(awk -F, '$7 == "ASSERT"' "$table" | wc -l)
proved=$(awk -F, '$7 == "ASSERT" && $8 == "PASS"' "$table" | wc -l)
failed=$(awk -F, '$7 == "ASSERT" && $8 == "FAIL"' "$table" | wc -l)
wrapper=$(awk -F, '$7 == "ASSERT" && $6 ~ /^sram_1p_512x32\.sv:/' "$table" | wc -l)
awk -F, -v name="$name" '$7 == "ASSERT" {
    place = $6
    sub(/:.*/, "", place)
    count[$8 " " place]++
  }
  END { for (key in count) print name ": " key " " count[key] }' "$table" | sort
if [ "$wrapper" -ne 2 ]; then
  echo "$name: FAIL, $wrapper of the $asserts assertions are the wrapper's, not one for each macro"
  exit 1
fi

if [ "$mode" = prove ]; then
  if [ "$result" != PASS ] || [ "$proved" -ne "$asserts" ]; then
    echo "$name: FAIL, $proved of $asserts assertions proved"
    awk -F, '$7 == "ASSERT" && $8 != "PASS" { print "  " $8 " " $6 " " $9 }' "$table"
    exit 1
  fi
  echo "$name: PASS, $proved of $asserts assertions proved unbounded, the one-port rule at both macros among them"
  exit 0
fi

# Expect counterexamples, one of them at the wrapper
if [ "$result" != FAIL ]; then
  echo "$name: FAIL, the mutated dispatcher gives $result, not a counterexample"
  exit 1
fi
caught=$(awk -F, '$7 == "ASSERT" && $8 == "FAIL" && $6 ~ /^sram_1p_512x32\.sv:/ { print $9 " " $10; exit }' "$table")
trace=${caught% *}
if [ -z "$caught" ] || [ ! -f "$trace" ]; then
  echo "$name: FAIL, $failed assertions fail but none at the wrapper with a trace"
  exit 1
fi
awk -F, -v name="$name" '$7 == "ASSERT" && $8 == "FAIL" { print name ": fails at " $6 ", step " $10 ", " $9 }' \
  "$table"
echo "$name: PASS, $failed of $asserts assertions fail, the one-port rule at step ${caught##* } ($trace)"
