#!/usr/bin/env python3
import math
import random
import struct
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tsu_model as model  # noqa: E402

results = []


def report(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# seed table and reciprocal

def check_seed_table():
    table = model.SEED_TABLE
    outside = [index for index, entry in enumerate(table) if not 4097 <= entry <= 8188]
    report("seed table entries within 4097..8188", len(table) == 1024 and not outside,
           f"{len(table)} entries, first {table[0]}, last {table[-1]}, {len(outside)} outside")

    wrong = [index for index in range(1024)
             if abs(table[index] * (2048 + 2 * index + 1) - (1 << 24)) * 2 > 2048 + 2 * index + 1]
    report("seed table entries nearest to 2^24 / (2048 + 2i + 1)", not wrong,
           f"{len(wrong)} entries off")


def newton_all_significands(table):
    significand = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    seed = np.asarray(table, dtype=np.int64)[(significand >> 13) & 0x3FF]
    difference = (np.int64(1) << 37) - significand * seed
    quotient = seed * (difference >> 10)

    high = quotient >= (np.int64(1) << 38)
    shift = np.where(high, 15, 14).astype(np.int64)
    kept = quotient >> shift
    remainder = quotient - (kept << shift)
    half = np.int64(1) << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((kept & 1) == 1))
    rounded = kept + round_up
    return significand, quotient, shift, rounded


def check_reciprocal():
    significand, quotient, shift, rounded = newton_all_significands(model.SEED_TABLE)

    in_range = bool(np.all((quotient >= (np.int64(1) << 37)) & (quotient < (np.int64(1) << 39))))
    report("Newton quotient leads at bit 38 or 37 for every significand", in_range)

    carries = int(np.count_nonzero(rounded == (np.int64(1) << 24)))
    report("reciprocal rounding never carries out", carries == 0, f"{carries} carries")

    # r * farea = rounded * significand * 2^(shift - 62), exactly
    target = np.int64(1) << (62 - shift)
    error = np.abs(rounded * significand - target)
    bound_ok = bool(np.all(error < (np.int64(1) << (41 - shift))))
    relative = error.astype(np.float64) / target.astype(np.float64)
    worst = int(np.argmax(relative))
    report("reciprocal relative error below 2^-21 over all 2^23 significands", bound_ok,
           f"worst 2^{math.log2(relative[worst]):.2f} at significand {int(significand[worst]):#08x}")

    sample = list(range(0, 1 << 23, 61)) + [0, 1, (1 << 23) - 1, worst]
    mismatches = 0
    for offset in sample:
        value, weight, carry = model.reciprocal_significand((1 << 23) + offset)
        if carry or value != int(rounded[offset]) or weight != int(shift[offset]) - 39:
            mismatches += 1
    report("model reciprocal agrees with the exhaustive array", mismatches == 0,
           f"{len(sample)} significands, {mismatches} differ")

    samples = [(0x42800000, 0x3C7FFFFC), (0xC2800000, 0xBC7FFFFC), (0x41400000, 0x3DAAAAAA)]
    wrong = [(hex(a), hex(model.fp_reciprocal(a))) for a, r in samples if model.fp_reciprocal(a) != r]
    report("reciprocal of 64, -64 and 12 as worked by hand", not wrong, str(wrong) if wrong else "")


# floating point against IEEE where the two agree

def random_normal(generator, count, exponent=None, spread=None):
    signs = generator.integers(0, 2, count, dtype=np.uint32)
    if exponent is None:
        exponents = generator.integers(1, 255, count, dtype=np.uint32)
    else:
        exponents = np.clip(exponent.astype(np.int64) + generator.integers(-spread, spread + 1, count),
                            1, 254).astype(np.uint32)
    fractions = generator.integers(0, 1 << 23, count, dtype=np.uint32)
    # a quarter of the fractions are short, to reach exact ties and cancellations
    short = generator.integers(0, 4, count) == 0
    fractions = np.where(short, fractions & np.uint32(0x7F0000), fractions)
    return (signs << 31) | (exponents << 23) | fractions


def compare_with_ieee(name, operation, reference, a_bits, b_bits):
    a = a_bits.view(np.float32)
    b = b_bits.view(np.float32)
    with np.errstate(all="ignore"):
        exact = reference(a.astype(np.float64), b.astype(np.float64))
        ieee = reference(a, b).astype(np.float32).view(np.uint32)
    magnitude = np.abs(exact)
    normal = (exact == 0) | ((magnitude >= 2.0 ** -125) & (magnitude <= 2.0 ** 127))
    indices = np.nonzero(normal)[0]
    mismatches = []
    for index in indices:
        got = operation(int(a_bits[index]), int(b_bits[index]))
        if got != int(ieee[index]):
            mismatches.append((hex(int(a_bits[index])), hex(int(b_bits[index])), hex(got),
                               hex(int(ieee[index]))))
    report(name, not mismatches,
           f"{len(indices)} operand pairs, {len(mismatches)} differ"
           + (f", first {mismatches[0]}" if mismatches else ""))


