"""Reference model self-check

Checks the model against hand-worked values and against a floating-point
rebuild of the steering matrix. With --corrupt one sine-table entry is
flipped first, and the check must then fail.
"""

import argparse
import cmath
import random
import sys

from . import arith
from .decode import align_groups, output_beats, rebuild_group, tone_bits, tone_plan
from .report import Format, Report, Segment, pack, unpack

CHECKS = []


class CheckFailed(Exception):
    pass


def check(function):
    CHECKS.append(function)
    return function


def expect(actual, wanted, what):
    if actual != wanted:
        raise CheckFailed(f"{what}: got {actual}, expected {wanted}")


@check
def sine_table():
    """sine table entries"""
    hand = {0: (0, 16383), 1: (101, 16383), 64: (6270, 15137), 128: (11585, 11585), 255: (16383, 101)}
    for i, (sine, cosine) in hand.items():
        expect((arith.SINE[i], arith.COSINE[i]), (sine, cosine), f"S[{i}], C[{i}]")

    # sin(x) = cos(pi/2 - x) holds exactly after rounding, so one bad entry breaks a pair
    for i in range(1, 256):
        expect(arith.SINE[i], arith.COSINE[256 - i], f"S[{i}] against C[{256 - i}]")


@check
def quadrant_lookup():
    """lookup in each quadrant"""
    expect(arith.lookup(0), (16383, 0), "p = 0")
    expect(arith.lookup(256), (0, 16383), "p = 256")
    expect(arith.lookup(512), (-16383, 0), "p = 512")
    expect(arith.lookup(768), (0, -16383), "p = 768")
    expect(arith.lookup(384), (-11585, 11585), "p = 384")
    expect(arith.lookup(832), (6270, -15137), "p = 832")


@check
def phase_index():
    """angle codes to phase index"""
    expect(arith.phi_index(0, 9), 1, "phi k = 0, 9 bits")
    expect(arith.psi_index(127, 7), 255, "psi k = 127, 7 bits")
    expect(arith.phi_index(15, 4), 992, "phi k = 15, 4 bits")
    expect(arith.psi_index(3, 2), 224, "psi k = 3, 2 bits")
    expect(arith.phi_index(5, 6), 88, "phi k = 5, 6 bits")
    expect(arith.psi_index(10, 5), 84, "psi k = 10, 5 bits")


@check
def rounding():
    """rnd14 and retirement to 12 bits"""
    for value, wanted in [(8191, 0), (8192, 1), (-8192, 0), (-8193, -1), (1 << 30, 32767), (-(1 << 30), -32768)]:
        expect(arith.rnd14(value), wanted, f"rnd14({value})")
    for value, wanted in [(16384, 1024), (16383, 1024), (-16384, -1024), (32767, 2047),
                          (-32768, -2048), (7, 0), (8, 1), (-8, 0), (-9, -1)]:
        expect(arith.retire(value), wanted, f"retire({value})")


@check
def givens_step():
    """Givens step at 45 degrees"""
    column = [[16384, 0], [0, 0], [0, 0], [0, 0]]
    arith.givens(column, 1, 2, arith.lookup(128))
    expect(column, [[11585, 0], [11585, 0], [0, 0], [0, 0]], "first rotation")

    # 2 x 11585^2 = 268424450, and (268424450 + 8192) >> 14 = 16383
    arith.givens(column, 1, 2, arith.lookup(128))
    expect(column, [[0, 0], [16383, 0], [0, 0], [0, 0]], "second rotation")

    column = [[0, 100], [0, 0], [0, 0], [0, -100]]
    arith.givens(column, 1, 4, arith.lookup(256))
    expect(column, [[0, 100], [0, 0], [0, 0], [0, 100]], "quadrature rows at 90 degrees")


@check
def diagonal_step():
    """diagonal step"""
    column = [[16384, 0], [16384, 0], [16384, 0], [16384, 0]]
    arith.diagonal(column, 2, {2: arith.lookup(256), 3: arith.lookup(128)})
    expect(column, [[16384, 0], [0, 16383], [11585, 11585], [16384, 0]], "D2")


