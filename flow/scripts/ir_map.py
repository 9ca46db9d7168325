"""Draw one rail's static IR drop from an analyze_power_grid voltage file as a small PNG.

    python3 flow/scripts/ir_map.py VOLTAGE_CSV VDD|VSS OUT.png [SUPPLY_V]

Each pixel is one square micron and shows the worst drop of the nodes in it, blue for none
through green and yellow to red for the worst; grey where the grid has no node.
"""

import csv
import struct
import sys
import zlib

import numpy as np

STOPS = np.array([[0, 0, 180], [0, 170, 0], [230, 220, 0], [220, 0, 0]], float)
EMPTY = (40, 40, 40)


def read_drops(path, net, supply):
    rows = []
    with open(path) as source:
        reader = csv.reader(source)
        next(reader)
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            rows.append((x, y, supply - volts if net == "VDD" else volts))
    width = int(max(x for x, _, _ in rows)) + 1
    height = int(max(y for _, y, _ in rows)) + 1
    drops = np.full((height, width), np.nan)
    for x, y, drop in rows:
        i, j = int(y), int(x)
        if np.isnan(drops[i, j]) or drop > drops[i, j]:
            drops[i, j] = drop
    return drops


def colours(drops):
    worst = np.nanmax(drops)
    share = np.clip(np.nan_to_num(drops, nan=-1) / worst, -1, 1)
    step = np.clip(share, 0, 1) * 3
    index = np.minimum(step.astype(int), 2)
    blend = (step - index)[..., None]
    rgb = (STOPS[index] * (1 - blend) + STOPS[index + 1] * blend).astype(np.uint8)
    rgb[share < 0] = EMPTY
    return rgb[::-1], worst


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    supply = float(sys.argv[4]) if len(sys.argv) == 5 else 0.63
    rgb, worst = colours(read_drops(sys.argv[1], sys.argv[2], supply))
    write_png(sys.argv[3], rgb)
    print(f"{sys.argv[2]}: worst {worst * 1000:.2f} mV, scale 0 (blue) to {worst * 1000:.2f} mV (red)")


main()
