"""Congestion map of a global route, drawn over the die and its macros."""

import argparse
import re
import struct
import zlib

import numpy as np


def read_sizes(lef_paths):
    # Keep the blocks alone, so that standard cells are not drawn
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and name:
                    blocks.add(name)
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return {name: size for name, size in sizes.items() if name in blocks}


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    orient_swaps = {"E", "W", "FE", "FW"}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*-\s+\S+\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match and match.group(1) in sizes:
                    width, height = sizes[match.group(1)]
                    if match.group(4) in orient_swaps:
                        width, height = height, width
                    x = int(match.group(2)) / units
                    y = int(match.group(3)) / units
                    macros.append((x, y, x + width, y + height))
    return die, macros


def read_congestion(path):
    pattern = re.compile(
        r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as report:
        text = report.read()
    return [(int(c), int(u), float(x0), float(y0), float(x1), float(y1))
            for c, u, _, x0, y0, x1, y1 in pattern.findall(text)]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_sizes(args.lefs))
    cells = read_congestion(args.congestion)
    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((die[3] - die[1]) * args.scale))

    def box(x0, y0, x1, y1):
        left = int((x0 - die[0]) * args.scale)
        right = max(left + 1, int((x1 - die[0]) * args.scale))
        top = height - max(1, int((y1 - die[1]) * args.scale))
        bottom = height - int((y0 - die[1]) * args.scale)
        return slice(max(top, 0), bottom), slice(max(left, 0), right)

    # Sum the overflow of each gcell over its layers and directions
    overflow = np.zeros((height, width))
    for capacity, usage, x0, y0, x1, y1 in cells:
        rows, columns = box(x0, y0, x1, y1)
        overflow[rows, columns] += max(usage - capacity, 0)

    # Draw macros grey and overflow from yellow to red
    pixels = np.full((height, width, 3), 255, dtype=np.uint8)
    for x0, y0, x1, y1 in macros:
        pixels[box(x0, y0, x1, y1)] = (200, 200, 200)
        rows, columns = box(x0, y0, x1, y1)
        pixels[rows.start, columns] = pixels[rows.stop - 1, columns] = (90, 90, 90)
        pixels[rows, columns.start] = pixels[rows, columns.stop - 1] = (90, 90, 90)
    scale = max(overflow.max(), 1.0)
    level = np.clip(overflow / scale, 0.0, 1.0)
    hot = overflow > 0
    pixels[hot, 0] = 255
    pixels[hot, 1] = (230 * (1.0 - level[hot])).astype(np.uint8)
    pixels[hot, 2] = 0
    write_png(args.out, pixels)
    print(f"result congestion_map: {len(cells)} congested gcell edges, "
          f"most overflow {overflow.max():.0f} tracks in a gcell, {args.out}")


if __name__ == "__main__":
    main()
