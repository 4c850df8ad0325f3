"""Report format and beats

A report is one bit string (average SNR, then every group's angles, then for
MU the delta SNR of every group), filled into 128-bit beats from bit 0 of
beat 0 upwards. Formats are also converted to and from register words.
"""

from dataclasses import dataclass, field

BEAT_BITS = 128
SEGMENTS = 8
MAX_GROUPS = 512

# codebook: (MU, b_psi, b_phi)
CODEBOOKS = {
    0: (False, 2, 4),
    1: (False, 4, 6),
    2: (True, 5, 7),
    3: (True, 7, 9),
}

ANGLE_ORDER = ("phi11", "phi21", "phi31", "psi21", "psi31", "psi41",
               "phi22", "phi32", "psi32", "psi42", "phi33", "psi43")
ANGLE_COUNT = {1: 6, 2: 10, 3: 12, 4: 12}


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Segment:
    feedback_first: int = 0
    groups: int = 0
    data_first: int = 0
    data_last: int = 0

    @property
    def data_tones(self):
        return self.data_last - self.data_first + 1

    def registers(self):
        feedback = to_field(self.feedback_first, 13) | (self.groups << 16)
        data = to_field(self.data_first, 13) | (to_field(self.data_last, 13) << 16)
        return [feedback, data]


