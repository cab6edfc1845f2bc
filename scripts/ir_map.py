#!/usr/bin/env python3
"""Static IR drop map of each rail from signoff's ir/NET.voltage.csv."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy

SUPPLY_VOLTS = 1.2

# 5x7 glyphs for ASCII 32 to 126, five columns each, bit 0 at the top
FONT = bytes.fromhex(
    "0000000000" "00005f0000" "0007000700" "147f147f14" "242a7f2a12" "2313086462" "3649552250" "0005030000"
    "001c224100" "0041221c00" "082a1c2a08" "08083e0808" "0050300000" "0808080808" "0060600000" "2010080402"
    "3e5149453e" "00427f4000" "4261514946" "2141454b31" "1814127f10" "2745454539" "3c4a494930" "0171090503"
    "3649494936" "064949291e" "0036360000" "0056360000" "0814224100" "1414141414" "0041221408" "0201510906"
    "3249794122" "7e1111117e" "7f49494936" "3e41414122" "7f4141221c" "7f49494941" "7f09090101" "3e41415132"
    "7f0808087f" "00417f4100" "2040413f01" "7f08142241" "7f40404040" "7f0204027f" "7f0408107f" "3e4141413e"
    "7f09090906" "3e4151215e" "7f09192946" "4649494931" "01017f0101" "3f4040403f" "1f2040201f" "7f2018207f"
    "6314081463" "0304780403" "6151494543" "00007f4141" "0204081020" "41417f0000" "0402010204" "4040404040"
    "0001020400" "2054545478" "7f48444438" "3844444420" "384444487f" "3854545418" "087e090102" "0854545438"
    "7f08040478" "00447d4000" "2040443d00" "007f102844" "00417f4000" "7c04180478" "7c08040478" "3844444438"
    "7c14141408" "081414187c" "7c08040408" "4854545420" "043f444020" "3c4040207c" "1c2040201c" "3c4030403c"
    "4428102844" "0c5050503c" "4464544c44" "0008364100" "00007f0000" "0041360800" "1008081008"
)

# Colour ramp from no drop (dark blue) to the worst drop (yellow)
RAMP = numpy.array([
    [48, 18, 59], [70, 107, 227], [41, 187, 236], [49, 242, 153],
    [163, 252, 60], [237, 208, 58], [251, 128, 34], [122, 4, 3],
], dtype=float)

BACKGROUND = (235, 235, 235)
OUTLINE = (0, 0, 0)
MACRO = (110, 110, 110)


class MapError(Exception):
    pass


def read_voltages(path):
    """Instance, x, y and voltage of every supply pin in one voltage file."""
    if not path.is_file():
        raise MapError(f"{path}: no such file")
    names, points = [], []
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            wanted = {"Instance", "X location", "Y location", "Voltage"}
            if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
                raise MapError(f"{path}: expected the columns {sorted(wanted)}, found {reader.fieldnames}")
            for line, row in enumerate(reader, start=2):
                try:
                    values = [float(row["X location"]), float(row["Y location"]), float(row["Voltage"])]
                except (TypeError, ValueError):
                    raise MapError(f"{path}:{line}: unreadable row {row}")
                if not all(math.isfinite(value) for value in values):
                    raise MapError(f"{path}:{line}: value is not a number: {row}")
                names.append(row["Instance"].replace("\\", ""))
                points.append(values)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise MapError(f"{path}: {error}")
    if not points:
        raise MapError(f"{path}: no voltages")
    return names, numpy.array(points)


def read_survey(path):
    """Die and core boxes and macro outlines, in um, from signoff's placement survey."""
    units, die, core, blocks, macros = None, None, None, set(), []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "block":
                units = float(fields[1])
                die = [float(value) / units for value in fields[3:7]]
                core = [float(value) / units for value in fields[7:11]]
            elif fields[0] == "master" and fields[2] == "BLOCK":
                blocks.add(fields[1])
            elif fields[0] == "instance" and fields[2] in blocks and units:
                macros.append([float(value) / units for value in fields[4:8]])
    if die is None:
        raise MapError(f"{path}: no block line with the die area")
    return die, core, macros


