#!/usr/bin/env python3
"""Power sources of the top for sign-off: points across each bump pad on the M9 straps.

usage: bump_sources.py DEF OUT.toml
VDD and VSS bumps alternate on a checkerboard of PITCH, centred on the die, so that each rail
has a bump every PITCH * sqrt(2) along the diagonals. Each pad is PAD wide, and every M9 strap of
the pad's rail that crosses it gets points at STEP along it.
"""
import math
import re
import sys

PITCH = 35.0
PAD = 16.0
STEP = 4.0

stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


def read_straps(path):
    unit = 1000.0
    die = None
    straps = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / unit for value in numbers]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = stripe.search(line)
                if match and net:
                    width, x0, y0, x1, y1 = match.groups()
                    x0, y0 = float(x0), float(y0)
                    x1 = x0 if x1 == "*" else float(x1)
                    y1 = y0 if y1 == "*" else float(y1)
                    if x0 != x1:
                        sys.exit("an M9 strap that is not vertical")
                    straps.setdefault(net, []).append(
                        (x0 / unit, float(width) / unit, min(y0, y1) / unit, max(y0, y1) / unit))
    return die, straps


def main():
    die, straps = read_straps(sys.argv[1])
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int(width // PITCH)
    rows = int(height // PITCH)
    x_first = die[0] + (width - (columns - 1) * PITCH) / 2
    y_first = die[1] + (height - (rows - 1) * PITCH) / 2

    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x, y = x_first + column * PITCH, y_first + row * PITCH
            found = 0
            for center, strap_width, bottom, top in straps.get(net, []):
                if abs(center - x) > PAD / 2:
                    continue
                for step in range(-int(PAD / 2 // STEP), int(PAD / 2 // STEP) + 1):
                    at = y + step * STEP
                    if bottom <= at <= top:
                        points[net].append((center, at))
                        found += 1
            if not found:
                sys.exit(f"the {net} bump at ({x:.1f}, {y:.1f}) lands on no M9 strap of its rail")
            bumps[net] += 1

    with open(sys.argv[2], "w") as out:
        out.write("# written by flow/bump_sources.py from the top's layout; do not edit\n")
        out.write(f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps on a {PITCH:g} um checkerboard, "
                  f"{PAD:g} um pads, points every {STEP:g} um on the M9 straps under each pad\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            out.write(f"sources.{net} = [{body}]\n")
    diagonal = PITCH * math.sqrt(2)
    print(f"bump_sources: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, {len(points['VDD'])} and "
          f"{len(points['VSS'])} points; each rail's bumps {diagonal:.1f} um apart on the diagonals")


if __name__ == "__main__":
    main()
