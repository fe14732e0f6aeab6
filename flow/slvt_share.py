#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed DEF, against a ceiling.

usage: slvt_share.py LEVEL DEF [MOST_PERCENT]
Fill, taps and macros are not counted. Exits 1 above the ceiling (default 32%).
"""
import re
import sys

level, path = sys.argv[1], sys.argv[2]
most = float(sys.argv[3]) if len(sys.argv) > 3 else 32.0

component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
counts = {}
inside = False
with open(path) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = component.match(line) if inside else None
        if not match:
            continue
        master = match.group(1)
        flavor = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not flavor or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        counts[flavor.group(1)] = counts.get(flavor.group(1), 0) + 1

total = sum(counts.values())
if not total:
    sys.exit(f"FAIL {level}: no standard cells in {path}")
share = 100.0 * counts.get("SL", 0) / total
flavors = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
verdict = "PASS" if share <= most else "FAIL"
print(f"{verdict} {level}: SLVT {share:.1f}% of {total} cells ({flavors}), at most {most:g}%")
sys.exit(0 if verdict == "PASS" else 1)
