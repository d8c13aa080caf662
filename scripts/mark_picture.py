#!/usr/bin/env python3
"""Marks on a layout picture"""

import argparse
import fnmatch
import math
import re
import struct
import sys
import time
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"
CHANNELS = {2: 3, 6: 4}
COLOUR_TYPES = {0: "greyscale", 2: "RGB", 3: "palette", 4: "greyscale with alpha", 6: "RGBA"}
COLOURS = {
    "yellow": (255, 255, 0), "red": (255, 0, 0), "green": (0, 255, 0), "blue": (0, 96, 255),
    "cyan": (0, 255, 255), "magenta": (255, 0, 255), "orange": (255, 160, 0), "white": (255, 255, 255),
    "black": (0, 0, 0),
}
SWAPPED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Failure(Exception):
    pass


def read_png(path):
    """Pixels of an 8-bit RGB or RGBA PNG, as rows from the top."""
    with open(path, "rb") as stream:
        data = stream.read()
    if not data.startswith(SIGNATURE):
        raise Failure(f"{path} is not a PNG")

    # Walk the chunks
    header = None
    compressed = []
    position = len(SIGNATURE)
    while True:
        if position + 8 > len(data):
            raise Failure(f"{path} ends without an IEND chunk")
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        crc = data[position + 8 + length:position + 12 + length]
        if len(body) != length or len(crc) != 4:
            raise Failure(f"{path} is cut off in its {kind.decode('latin-1')} chunk")
        if struct.unpack(">I", crc)[0] != zlib.crc32(kind + body):
            raise Failure(f"{path} has a bad CRC in its {kind.decode('latin-1')} chunk")
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed.append(body)
        elif kind == b"IEND":
            break
        elif kind[0:1].isupper() and kind != b"PLTE":
            raise Failure(f"{path} has an unknown critical chunk {kind.decode('latin-1')}")
    if header is None or not compressed:
        raise Failure(f"{path} has no IHDR or no IDAT chunk")

    # Accept what save_image writes
    width, height, depth, colour_type, compression, filtering, interlace = header
    if colour_type not in CHANNELS or depth != 8:
        name = COLOUR_TYPES.get(colour_type, "unknown")
        raise Failure(f"{path} has colour type {colour_type} ({name}) at {depth} bits; "
                      "only 8-bit RGB (2) and RGBA (6) are read")
    if interlace != 0:
        raise Failure(f"{path} is interlaced (method {interlace}); only non-interlaced PNGs are read")
    if compression != 0 or filtering != 0:
        raise Failure(f"{path} has compression method {compression} and filter method {filtering}; only 0 is read")

    # Undo the row filters
    channels = CHANNELS[colour_type]
    stride = width * channels
    try:
        raw = zlib.decompress(b"".join(compressed))
    except zlib.error as error:
        raise Failure(f"{path} has corrupt image data ({error})")
    if len(raw) != height * (stride + 1):
        raise Failure(f"{path} holds {len(raw)} bytes of image data where {height * (stride + 1)} are due")
    rows = np.frombuffer(raw, dtype=np.uint8).reshape(height, stride + 1)
    pixels = np.zeros((height, stride), dtype=np.uint8)
    above = np.zeros(stride, dtype=np.uint8)
    for index in range(height):
        kind = rows[index, 0]
        line = rows[index, 1:]
        if kind == 0:
            pixels[index] = line
        elif kind == 1:
            pixels[index] = np.cumsum(line.reshape(width, channels), axis=0, dtype=np.uint8).ravel()
        elif kind == 2:
            pixels[index] = line + above
        elif kind == 3:
            pixels[index] = unfilter_average(line.tolist(), above.tolist(), channels)
        elif kind == 4:
            pixels[index] = unfilter_paeth(line.tolist(), above.tolist(), channels)
        else:
            raise Failure(f"{path} row {index} has filter type {kind}, which PNG does not define")
        above = pixels[index]
    return pixels.reshape(height, width, channels), colour_type


def unfilter_average(line, above, channels):
    for index in range(channels):
        line[index] = (line[index] + (above[index] >> 1)) & 255
    for index in range(channels, len(line)):
        line[index] = (line[index] + ((line[index - channels] + above[index]) >> 1)) & 255
    return line


def unfilter_paeth(line, above, channels):
    for index in range(channels):
        line[index] = (line[index] + above[index]) & 255
    for index in range(channels, len(line)):
        left = line[index - channels]
        up = above[index]
        corner = above[index - channels]
        to_left = abs(up - corner)
        to_up = abs(left - corner)
        to_corner = abs(left + up - 2 * corner)
        if to_left <= to_up and to_left <= to_corner:
            guess = left
        elif to_up <= to_corner:
            guess = up
        else:
            guess = corner
        line[index] = (line[index] + guess) & 255
    return line


def write_png(path, pixels, colour_type):
    """Each row with the Sub filter."""
    height, width, channels = pixels.shape
    left = np.zeros_like(pixels)
    left[:, 1:] = pixels[:, :-1]
    filtered = (pixels - left).reshape(height, width * channels)
    rows = np.hstack([np.ones((height, 1), dtype=np.uint8), filtered])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, colour_type, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(SIGNATURE + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 6))
                     + chunk(b"IEND", b""))


def read_def(path):
    """Database units, die box and placed components, up to the end of COMPONENTS."""
    units = None
    die = None
    components = {}
    section = False
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-" or len(words) < 3:
                raise Failure(f"{path}:{number}: unparsed component")
            found = PLACEMENT.search(" ".join(words))
            place = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
            if place is None and "UNPLACED" not in words:
                raise Failure(f"{path}:{number}: unparsed component {words[1]}")
            components[words[1]] = (words[2], place)
    if units is None or die is None or not section:
        raise Failure(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    return units, die, components


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def parse_colour(text):
    if text.lower() in COLOURS:
        return COLOURS[text.lower()]
    if re.fullmatch(r"#[0-9a-fA-F]{6}", text):
        return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))
    raise Failure(f"unknown colour {text}: use {', '.join(COLOURS)} or #rrggbb")


