#!/usr/bin/env bash
# Northwest floorplan check self-test
set -euo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/bancroft_ras_northwest/results/ihp-sg13g2/bancroft_ras/base/3_place.def}
record=${2:-${placed%%/results/*}/floorplan/floorplan.json}
work=${SELFTEST_DIR:-build/check_floorplan_northwest}
mkdir -p "$work"
for file in "$placed" "$record"; do
  if [ ! -f "$file" ]; then
    echo "selftest: $file is missing"
    exit 1
  fi
done

passed=0
failed=0

# Run the check on one DEF and keep its report
run_check() {
  python3 scripts/check_floorplan_northwest.py "$1" --floorplan "$record" > "$2" 2>&1 || true
  if ! grep -q "^check_floorplan_northwest: [0-9]* passed, [0-9]* failed$" "$2"; then
    echo "selftest: the check did not finish on $1"
    cat "$2"
    exit 1
  fi
}

# Expect an item to pass on the placed design and fail on the mutated copy
expect_caught() {
  local item=$1 mutant=$2
  if cmp -s "$placed" "$mutant"; then
    echo "selftest: FAIL, the mutation left $mutant unchanged"
    failed=$((failed + 1))
    return
  fi
  run_check "$mutant" "$mutant.log"
  if grep -q "^check_floorplan_northwest: pass $item:" "$work/placed.log" \
    && grep -q "^check_floorplan_northwest: FAIL $item:" "$mutant.log"; then
    echo "selftest: pass, $item caught: $(grep "FAIL $item:" "$mutant.log" | cut -d: -f3- | sed "s/^ //")"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL, $item not caught in $mutant"
    grep "$item:" "$work/placed.log" "$mutant.log" || true
    failed=$((failed + 1))
  fi
}

# Read the cell and free areas in mm2 from a report's utilization line
areas() {
  sed -n 's/^check_floorplan_northwest: [a-zA-Z]* utilization: \([0-9.]*\) mm2 of cells in \([0-9.]*\) mm2 .*/\1 \2/p' \
    "$1"
}

# Raise the top edge of the DIEAREA by a distance in um
raise_top() {
  awk -v raise="$2" '/^DIEAREA/ {
      top = ""
      for (i = 1; i <= NF; i++) if ($i == "(" && (top == "" || $(i + 2) + 0 > top)) top = $(i + 2) + 0
      for (i = 1; i <= NF; i++) if ($i == "(" && $(i + 2) + 0 == top) $(i + 2) = top + int(raise * 1000 + 0.5)
    } { print }' "$1" > "$3"
}

echo "selftest: checking $placed"
run_check "$placed" "$work/placed.log"
cat "$work/placed.log"
if grep -q "^check_floorplan_northwest: FAIL" "$work/placed.log"; then
  echo "selftest: FAIL, the placed DEF fails $(grep -c "^check_floorplan_northwest: FAIL" "$work/placed.log") items"
  failed=$((failed + 1))
else
  echo "selftest: pass, the placed DEF passes every item"
  passed=$((passed + 1))
fi

# Find the arm's width and the inner corner's height from the DIEAREA
arm_width=$(awk '/^DIEAREA/ {
    for (i = 1; i <= NF; i++) if ($i == "(") {
      if (top == "" || $(i + 2) + 0 > top) top = $(i + 2) + 0
      if (right == "" || $(i + 1) + 0 > right) right = $(i + 1) + 0
    }
    for (i = 1; i <= NF; i++) if ($i == "(" && $(i + 2) + 0 == top) {
      if (left == "" || $(i + 1) + 0 < left) left = $(i + 1) + 0
    }
    printf "%.3f\n", (right - left) / 1000
    exit
  }' "$placed")
inner_y=$(awk '/^DIEAREA/ {
    for (i = 1; i <= NF; i++) if ($i == "(") {
      y = $(i + 2) + 0
      seen[y] = 1
      if (low == "" || y < low) low = y
      if (top == "" || y > top) top = y
    }
    for (y in seen) if (y + 0 != low && y + 0 != top) print y
    exit
  }' "$placed")
