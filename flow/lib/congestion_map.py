# ---------------------------------------------------------------------------
# congestion_map.py
# Global route demand by layer, as a picture
# ---------------------------------------------------------------------------

import argparse
import collections
import struct
import sys
import zlib

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
DIRECTION = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}


def read_guides(path):
    boxes = collections.defaultdict(list)
    with open(path) as handle:
        inside = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                inside = True
            elif words[0] == ")":
                inside = False
            elif inside:
                if len(words) != 5:
                    sys.exit(f"congestion_map: line {number} of {path} is not a guide: {line.strip()}")
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                boxes[words[4]].append((x0, y0, x1, y1))
    if not boxes:
        sys.exit(f"congestion_map: {path} holds no guides")
    return boxes


def read_outline(path):
    die, macros, dbu = None, [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "dbu":
                dbu = int(words[1])
            elif words[0] == "die":
                die = tuple(int(word) for word in words[1:5])
            elif words[0] == "macro":
                macros.append(tuple(int(word) for word in words[1:5]))
    if die is None or dbu is None:
        sys.exit(f"congestion_map: {path} gives no die or no database unit")
    return die, macros, dbu


# Usage colours: white under 25%, then yellow, orange and red at 100%.
def colour(usage):
    if usage <= 0.0:
        return (255, 255, 255)
    usage = min(usage, 1.0)
    if usage < 0.25:
        level = int(255 - 80 * usage / 0.25)
        return (level, level, 255)
    if usage < 0.6:
        share = (usage - 0.25) / 0.35
        return (255, 255, int(120 * (1 - share)))
    share = (usage - 0.6) / 0.4
    return (255, int(255 * (1 - share)), 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("outline")
    parser.add_argument("image")
    parser.add_argument("--adjust", default="Metal2=0.5,Metal3=0.15,Metal4=0.15,Metal5=0.15")
    parser.add_argument("--scale", type=int, default=2)
    arguments = parser.parse_args()

    adjust = {}
    for item in arguments.adjust.split(","):
        layer, value = item.split("=")
        adjust[layer] = float(value)
    boxes = read_guides(arguments.guides)
    die, macros, dbu = read_outline(arguments.outline)

    # Guides are whole global cells, so the most common edge is one cell.
    edges = collections.Counter()
    for layer_boxes in boxes.values():
        for x0, y0, x1, y1 in layer_boxes[:20000]:
            edges[x1 - x0] += 1
            edges[y1 - y0] += 1
    cell = edges.most_common(1)[0][0]
    columns = (die[2] - die[0] + cell - 1) // cell
    rows = (die[3] - die[1] + cell - 1) // cell

    layers = [layer for layer in PITCH if layer in boxes]
    demand = {layer: [0] * (columns * rows) for layer in layers}
    for layer in layers:
        grid = demand[layer]
        for x0, y0, x1, y1 in boxes[layer]:
            for row in range(max(0, (y0 - die[1]) // cell), min(rows, (y1 - die[1] + cell - 1) // cell)):
                for column in range(max(0, (x0 - die[0]) // cell), min(columns, (x1 - die[0] + cell - 1) // cell)):
                    grid[row * columns + column] += 1

    tracks = {layer: cell / dbu / PITCH[layer] * (1 - adjust.get(layer, 0.0)) for layer in layers}
    # Two panels a row, Metal2 and Metal3 above Metal4 and Metal5
    scale = arguments.scale
    gap = 6
    panel_width, panel_height = columns * scale, rows * scale
    width = 2 * panel_width + gap
    height = ((len(layers) + 1) // 2) * (panel_height + gap) - gap
    pixels = bytearray([200] * (width * height * 3))
    for index, layer in enumerate(layers):
        left = (index % 2) * (panel_width + gap)
        base = (index // 2) * (panel_height + gap)
        grid = demand[layer]
        histogram = collections.Counter()
        for row in range(rows):
            for column in range(columns):
                usage = grid[row * columns + column] / tracks[layer]
                histogram[min(int(usage * 10), 10)] += 1
                red, green, blue = colour(usage)
                for dy in range(scale):
                    y = base + panel_height - 1 - (row * scale + dy)
                    for dx in range(scale):
                        offset = (y * width + left + column * scale + dx) * 3
                        pixels[offset:offset + 3] = bytes((red, green, blue))
        for x0, y0, x1, y1 in macros:
            c0, c1 = (x0 - die[0]) * scale // cell, (x1 - die[0]) * scale // cell
            r0, r1 = (y0 - die[1]) * scale // cell, (y1 - die[1]) * scale // cell
            for x in range(c0, min(c1, panel_width)):
                for y in (r0, r1 - 1):
                    if 0 <= y < panel_height:
                        offset = ((base + panel_height - 1 - y) * width + left + x) * 3
                        pixels[offset:offset + 3] = b"\x40\x40\x40"
            for y in range(r0, min(r1, panel_height)):
                for x in (c0, c1 - 1):
                    if 0 <= x < panel_width:
                        offset = ((base + panel_height - 1 - y) * width + left + x) * 3
                        pixels[offset:offset + 3] = b"\x40\x40\x40"
        cells = sum(histogram.values())
        over = histogram[10]
        high = sum(histogram[bucket] for bucket in (8, 9, 10))
        peak = max(grid) / tracks[layer]
        print(f"{layer} ({DIRECTION[layer]}): {tracks[layer]:.1f} tracks a cell, peak {100 * peak:.0f}%, "
              f"{high} cells at 80% or more, {over} at 100% or more, of {cells}")
    write_png(arguments.image, pixels, width, height)
    print(f"congestion_map: {len(layers)} layers, cell {cell / dbu:.2f} um, "
          f"{columns} x {rows} cells, {arguments.image}")


if __name__ == "__main__":
    main()
