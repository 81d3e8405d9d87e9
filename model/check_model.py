#!/usr/bin/env python3
import os
import sys
import tempfile
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import anoa_model
import make_cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def full(rows, cols, value):
    return np.full((rows, cols), value, dtype=np.int64)


def interleave(rows, cb, cr):
    c = full(rows, 128, cb)
    c[:, 1::2] = cr
    return c


def require(condition, message):
    if not condition:
        raise AssertionError(message)


# constant content

def check_constant_planes():
    for rows, cols in ((16, 128), (21, 64), (11, 32), (3, 8)):
        for value in (0, 1, 517, 1023):
            plane = full(rows, cols, value)
            reduced = anoa_model.reduce_plane(plane)
            require(reduced.shape == ((rows + 1) // 2, (cols + 1) // 2), f"reduce shape {reduced.shape}")
            require((reduced == value).all(), f"reduce of constant {value} at {rows}x{cols}")
            expanded = anoa_model.expand_plane(reduced, rows, cols)
            require((expanded == value).all(), f"expand of constant {value} at {rows}x{cols}")


def check_constant_stripe():
    # (A, B, weight, expected) with expected = B + ((weight * (A - B) + 128) >> 8) worked by hand
    samples = (
        (1023, 0, 255, 1019),
        (0, 1023, 255, 4),
        (600, 472, 255, 600),
        (100, 229, 255, 101),
        (700, 300, 128, 500),
        (1023, 0, 0, 0),
        (37, 912, 0, 912),
    )
    for num_bands in (3, 4):
        for rows in (16, 21):
            for a_value, b_value, weight, expected in samples:
                a_y = full(rows, 128, a_value)
                b_y = full(rows, 128, b_value)
                a_c = interleave(rows, a_value, 1023 - a_value)
                b_c = interleave(rows, b_value, 1023 - b_value)
                result = anoa_model.blend_stripe(a_y, a_c, full(rows, 128, weight), b_y, b_c, num_bands)
                y, c = anoa_model.output_pixels(result)
                chroma = 1023 - b_value + ((weight * (b_value - a_value) + 128) >> 8)
                label = f"N={num_bands} H={rows} A={a_value} B={b_value} w={weight}"
                require((y == expected).all(), f"{label}: Y {np.unique(y)} not {expected}")
                require((c[:, 0::2] == expected).all(), f"{label}: Cb {np.unique(c[:, 0::2])}")
                require((c[:, 1::2] == chroma).all(), f"{label}: Cr {np.unique(c[:, 1::2])} not {chroma}")


def check_zero_weight():
    noise = make_cases.Noise(99)
    for num_bands in (3, 4):
        for rows in (16, 23):
            shape = (rows, 128)
            a_y, a_c, b_y, b_c = (noise.integers(1024, shape) for _ in range(4))
            result = anoa_model.blend_stripe(a_y, a_c, full(rows, 128, 0), b_y, b_c, num_bands)
            y, c = anoa_model.output_pixels(result)
            require((y == b_y[:, 16:112]).all() and (c == b_c[:, 16:112]).all(),
                    f"N={num_bands} H={rows}: weight 0 does not return B")


# reflection of an impulse

def check_reduce_impulse():
    # a column impulse of 100 in every row, so the vertical taps add to 16
    cases = (
        (0, {0: 38, 1: 6}),
        (1, {0: 50, 1: 25}),
        (126, {62: 6, 63: 44}),
        (127, {63: 25}),
    )
    for column, expected in cases:
        plane = full(16, 128, 0)
        plane[:, column] = 100
        reduced = anoa_model.reduce_plane(plane)
        wanted = np.zeros(64, dtype=np.int64)
        for index, value in expected.items():
            wanted[index] = value
        require((reduced == wanted).all(), f"reduce of impulse at column {column}: {reduced[0, :4]} "
                                           f"{reduced[0, -4:]}")

    # a row impulse at the bottom of an odd height, rows 21 and 22 reflect to 19 and 18
    for row, expected in ((20, {9: 6, 10: 38}), (19, {9: 25, 10: 50}), (0, {0: 38, 1: 6})):
        plane = full(21, 64, 0)
        plane[row, :] = 100
        reduced = anoa_model.reduce_plane(plane)
        wanted = np.zeros(11, dtype=np.int64)
        for index, value in expected.items():
            wanted[index] = value
        require((reduced == wanted[:, None]).all(), f"reduce of impulse at row {row}: {reduced[:, 0]}")


def check_expand_impulse():
    # a coarse impulse of 100, constant across, so the horizontal taps add to 8
    cases = (
        (64, 128, 0, {0: 75, 1: 50, 2: 13}),
        (64, 128, 1, {0: 25, 1: 50, 2: 75, 3: 50, 4: 13}),
        (64, 128, 63, {124: 13, 125: 50, 126: 75, 127: 50}),
        (64, 128, 62, {122: 13, 123: 50, 124: 75, 125: 50, 126: 25, 127: 50}),
        (11, 21, 10, {18: 13, 19: 50, 20: 75}),
        (11, 21, 9, {16: 13, 17: 50, 18: 75, 19: 50, 20: 25}),
    )
    for coarse, fine, index, expected in cases:
        plane = full(coarse, 8, 0)
        plane[index, :] = 100
        expanded = anoa_model.expand_plane(plane, fine, 16)
        wanted = np.zeros(fine, dtype=np.int64)
        for row, value in expected.items():
            wanted[row] = value
        require((expanded == wanted[:, None]).all(),
                f"expand of impulse {index} from {coarse} to {fine}: {expanded[:6, 0]}")


# chroma weight index

def check_chroma_weight():
    rows = 21
    noise = make_cases.Noise(7)
    weights = []
    bands_a = {plane: [] for plane in anoa_model.PLANES}
    bands_b = {plane: [] for plane in anoa_model.PLANES}
    for k in range(4):
        height = -(-rows // 2 ** k)
        width = 128 >> k
        weights.append(noise.integers(256, (height, width)))
        for plane in anoa_model.PLANES:
            plane_width = width if plane == "y" else width // 2
            bands_a[plane].append(full(height, plane_width, 256))
            bands_b[plane].append(full(height, plane_width, 0))

    # with A = 256 and B = 0 every blended sample equals its weight
    blended = anoa_model.blend_pyramids(bands_a, bands_b, weights)
    for k, weight in enumerate(weights):
        require((blended["y"][k] == weight).all(), f"level {k}: Y weight index")
        for plane in ("cb", "cr"):
            require((blended[plane][k] == weight[:, 0::2]).all(), f"level {k}: {plane} does not use W({k})[2q]")


def check_band_count():
    for num_bands in (2, 5):
        try:
            anoa_model.run_stream([], [], 16, num_bands)
        except ValueError:
            continue
        raise AssertionError(f"NUM_BANDS = {num_bands} was accepted")


# stream framing

def check_stream():
    noise = make_cases.Noise(11)
    a, b = make_cases.random_stripe(noise, 18)
    reference, status, stripes = anoa_model.run_stream(a, b, 18)
    require(len(reference) == 18 * 96 and status == 0 and stripes == 1, "clean stripe")
    markers = [beat[1:] for beat in reference]
    require(markers[0] == (1, 0, 0) and markers[95] == (0, 1, 0) and markers[-1] == (0, 1, 1),
            "output markers")
    require(sum(beat[1] for beat in reference) == 1 and sum(beat[3] for beat in reference) == 1,
            "one start and one last marker")

    # idle beats are dropped and a trailing partial stripe gives nothing
    junk = make_cases.junk_beats(noise, 9, 24)
    output, status, stripes = anoa_model.run_stream(junk + a + a[:300], junk[:4] + b + b[:200], 18)
    require(output == reference and status == 0 and stripes == 1, "idle discard or partial stripe")

    # after a clean stripe a beat dropped ahead of the next start beat is a lost start marker, reported once for
    # that source; after a reset or a framing error such drops are silent
    output, status, stripes = anoa_model.run_stream(a + junk[:2] + a, b + b, 18)
    require(output == reference * 2 and status == anoa_model.A_START and stripes == 2, "lost start after a clean stripe")
    output, status, stripes = anoa_model.run_stream(junk + a, b, 18, after_clean=True)
    require(output == reference and status == anoa_model.A_START, "lost start at the head of the stream")
    lost = [make_cases.set_markers(b[0], first=0)] + b[1:]
    output, status, stripes = anoa_model.run_stream(a + a + a, b + lost + b, 18)
    require(output == reference * 2 and status == anoa_model.B_START and stripes == 2, "stripe lost on B")

    # a row-end marker on B at row 2 column 5 pads the stripe with zeros to 16 rows
    damaged = list(b)
    damaged[2 * 128 + 5] = make_cases.set_markers(damaged[2 * 128 + 5], row_end=1)
    output, status, stripes = anoa_model.run_stream(a, damaged, 18)
    require(status == anoa_model.B_ROW_END and stripes == 1 and len(output) == 16 * 96, "early error")
    stripe = anoa_model.read_stripe(a, 0, b, 0, 18)
    planes = [plane[:16].copy() for plane in (stripe.a_y, stripe.a_c, stripe.weight, stripe.b_y, stripe.b_c)]
    for plane in planes:
        plane[2, 5:] = 0
        plane[3:] = 0
    expected = anoa_model.output_beats(*anoa_model.output_pixels(anoa_model.blend_stripe(*planes)))
    require(output == expected, "early error padding")

    # STRIPE_ROWS below 16 gives 16 rows
    a, b = make_cases.random_stripe(noise, 16)
    output, status, stripes = anoa_model.run_stream(a, b, 5)
    require(len(output) == 16 * 96 and status == 0 and stripes == 1, "minimum height")


# generated cases

def check_cases():
    require(CASES.is_dir(), f"{CASES} is missing")
    with tempfile.TemporaryDirectory() as directory:
        make_cases.write_cases(directory)
        generated = sorted(Path(directory).iterdir())
        for path in generated:
            committed = CASES / path.name
            require(committed.is_file(), f"{committed} is missing")
            require(committed.read_bytes() == path.read_bytes(), f"{committed} differs from the generator")
        names = {path.name for path in generated}
        for path in CASES.glob("*.hex"):
            with open(path) as handle:
                first = handle.readline()
            if first == make_cases.HEADER and path.name not in names:
                raise AssertionError(f"{path} is no longer generated")


CHECKS = (
    check_constant_planes,
    check_constant_stripe,
    check_zero_weight,
    check_reduce_impulse,
    check_expand_impulse,
    check_chroma_weight,
    check_band_count,
    check_stream,
    check_cases,
)


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")
        else:
            print(f"ok   {check.__name__}")
    print(f"model: {len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