if [ -z "$inner_y" ] || [ "$arm_width" = "0.000" ]; then
  echo "selftest: FAIL, no northwest notch in the DIEAREA of $placed"
  exit 1
fi
echo "selftest: arm ${arm_width} um wide, inner corner at y $((inner_y / 1000)).$(printf %03d $((inner_y % 1000))) um"

# Raise the arm's top edge until utilization is one point below the band
# The first step gives the M0 and T0 halos their full height above the macros, so the second is exact.
target=0.489
read -r cells free <<< "$(areas "$work/placed.log")" || true
if [ -z "${free:-}" ]; then
  echo "selftest: FAIL, no utilization figures in $work/placed.log"
  failed=$((failed + 1))
else
  raise=$(awk -v cells="$cells" -v free="$free" -v width="$arm_width" -v target="$target" \
    'BEGIN { printf "%.3f", (cells / target - free) * 1e6 / width }')
  raise_top "$placed" "$raise" "$work/raised_first.def"
  run_check "$work/raised_first.def" "$work/raised_first.def.log"
  read -r _ free_first <<< "$(areas "$work/raised_first.def.log")"
  raise=$(awk -v raise="$raise" -v cells="$cells" -v free="$free_first" -v width="$arm_width" -v target="$target" \
    'BEGIN { printf "%.3f", raise + (cells / target - free) * 1e6 / width }')
  echo "selftest: raising the arm's top edge by $raise um"
  raise_top "$placed" "$raise" "$work/raised.def"
  expect_caught utilization "$work/raised.def"
  reached=$(sed -n 's/^check_floorplan_northwest: [a-zA-Z]* utilization: .* is \([0-9.]*\)%.*/\1/p' \
    "$work/raised.def.log")
  if ! awk -v value="$reached" 'BEGIN { exit !(value >= 48.8 && value < 49.0) }'; then
    echo "selftest: FAIL, the raised outline gives ${reached:-no}% utilization, not one point below the band"
    failed=$((failed + 1))
  fi
fi

# Flip bank B4 from N to FS
echo "selftest: flipping B4"
sed -E '/^ *- gen_bank\\\[4\\\]\.u_tile_bank\.u_ram\.u_macro /s/\) N ;/) FS ;/' "$placed" > "$work/flipped.def"
expect_caught orientation "$work/flipped.def"

# Take pix_tvalid to the west edge
echo "selftest: moving pix_tvalid west"
awk '/^ *- pix_tvalid \+ NET / { pin = 1 }
  pin && /FIXED|PLACED/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = 500; break }; pin = 0 } { print }' \
  "$placed" > "$work/pixel.def"
expect_caught pins "$work/pixel.def"

# Take trap_tvalid to the notch's bottom edge, its box just under the edge
echo "selftest: moving trap_tvalid onto the notch's bottom edge"
awk -v y="$((inner_y - 100))" '/^ *- trap_tvalid \+ NET / { pin = 1 }
  pin && /FIXED|PLACED/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = 600000; $(i + 2) = y; break }; pin = 0 }
  { print }' "$placed" > "$work/stream.def"
expect_caught pins "$work/stream.def"

# Move a lane register into the middle of the arm's channel
echo "selftest: moving a lane register into the arm channel's keep-out"
keep_out=$(python3 -c "import json, sys; box = json.load(open(sys.argv[1]))['channel_keep_out'][0]; \
print(round((box[0] + 100) * 1000), round((box[1] + box[3]) / 2 * 1000))" "$record")
read -r keep_x keep_y <<< "$keep_out"
awk -v x="$keep_x" -v y="$keep_y" '!done && $1 == "-" && index($2, "gen_lane") == 1 && index($2, "u_warp_lane") \
  && index($2, "DFF") { line = 1 }
  line && /PLACED/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = x; $(i + 2) = y; break }; line = 0; done = 1 }
  { print }' "$placed" > "$work/keep_out.def"
expect_caught keep-out "$work/keep_out.def"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
