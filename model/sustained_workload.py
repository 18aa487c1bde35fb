#!/usr/bin/env python3
# Sustained workload instances

import argparse
import math
import random
import sys
from pathlib import Path

import bancroft_model as model
from gen_cases import BANDS, MESH_PIXEL, WORKLOAD_TARGET, Case, Tile, case_streams, mesh_from

TILES = 8
RECORDS_PER_BAND = 8
MESH_LIMIT = 5 * MESH_PIXEL
WAVES = 3


def draw_record(rng, band):
    width = rng.randint(2, 6)
    first = rng.randint(-1, 17 - width)
    x_left = 128 * first + rng.randint(0, 127)
    x_right = 128 * (first + width - 1) + rng.randint(1, 128)
    dx_left = rng.randint(-6, 6)
    dx_right = rng.randint(-6, 6)
    return model.encode_record(8 * band, 7, x_left, x_right, dx_left, dx_right)


def group_pixels(records):
    return 8 * sum(1 for record in records for _ in model.scanline_groups(model.decode_record(record)))


def draw_field(rng):
    weights = [rng.random() for _ in range(WAVES)]
    frequencies = [0.05 + 0.4 * rng.random() for _ in range(WAVES)]
    phases = [6.3 * rng.random() for _ in range(WAVES)]
    return weights, frequencies, phases


def field_value(field, angle, position):
    weights, frequencies, phases = field
    total = sum(weight * angle(frequency * position + phase)
                for weight, frequency, phase in zip(weights, frequencies, phases))
    return round(MESH_LIMIT * total / sum(weights))


def draw_mesh(rng):
    field_x = draw_field(rng)
    field_y = draw_field(rng)
    return mesh_from(lambda i, j: (field_value(field_x, math.sin, i + 1.3 * j),
                                   field_value(field_y, math.cos, 1.1 * i - j)))


def draw_tile(rng):
    # Redraw the records until the tile falls inside the window, then draw its mesh. The mesh does not change
    # the group count, so drawing it last costs nothing in the distribution.
    while True:
        records = [draw_record(rng, band) for band in BANDS for _ in range(RECORDS_PER_BAND)]
        if WORKLOAD_TARGET[0] <= group_pixels(records) <= WORKLOAD_TARGET[1]:
            return Tile(records=records, nodes=draw_mesh(rng))


def workload(seed):
    rng = random.Random(seed)
    return Case([draw_tile(rng) for _ in range(TILES)])


def write_workload(seed, folder):
    case = workload(seed)
    trap_beats, mesh_beats = case_streams(case)
    result = model.run_model(trap_beats, mesh_beats, case.ramp)
    model.write_case(Path(folder) / "workload", trap_beats, mesh_beats, case.ramp, result)
    return result


def main():
    parser = argparse.ArgumentParser(description="Write one sustained workload instance as a case folder.")
    parser.add_argument("--seed", type=int, required=True, help="seed of the instance")
    parser.add_argument("--out", type=Path, required=True, help="case folder root, the case goes to OUT/workload")
    arguments = parser.parse_args()

    result = write_workload(arguments.seed, arguments.out)
    status = result.status

    # refuse an instance that the bench would not take as a sustained workload
    problems = []
    outside = [value for value in result.tile_group_pixels
               if not WORKLOAD_TARGET[0] <= value <= WORKLOAD_TARGET[1]]
    if outside:
        problems.append(f"tiles outside {WORKLOAD_TARGET}: {outside}")
    if status.malformed_records or status.clamped_groups or status.mesh_errors:
        problems.append(f"malformed {status.malformed_records}, clamped {status.clamped_groups}, "
                        f"mesh errors {status.mesh_errors}")

    print(f"sustained_workload: seed {arguments.seed}, {status.tiles} tiles, group pixels {status.group_pixels}, "
          f"straddling groups {sum(result.tile_straddling_groups)}")
    print(f"sustained_workload: group pixels per tile: {', '.join(str(value) for value in result.tile_group_pixels)}")
    for problem in problems:
        print(f"sustained_workload: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
