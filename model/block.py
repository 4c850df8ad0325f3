"""Report stream behaviour

Closes every sent report at its last beat as ingest does, drops the malformed
ones, and gives the matrix stream and the REPORT_COUNT and AVG_SNR values that
the block shows after the whole sequence.
"""

from dataclasses import dataclass, field

from .decode import output_beats
from .report import unpack


@dataclass
class SentReport:
    """A report as sent: its captured format and its beats, rpt_last on the last."""
    format: object
    beats: list

    @property
    def malformed(self):
        return len(self.beats) != self.format.beats


@dataclass
class StreamResult:
    outputs: list = field(default_factory=list)
    reports_done: int = 0
    reports_dropped: int = 0
    avg_snr: int = 0


def avg_snr_register(report):
    return sum(byte << (8 * s) for s, byte in enumerate(report.avg_snr))


def run_stream(sent_reports):
    """Return one list of output beats per sent report (empty when dropped) and the counts."""
    result = StreamResult()
    for sent in sent_reports:
        if sent.malformed:
            result.outputs.append([])
            result.reports_dropped = (result.reports_dropped + 1) % 65536
            continue
        report = unpack(sent.format, sent.beats)
        result.outputs.append(output_beats(report))
        result.reports_done = (result.reports_done + 1) % 65536
        result.avg_snr = avg_snr_register(report)
    return result
