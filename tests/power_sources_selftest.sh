#!/usr/bin/env bash
# Power sources check self-test: the committed file passes, and copies with one feed point moved or
# dropped fail
set -euo pipefail
cd "$(dirname "$0")/.."

work=${SELFTEST_DIR:-build/power_sources_selftest}
mkdir -p "$work"
passed=0
failed=0

# Expect the check to give the named result on one file
expect() {
  local want=$1 file=$2 log=$3
  if make --no-print-directory power-sources-check POWER_TOML="$file" POWER_CHECK_DIR="$work/check" > "$log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if ! grep -q "^power-sources: \(pass\|FAIL\)" "$log"; then
    echo "selftest: the check did not finish on $file"
    cat "$log"
    exit 1
  fi
  if [ "$got" = "$want" ]; then
    echo "selftest: pass, $file gives $got: $(grep '^power-sources: ' "$log" | cut -d, -f2-)"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL, $file gives $got, expected $want"
    cat "$log"
    failed=$((failed + 1))
  fi
}

expect pass signoff/bancroft_ras.power.toml "$work/committed.log"

# Move the first VDD feed point 13.6 um west
awk '!done && /^  \["TopMetal1", / { $2 = sprintf("%.2f,", $2 - 13.6); done = 1 } { print }' \
  signoff/bancroft_ras.power.toml > "$work/moved.toml"
expect fail "$work/moved.toml" "$work/moved.log"

# Drop the last VSS feed point
awk '{ lines[NR] = $0 } /^  \["TopMetal1", / { last = NR } END { for (i = 1; i <= NR; i++) if (i != last) print lines[i] }' \
  signoff/bancroft_ras.power.toml > "$work/dropped.toml"
expect fail "$work/dropped.toml" "$work/dropped.log"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