def colour(share):
    position = numpy.clip(share, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    fraction = (position - low)[..., None]
    return (RAMP[low] * (1 - fraction) + RAMP[high] * fraction).astype(numpy.uint8)


def draw_text(image, text, x, y, scale=2, ink=OUTLINE):
    for index, character in enumerate(text):
        code = ord(character)
        if not 32 <= code <= 126:
            code = ord("?")
        glyph = FONT[(code - 32) * 5:(code - 32) * 5 + 5]
        for column, bits in enumerate(glyph):
            for row in range(7):
                if bits >> row & 1:
                    left = x + (index * 6 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = ink


def draw_box(image, box, ink, width=1):
    left, top, right, bottom = box
    height, breadth = image.shape[:2]
    left, right = max(0, left), min(breadth - 1, right)
    top, bottom = max(0, top), min(height - 1, bottom)
    image[top:top + width, left:right + 1] = ink
    image[bottom - width + 1:bottom + 1, left:right + 1] = ink
    image[top:bottom + 1, left:left + width] = ink
    image[top:bottom + 1, right - width + 1:right + 1] = ink


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def rail_map(net, names, points, die, core, macros, supply, output):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]

    # A rail near 0 V is a ground, whose drop is its rise above 0 V
    ground = numpy.median(volts) < supply / 2
    drop = volts if ground else supply - volts
    worst = int(numpy.argmax(drop))
    worst_mv = 1e3 * drop[worst]
    worst_pct = 100 * drop[worst] / supply

    # Bins of a few cells each, the largest drop in each
    die_left, die_bottom, die_right, die_top = die
    die_width, die_height = die_right - die_left, die_top - die_bottom
    if die_width <= 0 or die_height <= 0:
        raise MapError(f"{net}: empty die box {die}")
    outside = (x < die_left) | (x > die_right) | (y < die_bottom) | (y > die_top)
    if outside.any():
        raise MapError(f"{net}: {int(outside.sum())} supply pins lie outside the die box {die}")
    bins = int(min(200, max(40, math.sqrt(len(volts) / 3))))
    columns = bins if die_width >= die_height else max(1, round(bins * die_width / die_height))
    rows = bins if die_height >= die_width else max(1, round(bins * die_height / die_width))
    column = numpy.minimum(((x - die_left) / die_width * columns).astype(int), columns - 1)
    row = numpy.minimum(((die_top - y) / die_height * rows).astype(int), rows - 1)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row, column), drop)

    # Picture: title, map, colour bar
    pixels = 720
    scale = pixels / max(die_width, die_height)
    map_width, map_height = max(1, round(die_width * scale)), max(1, round(die_height * scale))
    margin, title_height, bar_width = 20, 56, 110
    width = margin + map_width + margin + bar_width
    height = title_height + map_height + margin
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    span = max(drop[worst], 1e-12)
    cells = numpy.where(grid[..., None] >= 0, colour(grid / span), numpy.array(BACKGROUND, dtype=numpy.uint8))
    pick_row = numpy.minimum((numpy.arange(map_height) * rows) // map_height, rows - 1)
    pick_column = numpy.minimum((numpy.arange(map_width) * columns) // map_width, columns - 1)
    image[title_height:title_height + map_height, margin:margin + map_width] = cells[pick_row][:, pick_column]

    def to_pixel(point_x, point_y):
        return (margin + int(round((point_x - die_left) * scale)),
                title_height + int(round((die_top - point_y) * scale)))

    def box_pixels(box):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        return left, top, right, bottom

    for macro in macros:
        draw_box(image, box_pixels(macro), MACRO)
    if core:
        draw_box(image, box_pixels(core), MACRO)
    draw_box(image, box_pixels(die), OUTLINE, width=2)

    # Worst point: a ring with a cross
    centre_x, centre_y = to_pixel(x[worst], y[worst])
    for angle in numpy.linspace(0, 2 * math.pi, 180):
        for radius, ink in ((9, (255, 255, 255)), (10, OUTLINE), (11, (255, 255, 255))):
            px, py = centre_x + int(round(radius * math.cos(angle))), centre_y + int(round(radius * math.sin(angle)))
            if 0 <= py < height and 0 <= px < width:
                image[py, px] = ink
    image[max(0, centre_y - 14):centre_y + 15, max(0, centre_x - 1):centre_x + 2] = OUTLINE
    image[max(0, centre_y - 1):centre_y + 2, max(0, centre_x - 14):centre_x + 15] = OUTLINE

    kind = "ground" if ground else "supply"
    draw_text(image, f"{net} ({kind}): worst drop {worst_mv:.2f} mV, {worst_pct:.2f}% of {supply:g} V", margin, 8)
    where = f"at {names[worst]} ({x[worst]:.1f}, {y[worst]:.1f}) um"
    limit = (width - 2 * margin) // 12
    if len(where) > limit:
        where = where[:limit - 3] + "..."
    draw_text(image, where, margin, 30)

    # Colour bar, worst drop at the top
    bar_left = margin + map_width + margin
    bar_top, bar_bottom = title_height + 28, title_height + map_height - 20
    shares = 1 - (numpy.arange(bar_bottom - bar_top) / max(1, bar_bottom - bar_top - 1))
    image[bar_top:bar_bottom, bar_left:bar_left + 24] = colour(shares)[:, None, :]
    draw_box(image, (bar_left, bar_top, bar_left + 23, bar_bottom - 1), OUTLINE)
    draw_text(image, "mV", bar_left, bar_top - 28)
    for share in (1.0, 0.75, 0.5, 0.25, 0.0):
        level = bar_top + int(round((1 - share) * (bar_bottom - bar_top - 1)))
        image[level, bar_left + 24:bar_left + 30] = OUTLINE
        draw_text(image, f"{share * worst_mv:.1f}", bar_left + 33, level - 7)

    write_png(output, image)
    return worst_mv, worst_pct, names[worst], x[worst], y[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", type=Path,
                        help="NET.voltage.csv files, or signoff's ir folder holding them")
    parser.add_argument("--out", required=True, type=Path, help="folder for one NET.png a rail")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die box in um; default: the run's placement/survey.tsv")
    parser.add_argument("--survey", type=Path, help="signoff's placement/survey.tsv")
    parser.add_argument("--supply", type=float, default=SUPPLY_VOLTS, help="supply voltage (default 1.2)")
    arguments = parser.parse_args()

    try:
        files = []
        for entry in arguments.inputs:
            if entry.is_dir():
                found = sorted(entry.glob("*.voltage.csv"))
                if not found:
                    raise MapError(f"{entry}: no *.voltage.csv")
                files += found
            elif entry.is_file():
                files.append(entry)
            else:
                raise MapError(f"{entry}: no such file or folder")

        die, core, macros = None, None, []
        survey = arguments.survey
        if survey is None and arguments.die is None:
            survey = files[0].resolve().parent.parent / "placement" / "survey.tsv"
        if survey is not None:
            if not survey.is_file():
                raise MapError(f"no die box: {survey} is missing; give --die or --survey")
            die, core, macros = read_survey(survey)
        if arguments.die is not None:
            die = arguments.die

        arguments.out.mkdir(parents=True, exist_ok=True)
        for path in files:
            net = path.name.removesuffix(".voltage.csv")
            names, points = read_voltages(path)
            output = arguments.out / f"{net}.png"
            worst_mv, worst_pct, name, x, y = rail_map(net, names, points, die, core, macros, arguments.supply, output)
            print(f"{net}: worst drop {worst_mv:.2f} mV ({worst_pct:.2f}% of {arguments.supply:g} V) "
                  f"at {name} ({x:.1f}, {y:.1f}); {len(names)} pins; map {output}")
    except MapError as error:
        print(f"check-ir-map: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