def select(pattern, components):
    """Names that a glob matches, or those listed in @FILE."""
    if not pattern.startswith("@"):
        return sorted(name for name in components if fnmatch.fnmatchcase(name, pattern)), []
    with open(pattern[1:]) as stream:
        wanted = [line.split()[0] for line in stream if line.strip() and not line.lstrip().startswith("#")]

    # Take a listed name with or without the DEF's escapes
    plain = {name.replace("\\", ""): name for name in components}
    found, missing = [], []
    for name in wanted:
        if name in components:
            found.append(name)
        elif name in plain:
            found.append(plain[name])
        else:
            missing.append(name)
    return found, missing


def draw(pixels, box, colour, shape, size, line):
    """A square of SIZE pixels on the box's middle, or an outline of the box at least that wide."""
    height, width = pixels.shape[:2]
    left, top, right, bottom = box
    if shape == "square" or right - left < size:
        left = math.floor((left + right) / 2) - size // 2
        right = left + size
    if shape == "square" or bottom - top < size:
        top = math.floor((top + bottom) / 2) - size // 2
        bottom = top + size
    column0, column1 = max(0, round(left)), min(width, round(right))
    row0, row1 = max(0, round(top)), min(height, round(bottom))
    paint = np.array(colour + (255,) * (pixels.shape[2] - 3), dtype=np.uint8)
    if shape == "square":
        pixels[row0:row1, column0:column1] = paint
        return
    pixels[row0:min(row1, row0 + line), column0:column1] = paint
    pixels[max(row0, row1 - line):row1, column0:column1] = paint
    pixels[row0:row1, column0:min(column1, column0 + line)] = paint
    pixels[row0:row1, max(column0, column1 - line):column1] = paint


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--picture", required=True, help="8-bit RGB or RGBA PNG from save_image")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the picture shows")
    parser.add_argument("--mark", nargs=2, action="append", required=True, metavar=("PATTERN", "COLOUR"),
                        help="glob on component names, or @FILE of instance names; drawn in the order given")
    parser.add_argument("--out", required=True, help="marked PNG")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="layout area that the picture spans, um; default the DIEAREA")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs whose sizes centre the marks on their cells")
    parser.add_argument("--shape", choices=("square", "outline"), default="square")
    parser.add_argument("--size", type=int, default=7, help="side of a mark, pixels")
    parser.add_argument("--line", type=int, default=2, help="width of an outline, pixels")
    args = parser.parse_args()

    try:
        colours = [parse_colour(colour) for _, colour in args.mark]

        # Read the picture and the layout
        started = time.time()
        pixels, colour_type = read_png(args.picture)
        height, width, channels = pixels.shape
        print(f"mark picture: read {args.picture}, {width} x {height} {COLOUR_TYPES[colour_type]}, "
              f"in {time.time() - started:.1f} s")
        started = time.time()
        units, die, components = read_def(args.def_path)
        sizes = read_lef_sizes(args.lef)
        print(f"mark picture: read {len(components)} components of {args.def_path} in {time.time() - started:.1f} s")

        # Scale from the area to the picture
        x0, y0, x1, y1 = args.area or [value / units for value in die]
        if x1 <= x0 or y1 <= y0:
            raise Failure(f"the area {x0} {y0} {x1} {y1} is empty")
        expected = width * (y1 - y0) / (x1 - x0)
        if abs(height - expected) > 1.0:
            raise Failure(f"the picture is {width} x {height} pixels, but the area {x0:g} {y0:g} {x1:g} {y1:g} um "
                          f"would be {width} x {expected:.0f}; draw the picture with save_image -area, or give --area")
        across = width / (x1 - x0)
        down = height / (y1 - y0)

        # Draw each mark
        failures = []
        for (pattern, colour_name), colour in zip(args.mark, colours):
            names, missing = select(pattern, components)
            drawn = outside = unplaced = unsized = 0
            for name in names:
                master, place = components[name]
                if place is None:
                    unplaced += 1
                    continue
                x, y, orientation = place
                cell_width, cell_height = sizes.get(master, (0.0, 0.0))
                unsized += bool(args.lef) and master not in sizes
                if orientation in SWAPPED:
                    cell_width, cell_height = cell_height, cell_width
                left = (x / units - x0) * across
                right = (x / units + cell_width - x0) * across
                top = (y1 - y / units - cell_height) * down
                bottom = (y1 - y / units) * down
                if right < 0 or left > width or bottom < 0 or top > height:
                    outside += 1
                    continue
                draw(pixels, (left, top, right, bottom), colour, args.shape, args.size, args.line)
                drawn += 1
            print(f"mark picture: {pattern} {colour_name}: matched {len(names)}, drew {drawn}")
            if unsized:
                print(f"mark picture: {pattern}: {unsized} cells are in no LEF and are marked at their origin")
            if not names:
                failures.append(f"mark {pattern} matched no component")
            if missing:
                listed = len(names) + len(missing)
                failures.append(f"mark {pattern}: {len(missing)} of {listed} names are not in the DEF, such as {missing[0]}")
            if unplaced:
                failures.append(f"mark {pattern}: {unplaced} components are not placed")
            if outside:
                failures.append(f"mark {pattern}: {outside} components lie outside the picture")
        if failures:
            raise Failure("\n".join(failures))

        write_png(args.out, pixels, colour_type)
        print(f"mark picture: wrote {args.out}")
    except (OSError, Failure) as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
