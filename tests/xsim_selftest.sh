#!/usr/bin/env bash
# Reset four-state simulation self-test
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/bancroft_ras/results/ihp-sg13g2/bancroft_ras/base/6_final.v}
work=${SIM_BUILD:-build/sim}/xsim_selftest
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
  echo "selftest: $netlist is missing"
  exit 1
fi

passed=0
failed=0

# Expect xsim to fail with the given resets left out, and exactly the given outputs to fail
expect_caught() {
  local name=$1 plusargs=$2 expected=$3
  local folder="$work/$name" found
  echo "selftest: running xsim with $plusargs"
  if make --no-print-directory xsim SIM_NETLIST="$netlist" XSIM_DIR="$folder" XSIM_PLUSARGS="$plusargs" \
    > "$folder.log" 2>&1; then
    echo "selftest: FAIL, xsim passed with $plusargs"
    failed=$((failed + 1))
    return
  fi
  found=$(sed -n 's/^reset_xsim_tb: FAIL \([a-z_]*\).*/\1/p' "$folder/sim.log" | tr '\n' ' ')
  grep "^reset_xsim_tb: FAIL" "$folder/sim.log" | sed 's/^/  /' || true
  if [ "$found" = "$expected " ]; then
    echo "selftest: pass, $name caught on $expected"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL, $name expected $expected, found '$found'"
    failed=$((failed + 1))
  fi
}

# Apply no reset at all
expect_caught no_reset "+core_reset_ns=0 +ring_reset_ns=0" \
  "trap_tready mesh_tready pix_tvalid pix_tlast ring_data_out pix_tdata ring_readback"

# Reset the core alone, so that the ring stays unknown
expect_caught no_ring_reset "+ring_reset_ns=0" "ring_data_out ring_readback"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
