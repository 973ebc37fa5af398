import argparse
import csv
import re
import struct
import zlib

import numpy as np


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def colours(fraction):
    stops = np.array([[0.0, 0, 0, 128], [0.25, 0, 128, 255], [0.5, 0, 200, 0], [0.75, 255, 220, 0], [1.0, 220, 0, 0]])
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1).astype(np.uint8)


def band_edges(def_file):
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    match = re.search(r"- LAYER M7 (?:\+ \S+ )*RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text)
    return [] if match is None else [int(value) / units for value in match.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # the analysis can take another supply than the one asked for, so the map uses the one it reports
    with open(arguments.report) as handle:
        found = re.search(r"^Supply voltage\s*:\s*(\S+) V", handle.read(), re.M)
    if found is None:
        raise SystemExit(f"ir map: {arguments.report} gives no supply voltage")
    supply = float(found.group(1))

    xs, ys, drops = [], [], []
    with open(arguments.voltages) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(supply - float(row["Voltage"])))
    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)

    # worst drop in each pixel of 0.5 um, red at the limit of 3 % of 0.63 V
    pixel = 0.5
    grid = np.zeros((int(ys.max() / pixel) + 2, int(xs.max() / pixel) + 2))
    np.maximum.at(grid, ((ys / pixel).astype(int), (xs / pixel).astype(int)), drops)
    limit = 0.03 * 0.63
    pixels = colours(grid / limit)
    pixels[grid == 0] = 255
    for edge in band_edges(arguments.def_file):
        pixels[:, min(int(edge / pixel), grid.shape[1] - 1)] = 0
    write_png(arguments.out, pixels[::-1].copy())
    print(f"ir map: {arguments.out}, worst {1000 * drops.max():.2f} mV, mean {1000 * drops.mean():.2f} mV, "
          f"red at {1000 * limit:.1f} mV, supply {supply:.3f} V")


main()
