#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# outline.py : cluster die and core from the lane abstract
# -----------------------------------------------------------------------------
"""Four lane columns with equal channels set the width, and the height is half
of it. What the two lane rows and the edge margins leave of the height is the
spine.
"""

import argparse
import re
import sys

# Lane origins stay on the M3, M5 and site grids across, so that mirrored and
# unmirrored copies keep their pins on the top's tracks.
COLUMN_GRID = 0.432
CHANNEL_MAX = 12.0


def lane_size(lef_path, macro):
    try:
        text = open(lef_path).read()
    except OSError as error:
        sys.exit(f"outline.py: {error}")
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not block:
        sys.exit(f"outline.py: no MACRO {macro} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        sys.exit(f"outline.py: MACRO {macro} in {lef_path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("area", choices=["die", "core", "report"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="smem_lane")
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--edge", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--min-spine", type=float, default=57.0)
    args = parser.parse_args()

    lane_w, lane_h = lane_size(args.lef, args.macro)

    if args.channel > CHANNEL_MAX:
        sys.exit(f"outline.py: channels of {args.channel} um exceed {CHANNEL_MAX} um")
    for name, value in (("channel", args.channel), ("edge", args.edge), ("lane width", lane_w)):
        if not on_grid(value, COLUMN_GRID):
            sys.exit(f"outline.py: the {name} of {value} um is no multiple of {COLUMN_GRID} um, "
                     f"so the channels would come out unequal")

    width = round(4 * lane_w + 3 * args.channel + 2 * args.edge, 3)
    height = round(width / 2, 3)
    spine = height - 2 * lane_h - 2 * args.edge
    if spine < args.min_spine:
        sys.exit(f"outline.py: the spine is {spine:.3f} um, under {args.min_spine} um; "
                 f"widen the channels")

    margin = args.core_margin
    if args.area == "die":
        print(f"0 0 {width:.3f} {height:.3f}")
    elif args.area == "core":
        print(f"{margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}")
    else:
        print(f"lane {lane_w:.3f} x {lane_h:.3f} um, channels {args.channel:.3f} um, "
              f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2), "
              f"spine {spine:.3f} um before the north row is put on whole rows")


if __name__ == "__main__":
    main()
