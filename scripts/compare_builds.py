#!/usr/bin/env python3
# Release rebuild comparison

import argparse
import hashlib
import struct
import sys
from pathlib import Path

LAYOUTS = ["base", "revb", "eco1", "revb_eco1"]
TEXT_FILES = ["6_final.def", "6_final.v", "1_2_yosys.v"]

# GDSII records that carry the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    # Hash a GDS with the dates of its library and structures left out
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        body = data[offset + 4:offset + length]
        digest.update(data[offset:offset + 4])
        if record not in DATED_RECORDS:
            digest.update(body)
        offset += length
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the routed layouts of earlier releases in two builds")
    parser.add_argument("reference", help="results folder of the reference build (.../results/ihp-sg13g2/bancroft_ras)")
    parser.add_argument("rebuilt", help="results folder of the rebuilt one")
    parser.add_argument("--layouts", nargs="+", default=LAYOUTS, help="variants to compare (default: %(default)s)")
    args = parser.parse_args()

    differ = 0
    compared = 0
    for layout in args.layouts:
        for name in TEXT_FILES + ["6_final.gds"]:
            reference = Path(args.reference) / layout / name
            rebuilt = Path(args.rebuilt) / layout / name
            if not reference.exists() and name == "1_2_yosys.v":
                continue
            if not reference.exists() or not rebuilt.exists():
                print(f"compare_builds: FAIL {layout}/{name} is missing in "
                      f"{'the reference' if not reference.exists() else 'the rebuild'}")
                differ += 1
                continue
            if name.endswith(".gds"):
                equal = gds_digest(reference) == gds_digest(rebuilt)
                how = "equal but for the dates of writing" if equal else "DIFFER"
            else:
                equal = reference.read_bytes() == rebuilt.read_bytes()
                how = "byte-equal" if equal else "DIFFER"
            compared += 1
            differ += 0 if equal else 1
            print(f"compare_builds: {layout}/{name} {how}")
    if differ:
        sys.exit(f"compare_builds: FAIL {differ} files differ or are missing")
    print(f"compare_builds: pass, {compared} files equal")


if __name__ == "__main__":
    main()
