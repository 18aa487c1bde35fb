#!/usr/bin/env bash
# Clock gate enable timing self-test
set -euo pipefail
cd "$(dirname "$0")/.."

work=${SIM_BUILD:-build/sim}/gate_slack_selftest
mkdir -p "$work"

# Add a false path to every gate's enable, which leaves it untimed
echo "selftest: running gate-slack with the gate enables under a false path"
cp constraints/bancroft_ras.func.sdc "$work/false_enable.sdc"
echo 'set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]' \
  >> "$work/false_enable.sdc"
if make --no-print-directory gate-slack GATE_SDC="$work/false_enable.sdc" GATE_REPORT="$work/false_enable.txt" \
  > "$work/false_enable.log" 2>&1; then
  echo "selftest: FAIL, gate-slack passed with the enables untimed"
  exit 1
fi
if ! grep -q "^gate_slack: FAIL: .* gate enables have no timed path" "$work/false_enable.txt"; then
  echo "selftest: FAIL, gate-slack failed without naming the untimed enables"
  tail -5 "$work/false_enable.txt"
  exit 1
fi
grep "^gate_slack: FAIL" "$work/false_enable.txt" | sed 's/^/  /'
echo "selftest: pass, untimed gate enables caught"
