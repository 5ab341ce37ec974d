import argparse
import csv
import re
import struct
import sys
import zlib

PIXEL_UM = 0.25
FILL_RADIUS = 2
LEGEND_ROWS = 44
SCALE = [(0.0, (20, 30, 140)), (0.25, (0, 150, 220)), (0.5, (40, 200, 80)),
         (0.75, (250, 220, 0)), (1.0, (220, 30, 20))]
EMPTY = (32, 32, 32)
FRAME = (255, 255, 255)

# GLYPHS
# Five columns by seven rows, one string a row, for the characters of the legend.
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    " ": ["00000"] * 7,
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
}


def die_size(lef):
    with open(lef) as handle:
        match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(), re.M)
    if not match:
        sys.exit(f"{lef} states no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_drops(path, net, supply):
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"{path} does not begin with the voltage header")
        for row in rows:
            if len(row) != 6:
                sys.exit(f"{path}: unparsed line {row}")
            volts = float(row[5])
            drop = volts if net == "VSS" else supply - volts
            points.append((float(row[3]), float(row[4]), drop, row[0]))
    if not points:
        sys.exit(f"{path} holds no pins")
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def text(image, left, top, message, size):
    for character in message:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            y = top + row * size + dy
                            x = left + column * size + dx
                            if 0 <= y < len(image) and 0 <= x < len(image[0]):
                                image[y][x] = FRAME
        left += 6 * size


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(points, width_um, height_um, net, least, worst, worst_at, supply):
    columns = int(width_um / PIXEL_UM) + 1
    rows = int(height_um / PIXEL_UM) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        drop *= 1000.0
        column = min(max(int(x / PIXEL_UM), 0), columns - 1)
        row = min(max(rows - 1 - int(y / PIXEL_UM), 0), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Pins lie a few tracks apart, so each empty pixel takes the worst pin near it.
    filled = [row[:] for row in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is not None:
                continue
            near = [grid[r][c]
                    for r in range(max(row - FILL_RADIUS, 0), min(row + FILL_RADIUS + 1, rows))
                    for c in range(max(column - FILL_RADIUS, 0), min(column + FILL_RADIUS + 1, columns))
                    if grid[r][c] is not None]
            if near:
                filled[row][column] = max(near)

    image = [[EMPTY if value is None else colour((value - least) / (worst - least)) for value in row] for row in filled]

    # The worst pin is marked with a cross, since a macro shows only as one pin.
    x, y = worst_at
    centre_column = min(max(int(x / PIXEL_UM), 0), columns - 1)
    centre_row = min(max(rows - 1 - int(y / PIXEL_UM), 0), rows - 1)
    for offset in range(-8, 9):
        if abs(offset) > 2:
            if 0 <= centre_column + offset < columns:
                image[centre_row][centre_column + offset] = FRAME
            if 0 <= centre_row + offset < rows:
                image[centre_row + offset][centre_column] = FRAME
    for column in range(columns):
        image[0][column] = FRAME
        image[rows - 1][column] = FRAME
    for row in range(rows):
        image[row][0] = FRAME
        image[row][columns - 1] = FRAME

    # LEGEND
    legend = [[(0, 0, 0)] * columns for _ in range(LEGEND_ROWS)]
    bar_left = 10
    bar_right = columns - 10
    for column in range(bar_left, bar_right):
        shade = colour((column - bar_left) / (bar_right - bar_left - 1))
        for row in range(4, 14):
            legend[row][column] = shade
    text(legend, bar_left, 18, f"{least:.2f}", 2)
    label = f"{worst:.2f} mV"
    text(legend, bar_right - 12 * len(label), 18, label, 2)
    title = f"{net} {worst:.2f} mV {100.0 * worst / supply:.2f}%"
    text(legend, (columns - 12 * len(title)) // 2, 18, title, 2)
    return image + legend


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--maps", required=True)
    parser.add_argument("nets", nargs="+")
    arguments = parser.parse_args()

    width_um, height_um = die_size(arguments.lef)
    lines = [f"source {arguments.source}", f"supply_v {arguments.supply:.2f}",
             f"{'net':<7} {'pins':>7} {'worst_mv':>9} {'worst_pct':>9} {'average_mv':>10} worst_at"]
    for net in arguments.nets:
        points = read_drops(f"{arguments.voltages}/{net}.voltage.csv", net, arguments.supply)
        x, y, worst, instance = max(points, key=lambda point: point[2])
        least = min(point[2] for point in points)
        if worst <= least:
            sys.exit(f"{net}: no drop in {arguments.voltages}")
        average = sum(point[2] for point in points) / len(points)
        write_png(f"{arguments.maps}/{net}.png", draw(points, width_um, height_um, net, 1000.0 * least, 1000.0 * worst, (x, y),
                                                      1000.0 * arguments.supply))
        lines.append(f"{net:<7} {len(points):>7} {1000.0 * worst:>9.2f} {100.0 * worst / arguments.supply:>9.3f} "
                     f"{1000.0 * average:>10.2f} {instance} ({x:.2f}, {y:.2f})")
    with open(f"{arguments.maps}/drop.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
