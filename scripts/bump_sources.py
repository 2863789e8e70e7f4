#!/usr/bin/env python3
"""Print the [power] sources of the top's sign-off configuration from its bump plan."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--vdd-x", type=float, default=8.56, help="centre of the first VDD strap on M9 (um)")
parser.add_argument("--vss-x", type=float, default=6.16, help="centre of the first VSS strap on M9 (um)")
parser.add_argument("--columns", type=int, default=10)
parser.add_argument("--column-pitch", type=float, default=43.2)
parser.add_argument("--rows", type=int, default=6, help="bumps of each net in one column")
parser.add_argument("--row-pitch", type=float, default=80.0)
parser.add_argument("--first-row", type=float, default=20.0)
parser.add_argument("--points", type=float, nargs="+", default=[-7.0, 0.0, 7.0])
args = parser.parse_args()

# Checkerboard
# Even columns start with VDD and odd ones with VSS, and the two nets alternate every half row pitch.
nets = {"VDD": [], "VSS": []}
for column in range(args.columns):
    for net, strap_x in (("VDD", args.vdd_x), ("VSS", args.vss_x)):
        x = strap_x + column * args.column_pitch
        shift = 0.0 if (column % 2 == 0) == (net == "VDD") else args.row_pitch / 2
        for row in range(args.rows):
            centre = args.first_row + shift + row * args.row_pitch
            nets[net].extend((x, centre + point) for point in args.points)

for net, points in nets.items():
    print(f"sources.{net} = [")
    for start in range(0, len(points), 6):
        line = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in points[start:start + 6])
        print(f"    {line},")
    print("]")