@check
def cordic():
    """CORDIC on the axes and diagonals"""
    expect(arith.ARCTANGENT, [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5], "A[i]")
    cases = [((0, 0), 0), ((1000, 0), 0), ((1000, 1000), 128), ((0, 1000), 256), ((-1000, 1000), 384),
             ((-1000, 0), 512), ((-1000, -1000), 640), ((0, -1000), 768), ((1000, -1000), 896),
             ((1 << 25, 1 << 25), 128)]
    for (real, imag), wanted in cases:
        expect(arith.cordic_angle(real, imag), wanted, f"angle of ({real}, {imag})")


@check
def alignment():
    """alignment of a column turned by 90 degrees"""
    reference = [[1024, 0], [0, 0], [0, 0], [0, 0]]
    column = [[0, 1024], [0, 0], [0, 0], [0, 0]]
    expect(arith.correlate(reference, column), (0, 1048576), "correlation")
    expect(arith.align_column(reference, column), reference, "aligned column")

    column = [[-512, 0], [0, 0], [0, 0], [0, 300]]
    expect(arith.align_column(reference, column), [[512, 0], [0, 0], [0, 0], [0, -300]], "half turn")


@check
def interpolation():
    """interpolation with rounding"""
    for distance, wanted in [(1, 74), (2, 49), (3, 23)]:
        expect(arith.interpolate(100, -3, distance, 4), wanted, f"Ng 4, d = {distance}")
    expect(arith.interpolate(0, 1000, 8, 16), 500, "Ng 16, d = 8")
    expect(arith.interpolate(0, -1, 8, 16), 0, "Ng 16, d = 8, negative step")
    expect(arith.interpolate(-2048, 2047, 15, 16), 1791, "Ng 16, full range")


@check
def tone_map():
    """tone map with clamped ends"""
    fmt = Format(1, 4, 0, (Segment(0, 3, -2, 10), Segment(40, 1, 41, 42)))
    wanted = [(-2, 0, 0), (-1, 0, 0), (0, 0, 0), (1, 0, 1), (2, 0, 2), (3, 0, 3), (4, 1, 0), (5, 1, 1),
              (6, 1, 2), (7, 1, 3), (8, 2, 0), (9, 2, 0), (10, 2, 0), (41, 3, 0), (42, 3, 0)]
    expect(tone_plan(fmt), wanted, "plan")


@check
def report_packing():
    """report packing"""
    fmt = Format(1, 4, 0, (Segment(0, 1, 0, 1),))
    report = Report(fmt, [0xA5], [[1, 2, 3, 0, 1, 2]], [])
    expect(fmt.report_bits, 26, "L")
    expect(pack(report), [0x024321A5], "beat")
    expect(unpack(fmt, [0x024321A5 | 0xFF << 100]).codes, [[1, 2, 3, 0, 1, 2]], "unpack with padding")

    fmt = Format(4, 4, 3, (Segment(-1024, 512, -1024, 1023),))
    expect((fmt.report_bits, fmt.beats), (57376, 449), "4x4 MU, 512 groups, codebook 3")

    fmt = Format(3, 16, 2, (Segment(-120, 8, -120, -5), Segment(), Segment(8, 8, 5, 120)))
    expect(Format.from_registers(fmt.registers()), fmt, "register round trip")
    generator = random.Random(11)
    codes = [[generator.randrange(1 << fmt.angle_width(name)) for name in fmt.angle_names] for _ in range(16)]
    snr = [[generator.randrange(16) for _ in range(3)] for _ in range(16)]
    report = Report(fmt, [7, 8, 9], codes, snr)
    back = unpack(fmt, pack(report, padding=generator.getrandbits(128)))
    expect((back.avg_snr, back.codes, back.delta_snr), ([7, 8, 9], codes, snr), "round trip")


