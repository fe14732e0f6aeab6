#!/usr/bin/env python3
"""Fail on negative placed slack that signoff/pending does not list.

usage: check_slack.py LEVEL PLACE_LOG [PENDING]
The placement log holds lines 'CORNER setup wns W ps tns T ps hold wns H ps tns U ps'
under 'placed timing'. A negative figure passes only if the pending list has the row
'placed_setup_LEVEL' (setup) or 'placed_hold_LEVEL' (hold).
"""
import re
import sys

level, log_path = sys.argv[1], sys.argv[2]
pending_path = sys.argv[3] if len(sys.argv) > 3 else "signoff/pending"

try:
    pending = {line.split()[0] for line in open(pending_path) if line.strip() and not line.startswith("#")}
except FileNotFoundError:
    pending = set()

pattern = re.compile(r"^\s*(\w+) setup wns (\S+) ps tns (\S+) ps hold wns (\S+) ps tns (\S+) ps")
lines = open(log_path).read().splitlines()
try:
    start = max(i for i, line in enumerate(lines) if line.startswith("placed timing"))
except ValueError:
    sys.exit(f"FAIL {level}: no 'placed timing' section in {log_path}")

corners = {}
for line in lines[start + 1:]:
    match = pattern.match(line)
    if not match:
        break
    corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
if "ss" not in corners or "ff" not in corners:
    sys.exit(f"FAIL {level}: placed timing lacks the ss or ff corner in {log_path}")

failed = False
for corner, (setup_wns, setup_tns, hold_wns, hold_tns) in sorted(corners.items()):
    for kind, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
        key = f"placed_{kind}_{level}"
        verdict = "ok"
        if wns < 0:
            verdict = "pending" if key in pending else "FAIL"
            failed = failed or verdict == "FAIL"
        print(f"{level} {corner} {kind} wns {wns:.1f} ps tns {tns:.1f} ps: {verdict}")
sys.exit(1 if failed else 0)
