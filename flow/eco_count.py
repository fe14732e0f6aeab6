#!/usr/bin/env python3
"""Cells that an ECO added, removed, moved or changed in master, from the base and ECO DEFs.

Filler and tap cells are left out: the ECO removes and refills the filler, and taps never move.
The count fails when added plus moved cells pass the limit.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    cells = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            statement = ""
            if match and not PHYSICAL.match(match.group(2)):
                where = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                cells[match.group(1)] = (match.group(2), where)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base layout's DEF")
    parser.add_argument("eco", help="the ECO layout's DEF")
    parser.add_argument("--limit", type=int, required=True, help="most cells added or moved")
    parser.add_argument("--list", help="file for the cells counted, one a line")
    args = parser.parse_args()

    base = components(args.base)
    eco = components(args.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    moved = sorted(name for name in set(base) & set(eco) if base[name][1] != eco[name][1])
    changed = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])

    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("changed", changed)):
                for name in names:
                    handle.write(f"{kind}\t{name}\n")

    disturbed = len(added) + len(moved)
    print(f"eco count: {len(added)} added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(changed)} changed master; {disturbed} added or moved against a limit of {args.limit}")
    if not base or not eco:
        print("eco count: FAIL, a DEF holds no cells")
        return 1
    if disturbed > args.limit:
        print("eco count: FAIL")
        return 1
    print("eco count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
