from dataclasses import dataclass

import numpy as np

STRIPE_WIDTH = 128
HALO = 16
OUTPUT_WIDTH = 96
MIN_ROWS = 16
PLANES = ("y", "cb", "cr")
FILTER_TAPS = (1, 4, 6, 4, 1)

A_START = 1 << 0
A_ROW_END = 1 << 1
A_LAST = 1 << 2
B_START = 1 << 3
B_ROW_END = 1 << 4
B_LAST = 1 << 5


def check_bands(num_bands):
    if num_bands not in (3, 4):
        raise ValueError(f"NUM_BANDS must be 3 or 4, not {num_bands}")


def check_range(values, low, high, name):
    values = np.asarray(values)
    if values.size == 0:
        return
    if values.min() < low or values.max() > high:
        raise AssertionError(f"{name} outside {low}..{high}: {values.min()}..{values.max()}")


def reflect(index, size):
    mirrored = index
    if index < 0:
        mirrored = -index
    elif index >= size:
        mirrored = 2 * (size - 1) - index
    if not 0 <= mirrored < size:
        raise ValueError(f"index {index} cannot be reflected into a size of {size}")
    return mirrored


# filter matrices

def reduce_matrix(size):
    coarse = (size + 1) // 2
    matrix = np.zeros((coarse, size), dtype=np.int64)
    for i in range(coarse):
        for offset, tap in zip(range(-2, 3), FILTER_TAPS):
            matrix[i, reflect(2 * i + offset, size)] += tap
    return matrix


def expand_matrix(coarse, fine):
    if coarse != (fine + 1) // 2:
        raise ValueError(f"cannot expand {coarse} samples to {fine}")
    matrix = np.zeros((fine, coarse), dtype=np.int64)
    for r in range(fine):
        i = r // 2
        if r % 2 == 0:
            taps = ((i - 1, 1), (i, 6), (i + 1, 1))
        else:
            taps = ((i, 4), (i + 1, 4))
        for index, tap in taps:
            matrix[r, reflect(index, coarse)] += tap
    return matrix


# the separable sums are exact integers, so one rounding of the full 2-d sum is kept

def reduce_plane(plane, rounding=128):
    plane = np.asarray(plane, dtype=np.int64)
    rows, cols = plane.shape
    total = reduce_matrix(rows) @ plane @ reduce_matrix(cols).T
    return (total + rounding) >> 8


def expand_plane(coarse, rows, cols, rounding=32):
    coarse = np.asarray(coarse, dtype=np.int64)
    vertical = expand_matrix(coarse.shape[0], rows)
    horizontal = expand_matrix(coarse.shape[1], cols)
    total = vertical @ coarse @ horizontal.T
    return (total + rounding) >> 6


# pyramids

def gaussian_pyramid(plane, num_bands, high, name):
    levels = [np.asarray(plane, dtype=np.int64)]
    for k in range(1, num_bands):
        levels.append(reduce_plane(levels[-1]))
        check_range(levels[-1], 0, high, f"G{k} {name}")
    return levels


def laplacian_pyramid(gaussian, name):
    bands = []
    for k in range(len(gaussian) - 1):
        fine = gaussian[k]
        band = fine - expand_plane(gaussian[k + 1], *fine.shape)
        check_range(band, -1024, 1023, f"L{k} {name}")
        bands.append(band)
    bands.append(gaussian[-1])
    return bands


def split_planes(y, c):
    return {"y": y, "cb": c[:, 0::2], "cr": c[:, 1::2]}


def plane_weight(weight, plane):
    if plane == "y":
        return weight
    return weight[:, 0::2]


def blend_band(band_a, band_b, weight, rounding=128):
    return band_b + ((weight * (band_a - band_b) + rounding) >> 8)


def blend_pyramids(bands_a, bands_b, weights):
    top = len(weights) - 1
    blended = {}
    for plane in PLANES:
        levels = []
        for k, weight in enumerate(weights):
            band = blend_band(bands_a[plane][k], bands_b[plane][k], plane_weight(weight, plane))
            if k == top:
                check_range(band, 0, 1023, f"B{k} {plane}")
            else:
                check_range(band, -1024, 1023, f"B{k} {plane}")
            levels.append(band)
        blended[plane] = levels
    return blended


def collapse(bands, name):
    result = bands[-1]
    for k in range(len(bands) - 2, -1, -1):
        result = bands[k] + expand_plane(result, *bands[k].shape)
        check_range(result, -4096, 4095, f"R{k} {name}")
    return result


# stripe

