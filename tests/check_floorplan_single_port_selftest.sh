#!/usr/bin/env bash
# Single-port floorplan check self-test
set -euo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/bancroft_ras_single_port/results/ihp-sg13g2/bancroft_ras/base/3_place.def}
record=${2:-${placed%%/results/*}/floorplan/floorplan.json}
work=${SELFTEST_DIR:-build/check_floorplan_single_port}
sram_lef=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lef
cell_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
mkdir -p "$work"
for file in "$placed" "$record" "$sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef" \
  "$sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" "$cell_lef"; do
  if [ ! -f "$file" ]; then
    echo "selftest: $file is missing"
    exit 1
  fi
done

passed=0
failed=0

# Run the check on one DEF against a record and keep its report
run_check() {
  python3 scripts/check_floorplan_single_port.py "$1" --floorplan "${3:-$record}" > "$2" 2>&1 || true
  if ! grep -q "^check_floorplan_single_port: [0-9]* passed, [0-9]* failed$" "$2"; then
    echo "selftest: the check did not finish on $1"
    cat "$2"
    exit 1
  fi
}

# List the items that a report fails, one a line or in a sentence
failing_items() {
  sed -n 's/^check_floorplan_single_port: FAIL \([a-z -]*\):.*/\1/p' "$1"
}
failing() {
  failing_items "$1" | paste -sd, - | sed 's/,/, /g'
}

# Expect an item to pass on the placed design and fail on the mutated copy, then drop the copy
expect_caught() {
  local item=$1 mutant=$2 plan=${3:-$record}
  if cmp -s "$placed" "$mutant"; then
    echo "selftest: FAIL, the mutation left $mutant unchanged"
    failed=$((failed + 1))
    return
  fi
  run_check "$mutant" "$mutant.log" "$plan"
  if grep -q "^check_floorplan_single_port: pass $item:" "$work/placed.log" \
    && grep -q "^check_floorplan_single_port: FAIL $item:" "$mutant.log"; then
    echo "selftest: pass, $item caught: $(grep "FAIL $item:" "$mutant.log" | cut -d: -f3- | sed "s/^ //")"
    echo "selftest: items failing on $(basename "$mutant"): $(failing "$mutant.log")"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL, $item not caught in $mutant"
    grep "$item:" "$work/placed.log" "$mutant.log" || true
    failed=$((failed + 1))
  fi
  rm -f "$mutant"
}

# Expect an item to be caught with every other item still passing
expect_only() {
  local item=$1 mutant=$2
  expect_caught "$@"
  others=$(failing_items "$mutant.log" | { grep -v -x "$item" || true; } | paste -sd, - | sed 's/,/, /g')
  if [ -n "$others" ]; then
    echo "selftest: FAIL, $(basename "$mutant") also fails $others"
    failed=$((failed + 1))
  fi
}

# Read a figure of a record by its keys and indices
record_value() {
  python3 -c "import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key)] if key.isdigit() else value[key]
print(value)" "$@"
}

echo "selftest: checking $placed"
run_check "$placed" "$work/placed.log"
cat "$work/placed.log"
if grep -q "^check_floorplan_single_port: FAIL" "$work/placed.log"; then
  echo "selftest: FAIL, the placed DEF fails $(failing "$work/placed.log")"
  failed=$((failed + 1))
else
  echo "selftest: pass, the placed DEF passes every item"
  passed=$((passed + 1))
fi

# Regenerate the record from the derivative's settings, which must give the layout's own record
# The raised outlines below come from the same generator, so a record that the settings no longer make would
# test a different floorplan.
generator_args=$(sed -n 's/^FLOORPLAN_ARGS = //p' flow/single_port.mk)
generate() {
  python3 flow/single_port_floorplan.py --macro-lef "$sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef" \
    "$sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" --cell-lef "$cell_lef" --out "$1" $generator_args "${@:2}" \
    > "$1.log" 2>&1
}
echo "selftest: regenerating the floorplan with $generator_args"
generate "$work/plan"
if ! python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1])) != json.load(open(sys.argv[2])))" \
  "$work/plan/floorplan.json" "$record"; then
  echo "selftest: FAIL, flow/single_port.mk's FLOORPLAN_ARGS do not make $record"
  exit 1
