#!/usr/bin/env bash
# Scan shift self-test
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base/6_final.v}
chains=${2:-build/bancroft_ras/reports/ihp-sg13g2/bancroft_ras/base/scan_chains.txt}
work=${SIM_BUILD:-build/sim}/scan_selftest
mkdir -p "$work"
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "selftest: $file is missing"
    exit 1
  fi
done

passed=0
failed=0

# Expect scan-sim to fail on a broken copy, with exactly the given chains failing in both checks
expect_caught() {
  local name=$1 broken=$2 expected=$3
  local folder="$work/$name" found_order found_shift
  echo "selftest: running scan-sim on $broken"
  if make --no-print-directory scan-sim SIM_NETLIST="$broken" SCAN_CHAINS="$chains" SCAN_DIR="$folder" \
    > "$folder.log" 2>&1; then
    echo "selftest: FAIL, scan-sim passed on $broken"
    failed=$((failed + 1))
    return
  fi
  found_order=$(sed -n 's/^check_scan_order: FAIL chain \([0-9]*\):.*/\1/p' "$folder/order.log" | tr '\n' ' ')
  found_shift=$(sed -n 's/^scan_shift_tb: FAIL chain \([0-9]*\):.*/\1/p' "$folder/sim.log" | tr '\n' ' ')
  grep -E "FAIL chain|first wrong bit" "$folder/order.log" "$folder/sim.log" | sed "s#^$folder/#  #" || true
  if [ "$found_order" = "$expected " ] && [ "$found_shift" = "$expected " ]; then
    echo "selftest: pass, $name caught on chains $expected"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL, $name expected chains $expected, order check found '$found_order', shift found '$found_shift'"
    failed=$((failed + 1))
  fi
}

# Tie the scan input of flop 500 of chain 3 low
python3 scripts/break_scan_chain.py "$netlist" --chains "$chains" --tie 3 500 --out "$work/tied.v"
expect_caught tied "$work/tied.v" "3"

# Swap scan_in[1] and scan_in[2], whose chains have the same length
python3 scripts/break_scan_chain.py "$netlist" --swap 1 2 --out "$work/swapped.v"
expect_caught swapped "$work/swapped.v" "1 2"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
