"""Decode arithmetic

Phase index, quarter-wave sine table, rotation-lane steps, retirement to
12 bits, phase alignment with its CORDIC, and interpolation. Every shift right
is a floor, as in the hardware.
"""

import math

TABLE_SIZE = 256
UNITY = 16384
CORDIC_STEPS = 12
CORDIC_LIMIT = 1 << 29


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rnd14(value):
    return sat((value + 8192) >> 14, 16)


def round_half_up(value):
    # Refuse a value too close to a rounding boundary, because the double
    # result could then differ from the exact one.
    floor = math.floor(value + 0.5)
    if abs(value + 0.5 - round(value + 0.5)) < 1e-6:
        raise ArithmeticError(f"{value!r} is too close to a rounding boundary")
    return floor


def build_table():
    # Entry 0 is exact (sin 0, cos 0), so it is set rather than rounded.
    sine = [0]
    cosine = [UNITY - 1]
    for i in range(1, TABLE_SIZE):
        angle = 2 * math.pi * i / 1024
        sine.append(min(UNITY - 1, round_half_up(UNITY * math.sin(angle))))
        cosine.append(min(UNITY - 1, round_half_up(UNITY * math.cos(angle))))
    return sine, cosine


def build_arctangents():
    return [round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS)]


# Tables are module lists so that the self-check can corrupt one entry in place.
SINE, COSINE = build_table()
ARCTANGENT = build_arctangents()


# Angle codes to phase index
def phi_index(code, bits):
    return (2 * code + 1) << (9 - bits)


def psi_index(code, bits):
    return (2 * code + 1) << (7 - bits)


def lookup(phase):
    """Return (cos, sin) of phase index ``phase`` from the quarter-wave table."""
    quadrant, i = divmod(phase & 1023, TABLE_SIZE)
    s = SINE[i]
    c = COSINE[i]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


# Rotation-lane steps on one column, a list of four [I, Q] rows
def givens(column, i, l, trig):
    c, s = trig
    row_i = column[i - 1]
    row_l = column[l - 1]
    column[i - 1] = [rnd14(c * row_i[0] - s * row_l[0]), rnd14(c * row_i[1] - s * row_l[1])]
    column[l - 1] = [rnd14(s * row_i[0] + c * row_l[0]), rnd14(s * row_i[1] + c * row_l[1])]


def diagonal(column, i, trigs):
    """Apply Di: ``trigs[r]`` is the (cos, sin) of phi_ri for rows r = i .. 3."""
    for row in range(i, 4):
        c, s = trigs[row]
        real, imag = column[row - 1]
        column[row - 1] = [rnd14(c * real - s * imag), rnd14(s * real + c * imag)]


def retire(value):
    return sat((value + 8) >> 4, 12)


# Phase alignment
def cordic_angle(real, imag):
    """Return the phase index of (real, imag) by CORDIC vectoring."""
    if real == 0 and imag == 0:
        return 0
    if real < 0:
        x, y, base = -real, -imag, 512
    else:
        x, y, base = real, imag, 0

    z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTANGENT[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTANGENT[i]
        if not (-CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT):
            raise OverflowError(f"CORDIC state ({x}, {y}) leaves 30 bits")
    return (base + ((z + 32) >> 6)) % 1024


def correlate(reference, column):
    real = 0
    imag = 0
    for (a_real, a_imag), (u_real, u_imag) in zip(reference, column):
        real += a_real * u_real + a_imag * u_imag
        imag += a_real * u_imag - a_imag * u_real
    return real, imag


def derotate(column, theta):
    c, s = lookup(theta)
    return [[sat((c * real + s * imag + 8192) >> 14, 12), sat((c * imag - s * real + 8192) >> 14, 12)]
            for real, imag in column]


def align_column(reference, column):
    """Align a 12-bit column to the aligned column of the group before."""
    theta = cordic_angle(*correlate(reference, column))
    return derotate(column, theta)


# Interpolation
def interpolate(low, high, distance, spacing):
    shift = spacing.bit_length() - 1
    return low + ((distance * (high - low) + spacing // 2) >> shift)
