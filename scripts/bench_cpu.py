#!/usr/bin/env python3
# Bench CPU time

import argparse
import resource
import subprocess
import sys
from pathlib import Path

# Exit codes: 0 within the limit (or over it with the row listed), 1 a run failed or the check could not run,
# 3 over the limit with every run passing and no row listed
OVER_LIMIT = 3


def listed(pending, key):
    """True when the pending file holds a row under key; a named file that is missing is an error"""
    if pending is None:
        return False
    path = Path(pending)
    if not path.is_file():
        sys.exit(f"bench_cpu: FAIL no pending file {pending}")
    return any(line.split(None, 1)[0] == key for line in path.read_text().splitlines() if line.strip())


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a sign-off bench folder one after another "
                                                 "and add up their CPU time")
    parser.add_argument("folder", help="the bench folder of a sign-off run (its run.*.log.cmd files)")
    parser.add_argument("--limit", type=float, default=40.0, help="most CPU seconds for all runs together")
    parser.add_argument("--pending", help="list of open items; a row under --key there lets a total over the limit "
                                          "stand as open (exit 0), every run still having to pass")
    parser.add_argument("--key", default="bench_cpu:grade", help="the row's key in the --pending file")
    args = parser.parse_args()

    commands = sorted(Path(args.folder).glob("run.*.log.cmd"))
    if not commands:
        sys.exit(f"bench_cpu: FAIL no run commands in {args.folder}")
    open_row = listed(args.pending, args.key)
    total = 0.0
    failed = []
    for command in commands:
        name = command.name[len("run."):-len(".log.cmd")]
        before = resource.getrusage(resource.RUSAGE_CHILDREN)
        result = subprocess.run(["sh", str(command)], capture_output=True, text=True)
        after = resource.getrusage(resource.RUSAGE_CHILDREN)
        seconds = (after.ru_utime - before.ru_utime) + (after.ru_stime - before.ru_stime)
        # The run's own last line, ahead of the simulator's closing report
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
        passed = (result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
                  and not any(line.startswith("BENCH FAIL") for line in lines))
        if not passed:
            failed.append(name)
        total += seconds
        print(f"bench_cpu: {name:32s} {seconds:6.2f} s {'pass' if passed else 'FAIL'}", flush=True)
    print(f"bench_cpu: {len(commands)} runs, {total:.2f} CPU seconds together, limit {args.limit:g} s")
    if failed:
        sys.exit(f"bench_cpu: FAIL runs that did not pass: {', '.join(failed)}")
    if total > args.limit:
        if open_row:
            print(f"bench_cpu: OPEN {total:.2f} s is over the limit of {args.limit:g} s, "
                  f"as {args.pending} lists under {args.key}")
            return
        print(f"bench_cpu: FAIL {total:.2f} s is over the limit of {args.limit:g} s", file=sys.stderr)
        sys.exit(OVER_LIMIT)
    if open_row:
        print(f"bench_cpu: pass; the row {args.key} in {args.pending} is not true of this machine")
        return
    print("bench_cpu: pass")


if __name__ == "__main__":
    main()
