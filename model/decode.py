"""Group decode and matrix stream

Rebuilds each group's 4 x Nc matrix with the rotation-lane arithmetic, aligns
it to the group before, and walks the tone map to give the matrix stream's
beats.
"""

from collections import namedtuple

from . import arith

# Lane steps, first to last: ("G", i, l) or ("D", i)
LANE_STEPS = {
    1: [("G", 1, 4), ("G", 1, 3), ("G", 1, 2), ("D", 1)],
    2: [("G", 2, 4), ("G", 2, 3), ("D", 2),
        ("G", 1, 4), ("G", 1, 3), ("G", 1, 2), ("D", 1)],
    3: [("G", 3, 4), ("D", 3), ("G", 2, 4), ("G", 2, 3), ("D", 2),
        ("G", 1, 4), ("G", 1, 3), ("G", 1, 2), ("D", 1)],
}
LANE_STEPS[4] = LANE_STEPS[3]

ELEMENTS = 16
TONE_BITS = 384
BEAT_MASK = (1 << 256) - 1

OutputBeat = namedtuple("OutputBeat", "data index beat snr last group")


def column_steps(nc):
    return len(LANE_STEPS[nc]) * nc


def dequantize(fmt, codes):
    """Return the phase index of every angle of one group, by name."""
    phases = {}
    for name, code in zip(fmt.angle_names, codes):
        if name.startswith("phi"):
            phases[name] = arith.phi_index(code, fmt.phi_bits)
        else:
            phases[name] = arith.psi_index(code, fmt.psi_bits)
    return phases


def rebuild_group(fmt, codes, retire=True):
    """Return the group's Nc columns of four [I, Q] rows, 12-bit unless ``retire`` is False."""
    phases = dequantize(fmt, codes)
    trig = {name: arith.lookup(phase) for name, phase in phases.items()}
    columns = []
    for c in range(fmt.nc):
        column = [[0, 0] for _ in range(4)]
        column[c][0] = arith.UNITY
        for step in LANE_STEPS[fmt.nc]:
            if step[0] == "G":
                _, i, l = step
                arith.givens(column, i, l, trig[f"psi{l}{i}"])
            else:
                i = step[1]
                arith.diagonal(column, i, {r: trig[f"phi{r}{i}"] for r in range(i, 4)})
        if retire:
            column = [[arith.retire(real), arith.retire(imag)] for real, imag in column]
        columns.append(column)
    return columns


def align_groups(groups):
    """Return the aligned groups; the first passes unchanged."""
    aligned = []
    for index, group in enumerate(groups):
        if index == 0:
            aligned.append(group)
        else:
            previous = aligned[-1]
            aligned.append([arith.align_column(reference, column)
                            for reference, column in zip(previous, group)])
    return aligned


def tone_plan(fmt):
    """Return (tone, group, distance) for every data tone in output order.

    A distance of zero takes the group's matrix unchanged, otherwise the tone
    lies between that group and the next at that distance.
    """
    plan = []
    first_group = 0
    for segment in fmt.used_segments:
        start = segment.feedback_first
        end = start + (segment.groups - 1) * fmt.ng
        last_group = first_group + segment.groups - 1
        for tone in range(segment.data_first, segment.data_last + 1):
            if tone <= start:
                plan.append((tone, first_group, 0))
            elif tone >= end:
                plan.append((tone, last_group, 0))
            else:
                offset = tone - start
                plan.append((tone, first_group + offset // fmt.ng, offset % fmt.ng))
        first_group = last_group + 1
    return plan


def tone_matrix(fmt, aligned, group, distance):
    """Return the tone's 16 elements as [I, Q], element 4c + r."""
    elements = [[0, 0] for _ in range(ELEMENTS)]
    low = aligned[group]
    high = aligned[group + 1] if distance else low
    for c in range(fmt.nc):
        for r in range(4):
            if distance:
                elements[4 * c + r] = [
                    arith.interpolate(low[c][r][part], high[c][r][part], distance, fmt.ng)
                    for part in (0, 1)]
            else:
                elements[4 * c + r] = list(low[c][r])
    return elements


def tone_bits(elements):
    bits = 0
    for e, (real, imag) in enumerate(elements):
        bits |= ((real & 0xFFF) | (imag & 0xFFF) << 12) << (24 * e)
    return bits


def snr_field(report, group):
    if not report.format.mu:
        return 0
    return sum(value << (4 * s) for s, value in enumerate(report.delta_snr[group]))


def output_beats(report):
    """Return the matrix stream beats of one intact report."""
    fmt = report.format
    groups = [rebuild_group(fmt, codes) for codes in report.codes]
    aligned = align_groups(groups)
    plan = tone_plan(fmt)
    if len(plan) % 2:
        raise ValueError("odd number of data tones")

    beats = []
    for pair in range(len(plan) // 2):
        tones = plan[2 * pair: 2 * pair + 2]
        words = [tone_bits(tone_matrix(fmt, aligned, group, distance)) for _, group, distance in tones]
        pair_bits = words[0] | (words[1] << TONE_BITS)
        last = pair == len(plan) // 2 - 1
        for beat in range(3):
            tone, group, _ = tones[1] if beat == 2 else tones[0]
            beats.append(OutputBeat((pair_bits >> (256 * beat)) & BEAT_MASK, tone, beat,
                                    snr_field(report, group), last and beat == 2, group))
    return beats
