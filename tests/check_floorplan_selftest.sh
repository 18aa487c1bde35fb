#!/usr/bin/env bash
# Floorplan check self-test
set -euo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base/3_place.def}
work=${SELFTEST_DIR:-build/check_floorplan}
mkdir -p "$work"
if [ ! -f "$placed" ]; then
  echo "selftest: $placed is missing"
  exit 1
fi

passed=0
failed=0

# Run the check on one DEF and keep its report
run_check() {
  python3 scripts/check_floorplan.py "$1" > "$2" 2>&1 || true
  if ! grep -q "^check_floorplan: [0-9]* passed, .*[0-9]* failed" "$2"; then
    echo "selftest: the check did not finish on $1"
    cat "$2"
    exit 1
  fi
}

# Expect an item to pass on the placed design and fail on the mutated copy
expect_caught() {
  local item=$1 mutant=$2
  run_check "$mutant" "$mutant.log"
  if grep -q "^check_floorplan: pass $item:" "$work/placed.log" && grep -q "^check_floorplan: FAIL $item:" "$mutant.log"; then
    echo "selftest: pass, $item caught: $(grep "FAIL $item:" "$mutant.log" | cut -d: -f3-)"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL, $item not caught in $mutant"
    grep "$item:" "$work/placed.log" "$mutant.log" || true
    failed=$((failed + 1))
  fi
}

echo "selftest: checking $placed"
run_check "$placed" "$work/placed.log"
cat "$work/placed.log"

# Flip bank B4 from N to FS
echo "selftest: flipping B4"
sed -E '/^ *- gen_bank\\\[4\\\]\.u_tile_bank\.u_ram\.u_macro /s/\) N ;/) FS ;/' "$placed" > "$work/flipped.def"
expect_caught orientation "$work/flipped.def"

# Move bank B7, the nearest to the corridor, 20 um east into it
echo "selftest: moving B7 east"
awk '/^ *- gen_bank\\\[7\\\]\.u_tile_bank\.u_ram\.u_macro / { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 20000; break } } { print }' \
  "$placed" > "$work/moved.def"
expect_caught corridor "$work/moved.def"

# Take pix_tvalid to the west edge
echo "selftest: moving pix_tvalid west"
awk '/^ *- pix_tvalid / { pin = 1 } pin && /FIXED|PLACED/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = 500; break }; pin = 0 } { print }' \
  "$placed" > "$work/pin.def"
expect_caught pins "$work/pin.def"

# Move a lane register into the configuration ring's fence
echo "selftest: moving a lane register into the ring's fence"
awk '/^ *- gen_lane\\\[0\\\]\.u_span_lane\.group_pulse/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = 1700000; $(i + 2) = 1200000; break } } { print }' \
  "$placed" > "$work/stray.def"
expect_caught arm "$work/stray.def"

# Move a ring register into the core band
echo "selftest: moving a ring register into the core band"
awk '/^ *- u_config_ring\.active_q\\\[0\\\]/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = 1000000; $(i + 2) = 400000; break } } { print }' \
  "$placed" > "$work/escaped.def"
expect_caught arm "$work/escaped.def"

# Raise the outline's north edge until utilization is just under 49%, one point below the target
# Halos that the old edge clipped grow with the outline, so the height is corrected from each measurement.
raise_north() {
  python3 - "$placed" "$2" "$1" << 'END'
import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], round(float(sys.argv[3]) * 1000)
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
text = open(source).read()
die = re.search(r"^DIEAREA.*?;", text, re.M | re.S)
top = max(int(y) for _, y in point.findall(die.group(0)))
raised = point.sub(lambda m: f"( {m.group(1)} {int(m.group(2)) + shift if int(m.group(2)) == top else m.group(2)} )",
                   die.group(0))
open(target, "w").write(text[:die.start()] + raised + text[die.end():])
END
}
figures='s/^check_floorplan: [a-zA-Z]* utilization: \([0-9.]*\) mm2 of cells in \([0-9.]*\) mm2 left.* is \([0-9.]*\)%.*/\1 \2 \3/p'
read -r cells free percent <<< "$(sed -n "$figures" "$work/placed.log")" || true
if [ -z "${free:-}" ]; then
  echo "selftest: FAIL, no utilization figures in $work/placed.log"
  failed=$((failed + 1))
else
  width=$(sed -n 's/^DIEAREA.*( 0 \([0-9]*\) ) ( \([0-9]*\) \1 ).*/\2/p' "$placed" | awk '{ print $1 / 1000 }')
  shift_um=$(awk -v cells="$cells" -v free="$free" -v width="${width:-1000}" \
    'BEGIN { printf "%.3f", (cells / 0.4895 - free) * 1e6 / width }')
  reached=""
  for attempt in 1 2 3 4; do
    echo "selftest: raising the north edge by $shift_um um"
    raise_north "$shift_um" "$work/raised.def"
    run_check "$work/raised.def" "$work/raised.def.log"
    read -r _ raised_free reached <<< "$(sed -n "$figures" "$work/raised.def.log")" || true
    echo "selftest: utilization ${reached:-unread}%"
    [ -n "$reached" ] || break
    if awk -v value="$reached" 'BEGIN { exit !(value >= 48.0 && value < 49.0) }'; then
      break
    fi
    shift_um=$(awk -v shift="$shift_um" -v cells="$cells" -v free="$free" -v raised="$raised_free" \
      'BEGIN { printf "%.3f", shift * (cells / 0.4895 - free) / (raised - free) }')
  done
  if awk -v value="${reached:-0}" 'BEGIN { exit !(value >= 48.0 && value < 49.0) }'; then
    expect_caught utilization "$work/raised.def"
  else
    echo "selftest: FAIL, the raised outline gives ${reached:-no}%, not one point below the target"
    failed=$((failed + 1))
  fi
fi

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
