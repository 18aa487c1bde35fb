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

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
