#!/usr/bin/env python3
"""Placed cells of a routed level by kind, from its DEF."""
import re
import sys

KINDS = [
    "flip-flops",
    "clock gates",
    "clock tree",
    "hold buffers",
    "repeaters",
    "port buffers",
    "logic",
    "taps",
]


def kind_of(name, master):
    base = name.split("/")[-1].lstrip("\\")
    if master.startswith("TAPCELL"):
        return "taps"
    if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
        return "flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf|clkload|clk_pad|cts)", base):
        return "clock tree"
    if re.match(r"hold\d", base):
        return "hold buffers"
    if re.match(r"(input|output|port_buffer)\d", base) or base.startswith("port_buffer_"):
        return "port buffers"
    if re.match(r"(rebuffer|split|max_cap|max_length|wire|fanout|load_slew)\d", base):
        return "repeaters"
    return "logic"


def main():
    counts = {kind: 0 for kind in KINDS}
    blocks = 0
    inside = False
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master.startswith(("fakeram", "wdec_slice")):
                blocks += 1
                continue
            counts[kind_of(name, master)] += 1
    # shares of the cells that sign-off counts as placed, which leaves out the taps
    placed = sum(counts[kind] for kind in KINDS if kind != "taps")
    for kind in KINDS:
        share = f"{100.0 * counts[kind] / placed:5.1f}%" if kind != "taps" else ""
        print(f"{kind:14s} {counts[kind]:7d}  {share}")
    print(f"{'placed cells':14s} {placed:7d}")
    print(f"{'macros':14s} {blocks:7d}")


if __name__ == "__main__":
    main()
