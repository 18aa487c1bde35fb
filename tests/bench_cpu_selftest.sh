#!/usr/bin/env bash
# Bench CPU check self-test, on bench folders made here: a total over the limit fails unless the pending list holds
# its row, a run that fails fails whatever the list says, and a folder with no run, or a pending list that is not
# there, fails
set -euo pipefail
cd "$(dirname "$0")/.."

work=${SELFTEST_DIR:-build/bench_cpu_selftest}
rm -rf "$work"
mkdir -p "$work/passing" "$work/failing" "$work/empty"
python=${PYTHON:-python3}
key=bench_cpu:grade

# A run that spends some CPU time and passes, and one that prints a failure before its pass line
burn="import time; t = time.process_time(); exec('while time.process_time() - t < 0.3: pass')"
echo "$python -c \"$burn; print('BENCH PASS')\"" > "$work/passing/run.test=burn.log.cmd"
echo "$python -c \"print('BENCH FAIL one pixel'); print('BENCH PASS')\"" > "$work/failing/run.test=bad.log.cmd"
echo "$key    over the limit" > "$work/listed"
echo "other:row    another item" > "$work/unlisted"

passed=0
failed=0
expect() {
  local name=$1 want=$2 word=$3
  shift 3
  local got=0
  "$python" scripts/bench_cpu.py "$@" > "$work/$name.log" 2>&1 || got=$?
  if [ "$got" = "$want" ] && grep -q "^bench_cpu: .*$word" "$work/$name.log"; then
    echo "selftest: pass, $name: exit $got, $(grep "^bench_cpu: .*$word" "$work/$name.log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL, $name: exit $got, expected $want with '$word'"
    sed 's/^/  /' "$work/$name.log"
    failed=$((failed + 1))
  fi
}

expect within-limit        0 "pass$"      "$work/passing" --limit 100
expect over-limit          3 "FAIL .* over the limit" "$work/passing" --limit 0.1
expect over-limit-unlisted 3 "FAIL .* over the limit" "$work/passing" --limit 0.1 --pending "$work/unlisted" --key "$key"
expect over-limit-listed   0 "OPEN .* over the limit" "$work/passing" --limit 0.1 --pending "$work/listed" --key "$key"
expect failing-run-listed  1 "FAIL runs that did not pass" "$work/failing" --limit 100 --pending "$work/listed" --key "$key"
expect no-runs             1 "FAIL no run commands" "$work/empty" --limit 100
expect no-pending-file     1 "FAIL no pending file" "$work/passing" --limit 100 --pending "$work/missing" --key "$key"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
