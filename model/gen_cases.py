#!/usr/bin/env python3
# Bancroft-RAS test case generator

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import bancroft_model as model

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
PIXEL = 16
MESH_PIXEL = 256
BANDS = range(-1, 17)
WORKLOAD_TARGET = (36000, 38000)
STATUS_LIMIT = 255


@dataclass
class Tile:
    records: list = field(default_factory=list)
    nodes: list = field(default_factory=list)


@dataclass
class Case:
    tiles: list
    ramp: int = model.RESET_RAMP


def case_streams(case):
    trap_beats = []
    mesh_beats = []
    for tile in case.tiles:
        if not tile.records:
            raise model.ModelError("a tile needs at least one record (a null record for an empty tile)")
        trap_beats += [(tdata, 0) for tdata in tile.records]
        trap_beats[-1] = (trap_beats[-1][0], 1)
        mesh_beats += [(model.encode_node(dx, dy), 0) for dx, dy in tile.nodes]
        mesh_beats[-1] = (mesh_beats[-1][0], 1)
    return trap_beats, mesh_beats


# Meshes

def uniform_mesh(dx, dy=0):
    return [(dx, dy)] * model.MESH_NODES


def mesh_from(function):
    return [function(i, j) for i in range(model.MESH_SIDE) for j in range(model.MESH_SIDE)]