@dataclass(frozen=True)
class Format:
    nc: int
    ng: int
    codebook: int
    segments: tuple = field(default=())

    def __post_init__(self):
        padded = tuple(self.segments) + (Segment(),) * (SEGMENTS - len(self.segments))
        if len(padded) != SEGMENTS:
            raise ValueError(f"{len(self.segments)} segments, at most {SEGMENTS}")
        object.__setattr__(self, "segments", padded)

    @property
    def groups(self):
        return sum(segment.groups for segment in self.segments)

    @property
    def used_segments(self):
        return [segment for segment in self.segments if segment.groups > 0]

    @property
    def mu(self):
        return CODEBOOKS[self.codebook][0]

    @property
    def psi_bits(self):
        return CODEBOOKS[self.codebook][1]

    @property
    def phi_bits(self):
        return CODEBOOKS[self.codebook][2]

    @property
    def angle_names(self):
        return ANGLE_ORDER[:ANGLE_COUNT[self.nc]]

    def angle_width(self, name):
        return self.phi_bits if name.startswith("phi") else self.psi_bits

    @property
    def angle_bits(self):
        return sum(self.angle_width(name) for name in self.angle_names)

    @property
    def report_bits(self):
        snr_bits = 4 * self.nc if self.mu else 0
        return 8 * self.nc + self.groups * (self.angle_bits + snr_bits)

    @property
    def beats(self):
        return -(-self.report_bits // BEAT_BITS)

    @property
    def data_tones(self):
        return sum(segment.data_tones for segment in self.used_segments)

    @property
    def label(self):
        kind = "MU" if self.mu else "SU"
        return f"4x{self.nc} {kind} codebook {self.codebook} Ng {self.ng} {self.groups} groups"

    def problems(self):
        """Return why START would refuse this format, or an empty list."""
        found = []
        if not 1 <= self.nc <= 4:
            found.append(f"NC {self.nc}")
        if self.ng not in (4, 16):
            found.append(f"Ng {self.ng}")
        if not 1 <= self.groups <= MAX_GROUPS:
            found.append(f"GROUPS {self.groups}")
        for index, segment in enumerate(self.segments):
            if segment.groups and segment.data_last < segment.data_first:
                found.append(f"segment {index} data tones run backwards")
            tones = [segment.feedback_first, segment.data_first, segment.data_last]
            if any(from_field(tone, 13) != tone for tone in tones):
                found.append(f"segment {index} tone outside 13 bits")
        if self.data_tones % 2:
            found.append(f"{self.data_tones} data tones, not even")
        return found

    def registers(self):
        """Return FORMAT then SEGMENT_k_FEEDBACK and SEGMENT_k_DATA for k = 0 to 7."""
        words = [self.nc | ((self.ng == 16) << 4) | (self.codebook << 8) | (self.groups << 16)]
        for segment in self.segments:
            words += segment.registers()
        return words

    @classmethod
    def from_registers(cls, words):
        control = words[0]
        segments = []
        for k in range(SEGMENTS):
            feedback = words[1 + 2 * k]
            data = words[2 + 2 * k]
            segments.append(Segment(from_field(feedback, 13), (feedback >> 16) & 0x3FF,
                                    from_field(data, 13), from_field(data >> 16, 13)))
        result = cls(control & 7, 16 if control >> 4 & 1 else 4, control >> 8 & 3, tuple(segments))
        if result.groups != control >> 16 & 0x3FF:
            raise ValueError("FORMAT.GROUPS differs from the segment total")
        return result


@dataclass
class Report:
    format: Format
    avg_snr: list
    codes: list
    delta_snr: list

    def check(self):
        fmt = self.format
        if len(self.avg_snr) != fmt.nc or any(not 0 <= byte < 256 for byte in self.avg_snr):
            raise ValueError("average SNR needs one byte per stream")
        if len(self.codes) != fmt.groups:
            raise ValueError(f"{len(self.codes)} groups of angles for {fmt.groups} groups")
        for codes in self.codes:
            if len(codes) != len(fmt.angle_names):
                raise ValueError("wrong angle count in a group")
            for name, code in zip(fmt.angle_names, codes):
                if not 0 <= code < 1 << fmt.angle_width(name):
                    raise ValueError(f"{name} code {code} out of range")
        if fmt.mu:
            if len(self.delta_snr) != fmt.groups:
                raise ValueError("delta SNR needs one entry per group")
            for values in self.delta_snr:
                if len(values) != fmt.nc or any(not 0 <= value < 16 for value in values):
                    raise ValueError("delta SNR needs one nibble per stream")
        elif self.delta_snr:
            raise ValueError("an SU report has no delta SNR")


def pack(report, padding=0):
    """Return the report's beats; ``padding`` fills the unused bits of the last beat."""
    report.check()
    fmt = report.format
    fields = [(byte, 8) for byte in report.avg_snr]
    widths = [fmt.angle_width(name) for name in fmt.angle_names]
    for codes in report.codes:
        fields += zip(codes, widths)
    for values in report.delta_snr:
        fields += [(value, 4) for value in values]

    # Assemble in chunks to keep big-integer work linear in the report size.
    chunks = []
    chunk = 0
    chunk_bits = 0
    for value, width in fields:
        chunk |= value << chunk_bits
        chunk_bits += width
        if chunk_bits >= 4096:
            chunks.append((chunk, chunk_bits))
            chunk = 0
            chunk_bits = 0
    chunks.append((chunk, chunk_bits))
    bits = 0
    position = 0
    for value, width in chunks:
        bits |= value << position
        position += width
    assert position == fmt.report_bits

    spare = fmt.beats * BEAT_BITS - position
    bits |= (padding & ((1 << spare) - 1)) << position
    mask = (1 << BEAT_BITS) - 1
    return [(bits >> (BEAT_BITS * beat)) & mask for beat in range(fmt.beats)]


def unpack(fmt, beats):
    """Return the Report held in ``beats``, which must be exactly E beats long."""
    if len(beats) != fmt.beats:
        raise ValueError(f"{len(beats)} beats for a report of {fmt.beats}")
    bits = 0
    for beat in reversed(beats):
        bits = (bits << BEAT_BITS) | beat

    position = 0

    def take(width):
        nonlocal position
        value = (bits >> position) & ((1 << width) - 1)
        position += width
        return value

    avg_snr = [take(8) for _ in range(fmt.nc)]
    widths = [fmt.angle_width(name) for name in fmt.angle_names]
    codes = [[take(width) for width in widths] for _ in range(fmt.groups)]
    delta_snr = [[take(4) for _ in range(fmt.nc)] for _ in range(fmt.groups)] if fmt.mu else []
    return Report(fmt, avg_snr, codes, delta_snr)