def blend_stripe(a_y, a_c, weight, b_y, b_c, num_bands=4):
    check_bands(num_bands)
    inputs = [np.asarray(plane, dtype=np.int64) for plane in (a_y, a_c, weight, b_y, b_c)]
    rows = inputs[0].shape[0]
    for plane in inputs:
        if plane.shape != (rows, STRIPE_WIDTH):
            raise ValueError(f"plane of shape {plane.shape}, expected ({rows}, {STRIPE_WIDTH})")
    if rows < MIN_ROWS:
        raise ValueError(f"stripe of {rows} rows, at least {MIN_ROWS} are needed")
    a_y, a_c, weight, b_y, b_c = inputs
    for plane, name in ((a_y, "A Y"), (a_c, "A C"), (b_y, "B Y"), (b_c, "B C")):
        check_range(plane, 0, 1023, name)
    check_range(weight, 0, 255, "W0")

    weights = gaussian_pyramid(weight, num_bands, 255, "W")
    bands = {}
    for source, y, c in (("A", a_y, a_c), ("B", b_y, b_c)):
        planes = split_planes(y, c)
        bands[source] = {}
        for plane in PLANES:
            name = f"{source} {plane}"
            gaussian = gaussian_pyramid(planes[plane], num_bands, 1023, name)
            bands[source][plane] = laplacian_pyramid(gaussian, name)

    blended = blend_pyramids(bands["A"], bands["B"], weights)
    return {plane: collapse(blended[plane], plane) for plane in PLANES}


def output_pixels(result):
    chroma_start = HALO // 2
    chroma_end = chroma_start + OUTPUT_WIDTH // 2
    y = np.clip(result["y"][:, HALO:HALO + OUTPUT_WIDTH], 0, 1023)
    c = np.empty_like(y)
    c[:, 0::2] = np.clip(result["cb"][:, chroma_start:chroma_end], 0, 1023)
    c[:, 1::2] = np.clip(result["cr"][:, chroma_start:chroma_end], 0, 1023)
    return y, c


# streams

@dataclass
class StripeInput:
    a_y: np.ndarray
    a_c: np.ndarray
    weight: np.ndarray
    b_y: np.ndarray
    b_c: np.ndarray
    status: int
    a_next: int
    b_next: int


def effective_rows(stripe_rows):
    return max(stripe_rows & 0xFFF, MIN_ROWS)


def next_start(beats, index):
    while index < len(beats) and not beats[index][1]:
        index += 1
    return index


def marker_errors(beat, expected):
    errors = 0
    for position, wanted in enumerate(expected):
        if bool(beat[1 + position]) != wanted:
            errors |= 1 << position
    return errors


def read_stripe(a_beats, a_index, b_beats, b_index, rows):
    a_y = np.zeros((rows, STRIPE_WIDTH), dtype=np.int64)
    a_c = np.zeros_like(a_y)
    weight = np.zeros_like(a_y)
    b_y = np.zeros_like(a_y)
    b_c = np.zeros_like(a_y)

    for i in range(rows):
        for column in range(STRIPE_WIDTH):
            if a_index >= len(a_beats) or b_index >= len(b_beats):
                return None
            a_beat = a_beats[a_index]
            b_beat = b_beats[b_index]
            expected = (i == 0 and column == 0, column == STRIPE_WIDTH - 1,
                        i == rows - 1 and column == STRIPE_WIDTH - 1)
            status = marker_errors(a_beat, expected) | marker_errors(b_beat, expected) << 3

            if status:
                # both start beats carry tuser[0], so keeping them would restart this stripe forever
                if i == 0 and column == 0:
                    a_index += 1
                    b_index += 1
                height = max(i + 1, MIN_ROWS)
                return StripeInput(a_y[:height], a_c[:height], weight[:height],
                                   b_y[:height], b_c[:height], status, a_index, b_index)

            a_data = a_beat[0]
            b_data = b_beat[0]
            a_y[i, column] = a_data & 0x3FF
            a_c[i, column] = (a_data >> 10) & 0x3FF
            weight[i, column] = (a_data >> 24) & 0xFF
            b_y[i, column] = b_data & 0x3FF
            b_c[i, column] = (b_data >> 10) & 0x3FF
            a_index += 1
            b_index += 1

    return StripeInput(a_y, a_c, weight, b_y, b_c, 0, a_index, b_index)


def output_beats(y, c):
    rows = y.shape[0]
    beats = []
    for i in range(rows):
        for j in range(OUTPUT_WIDTH):
            data = int(y[i, j]) | int(c[i, j]) << 10
            last_column = j == OUTPUT_WIDTH - 1
            beats.append((data, int(i == 0 and j == 0), int(last_column),
                          int(i == rows - 1 and last_column)))
    return beats


def run_stream(a_beats, b_beats, stripe_rows, num_bands=4, after_clean=False):
    check_bands(num_bands)
    rows = effective_rows(stripe_rows)
    output = []
    status = 0
    stripes = 0
    a_index = 0
    b_index = 0

    # after a clean stripe a beat dropped ahead of the next start beat is a lost start marker
    start_due = after_clean
    while True:
        a_start = next_start(a_beats, a_index)
        b_start = next_start(b_beats, b_index)
        if start_due and a_start > a_index:
            status |= A_START
        if start_due and b_start > b_index:
            status |= B_START
        stripe = read_stripe(a_beats, a_start, b_beats, b_start, rows)
        if stripe is None:
            break
        result = blend_stripe(stripe.a_y, stripe.a_c, stripe.weight, stripe.b_y, stripe.b_c, num_bands)
        output.extend(output_beats(*output_pixels(result)))
        status |= stripe.status
        start_due = stripe.status == 0
        stripes += 1
        a_index = stripe.a_next
        b_index = stripe.b_next

    return output, status, stripes
