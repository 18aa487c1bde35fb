#!/usr/bin/env python3
# Verdict excerpt of sign-off reports

import argparse
import json
import sys

MAIN_FIGURES = ["bench_fill_pixels_per_cycle", "bench_drain_pixels_per_cycle", "bench_heavy_drain_pixels_per_cycle",
                "synth_cells", "die_area_um2", "cell_area_um2", "wire_length_um", "power_mw", "period_ns",
                "setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "placed_cells", "cells_added", "cells_moved",
                "cells_resized", "cells_removed", "nets_rerouted", "eco_instances_pct"]

def main():
    parser = argparse.ArgumentParser(description="Print each check's status and item count, and the verdict, of "
                                     "sign-off reports, for a run record's excerpt")
    parser.add_argument("reports", nargs="+", help="report.json files, in the order to print")
    args = parser.parse_args()

    for path in args.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            sys.exit(f"verdict_excerpt: {path}: {error}")
        print(f"# {report['name']} ({path}), verdict {report['verdict']}")
        for name, check in report["checks"].items():
            items = check.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            status = check["status"].upper()
            line = f"{status:5} {name:12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s"
            print(line)
            for item in items:
                if item["status"] != "pass":
                    print(f"        {item['status']} {item['name']}: {item['text'][:160]}")
        values = {key: value["value"] if isinstance(value, dict) else value for key, value in report["figures"].items()}
        figures = " ".join(f"{key}={values[key]:.5g}" if isinstance(values[key], float) else f"{key}={values[key]}"
                           for key in MAIN_FIGURES if key in values)
        print(f"figures: {figures}")
        print(f"SIGNOFF {report['verdict']} {report['name']}")


if __name__ == "__main__":
    main()
