"""Draw a layout DEF to a PNG with OpenROAD's viewer (run under openroad -python, offscreen)."""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np
from openroad import Design, Tech

SPARE_NAME = re.compile(r"spare_[a-z0-9]+_\d+")
TIE_NET = re.compile(r"spare_[a-z0-9]+_tie_lo")
MARGIN = 0.03
SMALLEST_MARK = 3
UNUSED_COLOUR = (255, 255, 255)
USED_COLOUR = (255, 0, 255)
LATER_COLOUR = (255, 140, 0)
OUTLINE_COLOUR = (0, 0, 0)
PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


# Spare cells

# Spare flops and clock gates sit on the scan chain and the clock tree from the start, so only their
# D or ENA shows whether they were taken. An unused gate has ENA on scan_en as its SE (through the
# scan_en buffer tree), an unused flop D on the tie net. An input on no net counts as used.
def watched_pins(master):
    if master.startswith("ICG"):
        return {"ENA"}
    if master.startswith(("SDF", "DF")):
        return {"D"}
    return None


def net_source(net):
    """The port or net behind a net's buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return (net.getBTerms()[0].getName(), inverted)
        driver = net.getFirstOutput()
        if driver is None:
            return (net.getName(), inverted)
        master = driver.getInst().getMaster().getName()
        if not re.match(r"^(BUF|HB|INV)", master):
            return (net.getName(), inverted)
        inverted ^= master.startswith("INV")
        net = driver.getInst().findITerm("A").getNet()
    return None


def is_used(instance):
    pins = watched_pins(instance.getMaster().getName())
    if pins == {"ENA"}:
        enable = net_source(instance.findITerm("ENA").getNet())
        return enable is None or enable != net_source(instance.findITerm("SE").getNet())
    for iterm in instance.getITerms():
        mterm = iterm.getMTerm()
        if pins is None:
            if mterm.getSigType() != "SIGNAL" or mterm.getIoType() != "INPUT":
                continue
        elif mterm.getName() not in pins:
            continue
        net = iterm.getNet()
        if net is None or not TIE_NET.fullmatch(net.getName()):
            return True
    return False


def spare_cells(block, earlier=None):
    # A spare's mark: 0 unused, 1 used (or used in the earlier layout), 2 used here and not there
    spares = []
    for instance in block.getInsts():
        name = instance.getName()
        if SPARE_NAME.fullmatch(name):
            box = instance.getBBox()
            used = is_used(instance)
            mark = 2 if used and earlier is not None and name not in earlier else int(used)
            spares.append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), mark, name))
    return spares


# PNG reading

def unfilter(kinds, filtered):
    # Every byte depends on its left, upper and upper-left neighbours, so rows are undone together along
    # anti-diagonals. Each step then holds at most one pixel per row and all five filters vectorize.
    height, width, channels = filtered.shape
    if kinds.size and kinds.max() > 4:
        raise ValueError(f"unknown PNG row filter {kinds.max()}")
    pixels = np.zeros((height + 1, width + 1, channels), np.int16)
    filtered = filtered.astype(np.int16)
    kinds = kinds.astype(np.int16)[:, None]
    for diagonal in range(height + width - 1):
        rows = np.arange(max(0, diagonal - width + 1), min(height, diagonal + 1))
        columns = diagonal - rows
        left = pixels[rows + 1, columns]
        up = pixels[rows, columns + 1]
        corner = pixels[rows, columns]
        kind = kinds[rows]

        distance_left = np.abs(up - corner)
        distance_up = np.abs(left - corner)
        distance_corner = np.abs(left + up - 2 * corner)
        paeth = np.where((distance_left <= distance_up) & (distance_left <= distance_corner), left,
                         np.where(distance_up <= distance_corner, up, corner))

        guess = np.where(kind == 4, paeth, (left + up) >> 1)
        guess = np.where(kind == 2, up, np.where(kind == 1, left, guess))
        guess = np.where(kind == 0, 0, guess)
        pixels[rows + 1, columns + 1] = (filtered[rows, columns] + guess) & 255
    return pixels[1:, 1:].astype(np.uint8)


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.startswith(PNG_SIGNATURE):
        raise ValueError(f"{path} is not a PNG file")
    header = None
    compressed = []
    position = len(PNG_SIGNATURE)
    while position + 8 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += length + 12
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed.append(body)
        elif kind == b"IEND":
            break
    if header is None or not compressed:
        raise ValueError(f"{path} has no IHDR or no IDAT chunk")

    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise ValueError(f"{path} is depth {depth}, colour type {colour}, interlace {interlace}; "
                         "only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    rows = np.frombuffer(zlib.decompress(b"".join(compressed)), np.uint8)
    if rows.size != height * (width * channels + 1):
        raise ValueError(f"{path} holds {rows.size} bytes of rows, not {height} x {width * channels + 1}")
    rows = rows.reshape(height, width * channels + 1)
    return unfilter(rows[:, 0], rows[:, 1:].reshape(height, width, channels))


# PNG writing

def write_png(path, pixels):
    height, width, channels = pixels.shape
    rows = np.zeros((height, width * channels + 1), np.uint8)
    rows[:, 1:] = pixels.reshape(height, width * channels)
    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    chunks = [(b"IHDR", header), (b"IDAT", zlib.compress(rows.tobytes(), 6)), (b"IEND", b"")]

    partial = path + ".part"
    with open(partial, "wb") as handle:
        handle.write(PNG_SIGNATURE)
        for kind, body in chunks:
            handle.write(struct.pack(">I", len(body)) + kind + body)
            handle.write(struct.pack(">I", zlib.crc32(kind + body)))
    os.replace(partial, path)


# Marks

def mark_spans(low, high, limit):
    # Each mark is a pixel wider than the cell on both sides, and never smaller than SMALLEST_MARK.
    first = int(np.floor(low)) - 1
    last = int(np.ceil(high)) + 1
    if last - first < SMALLEST_MARK:
        first = int(round((low + high) / 2 - SMALLEST_MARK / 2))
        last = first + SMALLEST_MARK
    return max(first, 0), min(last, limit)


def mark_spares(pixels, spares, area, scale):
    height, width, channels = pixels.shape
    left, _, _, top = area
    boxes = []
    for (x_min, y_min, x_max, y_max), used, _ in spares:
        columns = mark_spans((x_min - left) * scale, (x_max - left) * scale, width)
        rows = mark_spans((top - y_max) * scale, (top - y_min) * scale, height)
        if columns[0] < columns[1] and rows[0] < rows[1]:
            boxes.append((rows, columns, used))

    # Outlines first, then unused fills, then used fills, the later ECO's last
    # Spares of one group overlap at this scale, so a later outline would cut into its neighbours' fills.
    for (top_row, bottom_row), (left_column, right_column), _ in boxes:
        pixels[max(top_row - 1, 0):bottom_row + 1, max(left_column - 1, 0):right_column + 1, :3] = OUTLINE_COLOUR
    for layer, colour in ((0, UNUSED_COLOUR), (1, USED_COLOUR), (2, LATER_COLOUR)):
        for (top_row, bottom_row), (left_column, right_column), used in boxes:
            if used == layer:
                pixels[top_row:bottom_row, left_column:right_column, :3] = colour
    if channels == 4:
        for (top_row, bottom_row), (left_column, right_column), _ in boxes:
            pixels[max(top_row - 1, 0):bottom_row + 1, max(left_column - 1, 0):right_column + 1, 3] = 255


def main():
    parser = argparse.ArgumentParser(
        usage="openroad -python layout_picture.py LAYOUT.def PICTURE.png [WIDTH] [--spares] [--earlier FILE]")
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("width", nargs="?", type=int, default=900)
    parser.add_argument("--spares", action="store_true",
                        help="mark unused spare cells white and used ones magenta")
    parser.add_argument("--earlier", help="names of the spares that an earlier layout used: spares used here "
                        "and not there are marked orange")
    parser.add_argument("--used-list", help="write the names of the used spares to this file")
    args = parser.parse_args()

    tech = Tech()
    lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.layout)
    block = design.getBlock()

    # Picture area
    # The area is given explicitly because the default follows the viewer's window and padding, so the
    # marks could not be placed on it.
    die = block.getDieArea()
    margin = int(MARGIN * max(die.dx(), die.dy()))
    area = (die.xMin() - margin, die.yMin() - margin, die.xMax() + margin, die.yMax() + margin)
    dbu = block.getDbUnitsPerMicron()
    microns = " ".join(f"{value / dbu:.4f}" for value in area)

    # Cells, macros and the clock tree, with the signal and supply wires and the upper layers hidden
    hidden = ["Nets/Signal", "Nets/Power", "Nets/Ground", "Layers/M7", "Layers/M8", "Layers/M9"]
    options = " ".join(f"-display_option {{{{{control}}} false}}" for control in hidden)
    design.evalTclString(f"save_image -area {{{microns}}} -width {args.width} {options} {args.picture}")

    if not os.path.exists(args.picture):
        sys.exit(f"layout_picture: {args.picture} was not written")
    if not args.spares:
        return

    # Spare marks
    earlier = None
    if args.earlier:
        with open(args.earlier) as names:
            earlier = set(names.read().split())
    spares = spare_cells(block, earlier)
    used = sum(1 for _, mark, _ in spares if mark)
    later = sum(1 for _, mark, _ in spares if mark == 2)
    print(f"layout_picture: {len(spares)} spare cells, {used} used ({later} of them not in the earlier layout),"
          f" {len(spares) - used} unused")
    if args.used_list:
        with open(args.used_list, "w") as out:
            out.write("".join(f"{name}\n" for _, mark, name in spares if mark))
    try:
        pixels = read_png(args.picture)
        scale = pixels.shape[1] / (area[2] - area[0])
        mark_spares(pixels, spares, area, scale)
        write_png(args.picture, pixels)
    except (OSError, ValueError, zlib.error) as error:
        os.remove(args.picture)
        sys.exit(f"layout_picture: cannot mark the spares on {args.picture}: {error}")


if __name__ == "__main__":
    main()
