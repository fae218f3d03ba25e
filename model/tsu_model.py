"""Bit-exact model of the Utiel-TSU setup arithmetic.

FP32 values are carried as their 32-bit encodings and the arithmetic is done
on Python integers, so host floating point never takes part.
"""

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

RESULT = 0
DROPPED = 1
ZERO_AREA = 2
FACE_CULL = 3
EMPTY_BOX = 4

OUTCOME_NAMES = {
    RESULT: "result",
    DROPPED: "dropped",
    ZERO_AREA: "zero-area cull",
    FACE_CULL: "face cull",
    EMPTY_BOX: "empty-box cull",
}

BAND_MIN = -(1 << 20)
BAND_MAX = (1 << 20) - 1


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# fp32 decoding

def fp_exponent_field(bits):
    return (bits >> 23) & 0xFF


def fp_is_nan(bits):
    return fp_exponent_field(bits) == 0xFF and (bits & 0x7FFFFF) != 0


def fp_is_infinite(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def fp_is_nonfinite(bits):
    return fp_exponent_field(bits) == 0xFF


def fp_flush(bits):
    if fp_exponent_field(bits) == 0:
        return bits & SIGN_BIT
    return bits


def fp_is_zero(bits):
    return fp_exponent_field(bits) == 0


def fp_decode(bits):
    """Sign, significand and exponent of a normal number (value = m * 2^e)."""
    sign = bits >> 31
    significand = (bits & 0x7FFFFF) | 0x800000
    exponent = fp_exponent_field(bits) - 150
    return sign, significand, exponent


def fp_zero(sign):
    return sign << 31


def fp_infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


# rounding

def round_nearest_even(magnitude, shift):
    """magnitude / 2^shift rounded to the nearest integer, ties to even."""
    if shift <= 0:
        return magnitude << -shift
    kept = magnitude >> shift
    remainder = magnitude - (kept << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    return kept


def fp_round(sign, magnitude, exponent):
    """Encode (-1)^sign * magnitude * 2^exponent under the block's rules.

    The value is rounded to 24 bits with an unbounded exponent first, and only
    then tested against the overflow and flush limits.
    """
    if magnitude == 0:
        return fp_zero(sign)
    shift = magnitude.bit_length() - 24
    significand = round_nearest_even(magnitude, shift)
    if significand == 1 << 24:
        significand >>= 1
        shift += 1
    unbiased = exponent + shift + 23
    if unbiased > 127:
        return fp_infinity(sign)
    if unbiased < -126:
        return fp_zero(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (significand & 0x7FFFFF)


def fp_from_integer(value, exponent=0):
    """value * 2^exponent as FP32. An integer zero gives +0."""
    return fp_round(1 if value < 0 else 0, abs(value), exponent)


# add, subtract, multiply

def fp_add(a, b):
    a = fp_flush(a)
    b = fp_flush(b)
    if fp_is_nan(a) or fp_is_nan(b):
        return QUIET_NAN

    if fp_is_infinite(a) and fp_is_infinite(b):
        return a if a == b else QUIET_NAN
    if fp_is_infinite(a):
        return a
    if fp_is_infinite(b):
        return b

    if fp_is_zero(a) and fp_is_zero(b):
        return SIGN_BIT if a == SIGN_BIT and b == SIGN_BIT else 0
    if fp_is_zero(a):
        return b
    if fp_is_zero(b):
        return a

    sign_a, significand_a, exponent_a = fp_decode(a)
    sign_b, significand_b, exponent_b = fp_decode(b)
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return fp_round(1 if total < 0 else 0, abs(total), exponent)


def fp_sub(a, b):
    return fp_add(a, b ^ SIGN_BIT)


def fp_mul(a, b):
    a = fp_flush(a)
    b = fp_flush(b)
    if fp_is_nan(a) or fp_is_nan(b):
        return QUIET_NAN

    sign = (a >> 31) ^ (b >> 31)
    if fp_is_infinite(a) or fp_is_infinite(b):
        if fp_is_zero(a) or fp_is_zero(b):
            return QUIET_NAN
        return fp_infinity(sign)
    if fp_is_zero(a) or fp_is_zero(b):
        return fp_zero(sign)

    _, significand_a, exponent_a = fp_decode(a)
    _, significand_b, exponent_b = fp_decode(b)
    return fp_round(sign, significand_a * significand_b, exponent_a + exponent_b)


def fp_order_key(bits):
    """Integer that orders non-NaN FP32 values, with both zeros equal."""
    bits = fp_flush(bits)
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def fp_greater(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return False
    return fp_order_key(a) > fp_order_key(b)


def fp_less(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return False
    return fp_order_key(a) < fp_order_key(b)


# reciprocal

def seed_entry(index):
    divisor = 2048 + 2 * index + 1
    return ((1 << 25) + divisor) // (2 * divisor)


SEED_TABLE = tuple(seed_entry(index) for index in range(1024))


def reciprocal_significand(significand, table=SEED_TABLE):
    """Newton step on a 24-bit significand.

    Returns the rounded 24-bit quotient, its weight w (the reciprocal of
    significand / 2^23 is quotient * 2^w) and whether the rounding carried out.
    """
    seed = table[(significand >> 13) & 0x3FF]
    product = significand * seed
    difference = (1 << 37) - product
    truncated = difference >> 10
    quotient = seed * truncated

    leading = 38 if quotient >> 38 else 37
    shift = leading - 23
    rounded = round_nearest_even(quotient, shift)
    carry = rounded == 1 << 24
    if carry:
        rounded >>= 1
        shift += 1
    return rounded, shift - 39, carry


def fp_reciprocal(bits, table=SEED_TABLE):
    sign = bits >> 31
    significand = (bits & 0x7FFFFF) | 0x800000
    exponent = fp_exponent_field(bits) - 127
    rounded, weight, _ = reciprocal_significand(significand, table)
    return fp_round(sign, rounded, weight - exponent)


# snap

SNAP_NONFINITE = "nonfinite"
SNAP_OUTSIDE = "outside"
SNAP_INSIDE = "inside"


def snap(bits):
    """FP32 pixel coordinate to 1/256 pixel, with the guard-band test."""
    field = fp_exponent_field(bits)
    if field == 0xFF:
        return SNAP_NONFINITE, None
    if field == 0:
        return SNAP_INSIDE, 0

    sign, significand, exponent = fp_decode(bits)
    magnitude = round_nearest_even(significand, -(exponent + 8))
    value = -magnitude if sign else magnitude
    if BAND_MIN <= value <= BAND_MAX:
        return SNAP_INSIDE, value
    return SNAP_OUTSIDE, value


# configuration

class Config:
    """Core copy of the configuration registers, kept as register words."""

    REGISTER_MASKS = {
        "scissor_x": 0x1FFF1FFF,
        "scissor_y": 0x1FFF1FFF,
        "cull_mode": 0x7,
        "offset_scale": 0xFFFFFFFF,
        "offset_bias": 0xFFFFFFFF,
        "offset_clamp": 0xFFFFFFFF,
    }

    def __init__(self, scissor_x=0x0FFF1000, scissor_y=0x0FFF1000, cull_mode=0,
                 offset_scale=0, offset_bias=0, offset_clamp=0):
        self.scissor_x = scissor_x & self.REGISTER_MASKS["scissor_x"]
        self.scissor_y = scissor_y & self.REGISTER_MASKS["scissor_y"]
        self.cull_mode = cull_mode & self.REGISTER_MASKS["cull_mode"]
        self.offset_scale = offset_scale & 0xFFFFFFFF
        self.offset_bias = offset_bias & 0xFFFFFFFF
        self.offset_clamp = offset_clamp & 0xFFFFFFFF

    @staticmethod
    def scissor_word(minimum, maximum):
        return to_unsigned(minimum, 13) | (to_unsigned(maximum, 13) << 16)

    @property
    def scissor(self):
        return (sign_extend(self.scissor_x, 13), sign_extend(self.scissor_x >> 16, 13),
                sign_extend(self.scissor_y, 13), sign_extend(self.scissor_y >> 16, 13))

    def register_words(self):
        return [self.scissor_x, self.scissor_y, self.cull_mode,
                self.offset_scale, self.offset_bias, self.offset_clamp]


# edges and bounds

def bounding_box(xs, ys):
    return ((min(xs) + 127) >> 8, (max(xs) - 128) >> 8,
            (min(ys) + 127) >> 8, (max(ys) - 128) >> 8)


def clip_box(box, scissor):
    bx0, bx1, by0, by1 = box
    xmin, xmax, ymin, ymax = scissor
    return max(bx0, xmin), min(bx1, xmax), max(by0, ymin), min(by1, ymax)


def box_is_empty(box):
    cx0, cx1, cy0, cy1 = box
    return cx0 > cx1 or cy0 > cy1


def corner_sample(box):
    return 256 * box[0] + 128, 256 * box[2] + 128


EDGE_VERTICES = ((1, 2), (2, 0), (0, 1))


def edge_equations(xs, ys, corner_x, corner_y):
    edges = []
    for start, end in EDGE_VERTICES:
        a = ys[start] - ys[end]
        b = xs[end] - xs[start]
        c = a * (corner_x - xs[start]) + b * (corner_y - ys[start])
        edges.append((a, b, c))
    return edges


def orient_and_top_left(edges, negate):
    adjusted = []
    for a, b, c in edges:
        if negate:
            a, b, c = -a, -b, -c
        if not (a > 0 or (a == 0 and b > 0)):
            c -= 1
        adjusted.append((a, b, c))
    return adjusted


def doubled_area(xs, ys):
    dx1, dy1 = xs[1] - xs[0], ys[1] - ys[0]
    dx2, dy2 = xs[2] - xs[0], ys[2] - ys[0]
    return dx1 * dy2 - dx2 * dy1


def back_facing(area2, cull_mode):
    """Facing of a triangle of nonzero area, with bit 2 selecting area2 < 0 as the front face."""
    return (area2 < 0) != bool(cull_mode & 4)


def cull_outcome(area2, cull_mode, empty):
    if area2 == 0:
        return ZERO_AREA
    back = back_facing(area2, cull_mode)
    if (back and cull_mode & 1) or (not back and cull_mode & 2):
        return FACE_CULL
    if empty:
        return EMPTY_BOX
    return RESULT


# depth plane

def larger_slope(dzdx, dzdy):
    if (dzdy & 0x7FFFFFFF) > (dzdx & 0x7FFFFFFF):
        return dzdy & 0x7FFFFFFF
    return dzdx & 0x7FFFFFFF


def offset_clamp(offset, clamp):
    if fp_greater(clamp, 0) and fp_greater(offset, clamp):
        return clamp
    if fp_less(clamp, 0) and fp_less(offset, clamp):
        return clamp
    return offset


def depth_plane(zs, xs, ys, area2, corner_x, corner_y, config):
    """Every named step of the depth plane, as a dict of FP32 encodings."""
    z0, z1, z2 = (fp_flush(z) for z in zs)
    step = {}

    fdx1 = fp_from_integer(xs[1] - xs[0], -8)
    fdy1 = fp_from_integer(ys[1] - ys[0], -8)
    fdx2 = fp_from_integer(xs[2] - xs[0], -8)
    fdy2 = fp_from_integer(ys[2] - ys[0], -8)

    step["dz1"] = dz1 = fp_sub(z1, z0)
    step["dz2"] = dz2 = fp_sub(z2, z0)
    step["p1"] = p1 = fp_mul(dz1, fdy2)
    step["p2"] = p2 = fp_mul(dz2, fdy1)
    step["p3"] = p3 = fp_mul(dz2, fdx1)
    step["p4"] = p4 = fp_mul(dz1, fdx2)
    step["nx"] = nx = fp_sub(p1, p2)
    step["ny"] = ny = fp_sub(p3, p4)

    step["farea"] = farea = fp_from_integer(area2, -16)
    step["r"] = r = fp_reciprocal(farea)
    step["dzdx"] = dzdx = fp_mul(nx, r)
    step["dzdy"] = dzdy = fp_mul(ny, r)

    cdx = fp_from_integer(corner_x - xs[0], -8)
    cdy = fp_from_integer(corner_y - ys[0], -8)
    step["q1"] = q1 = fp_mul(dzdx, cdx)
    step["q2"] = q2 = fp_mul(dzdy, cdy)
    step["s1"] = s1 = fp_add(z0, q1)
    step["s2"] = s2 = fp_add(s1, q2)

    step["m"] = m = larger_slope(dzdx, dzdy)
    step["scaled"] = scaled = fp_mul(m, config.offset_scale)
    step["o1"] = o1 = fp_add(scaled, config.offset_bias)
    step["o"] = offset = offset_clamp(o1, config.offset_clamp)
    step["z"] = fp_add(s2, offset)
    return step


# result layout

BEAT0_FIELDS = (
    ("a0", 0, 22), ("b0", 22, 22), ("c0", 44, 46),
    ("a1", 90, 22), ("b1", 112, 22), ("c1", 134, 46),
    ("cx0", 180, 13), ("cx1", 193, 13), ("cy0", 206, 13), ("cy1", 219, 13),
    ("negated", 232, 1), ("nonfinite", 233, 1), ("back_facing", 234, 1),
)

BEAT1_FIELDS = (
    ("a2", 0, 22), ("b2", 22, 22), ("c2", 44, 46),
    ("z", 90, 32), ("dzdx", 122, 32), ("dzdy", 154, 32), ("tag", 186, 32),
)


def pack_fields(fields, layout):
    word = 0
    for name, low, width in layout:
        word |= to_unsigned(fields[name], width) << low
    return word


def unpack_fields(word, layout, signed=("a0", "b0", "c0", "a1", "b1", "c1", "a2", "b2",
                                        "c2", "cx0", "cx1", "cy0", "cy1")):
    fields = {}
    for name, low, width in layout:
        value = (word >> low) & ((1 << width) - 1)
        fields[name] = sign_extend(value, width) if name in signed else value
    return fields


def pack_result(fields):
    return pack_fields(fields, BEAT0_FIELDS), pack_fields(fields, BEAT1_FIELDS)


# whole triangle

def split_position_beat(beat):
    return (beat & 0xFFFFFFFF, (beat >> 32) & 0xFFFFFFFF,
            (beat >> 64) & 0xFFFFFFFF, (beat >> 96) & 0xFFFFFFFF)


def position_beat(x, y, z, tag=0):
    return x | (y << 32) | (z << 64) | (tag << 96)


class Setup:
    """Outcome of one launched triangle, with its result beats when it has one."""

    def __init__(self, outcome, nonfinite=False, fields=None, depth=None):
        self.outcome = outcome
        self.nonfinite = nonfinite
        self.fields = fields
        self.depth = depth
        if outcome == RESULT:
            self.beats = pack_result(fields)
        else:
            self.beats = (0, 0)


def setup_triangle(beats, config):
    vertices = [split_position_beat(beat) for beat in beats]
    tag = vertices[0][3]
    zs = [vertex[2] for vertex in vertices]

    # snap and guard band
    xs, ys = [], []
    dropped = False
    for x, y, _, _ in vertices:
        for bits, snapped in ((x, xs), (y, ys)):
            status, value = snap(bits)
            dropped |= status != SNAP_INSIDE
            snapped.append(value)
    if dropped:
        return Setup(DROPPED)

    # area, box and outcome
    area2 = doubled_area(xs, ys)
    box = clip_box(bounding_box(xs, ys), config.scissor)
    outcome = cull_outcome(area2, config.cull_mode, box_is_empty(box))
    if outcome != RESULT:
        return Setup(outcome)

    # edges
    corner_x, corner_y = corner_sample(box)
    edges = orient_and_top_left(edge_equations(xs, ys, corner_x, corner_y), area2 < 0)

    # depth
    nonfinite = any(fp_is_nonfinite(z) for z in zs)
    depth = depth_plane(zs, xs, ys, area2, corner_x, corner_y, config)
    if nonfinite:
        z, dzdx, dzdy = QUIET_NAN, QUIET_NAN, QUIET_NAN
    else:
        z, dzdx, dzdy = depth["z"], depth["dzdx"], depth["dzdy"]

    fields = {
        "cx0": box[0], "cx1": box[1], "cy0": box[2], "cy1": box[3],
        "negated": int(area2 < 0), "nonfinite": int(nonfinite),
        "back_facing": int(back_facing(area2, config.cull_mode)),
        "z": z, "dzdx": dzdx, "dzdy": dzdy, "tag": tag,
    }
    for index, (a, b, c) in enumerate(edges):
        fields[f"a{index}"] = a
        fields[f"b{index}"] = b
        fields[f"c{index}"] = c
    return Setup(RESULT, nonfinite, fields, depth)


# counters

class Counters:
    """The eight 32-bit event counters, by register address."""

    ADDRESSES = {
        "TRI_ACCEPTED": 0x10,
        "TRI_DROPPED": 0x11,
        "CULL_ZERO_AREA": 0x12,
        "CULL_FACE": 0x13,
        "CULL_EMPTY_BOX": 0x14,
        "RESULTS_SENT": 0x15,
        "NONFINITE_Z": 0x16,
        "ATTR_PROTOCOL_ERRORS": 0x17,
    }

    OUTCOME_COUNTERS = {
        DROPPED: "TRI_DROPPED",
        ZERO_AREA: "CULL_ZERO_AREA",
        FACE_CULL: "CULL_FACE",
        EMPTY_BOX: "CULL_EMPTY_BOX",
    }

    def __init__(self):
        self.clear()

    def clear(self):
        self.counts = dict.fromkeys(self.ADDRESSES, 0)

    def count(self, name, events=1):
        self.counts[name] = (self.counts[name] + events) & 0xFFFFFFFF

    def launch(self, setup):
        self.count("TRI_ACCEPTED")
        if setup.outcome in self.OUTCOME_COUNTERS:
            self.count(self.OUTCOME_COUNTERS[setup.outcome])
        elif setup.nonfinite:
            self.count("NONFINITE_Z")

    def result_sent(self):
        self.count("RESULTS_SENT")

    def protocol_error(self):
        self.count("ATTR_PROTOCOL_ERRORS")

    def read(self, address):
        for name, counter_address in self.ADDRESSES.items():
            if counter_address == address:
                return self.counts[name]
        raise KeyError(f"no counter at address {address:#04x}")
