#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

from check_handoff import Unreadable, outline_rects, read_outline

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_PIXELS = 900
BAR_WIDTH = 24
MARGIN = 16
SCALE = 2

# 5 x 7 glyphs, one row a number, leftmost column in bit 4
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11), "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C), ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03), "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08), "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00), "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00), " ": (0x00,) * 7,
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F), "[": (0x0E, 0x08, 0x08, 0x08, 0x08, 0x08, 0x0E),
    "]": (0x0E, 0x02, 0x02, 0x02, 0x02, 0x02, 0x0E),
}

# colour scale from no drop to the limit; above the limit is magenta
STOPS = numpy.array([[48, 18, 59], [40, 120, 222], [36, 200, 160], [190, 230, 40], [250, 150, 20], [200, 20, 20]],
                    dtype=float)
OVER = numpy.array([255, 0, 255], dtype=numpy.uint8)
EMPTY = numpy.array([64, 64, 64], dtype=numpy.uint8)
BACKGROUND = numpy.array([255, 255, 255], dtype=numpy.uint8)
INK = numpy.array([0, 0, 0], dtype=numpy.uint8)


class MapError(Exception):
    pass


def read_voltages(path):
    path = Path(path)
    if not path.is_file():
        raise MapError(f"missing voltage file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise MapError(f"{path}: header {header}, expected {','.join(HEADER)}")
        points = []
        instances = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(HEADER):
                raise MapError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                point = (float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                point = (float("nan"),) * 3
            if not all(numpy.isfinite(point)):
                raise MapError(f"{path}:{number}: cannot read '{','.join(row)}'")
            points.append(point)
            instances.append(row[0].replace("\\", ""))
    if not points:
        raise MapError(f"{path}: no voltages")
    return numpy.array(points), instances


def rail_of(path):
    return Path(path).name.split(".")[0]


def nominal(rail, supply):
    return 0.0 if rail.upper().startswith(("VSS", "GND")) else supply


def read_die(path):
    try:
        points = read_outline(Path(path))
    except Unreadable as error:
        raise MapError(str(error))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise MapError(f"cannot read {path}: not a text file")
    polygon = numpy.array(points, dtype=float) / 1000
    rects = numpy.array(outline_rects(points), dtype=float) / 1000
    return polygon, rects


def inside(x, y, rects):
    result = numpy.zeros(numpy.broadcast(x, y).shape, dtype=bool)
    for left, bottom, right, top in rects:
        result |= (x >= left) & (x <= right) & (y >= bottom) & (y <= top)
    return result


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(STOPS) - 2)
    weight = (position - low)[..., None]
    rgb = STOPS[low] * (1 - weight) + STOPS[low + 1] * weight
    rgb = rgb.astype(numpy.uint8)
    rgb[fraction > 1.0] = OVER
    return rgb


def draw_text(image, text, x, y, scale=SCALE):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper()))
        if glyph is None:
            raise MapError(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = INK
        x += 6 * scale


def text_width(text, scale=SCALE):
    return len(text) * 6 * scale


def drop_map(points, die, nominal, supply, limit_pct):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = numpy.abs(volts - nominal)
    polygon, rects = die
    left, bottom = polygon.min(axis=0)
    right, top = polygon.max(axis=0)
    pixels_per_um = MAP_PIXELS / max(right - left, top - bottom)
    width = max(round((right - left) * pixels_per_um), 1)
    height = max(round((top - bottom) * pixels_per_um), 1)

    # worst drop in each pixel, north up
    columns = ((x - left) * pixels_per_um).astype(int).clip(0, width - 1)
    rows = (height - 1 - ((y - bottom) * pixels_per_um).astype(int)).clip(0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drop)

    # Terminals are sparse at this scale, so empty pixels take their neighbours' worst drop, a few
    # pixels out. Pixels further from any terminal stay grey.
    for _ in range(3):
        empty = worst < 0
        if not empty.any():
            break
        padded = numpy.pad(worst, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = numpy.where(empty, neighbours, worst)

    limit_volts = limit_pct / 100 * supply
    picture = colours(worst / limit_volts)
    picture[worst < 0] = EMPTY

    # die by pixel centre, its outline on the pixels just inside
    centre_x = left + (numpy.arange(width) + 0.5) / pixels_per_um
    centre_y = bottom + (height - numpy.arange(height) - 0.5) / pixels_per_um
    die_pixels = inside(centre_x[None, :], centre_y[:, None], rects)
    padded = numpy.pad(die_pixels, 1, constant_values=False)
    interior = padded[:-2, 1:-1] & padded[2:, 1:-1] & padded[1:-1, :-2] & padded[1:-1, 2:]
    picture[~die_pixels] = BACKGROUND
    picture[die_pixels & ~interior] = INK

    # white cross hair on the worst terminal
    index = int(numpy.argmax(drop))
    row, column = rows[index], columns[index]
    for offset in (-1, 0, 1):
        line_row = min(max(row + offset, 0), height - 1)
        line_column = min(max(column + offset, 0), width - 1)
        picture[line_row, max(column - 20, 0):max(column - 4, 0)] = BACKGROUND
        picture[line_row, column + 5:column + 21] = BACKGROUND
        picture[max(row - 20, 0):max(row - 4, 0), line_column] = BACKGROUND
        picture[row + 5:row + 21, line_column] = BACKGROUND
    return picture, drop, index, (left, bottom, right, top)


def render(path, rail, points, instances, die, nominal, supply, limit_pct, out):
    picture, drop, index, box = drop_map(points, die, nominal, supply, limit_pct)
    height, width = picture.shape[:2]
    line = 7 * SCALE + 6
    title = [
        f"{rail}  STATIC IR DROP  {path.parent.parent.name.upper()}",
        f"WORST {drop[index] * 1e3:.3f} mV ({100 * drop[index] / supply:.3f} %) AT "
        f"{points[index, 0]:.1f}, {points[index, 1]:.1f} um",
        f"LIMIT {limit_pct:.2f} % = {limit_pct / 100 * supply * 1e3:.2f} mV OF {supply:.2f} V,  "
        f"{len(points)} TERMINALS,  DIE {box[2] - box[0]:.2f} X {box[3] - box[1]:.2f} um",
    ]
    labels = [f"{limit_pct * fraction:.2f} %" for fraction in (1.0, 0.75, 0.5, 0.25, 0.0)]
    label_width = max(text_width(label) for label in labels + ["OVER"])
    total_width = max(MARGIN * 3 + width + BAR_WIDTH + 8 + label_width,
                      MARGIN * 2 + max(text_width(text) for text in title))
    total_height = MARGIN * 3 + line * len(title) + height
    image = numpy.empty((total_height, total_width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    for number, text in enumerate(title):
        draw_text(image, text, MARGIN, MARGIN + number * line)

    map_top = MARGIN * 2 + line * len(title)
    image[map_top:map_top + height, MARGIN:MARGIN + width] = picture

    # scale bar beside the map, the limit at its top
    bar_left = MARGIN * 2 + width
    fractions = numpy.linspace(1.0, 0.0, height)[:, None].repeat(BAR_WIDTH, axis=1)
    image[map_top:map_top + height, bar_left:bar_left + BAR_WIDTH] = colours(fractions)
    for number, label in enumerate(labels):
        row = map_top + int(number * (height - 1) / (len(labels) - 1))
        image[row, bar_left - 4:bar_left + BAR_WIDTH + 4] = INK
        draw_text(image, label, bar_left + BAR_WIDTH + 8, min(max(row - 7, map_top), map_top + height - 14))
    swatch_top = max(map_top - line, MARGIN)
    image[swatch_top:swatch_top + 14, bar_left:bar_left + BAR_WIDTH] = OVER
    draw_text(image, "OVER", bar_left + BAR_WIDTH + 8, swatch_top)
    write_png(out, image)
    return drop[index], instances[index], box


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"IDAT", zlib.compress(raw, 9))
    data += chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description="picture of the static drop of each rail")
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files written by sign-off's ir check")
    parser.add_argument("--def", dest="die_def", required=True, help="the level's DEF, whose DIEAREA is drawn")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the typical corner, V")
    parser.add_argument("--out", required=True, help="folder for NAME_NET.png")
    args = parser.parse_args()
    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit_pct, (int, float)):
            raise MapError(f"{args.limits}: no [limits] ir_drop_pct")
        die = read_die(args.die_def)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for name in args.voltages:
            path = Path(name)
            rail = rail_of(path)
            points, instances = read_voltages(path)
            outside = ~inside(points[:, 0], points[:, 1], die[1])
            if outside.any():
                number = int(numpy.argmax(outside))
                raise MapError(f"{path}: {outside.sum()} of {len(points)} terminals outside the die of "
                               f"{args.die_def}, the first {instances[number]} at {points[number, 0]:.3f}, "
                               f"{points[number, 1]:.3f} um")
            picture = out / f"{Path(args.limits).name.split('.')[0]}_{rail}.png"
            worst, instance, box = render(path, rail, points, instances, die, nominal(rail, args.supply),
                                          args.supply, limit_pct, picture)
            print(f"{rail}: worst drop {worst * 1e3:.3f} mV ({100 * worst / args.supply:.3f} %) at {instance}, "
                  f"limit {limit_pct} %, {len(points)} terminals, die {box[2] - box[0]:.2f} x "
                  f"{box[3] - box[1]:.2f} um, {picture}")
    except (MapError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