def check_random_arithmetic():
    generator = np.random.default_rng(20240611)
    count = 60000

    a = random_normal(generator, count)
    b = random_normal(generator, count, exponent=(a >> 23) & 0xFF, spread=30)
    compare_with_ieee("FP add against IEEE on normal results", model.fp_add, np.add, a, b)

    a = random_normal(generator, count)
    b = random_normal(generator, count, exponent=(a >> 23) & 0xFF, spread=2)
    compare_with_ieee("FP add with near cancellation against IEEE", model.fp_add, np.add, a, b)

    a = random_normal(generator, count)
    b = random_normal(generator, count, exponent=254 - ((a >> 23) & 0xFF), spread=60)
    compare_with_ieee("FP multiply against IEEE on normal results", model.fp_mul, np.multiply, a, b)


SPECIAL_CASES = [
    # nan operands and invalid operations
    ("add", 0x7FC00000, 0x3F800000, 0x7FC00000),
    ("add", 0xFFC00001, 0x3F800000, 0x7FC00000),
    ("mul", 0x3F800000, 0x7F800001, 0x7FC00000),
    ("add", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("sub", 0x7F800000, 0x7F800000, 0x7FC00000),
    ("mul", 0x00000000, 0x7F800000, 0x7FC00000),
    ("mul", 0xFF800000, 0x80000000, 0x7FC00000),
    ("mul", 0x00000001, 0x7F800000, 0x7FC00000),

    # infinities
    ("add", 0x7F800000, 0x7F800000, 0x7F800000),
    ("add", 0xFF800000, 0x40A00000, 0xFF800000),
    ("mul", 0x7F800000, 0xC0000000, 0xFF800000),

    # signed zeros
    ("add", 0x00000000, 0x80000000, 0x00000000),
    ("add", 0x80000000, 0x00000000, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("sub", 0x80000000, 0x00000000, 0x80000000),
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("add", 0xBF800000, 0x3F800000, 0x00000000),
    ("mul", 0x00000000, 0xC0400000, 0x80000000),
    ("mul", 0x80000000, 0x80000000, 0x00000000),

    # overflow
    ("add", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("mul", 0x7F7FFFFF, 0x40000000, 0x7F800000),
    ("mul", 0xFF7FFFFF, 0x40000000, 0xFF800000),
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),

    # results below 2^-126
    ("mul", 0x00800000, 0x3F000000, 0x00000000),
    ("mul", 0x80800000, 0x3F000000, 0x80000000),
    ("sub", 0x00C00000, 0x00800000, 0x00000000),
    ("add", 0x80C00000, 0x00800000, 0x80000000),
    ("mul", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("mul", 0x3F7FFFFE, 0x00800001, 0x00800000),

    # denormal operands
    ("add", 0x00000001, 0x3F800000, 0x3F800000),
    ("add", 0x00400000, 0x00400000, 0x00000000),
    ("add", 0x80400000, 0x80000001, 0x80000000),
    ("mul", 0x007FFFFF, 0x71800000, 0x00000000),
    ("mul", 0x80000001, 0x40A00000, 0x80000000),

    # ties to even
    ("add", 0x3F800000, 0x33800000, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("add", 0x3F800000, 0x33800001, 0x3F800001),
    ("mul", 0x40400000, 0x3F800001, 0x40400002),
    ("mul", 0x40400000, 0x3F800003, 0x40400004),
    ("add", 0x3F800000, 0x0D800000, 0x3F800000),
]


def check_special_cases():
    operations = {"add": model.fp_add, "sub": model.fp_sub, "mul": model.fp_mul}
    wrong = []
    for name, a, b, expected in SPECIAL_CASES:
        got = operations[name](a, b)
        if got != expected:
            wrong.append(f"{name}({a:#010x}, {b:#010x}) = {got:#010x}, expected {expected:#010x}")
    report("FP special cases", not wrong,
           f"{len(SPECIAL_CASES)} cases" + (", " + "; ".join(wrong) if wrong else ""))

    clamp_cases = [
        (0x3F000000, 0x3E800000, 0x3E800000),
        (0x3E000000, 0x3E800000, 0x3E000000),
        (0xBF000000, 0x3E800000, 0xBF000000),
        (0xBF000000, 0xBE800000, 0xBE800000),
        (0x3F000000, 0xBE800000, 0x3F000000),
        (0x3F000000, 0x00000000, 0x3F000000),
        (0x3F000000, 0x80000000, 0x3F000000),
        (0x7FC00000, 0x3E800000, 0x7FC00000),
        (0x3F000000, 0x7FC00000, 0x3F000000),
        (0x7F800000, 0x3E800000, 0x3E800000),
        (0x3F000000, 0x00000001, 0x3F000000),
    ]
    wrong = [(hex(o), hex(c)) for o, c, e in clamp_cases if model.offset_clamp(o, c) != e]
    report("offset clamp cases", not wrong, f"{len(clamp_cases)} cases {wrong if wrong else ''}")

    slope_cases = [
        (0x3F800000, 0xC0000000, 0x40000000),
        (0xC0000000, 0x40000000, 0x40000000),
        (0x7F800000, 0x7FC00000, 0x7FC00000),
        (0x80000000, 0x00000000, 0x00000000),
    ]
    wrong = [(hex(x), hex(y)) for x, y, e in slope_cases if model.larger_slope(x, y) != e]
    report("larger slope cases", not wrong, f"{len(slope_cases)} cases {wrong if wrong else ''}")

    snap_cases = [
        (f32(4095.998046875), model.SNAP_OUTSIDE, 1 << 20),
        (f32(4095.99755859375), model.SNAP_INSIDE, (1 << 20) - 1),
        (f32(-4096.001953125), model.SNAP_INSIDE, -(1 << 20)),
        (f32(-4096.00244140625), model.SNAP_OUTSIDE, -(1 << 20) - 1),
        (f32(-4096.005859375), model.SNAP_OUTSIDE, -(1 << 20) - 2),
        (f32(0.001953125), model.SNAP_INSIDE, 0),
        (f32(0.005859375), model.SNAP_INSIDE, 2),
        (0x00000001, model.SNAP_INSIDE, 0),
        (0x807FFFFF, model.SNAP_INSIDE, 0),
        (0x7F800000, model.SNAP_NONFINITE, None),
        (0xFFC00000, model.SNAP_NONFINITE, None),
    ]
    wrong = [hex(bits) for bits, status, value in snap_cases if model.snap(bits) != (status, value)]
    report("snap rounding and guard band", not wrong, f"{len(snap_cases)} cases {wrong if wrong else ''}")


# triangles worked by hand

def triangle(vertices, tag=0x1234):
    return [model.position_beat(f32(x), f32(y), f32(z), tag) for x, y, z in vertices]


HAND_TRIANGLES = []


def hand(config, vertices, outcome, **fields):
    def register(function):
        HAND_TRIANGLES.append((function.__name__, function.__doc__, config, vertices, outcome, fields))
        return function
    return register


@hand(model.Config(), [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.RESULT,
      a0=-2048, b0=-2048, c0=3670015, a1=2048, b1=0, c1=262144, a2=0, b2=2048, c2=262144,
      cx0=0, cx1=7, cy0=0, cy1=7, negated=0, nonfinite=0, back_facing=0,
      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
def right_triangle():
    """X = (0, 2048, 0), Y = (0, 0, 2048), area2 = 2048 * 2048 = 2^22.
    Box: (0 + 127) >> 8 = 0, (2048 - 128) >> 8 = 7 on both axes, P = (128, 128).
    Edge 0: A = 0 - 2048, B = 0 - 2048, C = -2048 (128 - 2048) - 2048 (128) = 3670016,
    neither top nor left, so 3670015. Edge 1: A = 2048, B = 0, C = 2048 * 128, left.
    Edge 2: A = 0, B = 2048, C = 2048 * 128, top.
    dz1 = 0.25, dz2 = -0.25, fdx1 = fdy2 = 8, fdy1 = fdx2 = +0.
    p1 = 2, p2 = -0, p3 = -2, p4 = +0, nx = 2, ny = -2. farea = 64, M = 2^23, T = 8188,
    D = 8196 * 2^23, Q = 8188 * 8196 * 2^13 = 2^39 - 2^17, rounded 2^24 - 4,
    r = (1 - 2^-22) 2^-6 = 0x3C7FFFFC. dzdx = 2r = 0x3CFFFFFC, dzdy = -2r.
    cdx = cdy = 0.5, q1 = 2^-6 - 2^-28 and s1 rounds to 0.515625, s2 = 0.5 + 2^-28
    rounds to 0.5. The offset is +0, so z = 0.5."""


@hand(model.Config(cull_mode=0), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.RESULT,
      a0=-2048, b0=-2048, c0=3670015, a1=0, b1=2048, c1=262144, a2=2048, b2=0, c2=262144,
      cx0=0, cx1=7, cy0=0, cy1=7, negated=1, nonfinite=0, back_facing=1,
      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
def right_triangle_swapped():
    """Vertices 1 and 2 swapped, area2 = 0 * 0 - 2048 * 2048 = -2^22, kept by cull mode 0.
    Before negation edge 0 is (2048, 2048, 2048 * 128 + 2048 (128 - 2048) = -3670016),
    edge 1 (0, -2048, -262144), edge 2 (-2048, 0, -262144). Negated, edge 1 is top and
    edge 2 left, and edge 0 drops to 3670015. p1 = -0, p2 = 2, p3 = +0, p4 = -2, so
    nx = -2, ny = 2, r = -0x3C7FFFFC and both slopes equal those of the unswapped
    triangle."""


@hand(model.Config(offset_scale=0x40000000, offset_bias=0x3A800000),
      [(2, 2, 0.25), (6, 2, 0.5), (4, 5, 1.0)], model.RESULT,
      a0=-768, b0=-512, c0=622591, a1=768, b1=-512, c1=32768, a2=0, b2=1024, c2=131072,
      cx0=2, cx1=5, cy0=2, cy1=4, negated=0, nonfinite=0, back_facing=0,
      z=0x3F4D9554, dzdx=0x3D7FFFFF, dzdy=0x3E555554, tag=0x1234)
def horizontal_top_edge():
    """X = (512, 1536, 1024), Y = (512, 512, 1280), area2 = 1024 * 768 = 786432.
    Box x: 639 >> 8 = 2, 1408 >> 8 = 5, y: 2, 1152 >> 8 = 4, P = (640, 640).
    Edge 0: A = -768, B = -512, C = -768 (-896) - 512 (128) = 622592, minus 1.
    Edge 1: A = 768, B = -512, C = 768 (-384) - 512 (-640) = 32768, left.
    Edge 2 (the horizontal edge y = 2): A = 0, B = 1024, C = 1024 * 128, top.
    dz1 = 0.25, dz2 = 0.75, nx = 0.75 * 3 - 0 = 0.75, ny = 0.75 * 4 - 0.25 * 2 = 2.5.
    farea = 12, M = 0xC00000, i = 512, T = 5460, D = 16388 * 2^22,
    Q = 5460 * 16388 * 2^12, rounded 0xAAAAAA, r = 0x3DAAAAAA.
    dzdx = 3 * 0xAAAAAA = 2^25 - 2, exact at 24 bits, 0x3D7FFFFF.
    dzdy = 5 * 0xAAAAAA = 0x3555552, a tie kept even, 0x3E555554.
    q1 = dzdx / 2, s1 = 0.25 + 2^-5 - 2^-29 rounds to 0x3E900000.
    q2 = dzdy / 2, s2 = 51729748 * 2^-27 exact, 0x3EC55555.
    m = dzdy, m * 2 = 0x3ED55554, plus 2^-10 gives 0x3ED5D554 exact, no clamp.
    z = 26946217 * 2^-25, a tie kept even at 13473108, 0x3F4D9554."""


@hand(model.Config(scissor_x=0x00050002, scissor_y=0x00031000),
      [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.RESULT,
      a0=-2048, b0=-2048, c0=2621439, a1=2048, b1=0, c1=1310720, a2=0, b2=2048, c2=262144,
      cx0=2, cx1=5, cy0=0, cy1=3, negated=0, nonfinite=0, back_facing=0,
      z=0x3F100000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
def scissor_clipped():
    """The right triangle with the scissor x in [2, 5] and y in [-4096, 3].
    The box (0, 7, 0, 7) clips to (2, 5, 0, 3), so P = (640, 128).
    C0 = -2048 (640 - 2048) - 2048 (128) = 2621440, minus 1. C1 = 2048 * 640.
    C2 = 2048 * 128. cdx = 2.5, q1 = 5 (2^24 - 4) 2^-30, a tie at 10485757.5 that
    rounds up to even, 0x3D9FFFFE. s1 = 77594622 * 2^-27 rounds up to 0.578125.
    q2 = -(2^-6 - 2^-28), s2 = 0.5625 + 2^-28 rounds to 0.5625 = z."""


@hand(model.Config(), [(-4096.001953125, 0, 0.5), (4095.99755859375, 0, 0.5), (0, 16, 0.5)],
      model.RESULT,
      a0=-4096, b0=-1048575, c0=8455188607, a1=4096, b1=-1048576, c1=-133693440,
      a2=0, b2=2097151, c2=268435328,
      cx0=-4096, cx1=4095, cy0=0, cy1=15, negated=0, nonfinite=0, back_facing=0,
      z=0x3F000000, dzdx=0x00000000, dzdy=0x00000000, tag=0x1234)
def guard_band_inside():
    """x0 = -4096 - 1/512 is -1048576.5 units, a tie to even at -2^20, inside.
    x1 = 4096 - 5/2048 is 1048575.375 units, 2^20 - 1, inside. X2 = 0, Y2 = 4096.
    area2 = 2097151 * 4096. Box x: (-1048449) >> 8 = -4096, 1048447 >> 8 = 4095,
    y: 0, 3968 >> 8 = 15, P = (-1048448, 128).
    C0 = -4096 (-1048448 - 1048575) - 1048575 (128) = 8455188608, minus 1.
    C1 = 4096 (-1048448) - 1048576 (128 - 4096) = -133693440, left.
    C2 = 2097151 * 128, top. Equal z gives +0 differences, +0 slopes and z = 0.5."""


@hand(model.Config(), [(-4096.001953125, 0, 0.5), (4095.998046875, 0, 0.5), (0, 16, 0.5)],
      model.DROPPED)
def guard_band_outside_right():
    """x1 = 4096 - 1/512 is 1048575.5 units, a tie to even at 2^20, outside."""


@hand(model.Config(), [(-4096.00244140625, 0, 0.5), (4000, 0, 0.5), (0, 16, 0.5)],
      model.DROPPED)
def guard_band_outside_left():
    """x0 = -4096 - 5/2048 is -1048576.625 units, rounds to -2^20 - 1, outside."""


@hand(model.Config(cull_mode=1), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.FACE_CULL)
def right_triangle_swapped_culled():
    """area2 = -2^22 under cull mode 1 is culled as back-facing."""


@hand(model.Config(), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.RESULT,
      a0=-2048, b0=-2048, c0=3670015, a1=0, b1=2048, c1=262144, a2=2048, b2=0, c2=262144,
      cx0=0, cx1=7, cy0=0, cy1=7, negated=1, nonfinite=0, back_facing=1,
      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
def right_triangle_swapped_reset():
    """The reset cull mode is 0, so area2 = -2^22 is back-facing and still gives the
    result of the swapped right triangle. Up to release 1.5 the reset value culled it."""


@hand(model.Config(cull_mode=4), [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.RESULT,
      a0=-2048, b0=-2048, c0=3670015, a1=2048, b1=0, c1=262144, a2=0, b2=2048, c2=262144,
      cx0=0, cx1=7, cy0=0, cy1=7, negated=0, nonfinite=0, back_facing=1,
      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
def right_triangle_front_select():
    """area2 = 2^22 with cull mode bit 2 set is back-facing but not culled. Bit 234 is set,
    while bit 232 and every other field stay those of the right triangle."""


@hand(model.Config(cull_mode=5), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.RESULT,
      a0=-2048, b0=-2048, c0=3670015, a1=0, b1=2048, c1=262144, a2=2048, b2=0, c2=262144,
      cx0=0, cx1=7, cy0=0, cy1=7, negated=1, nonfinite=0, back_facing=0,
      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
def right_triangle_swapped_front_select():
    """area2 = -2^22 with bit 2 set is front-facing and survives the back-face cull of bit 0.
    The edges are still negated (bit 232), and bit 234 is clear."""


@hand(model.Config(cull_mode=5), [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.FACE_CULL)
def right_triangle_front_select_culled():
    """area2 = 2^22 with bit 2 set is back-facing, so bit 0 culls it."""


@hand(model.Config(cull_mode=6), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.FACE_CULL)
def right_triangle_swapped_front_culled():
    """area2 = -2^22 with bit 2 set is front-facing, so bit 1 culls it."""


@hand(model.Config(cull_mode=7), [(1, 1, 0.5), (3, 3, 0.5), (5, 5, 0.5)], model.ZERO_AREA)
def collinear_every_face_culled():
    """area2 = 0 is a zero-area cull before any face cull is looked at."""


@hand(model.Config(), [(1, 1, 0.5), (3, 3, 0.5), (5, 5, 0.5)], model.ZERO_AREA)
def collinear():
    """dx1 = dy1 = 512, dx2 = dy2 = 1024, area2 = 512 * 1024 - 1024 * 512 = 0."""


@hand(model.Config(), [(0.6, 0.6, 0.5), (0.9, 0.6, 0.5), (0.6, 0.9, 0.5)], model.EMPTY_BOX)
def between_samples():
    """X and Y in 154..230, so bx0 = (154 + 127) >> 8 = 1 > bx1 = (230 - 128) >> 8 = 0."""


def check_hand_triangles():
    for name, doc, config, vertices, outcome, fields in HAND_TRIANGLES:
        setup = model.setup_triangle(triangle(vertices), config)
        problems = []
        if setup.outcome != outcome:
            problems.append(f"outcome {model.OUTCOME_NAMES[setup.outcome]}")
        elif outcome == model.RESULT:
            unpacked = model.unpack_fields(setup.beats[0], model.BEAT0_FIELDS)
            unpacked.update(model.unpack_fields(setup.beats[1], model.BEAT1_FIELDS))
            for field, value in fields.items():
                if unpacked[field] != value:
                    problems.append(f"{field} {unpacked[field]:#x} not {value:#x}")
            spare0 = setup.beats[0] >> 235
            spare1 = setup.beats[1] >> 218
            if spare0 or spare1:
                problems.append("reserved bits set")
        elif setup.beats != (0, 0):
            problems.append("beats not zero")
        report(f"hand triangle {name}", not problems, ", ".join(problems))


# cull mode

def check_cull_modes():
    problems = []
    for mode in range(8):
        for area2 in (-(1 << 43), -1, 1, (1 << 43) - 1):
            back = (area2 < 0) != bool(mode & 4)
            culled = (mode & 1 and back) or (mode & 2 and not back)
            want = model.FACE_CULL if culled else model.RESULT
            got = model.cull_outcome(area2, mode, False)
            if got != want:
                problems.append(f"mode {mode} area2 {area2}: {model.OUTCOME_NAMES[got]}")
        if model.cull_outcome(0, mode, False) != model.ZERO_AREA:
            problems.append(f"mode {mode} area2 0")
    report("face cull under every cull mode, bit 2 swapping the faces", not problems, "; ".join(problems))

    config = model.Config(cull_mode=0xFFFFFFFF)
    report("cull mode keeps bits 2:0", config.cull_mode == 7 and config.register_words()[2] == 7)

    reset = model.Config()
    report("reset configuration holds the register map's reset values and culls no face",
           reset.register_words() == [0x0FFF1000, 0x0FFF1000, 0, 0, 0, 0]
           and all(model.cull_outcome(area2, reset.cull_mode, False) == model.RESULT
                   for area2 in (-(1 << 43), -1, 1, (1 << 43) - 1)),
           " ".join(f"{word:#010x}" for word in reset.register_words()))

    # bit 234 follows bit 232 while bit 2 is clear, and every other bit is unchanged by bit 2
    generator = random.Random(7)
    problems = []
    checked = 0
    while checked < 2000:
        vertices = [(generator.uniform(-100, 100), generator.uniform(-100, 100), generator.random())
                    for _ in range(3)]
        plain = model.setup_triangle(triangle(vertices), model.Config(cull_mode=0))
        swapped = model.setup_triangle(triangle(vertices), model.Config(cull_mode=4))
        if plain.outcome != model.RESULT:
            continue
        checked += 1
        beat0 = plain.beats[0]
        if (beat0 >> 234) & 1 != (beat0 >> 232) & 1:
            problems.append(f"bit 234 differs from bit 232 with bit 2 clear: {vertices}")
        if swapped.beats != (beat0 ^ (1 << 234), plain.beats[1]):
            problems.append(f"bit 2 changes more than bit 234: {vertices}")
    report("bit 234 is bit 232 xor cull mode bit 2, the rest of the result unchanged",
           not problems, "; ".join(problems[:3]))


# coverage of a triangle fan

def covered(setup, x, y):
    fields = setup.fields
    column, row = (x - 128) // 256, (y - 128) // 256
    if not (fields["cx0"] <= column <= fields["cx1"] and fields["cy0"] <= row <= fields["cy1"]):
        return False
    corner_x = 256 * fields["cx0"] + 128
    corner_y = 256 * fields["cy0"] + 128
    for index in range(3):
        a, b, c = fields[f"a{index}"], fields[f"b{index}"], fields[f"c{index}"]
        if a * (x - corner_x) + b * (y - corner_y) + c < 0:
            return False
    return True


def on_segment(point, start, end):
    (x, y), (x0, y0), (x1, y1) = point, start, end
    return ((x1 - x0) * (y - y0) == (y1 - y0) * (x - x0)
            and min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1))


def inside_polygon(point, polygon):
    x, y = point
    crossings = 0
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if (y0 > y) != (y1 > y):
            # x < x0 + (y - y0) (x1 - x0) / (y1 - y0), kept in integers
            if (x - x0) * (y1 - y0) * (1 if y1 > y0 else -1) < (y - y0) * (x1 - x0) * (1 if y1 > y0 else -1):
                crossings += 1
    return crossings % 2 == 1


def check_fan_coverage():
    generator = random.Random(7)
    config = model.Config(cull_mode=0)
    fans = 60
    wrong = 0
    shared = 0
    for _ in range(fans):
        centre = (256 * generator.randint(5, 12) + 128 * generator.randint(0, 1),
                  256 * generator.randint(5, 12) + 128 * generator.randint(0, 1))
        count = generator.randint(3, 8)
        rim = []
        for index in range(count):
            angle = math.radians(index * 360 / count + generator.uniform(-15, 15))
            radius = 256 * generator.randint(2, 4)
            rim.append((centre[0] + 128 * round(radius * math.cos(angle) / 128),
                        centre[1] + 128 * round(radius * math.sin(angle) / 128)))

        # random winding and vertex order within each triangle
        setups = []
        for index in range(count):
            corners = [centre, rim[index], rim[(index + 1) % count]]
            generator.shuffle(corners)
            beats = [model.position_beat(model.fp_from_integer(x, -8), model.fp_from_integer(y, -8),
                                         0x3F000000) for x, y in corners]
            setup = model.setup_triangle(beats, config)
            if setup.outcome == model.RESULT:
                setups.append(setup)

        for x in range(128, 256 * 20, 256):
            for y in range(128, 256 * 20, 256):
                point = (x, y)
                hits = sum(covered(setup, x, y) for setup in setups)
                boundary = any(on_segment(point, rim[index], rim[(index + 1) % count])
                               for index in range(count))
                spoke = any(on_segment(point, centre, corner) for corner in rim)
                shared += spoke and not boundary
                if hits > 1 or (not boundary and hits != int(inside_polygon(point, rim))):
                    wrong += 1
    report("triangle fans cover every inside sample once and none twice", wrong == 0,
           f"{fans} fans, {shared} samples on shared edges, {wrong} samples wrong")


# modulo schedule

UNITS = {
    "integer multiplier": (8, 2, {3: 3, 4: 2, 5: 2, 6: 2}),
    "FP multiplier": (9, 3, {3: 3, 4: 3, 5: 2, 6: 2}),
    "FP adder": (8, 3, {3: 3, 4: 2, 5: 2, 6: 2}),
    "reciprocal": (1, 5, {3: 1, 4: 1, 5: 1, 6: 1}),
}

# name, unit, issue cycle, inputs
OPERATIONS = [
    ("dx1*dy2", "integer multiplier", 4, ["deltas"]),
    ("dx2*dy1", "integer multiplier", 5, ["deltas"]),
    ("A0*(Px-X1)", "integer multiplier", 6, ["deltas", "relative"]),
    ("B0*(Py-Y1)", "integer multiplier", 6, ["deltas", "relative"]),
    ("A1*(Px-X2)", "integer multiplier", 7, ["deltas", "relative"]),
    ("B1*(Py-Y2)", "integer multiplier", 7, ["deltas", "relative"]),
    ("A2*(Px-X0)", "integer multiplier", 8, ["deltas", "relative"]),
    ("B2*(Py-Y0)", "integer multiplier", 9, ["deltas", "relative"]),
    ("p1", "FP multiplier", 6, ["dz1", "deltas float"]),
    ("p2", "FP multiplier", 8, ["dz2", "deltas float"]),
    ("p3", "FP multiplier", 9, ["dz2", "deltas float"]),
    ("p4", "FP multiplier", 10, ["dz1", "deltas float"]),
    ("dzdx", "FP multiplier", 17, ["nx", "r"]),
    ("dzdy", "FP multiplier", 19, ["ny", "r"]),
    ("q1", "FP multiplier", 21, ["dzdx", "corner float"]),
    ("q2", "FP multiplier", 22, ["dzdy", "corner float"]),
    ("m*scale", "FP multiplier", 23, ["m"]),
    ("dz1", "FP adder", 3, ["vertices"]),
    ("dz2", "FP adder", 5, ["vertices"]),
    ("nx", "FP adder", 12, ["p1", "p2"]),
    ("ny", "FP adder", 14, ["p3", "p4"]),
    ("s1", "FP adder", 25, ["vertices", "q1"]),
    ("o1", "FP adder", 26, ["m*scale"]),
    ("s2", "FP adder", 28, ["s1", "q2"]),
    ("z", "FP adder", 31, ["s2", "o"]),
    ("r", "reciprocal", 10, ["farea"]),
]

# name, first cycle, cycles, inputs
FIXED_STEPS = [
    ("deltas", 3, 1, ["vertices"]),
    ("clip", 4, 1, ["deltas"]),
    ("deltas float", 4, 1, ["deltas"]),
    ("relative", 5, 1, ["clip"]),
    ("corner float", 6, 1, ["relative"]),
    ("area2", 7, 1, ["dx1*dy2", "dx2*dy1"]),
    ("farea", 8, 2, ["area2"]),
    ("outcome", 8, 1, ["area2", "clip"]),
    ("C0", 8, 1, ["A0*(Px-X1)", "B0*(Py-Y1)"]),
    ("C1", 9, 1, ["A1*(Px-X2)", "B1*(Py-Y2)"]),
    ("C2", 11, 1, ["A2*(Px-X0)", "B2*(Py-Y0)"]),
    ("edges", 12, 1, ["C0", "C1", "C2", "outcome"]),
    ("m", 22, 1, ["dzdx", "dzdy"]),
    ("o", 29, 1, ["o1"]),
    ("packing", 34, 1, ["z", "edges", "clip", "outcome"]),
    ("write beat 0", 35, 1, ["packing"]),
    ("write beat 1", 36, 1, ["packing"]),
    ("read beat 0", 36, 1, ["write beat 0"]),
    ("port register", 37, 1, ["read beat 0"]),
]


def check_schedule():
    for unit, (count, _, copies) in UNITS.items():
        listed = sum(1 for operation in OPERATIONS if operation[1] == unit)
        report(f"schedule lists {count} operations on the {unit}", listed == count, f"{listed} listed")

    for cycles in range(3, 7):
        for unit, (count, _, copies) in UNITS.items():
            needed = math.ceil(count / cycles)
            slots = {}
            for name, operation_unit, issue, _ in OPERATIONS:
                if operation_unit == unit:
                    slots.setdefault(issue % cycles, []).append(name)
            busiest = max(len(names) for names in slots.values())
            report(f"K = {cycles} {unit}: no copy slot used twice with {needed} copies",
                   busiest <= needed and copies[cycles] == needed,
                   f"busiest slot carries {busiest}, specification lists {copies[cycles]}")

    ready = {"vertices": 3}
    start = {}
    problems = []
    events = ([(issue, name, UNITS[unit][1], inputs) for name, unit, issue, inputs in OPERATIONS]
              + [(first, name, length, inputs) for name, first, length, inputs in FIXED_STEPS])
    for cycle, name, latency, inputs in sorted(events):
        for source in inputs:
            if source not in ready:
                problems.append(f"{name} at {cycle} reads {source} before it is produced")
            elif ready[source] > cycle:
                problems.append(f"{name} at {cycle} reads {source} ready at {ready[source]}")
        start[name] = cycle
        ready[name] = cycle + latency
    report("schedule respects every dependency and latency", not problems, "; ".join(problems))

    report("outcome decided at t = 8 and known from t = 9",
           start["outcome"] == 8 and ready["outcome"] == 9)
    report("result packed at t = 34 and written from t = 35",
           start["packing"] == 34 and ready["packing"] == 35)
    latency = ready["port register"]
    report("first result beat at the east pins at t = 38, within 44", latency == 38 and latency <= 44,
           f"L = {latency}")
    report("no queue row read in the cycle it is written",
           start["read beat 0"] > start["write beat 0"])


# counters

def check_counters():
    counters = model.Counters()
    config = model.Config(cull_mode=1)
    cases = [
        ([(0, 0, 0.5), (8, 0, 0.5), (0, 8, 0.5)], model.RESULT),
        ([(0, 0, 0.5), (0, 8, 0.5), (8, 0, 0.5)], model.FACE_CULL),
        ([(0, 0, 0.5), (8, 0, math.inf), (0, 8, 0.5)], model.RESULT),
        ([(0, 0, 0.5), (8, 0, 0.5), (math.nan, 8, 0.5)], model.DROPPED),
        ([(0, 0, 0.5), (0, 0, 0.5), (0, 8, 0.5)], model.ZERO_AREA),
    ]
    outcomes = []
    for vertices, _ in cases:
        setup = model.setup_triangle(triangle(vertices), config)
        outcomes.append(setup.outcome)
        counters.launch(setup)
    counters.result_sent()
    counters.count("TRI_ACCEPTED", 0xFFFFFFFF)
    expected = {0x10: 4, 0x11: 1, 0x12: 1, 0x13: 1, 0x14: 0, 0x15: 1, 0x16: 1, 0x17: 0}
    read = {address: counters.read(address) for address in expected}
    report("counters count each outcome and wrap at 32 bits",
           read == expected and outcomes == [case[1] for case in cases], str(read))

    # with bit 2 set the other orientation is counted as a face cull
    selected = model.Counters()
    config = model.Config(cull_mode=5)
    outcomes = []
    for vertices, outcome in cases[:2]:
        setup = model.setup_triangle(triangle(vertices), config)
        outcomes.append(setup.outcome)
        selected.launch(setup)
    report("CULL_FACE counts the face cull under bit 2",
           outcomes == [model.FACE_CULL, model.RESULT] and selected.read(0x13) == 1
           and selected.read(0x16) == 0, str(outcomes))
    counters.clear()
    report("counter clear", all(counters.read(address) == 0 for address in expected))


def main():
    check_seed_table()
    check_reciprocal()
    check_random_arithmetic()
    check_special_cases()
    check_hand_triangles()
    check_cull_modes()
    check_fan_coverage()
    check_schedule()
    check_counters()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
