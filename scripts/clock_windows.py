#!/usr/bin/env python3
# SRAM clock windows
import json
import sys
from pathlib import Path


def last_arrival(clock_path):
    if not clock_path:
        raise ValueError("a path has no clock path")
    return clock_path[-1]["arrival"] * 1e9, clock_path[-1]["pin"]


def load(path):
    data = json.loads(Path(path).read_text())
    checks = data.get("checks", [data])
    if not checks:
        raise ValueError(f"{path} holds no path")
    return checks[0]


def main():
    # The launch clock of the worst path into each SRAM's enable and the capture clock of the worst path out
    # of its read data, from the JSON paths of scripts/path_classes.tcl
    folder = Path(sys.argv[1])
    files = sorted(folder.glob("macro*_men.json"))
    if not files:
        sys.exit(f"clock_windows: FAIL no paths in {folder}")
    print(f"{'macro':44s} {'clock':>7s} {'launch':>7s} {'men slack':>9s} {'capture':>7s} {'dout slack':>10s}")
    for men_file in files:
        dout_file = men_file.with_name(men_file.name.replace("_men", "_dout"))
        men = load(men_file)
        dout = load(dout_file)
        macro_clock, macro_pin = last_arrival(men["target_clock_path"])
        launch, _ = last_arrival(men["source_clock_path"])
        capture, _ = last_arrival(dout["target_clock_path"])
        macro = macro_pin.rsplit("/", 1)[0]
        print(f"{macro:44s} {macro_clock:7.3f} {launch:7.3f} {men['slack'] * 1e9:9.3f} {capture:7.3f} "
              f"{dout['slack'] * 1e9:10.3f}")


if __name__ == "__main__":
    main()
