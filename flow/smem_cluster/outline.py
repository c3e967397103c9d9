#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# outline.py : cluster die and core from the lane abstract
# -----------------------------------------------------------------------------
"""The height holds two lane rows, the spine and an edge margin on each side,
rounded up to whole cell rows; the width is twice the height. What the lanes
and the plain channels leave of the width goes to the lane 1/2 channel.
"""

import argparse
import re
import sys

ROW = 0.27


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("area", choices=["die", "core", "report"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="smem_lane")
    parser.add_argument("--spine", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--edge", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--min-fabric-channel", type=float, default=20.0)
    args = parser.parse_args()

    lane_w, lane_h = lane_size(args.lef, args.macro)

    rows = -(-round((2 * lane_h + args.spine + 2 * args.edge) * 1000) // round(ROW * 1000))
    height = round(rows * ROW, 3)
    width = round(2 * height, 3)
    fabric_channel = width - 4 * lane_w - 2 * args.channel - 2 * args.edge
    if fabric_channel < args.min_fabric_channel:
        sys.exit(f"outline.py: the lane 1/2 channel is {fabric_channel:.2f} um, "
                 f"under {args.min_fabric_channel} um; raise the spine height")

    margin = args.core_margin
    if args.area == "die":
        print(f"0 0 {width:.3f} {height:.3f}")
    elif args.area == "core":
        print(f"{margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}")
    else:
        print(f"lane {lane_w:.3f} x {lane_h:.3f} um, die {width:.3f} x {height:.3f} um, "
              f"spine {height - 2 * lane_h - 2 * args.edge:.3f} um, "
              f"lane 1/2 channel {fabric_channel:.3f} um")


if __name__ == "__main__":
    main()
