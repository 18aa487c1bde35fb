#!/usr/bin/env python3
# Sustained workload sweep

import argparse
import csv
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

DRAIN_LINE = re.compile(r"^drain: (\d+) pixels from cycle (\d+) to (\d+)", re.M)
STATUS_LINE = re.compile(r"status after the run:.*fill_groups (\d+), fill_cycles (\d+)")
FIGURE_LINE = re.compile(r"^FIGURE (fill|drain)_pixels_per_cycle (\S+)", re.M)
GROUP_LINE = re.compile(r"group pixels per tile: ([\d, ]+)")
ERROR_LINE = re.compile(r"^ERROR [^:]*: (.*)$", re.M)
LATE_ERROR = re.compile(r"^(\d+) late tiles in the sustained workload")

# Bench errors that are the throughput checks themselves, not a wrong pixel or counter
THROUGHPUT_ERRORS = ("fill figure ", "drain figure ")

FILL_LIMIT = 20
DRAIN_LIMIT = 8


@dataclass
class Instance:
    seed: int
    fill: Fraction = None
    drain: Fraction = None
    idle: int = None
    late: int = 0
    group_pixels: list = field(default_factory=list)
    passed: bool = False
    other: str = ""
    seconds: float = 0.0


def bench_lines(text):
    # Leave out the simulator's closing report, whose lines begin with "- "
    return [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]


def read_run(instance, text, status):
    lines = bench_lines(text)
    instance.passed = (status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
                       and not any(line.startswith("BENCH FAIL") for line in lines))

    # take the figures from the counts, not from their rounded prints
    drain = DRAIN_LINE.search(text)
    fill = STATUS_LINE.search(text)
    if drain:
        pixels, first, last = (int(value) for value in drain.groups())
        instance.drain = Fraction(pixels, last - first + 1)
        instance.idle = last - first + 1 - pixels // 8
    if fill and int(fill.group(2)):
        instance.fill = Fraction(8 * int(fill.group(1)), int(fill.group(2)))

    # sort the bench's errors into throughput and other faults
    others = []
    for message in ERROR_LINE.findall(text):
        late = LATE_ERROR.match(message)
        if late:
            instance.late = int(late.group(1))
        elif not message.startswith(THROUGHPUT_ERRORS):
            others.append(message)
    if others:
        instance.other = others[0]
    elif instance.fill is None or instance.drain is None:
        instance.other = f"no figures (exit {status})"
    elif not instance.passed and not ERROR_LINE.search(text):
        instance.other = f"no BENCH PASS and no error (exit {status})"


def run_instance(seed, arguments, out):
    instance = Instance(seed)
    folder = out / "cases" / f"seed_{seed:05d}"
    log = out / "logs" / f"seed_{seed:05d}.log"
    start = time.monotonic()

    # write the instance
    generate = [sys.executable, str(arguments.generator), "--seed", str(seed), "--out", str(folder)]
    result = subprocess.run(generate, capture_output=True, text=True)
    text = result.stdout + result.stderr
    groups = GROUP_LINE.search(text)
    if groups:
        instance.group_pixels = [int(value) for value in groups.group(1).split(",")]
    if result.returncode != 0 or not groups:
        log.write_text(text)
        instance.other = f"generator exit {result.returncode}"
        instance.seconds = time.monotonic() - start
        return instance

    # run the bench on it
    command = shlex.split(arguments.bench) + ["+test=workload", f"+cases={folder.resolve()}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        text += result.stdout + result.stderr
        read_run(instance, text, result.returncode)
    except subprocess.TimeoutExpired as expired:
        # The output of a run stopped at the time limit comes as bytes, whatever text= says
        output = expired.stdout or b""
        text += output.decode(errors="replace") if isinstance(output, bytes) else output
        instance.other = f"time-out after {arguments.timeout} s"
    except OSError as error:
        instance.other = f"bench did not start: {error}"
    log.write_text(f"$ {shlex.join(command)}\n{text}")

    # Keep a failing instance's files for a rerun; a passing one is made again from its seed
    if instance.passed and not instance.other and not arguments.keep_cases:
        shutil.rmtree(folder, ignore_errors=True)
    instance.seconds = time.monotonic() - start
    return instance


def run_safely(seed, arguments, out):
    try:
        return run_instance(seed, arguments, out)
    except Exception as error:
        return Instance(seed, other=f"sweep error: {error!r}")


def figure(value, digits):
    return "" if value is None else f"{float(value):.{digits}f}"


def below(value, limit):
    return value is not None and value < limit


def write_table(path, instances):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["seed", "fill_pixels_per_cycle", "drain_pixels_per_cycle", "idle_cycles", "late_tiles",
                         "group_pixels_min", "group_pixels_max", "result", "other_fault", "seconds"])
        for instance in instances:
            writer.writerow([
                instance.seed, figure(instance.fill, 3), figure(instance.drain, 5),
                "" if instance.idle is None else instance.idle, instance.late,
                min(instance.group_pixels, default=""), max(instance.group_pixels, default=""),
                "pass" if instance.passed and not instance.other else "fail", instance.other,
                f"{instance.seconds:.2f}",
            ])