fi

# Raise everything above the core band by whole rows, to the outline that --area-scale makes
# Cells, pins, macros, rows, regions and blockages from the band's top edge up move with the arm, so that only
# the band grows and every other item stays as in the scaled record.
raise_upper() {
  python3 - "$1" "$2" "$3" "$4" << 'EOF'
import re
import sys

source, threshold, shift, target = sys.argv[1], round(float(sys.argv[2]) * 1000), round(float(sys.argv[3]) * 1000), \
    sys.argv[4]
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def move(match):
    x, y = int(match.group(1)), int(match.group(2))
    return f"( {x} {y + shift if y >= threshold else y} )"


def move_box(text):
    corners = point.findall(text)
    if len(corners) == 2 and int(corners[0][1]) >= threshold:
        return point.sub(lambda m: f"( {m.group(1)} {int(m.group(2)) + shift} )", text)
    return text


section = None
with open(target, "w") as out:
    for line in open(source):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if words[:1] == ["DIEAREA"]:
            line = point.sub(move, line)
        elif words[:1] == ["ROW"]:
            if int(words[4]) >= threshold:
                words[4] = str(int(words[4]) + shift)
                line = " ".join(words) + "\n"
        elif section in ("COMPONENTS", "PINS") and re.search(r"\+\s*(PLACED|FIXED)\s*\(", line):
            line = re.sub(r"((?:PLACED|FIXED)\s*)\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          lambda m: f"{m.group(1)}( {m.group(2)} "
                                    f"{int(m.group(3)) + shift if int(m.group(3)) >= threshold else m.group(3)} )",
                          line)
        elif section == "BLOCKAGES" and "RECT" in line:
            line = re.sub(r"RECT\s*\([^)]*\)\s*\([^)]*\)", lambda m: move_box(m.group(0)), line)
        elif section == "REGIONS" and words[:1] == ["-"]:
            line = move_box(line)
        out.write(line)
EOF
}

# Find how many rows take utilization one point below its band, and the area scale that gives them
pattern='s/^check_floorplan_single_port: pass utilization: \([0-9.]*\) mm2 of cells in \([0-9.]*\) mm2 left.*/\1 \2/p'
read -r cells free <<< "$(sed -n "$pattern" "$work/placed.log")" || true
if [ -z "${free:-}" ]; then
  echo "selftest: FAIL, no utilization figures in $work/placed.log"
  failed=$((failed + 1))
else
  inner_y=$(record_value "$record" notch_box 1)
  band_top=$(record_value "$record" band_top)
  die_width=$(record_value "$record" die_width)
  row=$(record_value "$record" site 1)
  rows=$(awk -v cells="$cells" -v free="$free" -v width="$die_width" -v row="$row" \
    'BEGIN { k = 0; while (cells / (free + k * width * row / 1e6) >= 0.49) k++; print k }')
  for step in $((rows - 1)) "$rows"; do
    [ "$step" -gt 0 ] || continue
    scale=$(awk -v inner="$inner_y" -v rows="$step" -v row="$row" \
      'BEGIN { printf "%.6f", (inner + (rows - 0.5) * row) / inner }')
    generate "$work/plan_$step" --area-scale "$scale"
    raised_y=$(record_value "$work/plan_$step/floorplan.json" notch_box 1)
    shift_um=$(awk -v old="$inner_y" -v new="$raised_y" 'BEGIN { printf "%.2f", new - old }')
    echo "selftest: raising the arm and the upper bank row by $shift_um um (--area-scale $scale)"
    raise_upper "$placed" "$band_top" "$shift_um" "$work/raised_$step.def"
    if [ "$step" -lt "$rows" ]; then
      # The last step that stays in the band must pass every item
      run_check "$work/raised_$step.def" "$work/raised_$step.def.log" "$work/plan_$step/floorplan.json"
      if grep -q "^check_floorplan_single_port: FAIL" "$work/raised_$step.def.log"; then
        echo "selftest: FAIL, the outline $shift_um um higher fails $(failing "$work/raised_$step.def.log")"
        grep "FAIL" "$work/raised_$step.def.log"
        failed=$((failed + 1))
      else
        echo "selftest: pass, the outline $shift_um um higher passes every item:" \
          "$(grep "utilization:" "$work/raised_$step.def.log" | sed 's/.* is \([0-9.]*%\).*/\1/')"
        passed=$((passed + 1))
      fi
      rm -f "$work/raised_$step.def"
      continue
    fi
    expect_only utilization "$work/raised_$step.def" "$work/plan_$step/floorplan.json"
    reached=$(sed -n 's/^check_floorplan_single_port: [a-zA-Z]* utilization: .* is \([0-9.]*\)%.*/\1/p' \
      "$work/raised_$step.def.log")
    if ! awk -v value="$reached" 'BEGIN { exit !(value >= 48.0 && value < 49.0) }'; then
      echo "selftest: FAIL, the raised outline gives ${reached:-no}%, not one point below the band"
      failed=$((failed + 1))
    fi
  done
fi

# Put mesh buffer M0 on the two-port master
echo "selftest: putting M0 on the two-port master"
sed -E '/^ *- u_mesh_ingress\.u_buffer0\.u_macro /s/RM_IHPSG13_1P_512x32_c2_bm_bist/RM_IHPSG13_2P_512x32_c2_bm_bist/' \
  "$placed" > "$work/mesh_two_port.def"
expect_caught masters "$work/mesh_two_port.def"

# Put queue macro T1 on the single-port master
echo "selftest: putting T1 on the single-port master"
sed -E '/^ *- u_trap_ingress\.u_queue_hi\.u_macro /s/RM_IHPSG13_2P_512x32_c2_bm_bist/RM_IHPSG13_1P_512x32_c2_bm_bist/' \
  "$placed" > "$work/queue_single_port.def"
expect_caught masters "$work/queue_single_port.def"

# Make the notch 1 um taller and then 1 um wider
echo "selftest: raising the top edge by 1 um"
awk '/^DIEAREA/ {
    top = ""
    for (i = 1; i <= NF; i++) if ($i == "(" && (top == "" || $(i + 2) + 0 > top)) top = $(i + 2) + 0
    for (i = 1; i <= NF; i++) if ($i == "(" && $(i + 2) + 0 == top) $(i + 2) = top + 1000
  } { print }' "$placed" > "$work/notch_taller.def"
