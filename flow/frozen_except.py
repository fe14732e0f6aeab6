#!/usr/bin/env python3
"""Base cells that an ECO touches, for the [frozen] except list of an ECO level's sign-off.

usage: frozen_except.py BASE.def ECO.def --lef LEF... [--skip GLOB...]

A base cell is touched when the ECO removes it, changes its master, moves or turns it, or drives
one of its inputs from another pin. Cells whose names match a --skip glob (the except list's
patterns, such as eco_*) are left out. Filler and taps are left out as the ECO count does. The
names are printed in the order of the base DEF, quoted as TOML strings.
"""
import argparse
import fnmatch
import sys

from eco_count import PHYSICAL, components
from hold_groups import plain, read_lefs, statements


def connections(path, directions):
    """Each cell's input pins and the pin that drives each, from the DEF's NETS section."""
    inputs = {}
    for tokens in statements(path, "NETS"):
        pins = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "(" and index + 3 < len(tokens):
                pins.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            elif tokens[index] == "+":
                break
            else:
                index += 1
        driver = None
        loads = []
        for inst, pin in pins:
            if inst == "PIN":
                driver = driver or f"port {pin}"
                continue
            master = inst_master.get(path, {}).get(inst)
            direction = directions.get(master, {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver = f"{inst}.{pin}"
            else:
                loads.append((inst, pin))
        for inst, pin in loads:
            inputs.setdefault(inst, {})[pin] = driver
    return inputs


inst_master = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[])
    args = parser.parse_args()
    directions, _ = read_lefs(args.lef)
    cells = {}
    for path in (args.base, args.eco):
        cells[path] = components(path)
        inst_master[path] = {name: master for name, (master, _) in cells[path].items()}
    base_inputs = connections(args.base, directions)
    eco_inputs = connections(args.eco, directions)
    touched = []
    for name, (master, where) in cells[args.base].items():
        if any(fnmatch.fnmatchcase(plain(name), glob) for glob in args.skip):
            continue
        after = cells[args.eco].get(name)
        if after is None:
            why = "removed"
        elif after[0] != master:
            why = "master"
        elif base_inputs.get(name, {}) != eco_inputs.get(name, {}):
            why = "inputs"
        elif after[1] != where:
            why = "moved"
        else:
            continue
        touched.append((plain(name), why))
    if not touched:
        sys.exit("frozen_except: the ECO touches no base cell outside the skipped names")
    print(", ".join(f'"{name}"' for name, _ in touched))
    for kind in ("removed", "master", "inputs", "moved"):
        names = [name for name, why in touched if why == kind]
        print(f"frozen_except: {kind}: {len(names)}: {' '.join(names)}", file=sys.stderr)


if __name__ == "__main__":
    main()
