"""Draw the placed pau_top as a small PNG: the L, the notch, tiles, macros, cells and pins.
With "clock" after the paths, draw the clock trunk and its taps over the floorplan instead of the cells.
With "change" and a start database, draw the cells that the start does not have larger and in colour:
the change's registers in magenta, its other cells in green.

    openroad -python -no_init -exit flow/top/picture.py build/pau_top/place.odb doc/images/pau_top_place.png
    openroad -python -no_init -exit flow/top/picture.py build/pau_top/cts.odb doc/images/pau_top_clock.png clock
    openroad -python -no_init -exit flow/top/picture.py build/pau_top/final.odb doc/images/pau_top_change.png \
        change build/start/build/pau_top/final.odb
"""

import re
import struct
import sys
import zlib

import odb

SCALE = 2.0
BORDER = 12

WHITE = (255, 255, 255)
CORE = (236, 236, 236)
NOTCH = (150, 150, 150)
NOTCH_HATCH = (120, 120, 120)
CELL = (70, 110, 190)
TILE = (245, 190, 110)
TILE_EDGE = (160, 100, 30)
HALO = (120, 190, 120)
BANK = (180, 140, 210)
MACRO_EDGE = (60, 60, 60)
PIN_SIDE = (200, 30, 30)
TEXT = (20, 20, 20)
TRUNK = (200, 30, 30)
TAP = (20, 140, 40)
DELAY = (230, 140, 0)
PALE_CELL = (175, 195, 230)
NEW_CELL = (0, 150, 60)
NEW_REGISTER = (210, 0, 210)

# 5 x 7 glyphs, one string of five columns per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    " ": ["00000"] * 7,
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def point(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def frame(self, x0, y0, x1, y1, colour):
        self.box(x0, y0, x1, y0, colour)
        self.box(x0, y1, x1, y1, colour)
        self.box(x0, y0, x0, y1, colour)
        self.box(x1, y0, x1, y1, colour)

    def text(self, x, y, words, colour, size=2):
        for glyph in words:
            rows = GLYPHS[glyph]
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * size, y + row * size,
                                 x + column * size + size - 1, y + row * size + size - 1, colour)
            x += 6 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def start_names(path):
    """The instance names of the start database, which is freed again."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    names = {inst.getName() for inst in database.getChip().getBlock().getInsts()}
    odb.dbDatabase.destroy(database)
    return names


def main():
    change = len(sys.argv) > 4 and sys.argv[3] == "change"
    start = start_names(sys.argv[4]) if change else None
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 2 * BORDER
    height = int(die.dy() / dbu * SCALE) + 2 * BORDER
    canvas = Canvas(width, height)

    def x_of(value):
        return BORDER + int(value / dbu * SCALE)

    def y_of(value):
        return height - 1 - BORDER - int(value / dbu * SCALE)

    def fill(box, colour):
        canvas.box(x_of(box.xMin()), y_of(box.yMax()), x_of(box.xMax()), y_of(box.yMin()), colour)

    def outline(box, colour):
        canvas.frame(x_of(box.xMin()), y_of(box.yMax()), x_of(box.xMax()), y_of(box.yMin()), colour)

    def label(box, words):
        size = 2
        x = (x_of(box.xMin()) + x_of(box.xMax())) // 2 - len(words) * 3 * size
        y = (y_of(box.yMin()) + y_of(box.yMax())) // 2 - 7 * size // 2
        canvas.text(x, y, words, TEXT, size)

    fill(die, CORE)
    for blockage in block.getBlockages():
        notch = blockage.getBBox()
        fill(notch, NOTCH)
        for offset in range(0, x_of(notch.xMax()) - x_of(notch.xMin()) + height, 8):
            for step in range(0, y_of(notch.yMin()) - y_of(notch.yMax())):
                x = x_of(notch.xMin()) + offset - step
                if x_of(notch.xMin()) <= x <= x_of(notch.xMax()):
                    canvas.point(x, y_of(notch.yMax()) + step, NOTCH_HATCH)
        label(notch, "NOTCH")

    clock = len(sys.argv) > 3 and sys.argv[3] == "clock"
    for inst in block.getInsts():
        master = inst.getMaster()
        if clock or master.isBlock() or master.getType() == "CORE_WELLTAP":
            continue
        box = inst.getBBox()
        canvas.point(x_of((box.xMin() + box.xMax()) // 2), y_of((box.yMin() + box.yMax()) // 2),
                     PALE_CELL if change else CELL)

    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        name = master.getName()
        orient = inst.getOrient()
        if name == "pau_tile":
            fill(box, TILE)
            outline(box, TILE_EDGE)
            number = re.search(r"\d+", inst.getName()).group(0)
            label(box, f"TILE{number} {orient}")
            continue
        fill(box, HALO if name.startswith("fakeram") else BANK)
        outline(box, MACRO_EDGE)
        # the macros' pins are on their west edge in R0 and on the east edge in MY
        edge = box.xMax() if orient == "MY" else box.xMin()
        canvas.box(x_of(edge) - 1, y_of(box.yMax()), x_of(edge) + 1, y_of(box.yMin()), PIN_SIDE)

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                canvas.box(x_of(shape.xMin()) - 1, y_of(shape.yMax()) - 1,
                           x_of(shape.xMax()) + 1, y_of(shape.yMin()) + 1, PIN_SIDE)

    if clock:
        draw_clock(block, canvas, x_of, y_of)
    if change:
        draw_change(block, start, canvas, x_of, y_of)
    outline(die, TEXT)
    canvas.save(sys.argv[2])


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def draw_change(block, start, canvas, x_of, y_of):
    """The cells that the start lacks: registers as 7-pixel boxes, other cells as 5-pixel boxes."""
    added = [inst for inst in block.getInsts()
             if inst.getName() not in start and inst.getMaster().getType() != "CORE_SPACER"
             and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    def register(inst):
        return inst.getMaster().getName().startswith(("DFF", "SDF"))

    # gates first, so that the registers stay on top
    added.sort(key=register)
    for inst in added:
        x, y = centre(inst.getBBox())
        size, colour = (3, NEW_REGISTER) if register(inst) else (2, NEW_CELL)
        canvas.box(x_of(x) - size, y_of(y) - size, x_of(x) + size, y_of(y) + size, colour)
    print(f"change picture: {len(added)} cells not in the start, "
          f"{sum(register(inst) for inst in added)} of them registers")


def draw_clock(block, canvas, x_of, y_of):
    """Trunk nets as L-shaped lines from driver to loads, trunk buffers red, taps green."""
    kinds = (("clock_trunk_", TRUNK), ("clock_delay_", DELAY), ("clock_tap_", TAP))
    for inst in block.getInsts():
        colour = next((colour for prefix, colour in kinds if inst.getName().startswith(prefix)), None)
        if colour is None:
            continue
        start = centre(inst.getBBox())
        if not inst.getName().startswith("clock_tap_"):
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    if load.isInputSignal():
                        end = centre(load.getInst().getBBox())
                        x0, x1 = sorted((x_of(start[0]), x_of(end[0])))
                        canvas.box(x0, y_of(start[1]), x1, y_of(start[1]), colour)
                        y0, y1 = sorted((y_of(start[1]), y_of(end[1])))
                        canvas.box(x_of(end[0]), y0, x_of(end[0]), y1, colour)
        size = 4 if colour == TAP else 2
        canvas.box(x_of(start[0]) - size, y_of(start[1]) - size, x_of(start[0]) + size,
                   y_of(start[1]) + size, colour)


main()