expect_caught notch "$work/notch_taller.def"
echo "selftest: moving the notch's east edge 1 um east"
awk '/^DIEAREA/ {
    for (i = 1; i <= NF; i++) if ($i == "(") {
      if (low == "" || $(i + 1) + 0 < low) low = $(i + 1) + 0
      if (high == "" || $(i + 1) + 0 > high) high = $(i + 1) + 0
    }
    for (i = 1; i <= NF; i++) if ($i == "(" && $(i + 1) + 0 != low && $(i + 1) + 0 != high) $(i + 1) += 1000
  } { print }' "$placed" > "$work/notch_wider.def"
expect_caught notch "$work/notch_wider.def"

# Widen the notch by two sites, with a record that agrees, so that only its fixed size is wrong
# Stream pins and cells in the strip's first two sites move east with the notch's east edge.
site_width=$(record_value "$record" site 0)
wider=$(awk -v width="$(record_value "$record" notch_width)" -v site="$site_width" \
  'BEGIN { printf "%.2f", width + 2 * site }')
echo "selftest: widening the notch to $wider um, on the site grid and as recorded"
generate "$work/plan_wider" --notch-width "$wider"
python3 - "$placed" "$(record_value "$record" notch_box 2)" "$(record_value "$record" notch_box 1)" \
  "$(awk -v site="$site_width" 'BEGIN { print 2 * site }')" "$work/wider.def" << 'EOF'
import re
import sys

source, inner_x, inner_y, delta, target = sys.argv[1], *(round(float(v) * 1000) for v in sys.argv[2:5]), sys.argv[5]
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def widen(match):
    x, y = int(match.group(2)), int(match.group(3))
    if y >= inner_y and inner_x <= x < inner_x + delta:
        x += delta
    return f"{match.group(1)}( {x} {y} )"


