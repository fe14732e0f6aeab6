#!/usr/bin/env python3
"""Checks a revision's hand-off folder for every view of every level and writes its manifest."""
import argparse
import hashlib
import pathlib
import re
import sys

MANIFEST = "manifest.tsv"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def has_line(path, pattern):
    expression = re.compile(pattern)
    with open(path, encoding="latin-1") as handle:
        return any(expression.search(line) for line in handle)


def spef_writer(path):
    found = re.search(r'^\*PROGRAM\s+"([^"]*)"', head(path), re.M)
    return found.group(1) if found else "an unnamed program"


def expected_views(level, corners, modes):
    """{file name: (content, test of the file or None)} of one level."""
    views = {
        f"{level}.gds": ("layout, GDSII stream",
                         lambda path: head(path, 4).encode("latin-1") == b"\x00\x06\x00\x02"),
        f"{level}.lef": ("abstract, LEF",
                         lambda path: has_line(path, rf"^MACRO {re.escape(level)}\s*$")),
        f"{level}.v": ("routed netlist, Verilog",
                       lambda path: has_line(path, rf"^module {re.escape(level)}\b")),
    }
    for corner in corners:
        views[f"{level}_{corner}.lib"] = (
            f"timing model at {corner.upper()}, Liberty, func mode",
            lambda path, corner=corner: re.search(rf"library \({re.escape(level)}_{corner}\)", head(path))
            and has_line(path, rf'^\s*cell \("?{re.escape(level)}"?\)'))
        views[f"{level}_{corner}.spef"] = (
            f"parasitics for {corner.upper()}, SPEF", lambda path: f'*DESIGN "{level}"' in head(path))
    for mode in modes:
        views[f"{level}.{mode}.sdc"] = (
            f"constraints of mode {mode}, SDC, resolved on the routed layout",
            lambda path: has_line(path, rf"^current_design {re.escape(level)}\s*$")
            and has_line(path, r"^create_clock "))
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--eco-scripts", nargs="*", default=[])
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    faults = []
    content = {}
    for level in args.levels:
        views = expected_views(level, args.corners, args.modes)
        for name, (text, test) in views.items():
            path = folder / level / name
            if not path.is_file() or path.stat().st_size == 0:
                faults.append(f"{level}/{name} is missing or empty")
                continue
            if not test(path):
                faults.append(f"{level}/{name} is not a {text.split(',')[1].strip()} view of {level}")
                continue
            content[path] = text

        # the corners' parasitics must be the one extraction of the level
        spefs = [folder / level / f"{level}_{corner}.spef" for corner in args.corners]
        if all(path in content for path in spefs):
            if len({digest(path) for path in spefs}) != 1:
                faults.append(f"{level}: the corners' SPEF files differ, but the kit has one extraction")
            writer = spef_writer(spefs[0])
            for path in spefs:
                content[path] += (f", the routed layout's one extraction (6_final.spef, by {writer}),"
                                  f" shared by {', '.join(c.upper() for c in args.corners)}")

    for script in args.eco_scripts:
        copy = folder / "eco_scripts" / script
        if not copy.is_file():
            faults.append(f"ECO script {script} is not in eco_scripts/")
        elif digest(copy) != digest(script):
            faults.append(f"eco_scripts/{script} differs from {script}")
        else:
            content[copy] = "ECO script, copy of the repository's file"

    if faults:
        for fault in faults:
            print(f"handoff check: {fault}")
        print(f"handoff check: {folder} FAILED, {len(faults)} faults")
        sys.exit(1)

    rows = ["file\tbytes\tsha256\tcontent"]
    total = 0
    for path in sorted(p for p in folder.rglob("*") if p.is_file() and p.name != MANIFEST):
        size = path.stat().st_size
        total += size
        rows.append(f"{path.relative_to(folder)}\t{size}\t{digest(path)}\t{content.get(path, 'other')}")
    (folder / MANIFEST).write_text("\n".join(rows) + "\n")
    print(f"handoff check: {folder} passed, {len(content)} views and scripts, {len(rows) - 1} files, "
          f"{total / 1e6:.1f} MB; {MANIFEST} written")


if __name__ == "__main__":
    main()
