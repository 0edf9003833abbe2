#!/usr/bin/env python3
"""ImageMagick draw commands that ring each spare cluster on a picture of a layout's die, or with
--used each spare that a fix used, on a picture of an area."""
import argparse
import sys
from collections import defaultdict

sys.path.insert(0, 'checks')
from floorplan_check import Def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--resolution', type=float, default=0.1, help='um per pixel of the picture')
    parser.add_argument('--radius', type=float, default=5.0, help='ring radius in um')
    parser.add_argument('--used', help='file of the spares that a fix used, one name a line')
    parser.add_argument('--area', nargs=4, type=float, metavar=('X0', 'Y0', 'X1', 'Y1'), help='picture area in um')
    args = parser.parse_args()

    design = Def(args.def_file)
    x0, y0, x1, y1 = args.area if args.area else design.die
    if args.used:
        radius = args.radius / args.resolution
        for name in open(args.used).read().split():
            part = design.components[name]
            x = (part['x'] - x0) / args.resolution
            y = (y1 - part['y']) / args.resolution
            print(f'circle {x:.0f},{y:.0f} {x + radius:.0f},{y:.0f}')
        return
    clusters = defaultdict(list)
    for name, part in design.components.items():
        if name.startswith('spare_'):
            cluster = name[len('spare_'):].rsplit('_', 2)[0]
            clusters[cluster].append((part['x'], part['y']))
    for points in clusters.values():
        x = (sum(p[0] for p in points) / len(points) - x0) / args.resolution
        y = (y1 - sum(p[1] for p in points) / len(points)) / args.resolution
        radius = args.radius / args.resolution
        print(f'circle {x:.0f},{y:.0f} {x + radius:.0f},{y:.0f}')


if __name__ == '__main__':
    main()
