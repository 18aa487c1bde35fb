#!/usr/bin/env python3
# ECO copy of the project

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["design.json", "rtl", "tb", "tests/cases", "model", "doc/specification.rst"]


def main():
    parser = argparse.ArgumentParser(description="Copy the frozen design and apply an ECO's patches to the copy")
    parser.add_argument("--out", required=True, help="folder of the copy, below the project's root")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in the order given")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        sys.exit(f"eco_copy: {out} must be a relative path below the project's root")

    # Copy the frozen files
    if out.exists():
        shutil.rmtree(out)
    for name in COPIED:
        source = root / name
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)
    print(f"eco_copy: copied {', '.join(COPIED)} to {out}")

    # Apply the patches
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(root / patch)], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            sys.exit(f"eco_copy: {patch} does not apply")
        rejected = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejected:
            sys.exit(f"eco_copy: {patch} left {rejected[0]}")
        print(f"eco_copy: applied {patch}")

    # Point the copy's design description at the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {design_path} names {len(design['files'])} RTL files and "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
