# ==============================================================================
# picture.py                  Raster canvas, bitmap text and PNG output
# ==============================================================================
"""Canvas for the layout pictures, drawn with numpy alone."""

import struct
import zlib

import numpy

# 5 x 8 glyphs, one byte a row from the top, bit 4 the leftmost column
GLYPHS = {
    " ": "0000000000000000", "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00",
    "3": "1f02040201110e00", "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00",
    "7": "1f01020408080800", "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "A": "0e11111f11111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1c12111111121c00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515151500", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000f100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
    ".": "00000000000c0c00", ",": "00000000000c0408", ":": "000c0c000c0c0000", ";": "000c0c000c040800",
    "%": "1819020408130300", "(": "0204080808040200", ")": "0804020202040800", "-": "0000001f00000000",
    "_": "000000000000001f", "+": "0004041f04040000", "/": "0101020408101000", "=": "00001f001f000000",
    ">": "0804020102040800", "<": "0204081008040200", "[": "0e08080808080e00", "]": "0e02020202020e00",
    "'": "0c04080000000000", "#": "0a0a1f0a1f0a0a00", "*": "0004150e15040000", "!": "0404040404000400",
    "?": "0e11010204000400", '"': "0a0a0a0000000000",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8


def glyph(character):
    code = GLYPHS.get(character, GLYPHS["?"])
    rows = [int(code[index:index + 2], 16) for index in range(0, 16, 2)]
    return numpy.array([[(row >> (4 - column)) & 1 for column in range(GLYPH_WIDTH)] for row in rows], dtype=bool)


FONT = {character: glyph(character) for character in GLYPHS}


class Canvas:
    """RGB picture with y growing downwards, in pixels."""

    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.uint8)
        self.pixels[:, :] = background

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width), min(y1, self.height)
        if x1 > x0 and y1 > y0:
            self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour, width=1):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            self.fill(x - width / 2, y - width / 2, x + width / 2, y + width / 2, colour)

    def cross(self, x, y, size, colour, width=1):
        self.fill(x - size, y - width / 2, x + size + 1, y + width / 2, colour)
        self.fill(x - width / 2, y - size, x + width / 2, y + size + 1, colour)

    def circle(self, x, y, radius, colour):
        steps = max(16, int(radius * 8))
        angles = numpy.linspace(0.0, 2 * numpy.pi, steps, endpoint=False)
        columns = numpy.round(x + radius * numpy.cos(angles)).astype(int)
        rows = numpy.round(y + radius * numpy.sin(angles)).astype(int)
        keep = (columns >= 0) & (columns < self.width) & (rows >= 0) & (rows < self.height)
        self.pixels[rows[keep], columns[keep]] = colour

    def paste(self, x, y, image):
        height, width = image.shape[:2]
        x1, y1 = min(x + width, self.width), min(y + height, self.height)
        self.pixels[y:y1, x:x1] = image[:y1 - y, :x1 - x]

    def text(self, x, y, words, colour, scale=1, background=None):
        """Writes a line of text with its top left corner at (x, y); returns its width."""
        width = text_width(words, scale)
        if background is not None:
            self.fill(x - scale, y - scale, x + width + scale, y + (GLYPH_HEIGHT + 1) * scale, background)
        for index, character in enumerate(words):
            mask = numpy.kron(FONT.get(character, FONT["?"]), numpy.ones((scale, scale), dtype=bool))
            left = x + index * (GLYPH_WIDTH + 1) * scale
            rows, columns = numpy.nonzero(mask)
            rows, columns = rows + y, columns + left
            keep = (columns >= 0) & (columns < self.width) & (rows >= 0) & (rows < self.height)
            self.pixels[rows[keep], columns[keep]] = colour
        return width

    def write_png(self, path):
        rows = numpy.zeros((self.height, self.width * 3 + 1), dtype=numpy.uint8)
        rows[:, 1:] = self.pixels.reshape(self.height, self.width * 3)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                      + chunk(b"IEND", b""))


def text_width(words, scale=1):
    return max(len(words) * (GLYPH_WIDTH + 1) - 1, 0) * scale


def text_height(scale=1):
    return GLYPH_HEIGHT * scale