def float_matrix(fmt, codes):
    """Rebuild V in floating point from the product of D and transposed G matrices."""
    angles = {}
    for name, code in zip(fmt.angle_names, codes):
        if name.startswith("phi"):
            angles[name] = (2 * code + 1) * cmath.pi / (1 << fmt.phi_bits)
        else:
            angles[name] = (2 * code + 1) * cmath.pi / (1 << (fmt.psi_bits + 2))

    def multiply(left, right):
        return [[sum(left[r][k] * right[k][c] for k in range(4)) for c in range(len(right[0]))]
                for r in range(4)]

    matrix = [[1.0 if r == c else 0.0 for c in range(fmt.nc)] for r in range(4)]
    for i in reversed(range(1, min(fmt.nc, 3) + 1)):
        factor = [[1.0 if r == c else 0.0 for c in range(4)] for r in range(4)]
        for r in range(i, 4):
            factor[r - 1][r - 1] = cmath.exp(1j * angles[f"phi{r}{i}"])
        for l in range(i + 1, 5):
            psi = angles[f"psi{l}{i}"]
            givens = [[1.0 if r == c else 0.0 for c in range(4)] for r in range(4)]
            givens[i - 1][i - 1] = givens[l - 1][l - 1] = cmath.cos(psi)
            givens[i - 1][l - 1] = -cmath.sin(psi)
            givens[l - 1][i - 1] = cmath.sin(psi)
            factor = multiply(factor, givens)
        matrix = multiply(factor, matrix)
    return matrix


@check
def steering_matrix():
    """lanes against a floating-point V"""
    generator = random.Random(5)
    for nc in range(1, 5):
        for codebook in range(4):
            fmt = Format(nc, 4, codebook, (Segment(0, 1, 0, 1),))
            for _ in range(4):
                codes = [generator.randrange(1 << fmt.angle_width(name)) for name in fmt.angle_names]
                exact = float_matrix(fmt, codes)
                lanes = rebuild_group(fmt, codes, retire=False)
                for c in range(nc):
                    for r in range(4):
                        error = abs(complex(*lanes[c][r]) / 16384 - exact[r][c])
                        if error > 8 / 16384:
                            raise CheckFailed(f"4x{nc} codebook {codebook} element ({r}, {c}) off by {error:.2e}")


@check
def output_packing():
    """tone and beat packing"""
    elements = [[1024, -1]] + [[0, 0]] * 15
    expect(tone_bits(elements), 0xFFF400, "element 0")
    expect(tone_bits([[0, 0]] * 15 + [[-2048, 2047]]), 0x7FF800 << 360, "element 15")

    fmt = Format(1, 4, 2, (Segment(0, 2, 0, 1),))
    report = Report(fmt, [0], [[0] * 6, [0] * 6], [[0x9], [0x3]])
    beats = output_beats(report)
    expect([(beat.index, beat.beat, beat.snr, beat.last) for beat in beats],
           [(0, 0, 9, False), (0, 1, 9, False), (1, 2, 9, True)], "side fields")
    tone_a = beats[0].data | (beats[1].data & ((1 << 128) - 1)) << 256
    tone_b = (beats[1].data >> 128) | beats[2].data << 128
    expect(tone_a, tone_b, "tones 0 and 1 share group 0")
    group = align_groups([rebuild_group(fmt, [0] * 6)])[0]
    expect(tone_a & 0xFFFFFF, (group[0][0][0] & 0xFFF) | (group[0][0][1] & 0xFFF) << 12, "element (0, 0)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corrupt", action="store_true", help="flip sine-table entry 64 before checking")
    arguments = parser.parse_args()

    if arguments.corrupt:
        arith.SINE[64] ^= 1
        print("selftest: sine-table entry 64 corrupted, this run must fail")

    failed = 0
    for function in CHECKS:
        try:
            function()
            print(f"selftest: {function.__doc__:<42} ok")
        except CheckFailed as error:
            failed += 1
            print(f"selftest: {function.__doc__:<42} FAIL ({error})")
    print(f"selftest: {len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
