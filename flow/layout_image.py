"""Placement picture"""

# Run inside OpenROAD: openroad -python -exit flow/layout_image.py DB PNG

import re
import struct
import sys
import zlib

import numpy
import odb

PIXELS_PER_UM = 5
PHASE_COLOURS = [(40, 90, 200), (0, 150, 110), (210, 140, 0), (170, 50, 170)]
CELL_COLOUR = (190, 196, 204)
TAP_COLOUR = (120, 120, 120)
GATE_COLOUR = (0, 0, 0)
MACRO_COLOUR = (90, 90, 90)
BLOCKAGE_COLOUR = (220, 40, 40)
PIN_COLOUR = (0, 170, 0)


def clock_phase(net):
    # Follow the clock up through gates and buffers to its multiplexer
    for _ in range(64):
        iterm = net.getFirstOutput() if net else None
        if iterm is None:
            return None
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            match = re.search(r"core_clock_mux_(\d+)", inst.getName())
            if match:
                return int(match.group(1))
            return 0 if "reg_clock_mux" in inst.getName() else None
    return None


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit layout_image.py DB PNG", file=sys.stderr)
        return 1
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    scale = PIXELS_PER_UM / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = int(die.xMax() * scale) + 1, int(die.yMax() * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(box, colour, outline=False):
        x0, x1 = int(box.xMin() * scale), max(int(box.xMax() * scale), int(box.xMin() * scale) + 1)
        y0, y1 = height - max(int(box.yMax() * scale), int(box.yMin() * scale) + 1), height - int(box.yMin() * scale)
        x0, y0 = max(x0, 0), max(y0, 0)
        if outline:
            image[y0:y1, x0:x0 + 2] = colour
            image[y0:y1, x1 - 2:x1] = colour
            image[y0:y0 + 2, x0:x1] = colour
            image[y1 - 2:y1, x0:x1] = colour
        else:
            image[y0:y1, x0:x1] = colour

    fill(block.getCoreArea(), (150, 150, 150), outline=True)

    # Draw cells, scan flops by phase, then macros, keep-outs and pins
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        name = master.getName()
        box = inst.getBBox()
        if master.isBlock():
            fill(box, MACRO_COLOUR)
        elif master.getType() == "CORE_WELLTAP":
            fill(box, TAP_COLOUR)
        elif name.startswith("SDFH"):
            phase = clock_phase(inst.findITerm("CLK").getNet())
            fill(box, PHASE_COLOURS[phase] if phase is not None and phase < 4 else (255, 0, 0))
        elif name.startswith("ICG"):
            fill(box, GATE_COLOUR)
        elif not master.isFiller():
            fill(box, CELL_COLOUR)
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE_COLOUR, outline=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                fill(shape, PIN_COLOUR)

    write_png(sys.argv[2], image)
    print(f"layout_image: wrote {sys.argv[2]} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
