"""Triglav-BFD reference model

Bit-exact model of the report format, the decode arithmetic and the matrix
stream, used by the test-case generator and by its own self-check.
"""

from .report import CODEBOOKS, Format, Report, Segment, pack, unpack
from .decode import OutputBeat, output_beats, rebuild_group, tone_plan
from .block import SentReport, StreamResult, run_stream
