#!/usr/bin/env python3
# Bancroft-RAS model self-test

import argparse
import sys

import bancroft_model as model
import gen_cases

failures = []


def expect(label, actual, expected):
    if actual == expected:
        print(f"  pass {label}")
    else:
        print(f"  FAIL {label}: model {actual}, expected {expected}")
        failures.append(label)


def band_zero_mesh(top, bottom):
    """Mesh whose rows 1 and 2 (band 0) hold top and bottom in both axes, zero elsewhere."""
    nodes = [(0, 0)] * model.MESH_NODES
    for column in range(model.MESH_SIDE):
        nodes[1 * model.MESH_SIDE + column] = (top, top)
        nodes[2 * model.MESH_SIDE + column] = (bottom, bottom)
    return model.Mesh(nodes, model.MESH_NODES)


def check_coverage():
    print("check coverage")
    record = model.decode_record(model.encode_record(0, 1, 24, 56, -40, 100))
    groups = list(model.scanline_groups(record))

    # run scanline 0 from 1.5 to 3.5 pixels
    expect("scanline 0 group count", [(y, wx) for y, wx, _ in groups if y == 0], [(0, 0)])
    expect("scanline 0 nibbles", groups[0][2], [0, 8, 15, 8, 0, 0, 0, 0])

    # run scanline 1 from -1 to 9.75 pixels
    expect("scanline 1 word columns", [wx for y, wx, _ in groups if y == 1], [-1, 0, 1])
    expect("scanline 1 word -1", groups[1][2], [0, 0, 0, 0, 0, 0, 0, 15])
    expect("scanline 1 word 1", groups[3][2], [15, 12, 0, 0, 0, 0, 0, 0])

    # clip at the guard band
    wide = model.decode_record(model.encode_record(0, 0, -4000, 4000))
    expect("guard band clip", [wx for _, wx, _ in model.scanline_groups(wide)], list(range(-1, 17)))


def check_warp():
    print("check warp rounding")
    figures = [
        ("+0.5 pixel rounds up", 128, 128, 0, 1),
        ("-0.5 pixel rounds up", -128, -128, 0, 0),
        ("+1.5 pixels", 384, 384, 0, 2),
        ("-1.5 pixels", -384, -384, 0, -1),
        ("row 4 between 1 and 3 pixels", 256, 768, 4, 2),
        ("row 2 between 0 and 4 pixels", 0, 1024, 2, 1),
    ]
    for label, top, bottom, row, shift in figures:
        expect(label, model.axis_shift(band_zero_mesh(top, bottom), row, 5, 0), (shift, False))

    print("check clamp")
    expect("8.5 pixels clamps", model.axis_shift(band_zero_mesh(2176, 0), 0, 5, 0), (8, True))
    expect("just under 8.5 pixels", model.axis_shift(band_zero_mesh(2175, 0), 0, 5, 0), (8, False))
    expect("-8.5 pixels rounds to -8", model.axis_shift(band_zero_mesh(-2176, 0), 0, 5, 1), (-8, False))
    expect("below -8.5 pixels clamps", model.axis_shift(band_zero_mesh(-2177, 0), 0, 5, 1), (-8, True))

    print("check straddle")
    nibbles = [1, 2, 3, 4, 5, 6, 7, 8]
    expect(
        "shift +3",
        model.warp_words(10, 2, nibbles, 3, 0),
        [(10, 2, [0, 0, 0, 1, 2, 3, 4, 5]), (10, 3, [6, 7, 8, 0, 0, 0, 0, 0])],
    )
    expect(
        "shift -3",
        model.warp_words(10, 2, nibbles, -3, 0),
        [(10, 1, [0, 0, 0, 0, 0, 1, 2, 3]), (10, 2, [4, 5, 6, 7, 8, 0, 0, 0])],
    )
    expect("shift +8", model.warp_words(10, 2, nibbles, 8, 0), [(10, 3, nibbles)])
    expect("drop word 16", model.warp_words(10, 15, nibbles, 3, 0), [(10, 15, [0, 0, 0, 1, 2, 3, 4, 5])])
    expect("drop scanline 128", model.warp_words(126, 4, nibbles, 0, 2), [])


