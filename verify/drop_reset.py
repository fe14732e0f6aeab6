#!/usr/bin/env python3
"""Copy of the RTL with the reset of one register removed, for the reset check's bad case.

The first assignment to the register inside a branch on a reset (if (!rst...)) is deleted
from a copy of its file, and the file list with that copy in place is written.
"""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="RTL file that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--folder", required=True, help="where the copy and the list go")
    parser.add_argument("files", nargs="+", help="the design's RTL files")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    lines = pathlib.Path(args.file).read_text().splitlines(keepends=True)

    reset_branch = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst\w*\s*\)")
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
    inside = False
    for index, line in enumerate(lines):
        if reset_branch.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            print(f"drop reset: {args.file}:{index + 1}: {line.strip()} removed")
            del lines[index]
            break
    else:
        raise SystemExit(f"drop reset: no reset of {args.register} in {args.file}")

    copy = folder / pathlib.Path(args.file).name
    copy.write_text("".join(lines))
    listed = [str(copy) if file == args.file else file for file in args.files]
    (folder / "files.f").write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