section = None
with open(target, "w") as out:
    for line in open(source):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if words[:1] == ["DIEAREA"]:
            line = point.sub(lambda m: f"( {int(m.group(1)) + delta if int(m.group(1)) == inner_x else m.group(1)} "
                                       f"{m.group(2)} )", line)
        elif section and re.search(r"(PLACED|FIXED)\s*\(", line):
            line = re.sub(r"((?:PLACED|FIXED)\s*)\(\s*(-?\d+)\s+(-?\d+)\s*\)", widen, line)
        out.write(line)
EOF
expect_only notch "$work/wider.def" "$work/plan_wider/floorplan.json"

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
inner_dbu=$(awk '/^DIEAREA/ {
    for (i = 1; i <= NF; i++) if ($i == "(") {
      y = $(i + 2) + 0
      seen[y] = 1
      if (low == "" || y < low) low = y
      if (top == "" || y > top) top = y
    }
    for (y in seen) if (y + 0 != low && y + 0 != top) print y
    exit
  }' "$placed")
awk -v y="$((inner_dbu - 100))" '/^ *- trap_tvalid \+ NET / { pin = 1 }
  pin && /FIXED|PLACED/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = 600000; $(i + 2) = y; break }; pin = 0 }
  { print }' "$placed" > "$work/stream.def"
expect_caught pins "$work/stream.def"

# Swap mesh_tdata[0] and mesh_tdata[1] on the notch's east edge
echo "selftest: swapping mesh_tdata[0] and mesh_tdata[1]"
awk 'FNR == NR {
    if (/^ *- mesh_tdata\[[01]\] \+ NET /) pin = $2
    if (pin != "" && /FIXED|PLACED/) { for (i = 1; i <= NF; i++) if ($i == "(") y[pin] = $(i + 2); pin = "" }
    next
  }
  /^ *- mesh_tdata\[[01]\] \+ NET / { pin = ($2 == "mesh_tdata[0]") ? "mesh_tdata[1]" : "mesh_tdata[0]" }
  pin != "" && /FIXED|PLACED/ { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 2) = y[pin]; break }; pin = "" }
  { print }' "$placed" "$placed" > "$work/order.def"
expect_caught "pin order" "$work/order.def"

# Move one lane register into the middle of each box of the arm channel's keep-out
echo "selftest: moving a lane register into each box of the arm channel's keep-out"
spots=$(python3 -c "import json, sys
plan = json.load(open(sys.argv[1]))
step_x, step_y = (round(value * 1000) for value in plan['site'])
print(' '.join(f'{round((b[0] + b[2]) * 500 / step_x) * step_x},{round((b[1] + b[3]) * 500 / step_y) * step_y}'
               for b in plan['channel_keep_out']))" "$record")
boxes=$(wc -w <<< "$spots")
awk -v spots="$spots" 'BEGIN { count = split(spots, spot, " ") }
  next_spot < count && $1 == "-" && index($2, "gen_lane") == 1 && index($2, "u_warp_lane") && index($2, "DFF") {
    split(spot[next_spot + 1], xy, ",")
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = xy[1]; $(i + 2) = xy[2]; break }
    next_spot++
  } { print }' "$placed" > "$work/keep_out.def"
expect_caught keep-out "$work/keep_out.def"
if ! grep -q "FAIL keep-out: $boxes placed cells in the $boxes boxes" "$work/keep_out.def.log"; then
  echo "selftest: FAIL, the check does not find one cell in each of the $boxes keep-out boxes"
  failed=$((failed + 1))
fi

# Drop the last keep-out box's blockage from the DEF
echo "selftest: dropping the blockage of the last keep-out box"
last=$(python3 -c "import json, sys; b = json.load(open(sys.argv[1]))['channel_keep_out'][-1]; \
print(' '.join(str(round(v * 1000)) for v in b))" "$record")
read -r x0 y0 x1 y1 <<< "$last"
grep -v -E "^ *- PLACEMENT RECT \( $x0 $y0 \) \( $x1 $y1 \) ;" "$placed" > "$work/unblocked.def" || true
expect_caught keep-out "$work/unblocked.def"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
