#!/usr/bin/env python3
# ==========================================================================
# draw_boxes.py -- cell outlines painted over a layout picture
# ==========================================================================
"""Paint the filled rectangles of drawing lists over a picture with ImageMagick,
a few hundred to an argument, since one argument may not hold thousands."""

import argparse
import subprocess
import sys

CHUNK = 500


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture")
    parser.add_argument("output")
    parser.add_argument("--boxes", nargs=3, action="append", default=[], metavar=("FILE", "COLOUR", "WIDTH"),
                        help="drawing list, stroke colour and stroke width")
    parser.add_argument("--resize", required=True)
    args = parser.parse_args()

    command = ["convert", args.picture]
    for path, colour, width in args.boxes:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        command += ["-fill", colour, "-stroke", colour, "-strokewidth", width]
        for start in range(0, len(lines), CHUNK):
            command += ["-draw", " ".join(lines[start:start + CHUNK])]
    command += ["-resize", args.resize, "-colors", "32", "-strip", args.output]
    result = subprocess.run(command)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