def smooth_field(rng, low, high):
    control = [[rng.randint(low, high) for _ in range(4)] for _ in range(4)]

    def value(i, j):
        ci, cj = min(i // 6, 2), min(j // 6, 2)
        fi, fj = i - 6 * ci, j - 6 * cj
        total = (
            (6 - fi) * (6 - fj) * control[ci][cj]
            + (6 - fi) * fj * control[ci][cj + 1]
            + fi * (6 - fj) * control[ci + 1][cj]
            + fi * fj * control[ci + 1][cj + 1]
        )
        return total // 36

    return value


def smooth_mesh(rng, limit_pixels):
    limit = limit_pixels * MESH_PIXEL
    dx = smooth_field(rng, -limit, limit)
    dy = smooth_field(rng, -limit, limit)
    return mesh_from(lambda i, j: (dx(i, j), dy(i, j)))


# Records

def rectangle(y_top, rows, x_left, x_right, dx_left=0, dx_right=0):
    return model.encode_record(y_top, rows - 1, x_left, x_right, dx_left, dx_right)


def area_records(y_first, y_last, x_left, x_right, dx_left=0, dx_right=0, top=-8, bottom=135):
    """Cut an area given in one tile's scanlines into band records, clipped to rows top..bottom."""
    records = []
    y = max(y_first, top)
    last = min(y_last, bottom)
    while y <= last:
        band_end = min(8 * (y >> 3) + 7, last)
        step = y - y_first
        records.append(
            rectangle(y, band_end - y + 1, x_left + step * dx_left, x_right + step * dx_right, dx_left, dx_right)
        )
        y = band_end + 1
    return records


def random_span(rng, band, width, rows=8, slope=12):
    """Return a record whose first scanline emits exactly width groups."""
    y_top = 8 * band + rng.randint(0, 8 - rows)
    while True:
        first = rng.randint(-1, 17 - width)
        x_left = 128 * first + rng.randrange(128)
        x_right = 128 * (first + width - 1) + rng.randint(1, 128)
        dx_left = rng.randint(-slope, slope)
        dx_right = rng.randint(-slope, slope)
        narrowest = min(x_right - x_left, x_right - x_left + (rows - 1) * (dx_right - dx_left))
        if narrowest >= PIXEL:
            return model.encode_record(y_top, rows - 1, x_left, x_right, dx_left, dx_right)


def workload_tile(rng, records_per_band):
    tile = Tile(nodes=smooth_mesh(rng, 5))

    # Deal the widths from a shuffled deck with a mean of 4 groups, because independent
    # draws let a tile stray from the target by about 2,000 group pixels.
    count = records_per_band * len(BANDS)
    widths = [2 + index % 5 for index in range(count - count % 5)]
    widths += [4, 3, 5, 4][: count % 5]
    rng.shuffle(widths)

    for band in BANDS:
        for _ in range(records_per_band):
            tile.records.append(random_span(rng, band, widths.pop()))
    return tile


# Case builders

def workload_case():
    rng = random.Random(1001)
    return Case([workload_tile(rng, 8) for _ in range(8)])


def heavy_case():
    # Send three tiles, because the drain can only wait between tiles.
    rng = random.Random(1002)
    return Case([workload_tile(rng, 12) for _ in range(3)])


def straddle_case():
    mesh = uniform_mesh(3 * MESH_PIXEL)

    # place rectangles side by side at x = 0, 32, 64 and 96
    beside = Tile(nodes=mesh)
    for band in BANDS:
        for x in (0, 32, 64, 96):
            beside.records.append(rectangle(8 * band, 8, x * PIXEL, (x + 32) * PIXEL))

    # stack rectangles at x = 40
    stacked = Tile(nodes=mesh)
    for band in BANDS:
        for row in range(0, 8, 2):
            stacked.records.append(rectangle(8 * band + row, 2, 40 * PIXEL, 72 * PIXEL))
    return Case([beside, stacked])


def seam_traces(origin, guard=True):
    """Records of the seam traces for the tile whose scanline 0 is strip scanline origin."""
    top, bottom = (-8, 135) if guard else (0, 127)
    first, last = 64 - origin, 191 - origin
    records = []
    records += area_records(first, last, 964, 1004, top=top, bottom=bottom)
    records += area_records(first, last, 84 * PIXEL, 84 * PIXEL + 40, 4, 4, top=top, bottom=bottom)
    return records


SEAM_WINDOWS = ((56, 68), (80, 120))


def seam_background(rng, band):
    # keep the background left of the trace windows
    x_left = rng.randrange(0, 24 * PIXEL)
    return rectangle(8 * band, 8, x_left, x_left + rng.randrange(PIXEL, 20 * PIXEL))


def seam_tiles(guard=True):
    rng = random.Random(1003)
    tiles = []
    for dy in (2 * MESH_PIXEL, -2 * MESH_PIXEL):
        for origin in (0, 128):
            tile = Tile(nodes=uniform_mesh(0, dy))
            tile.records += seam_traces(origin, guard)
            tile.records += [seam_background(rng, band) for band in range(0, 16, 3)]
            tiles.append(tile)
    return tiles


def stripe_edge_tile():
    # slope dx from +3 pixels at the left node column to -3 at the right one
    tile = Tile(nodes=mesh_from(lambda i, j: ((9 - j) * 3 * MESH_PIXEL // 9, 0)))
    for x_left, x_right in ((-56, -24), (32, 64), (1984, 2016), (2072, 2104)):
        tile.records += area_records(-8, 135, x_left, x_right)
    for band in (-1, 4, 9, 16):
        tile.records.append(rectangle(8 * band + 3, 2, -128, 2176))
    return tile


def seam_case():
    return Case(seam_tiles() + [stripe_edge_tile()])


def small_span(rng, band):
    rows = rng.randint(1, 4)
    return random_span(rng, band, rng.randint(1, 2), rows=rows, slope=6)


def queue_case():
    rng = random.Random(1004)
    tiles = []

    # send 600 records in random band order
    tile = Tile(nodes=smooth_mesh(rng, 2))
    tile.records = [small_span(rng, rng.choice(BANDS)) for _ in range(600)]
    tiles.append(tile)

    # queue 100 and then 300 records
    for count in (100, 300):
        tile = Tile(nodes=smooth_mesh(rng, 2))
        tile.records = [small_span(rng, band) for band in sorted(rng.choice(BANDS) for _ in range(count))]
        tiles.append(tile)

    # send an empty tile
    tiles.append(Tile(records=[model.NULL_RECORD], nodes=uniform_mesh(0)))

    # fill the count FIFO with tiny tiles
    for _ in range(6):
        tiles.append(Tile(records=[small_span(rng, rng.choice(BANDS))], nodes=smooth_mesh(rng, 2)))
    return Case(tiles)


def overlap_records(rng):
    records = []

    # hit one word of one scanline
    for _ in range(64):
        x_left = 5 * 128 + rng.randrange(120)
        records.append(rectangle(40, 1, x_left, rng.randint(x_left + 1, 6 * 128)))

    # cover words 3 to 6 of band 2
    for _ in range(32):
        x_left = 3 * 128 + rng.randrange(128)
        x_right = 6 * 128 + rng.randint(1, 128)
        records.append(rectangle(16, 8, x_left, x_right, rng.randint(-4, 4), rng.randint(-4, 4)))

    # alternate words 2 and 10 of bank 2
    for index in range(32):
        x_left = (2 + 8 * (index & 1)) * 128 + rng.randrange(64)
        records.append(rectangle(50, 1, x_left, x_left + rng.randint(16, 64)))

    # put edges near word boundaries
    for _ in range(16):
        x_left = 128 * rng.randint(-1, 15) + rng.randint(-8, 8)
        x_right = 128 * rng.randint(1, 17) + rng.randint(-8, 8)
        if x_right > x_left:
            records.append(rectangle(100, 2, x_left, x_right))

    # raise and then lower the coverage
    for value in list(range(1, 17)) + list(range(15, 0, -1)):
        records.append(rectangle(72, 4, 8 * 128 + 3 * PIXEL, 8 * 128 + 3 * PIXEL + value))
    return records


def overlap_case():
    rng = random.Random(1005)
    return Case(
        [
            Tile(records=overlap_records(rng), nodes=uniform_mesh(0)),
            Tile(records=overlap_records(rng), nodes=uniform_mesh(3 * MESH_PIXEL)),
        ]
    )


def clamp_mesh():
    def node(i, j):
        # push x past 8 pixels in bands 1 and 2, words 2 to 4
        if 2 <= i <= 4 and 3 <= j <= 6:
            return 10 * MESH_PIXEL, 0
        # push y past -8 pixels in bands 9 and 10, words 10 to 12
        if 10 <= i <= 12 and 11 <= j <= 14:
            return 0, -9 * MESH_PIXEL
        # round 8.5 pixels to 9 and clamp, just under stays 8
        if i == 15 and j in (2, 3):
            return 2176, 0
        if i == 15 and j in (8, 9):
            return 2175, 0
        return 0, 0

    return mesh_from(node)


def error_case():
    rng = random.Random(1006)
    tiles = []

    # mix clamped offsets, malformed and null records
    tile = Tile(nodes=clamp_mesh())
    tile.records += [
        rectangle(16, 8, 24 * PIXEL, 40 * PIXEL),
        rectangle(80, 8, 92 * PIXEL, 110 * PIXEL),
        rectangle(112, 1, 12 * PIXEL, 20 * PIXEL),
        rectangle(112, 1, 60 * PIXEL, 68 * PIXEL),
        model.encode_record(-9, 0, 0, 512),
        model.encode_record(136, 0, 0, 512),
        model.encode_record(-256, 3, 0, 512),
        model.encode_record(255, 0, 0, 512),
        model.encode_record(5, 3, 0, 512),
        model.encode_record(-1, 1, 0, 512),
        model.encode_record(135, 1, 0, 512),
        model.encode_record(40, 7, 0, 512, null=True),
        model.encode_record(200, 7, 0, 512, null=True),
        model.encode_record(64, 7, 0, 512, reserved=1),
        model.encode_record(120, 7, -4000, 4000),
    ]
    tile.records += [random_span(rng, band, rng.randint(2, 6)) for band in BANDS]
    rng.shuffle(tile.records)
    tiles.append(tile)

    # cut the mesh after 7 rows and 5 nodes, with nothing to paint
    tile = Tile(nodes=smooth_mesh(rng, 4)[: 7 * model.MESH_SIDE + 5])
    tile.records = [
        model.encode_record(16, 7, 0, 2048, null=True),
        model.encode_record(140, 0, 0, 2048),
        model.NULL_RECORD,
    ]
    tiles.append(tile)

    # send a mesh of 373 beats
    nodes = smooth_mesh(rng, 4)
    nodes += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(12)]
    tile = Tile(nodes=nodes)
    tile.records = [random_span(rng, band, rng.randint(2, 6)) for band in BANDS]
    tiles.append(tile)

    # send only null and malformed records, with a one-beat mesh
    tile = Tile(nodes=[(0, 0)])
    tile.records = [
        model.NULL_RECORD,
        model.encode_record(-20, 0, 0, 512),
        model.encode_record(7, 1, 0, 512),
        model.NULL_RECORD,
    ]
    tiles.append(tile)
    return Case(tiles)


def spill_case():
    tiles = []

    # run once across each band with dx = +3
    tile = Tile(nodes=uniform_mesh(3 * MESH_PIXEL))
    tile.records = [rectangle(8 * band, 8, -128 + 5, 2176 - 3, 1, -1) for band in BANDS]
    tiles.append(tile)

    # run four times across each band with dx = -3
    tile = Tile(nodes=uniform_mesh(-3 * MESH_PIXEL))
    for band in BANDS:
        for row in range(0, 8, 2):
            tile.records.append(rectangle(8 * band + row, 2, -128 + 7 * row, 2176 - 9 * row))
    tiles.append(tile)

    # sweep dx from -7.6 to +7.6 pixels, so each run passes every shift
    tile = Tile(nodes=mesh_from(lambda i, j: ((j - 9) * 230, (i - 9) * 40)))
    for band in BANDS:
        tile.records.append(rectangle(8 * band, 8, -128 + 3, 2176 - 11, 2, -2))
        tile.records.append(rectangle(8 * band + 2, 3, 300, 1500))
    tiles.append(tile)
    return Case(tiles)


def ramp_tile(rng):
    tile = Tile(nodes=uniform_mesh(0))

    # cover bands 0 to 3 fully
    tile.records = [rectangle(8 * band, 8, -128, 2176) for band in range(4)]

    # draw a diagonal sliver of every value in each ramp
    for band in range(4, 12):
        for value in range(1, 16):
            left = (value + band) % 16
            tile.records.append(rectangle(8 * band, 8, 16 * left, 16 * left + value, 16, 16))
            right = 112 + (value + 3 * band) % 16
            tile.records.append(rectangle(8 * band, 8, 16 * right + 16 - value, 16 * right + 16, -16, -16))
        tile.records.append(random_span(rng, band, 5))

    # scatter random edges
    for band in range(12, 16):
        for _ in range(6):
            tile.records.append(random_span(rng, band, rng.randint(2, 16), slope=24))
    return tile


def ramp_case():
    rng = random.Random(1007)
    left = [(16 * i + 6) // 13 for i in range(14)] + [20, 31]
    right = [17, 25] + [(16 * (15 - i) + 6) // 13 for i in range(2, 16)]
    return Case([ramp_tile(rng)], model.encode_ramp(left, right))


def small_case():
    rng = random.Random(1008)
    tile = Tile(nodes=smooth_mesh(rng, 2))
    tile.records = [
        rectangle(-8, 8, -100, 340, 3, 5),
        rectangle(2, 5, 4 * PIXEL, 22 * PIXEL),
        rectangle(40, 8, 50 * PIXEL + 7, 78 * PIXEL + 9, -6, 4),
        model.NULL_RECORD,
        rectangle(88, 4, 108 * PIXEL + 3, 2176),
        rectangle(128, 8, 1700, 2100, -8, 0),
    ]
    left = list(range(16))
    right = [15 - i for i in range(16)]
    return Case([tile], model.encode_ramp(left, right))


BUILDERS = {
    "workload": workload_case,
    "straddle": straddle_case,
    "seam": seam_case,
    "queue": queue_case,
    "overlap": overlap_case,
    "errors": error_case,
    "heavy": heavy_case,
    "spill": spill_case,
    "ramp": ramp_case,
    "small": small_case,
}


def generate(name, folder):
    case = BUILDERS[name]()
    trap_beats, mesh_beats = case_streams(case)
    result = model.run_model(trap_beats, mesh_beats, case.ramp)
    status = result.status

    # keep the counters below the ring's saturation
    for label, value in (
        ("malformed records", status.malformed_records),
        ("clamped groups", status.clamped_groups),
        ("mesh errors", status.mesh_errors),
    ):
        if value >= STATUS_LIMIT:
            raise model.ModelError(f"{name}: {label} = {value} would saturate")

    # A short mesh leaves the pixels of its whole tile undefined at the ports, so such a tile paints nothing.
    for index, tile in enumerate(case.tiles):
        if len(tile.nodes) < model.MESH_NODES and result.tile_group_pixels[index]:
            raise model.ModelError(f"{name}: tile {index} paints with a short mesh")

    model.write_case(folder / name, trap_beats, mesh_beats, case.ramp, result)
    groups = status.group_pixels // 8
    straddling = sum(result.tile_straddling_groups)
    print(
        f"case {name}: {status.tiles} tiles, {len(trap_beats)} records, {len(mesh_beats)} mesh beats, "
        f"{len(result.pixel_beats)} pixel beats, group pixels {status.group_pixels}, "
        f"straddling {100 * straddling // max(groups, 1)}%, malformed {status.malformed_records}, "
        f"clamped {status.clamped_groups}, mesh errors {status.mesh_errors}"
    )
    print(f"  group pixels per tile: {', '.join(str(value) for value in result.tile_group_pixels)}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="case folder root")
    arguments = parser.parse_args()

    for name in arguments.cases:
        if name not in BUILDERS:
            print(f"FAIL unknown case {name}, known: {', '.join(BUILDERS)}")
            return 1

    for name in arguments.cases:
        result = generate(name, arguments.out)

        # hold the workload near 37,000 group pixels a tile
        if name == "workload":
            outside = [value for value in result.tile_group_pixels if not WORKLOAD_TARGET[0] <= value <= WORKLOAD_TARGET[1]]
            if outside:
                print(f"FAIL workload tiles outside {WORKLOAD_TARGET}: {outside}")
                return 1
    print(f"wrote {len(arguments.cases)} cases to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