def check_ramp(wrong_figure):
    print("check ramp")
    expect("15 x 7", model.weighted_pixel(15, 7), 8 if wrong_figure else 7)
    expect("9 x 9", model.weighted_pixel(9, 9), 5)
    expect("1 x 8", model.weighted_pixel(1, 8), 1)
    expect("1 x 7", model.weighted_pixel(1, 7), 0)
    expect("15 x 16", model.weighted_pixel(15, 16), 15)

    left = [16] * 16
    right = [16] * 16
    left[3] = 7
    right[2] = 31
    weights = model.ramp_weights(model.encode_ramp(left, right))
    expect("column 3 weight", weights[3], 7)
    expect("field 31 acts as 16", weights[114], 16)
    expect("middle column weight", weights[64], 16)


def check_records_and_meshes():
    print("check malformed and null records")
    expect("band overrun", model.decode_record(model.encode_record(5, 3, 0, 16)).is_malformed(), True)
    expect("band -1 full height", model.decode_record(model.encode_record(-8, 7, 0, 16)).is_malformed(), False)
    expect("scanline 136", model.decode_record(model.encode_record(136, 0, 0, 16)).is_malformed(), True)

    records = [
        model.encode_record(200, 0, 0, 16, null=True),
        model.encode_record(-9, 0, 0, 16),
        model.encode_record(0, 0, 0, 16),
    ]
    trap_beats = [(tdata, int(index == len(records) - 1)) for index, tdata in enumerate(records)]
    mesh_beats = [(0, int(index == model.MESH_NODES - 1)) for index in range(model.MESH_NODES)]
    result = model.run_model(trap_beats, mesh_beats)
    expect("malformed count", result.status.malformed_records, 1)
    expect("group pixels", result.status.group_pixels, 8)
    expect("first beat", result.pixel_beats[0], (0xF, 0))
    expect("last beat", result.pixel_beats[-1], (0, 1))

    print("check mesh length")
    short = [(0, 0)] * 200 + [(0, 1)]
    long = [(index, 0) for index in range(370)] + [(0, 1)]
    meshes = model.split_meshes(short + long)
    expect("mesh errors", [mesh.has_error for mesh in meshes], [True, True])
    expect("long mesh keeps node 360", meshes[1].nodes[360], (360, 0))


def check_one_record():
    print("check one record through warp and drain")
    record = model.encode_record(0, 0, 0, 16)
    mesh = [(model.encode_node(768, 256), int(index == model.MESH_NODES - 1)) for index in range(model.MESH_NODES)]
    result = model.run_model([(record, 1)], mesh)

    # move pixel 0 of scanline 0 by (+3, +1)
    expect("target beat", result.pixel_beats[16], (0xF000, 0))
    expect("other beats", sum(tdata for tdata, _ in result.pixel_beats), 0xF000)


def check_seam():
    print("check seam continuity")
    for guard, expected in ((True, [[], [], [], []]), (False, [[128, 129], [128, 129], [126, 127], [126, 127]])):
        case = gen_cases.Case(gen_cases.seam_tiles(guard))
        trap_beats, mesh_beats = gen_cases.case_streams(case)
        beats = model.run_model(trap_beats, mesh_beats).pixel_beats
        tiles = [beats[index * model.BEATS_PER_TILE : (index + 1) * model.BEATS_PER_TILE] for index in range(4)]
        breaks = [
            model.trace_breaks(tiles[upper], tiles[upper + 1], *window)
            for upper in (0, 2)
            for window in gen_cases.SEAM_WINDOWS
        ]
        label = "with guard band" if guard else "without guard band, open at the seam"
        expect(label, breaks, expected)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--wrong-figure", action="store_true", help="expect a wrong ramp product, to see the test fail")
    arguments = parser.parse_args()

    check_coverage()
    check_warp()
    check_ramp(arguments.wrong_figure)
    check_records_and_meshes()
    check_one_record()
    check_seam()

    if failures:
        print(f"FAIL {len(failures)} checks: {', '.join(failures)}")
        return 1
    print("PASS model self-test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
