#!/usr/bin/env python3
"""Minimum reset lengths from the interface document, as plusargs of the reset testbench.

The table of the section Resets gives each reset's minimum length in ns or in hclk cycles,
which are counted at the hclk period of the design description. A row that can't be read
stops the check, so that it never runs with a stale figure.
"""

import json
import pathlib
import re
import sys

ROWS = {"rst_n": "main_reset_ns", "hresetn": "fabric_reset_ns"}


def main():
    text = pathlib.Path(sys.argv[1]).read_text()
    clocks = json.loads(pathlib.Path(sys.argv[2]).read_text())["clocks"]
    hclk_ns = next(clock["period_ns"] for clock in clocks if clock["port"] == "hclk")

    section = re.search(r"^Resets\n=+\n(.*?)(?=^\S[^\n]*\n[=-]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise SystemExit("reset lengths: no section Resets")
    plusargs = []
    for reset, plusarg in ROWS.items():
        row = re.search(rf"\* - ``{reset}`` alone\s*\n\s*- ([0-9.]+) (ns|``hclk`` cycles)", section.group(1))
        if not row:
            raise SystemExit(f"reset lengths: no minimum length of {reset} alone")
        length = float(row.group(1)) * (hclk_ns if row.group(2) != "ns" else 1.0)
        plusargs.append(f"+{plusarg}={length:.3f}")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