def summary_lines(instances, expected, wall_seconds):
    drained = [instance for instance in instances if instance.drain is not None]
    filled = [instance for instance in instances if instance.fill is not None]
    low_drain = [instance for instance in drained if instance.drain < DRAIN_LIMIT]
    low_fill = [instance for instance in filled if instance.fill < FILL_LIMIT]
    late = [instance for instance in instances if instance.late]
    others = [instance for instance in instances if instance.other]
    lines = [f"instances run: {len(instances)} of {expected}, wall time {wall_seconds:.0f} s, "
             f"mean {sum(instance.seconds for instance in instances) / max(len(instances), 1):.2f} s an instance"]
    if drained:
        lowest = min(drained, key=lambda instance: (instance.drain, instance.seed))
        lines.append(f"lowest drain figure: {float(lowest.drain):.5f} (seed {lowest.seed}, "
                     f"{lowest.idle} idle cycles)")
    if filled:
        lowest = min(filled, key=lambda instance: (instance.fill, instance.seed))
        lines.append(f"lowest fill figure: {float(lowest.fill):.3f} (seed {lowest.seed})")
    lines.append(f"drain below {DRAIN_LIMIT}: {len(low_drain)}")
    lines.append(f"fill below {FILL_LIMIT}: {len(low_fill)}")
    lines.append(f"runs with late tiles: {len(late)}")
    lines.append(f"runs failed for another reason: {len(others)}")
    for instance in low_drain:
        lines.append(f"  drain seed {instance.seed}: fill {float(instance.fill):.3f}, drain {float(instance.drain):.5f}, "
                     f"idle {instance.idle}, late tiles {instance.late}, "
                     f"group pixels {', '.join(str(value) for value in instance.group_pixels)}")
    for instance in low_fill:
        lines.append(f"  fill seed {instance.seed}: fill {float(instance.fill):.3f}")
    for instance in others:
        lines.append(f"  other seed {instance.seed}: {instance.other}")
    return lines, low_drain, low_fill, others


def main():
    parser = argparse.ArgumentParser(description="Run the testbench's workload run on generated sustained workloads")
    parser.add_argument("--first", type=int, default=1, help="first seed")
    parser.add_argument("--last", type=int, default=1600, help="last seed")
    parser.add_argument("--jobs", type=int, default=8, help="instances run side by side")
    parser.add_argument("--bench", required=True, help="command line of the prebuilt bench, with its plusargs")
    parser.add_argument("--generator", type=Path, default=Path(__file__).resolve().parent.parent / "model" /
                        "sustained_workload.py", help="instance generator")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a bench run may take")
    parser.add_argument("--keep-cases", action="store_true", help="keep the case files of passing instances too")
    arguments = parser.parse_args()

    seeds = list(range(arguments.first, arguments.last + 1))
    if not seeds or arguments.jobs < 1:
        print("workload-sweep: FAIL no seeds to run")
        return 1
    if not arguments.generator.is_file():
        print(f"workload-sweep: FAIL generator {arguments.generator} is missing")
        return 1
    out = arguments.out
    for name in ("cases", "logs"):
        shutil.rmtree(out / name, ignore_errors=True)
        (out / name).mkdir(parents=True)
    print(f"workload-sweep: seeds {seeds[0]} to {seeds[-1]}, {arguments.jobs} jobs, bench {arguments.bench}",
          flush=True)

    # run the instances, reporting each as it ends
    instances = []
    lock = threading.Lock()
    start = time.monotonic()

    def report(instance):
        with lock:
            instances.append(instance)
            verdict = "pass" if instance.passed and not instance.other else "FAIL"
            detail = f" {instance.other}" if instance.other else ""
            print(f"workload-sweep: [{len(instances)}/{len(seeds)}] seed {instance.seed} fill "
                  f"{figure(instance.fill, 3) or '-'} drain {figure(instance.drain, 5) or '-'} idle "
                  f"{instance.idle if instance.idle is not None else '-'} {verdict}{detail}", flush=True)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_safely, seed, arguments, out) for seed in seeds]
        for future in futures:
            future.add_done_callback(lambda done: report(done.result()))
    wall_seconds = time.monotonic() - start

    # write the table and the summary
    instances.sort(key=lambda instance: instance.seed)
    write_table(out / "workload_sweep.csv", instances)
    lines, low_drain, low_fill, others = summary_lines(instances, len(seeds), wall_seconds)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"workload-sweep: {line}")

    failed = [instance for instance in instances if not instance.passed or instance.other]
    counts = (f"{len(instances)} of {len(seeds)} instances, {len(low_drain)} drain below {DRAIN_LIMIT}, "
              f"{len(low_fill)} fill below {FILL_LIMIT}, {len(others)} other failures")
    if len(instances) == len(seeds) and not failed and not low_drain and not low_fill:
        print(f"workload-sweep: PASS {counts}")
        return 0
    print(f"workload-sweep: FAIL {counts}, {len(failed)} runs without BENCH PASS")
    return 1


if __name__ == "__main__":
    sys.exit(main())
