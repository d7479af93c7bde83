#!/usr/bin/env python3
"""Shrink a binary PPM picture by an integer factor and write it as a PNG.

The layout viewer leaves out cells narrower than a few pixels, so the layout is drawn
large and averaged down here, which turns rows of small cells into shades of grey.
"""
import argparse
import re
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+(\d+)\s", data)
    if not header or int(header.group(3)) != 255:
        sys.exit(f"{path}: not an 8-bit binary PPM picture")
    width, height = int(header.group(1)), int(header.group(2))
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=header.end())
    return pixels.reshape(height, width, 3)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = pixels.reshape(height, width * 3)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=3)
    arguments = parser.parse_args()

    pixels = read_ppm(arguments.source).astype(numpy.float32)
    factor = arguments.factor
    height = pixels.shape[0] // factor * factor
    width = pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    write_png(arguments.target, (blocks.mean(axis=(1, 3)) + 0.5).astype(numpy.uint8))


if __name__ == "__main__":
    main()
