#!/usr/bin/env python3
"""Fail on negative slack or router markers that signoff/pending does not list.

usage: check_slack.py [--setup-only] LEVEL STAGE LOG [PENDING]
STAGE is the heading of the log's timing section ('placed', 'final'); under it the log holds
lines 'CORNER setup wns W ps tns T ps hold wns H ps tns U ps'. A negative figure passes only if
the pending list has the row 'STAGE_setup_LEVEL' or 'STAGE_hold_LEVEL'. With --setup-only,
hold is printed but not judged, for stages before hold repair. A line
'router markers: N' with N above 0 passes only under 'router_markers_LEVEL'.
"""
import re
import sys

arguments = sys.argv[1:]
setup_only = "--setup-only" in arguments
arguments = [argument for argument in arguments if argument != "--setup-only"]
level, stage, log_path = arguments[:3]
pending_path = arguments[3] if len(arguments) > 3 else "signoff/pending"

try:
    pending = {line.split()[0] for line in open(pending_path) if line.strip() and not line.startswith("#")}
except FileNotFoundError:
    pending = set()

pattern = re.compile(r"^\s*(\w+) setup wns (\S+) ps tns (\S+) ps hold wns (\S+) ps tns (\S+) ps")
lines = open(log_path).read().splitlines()
try:
    start = max(i for i, line in enumerate(lines) if line.startswith(f"{stage} timing"))
except ValueError:
    sys.exit(f"FAIL {level}: no '{stage} timing' section in {log_path}")

corners = {}
for line in lines[start + 1:]:
    match = pattern.match(line)
    if not match:
        break
    corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
if "ss" not in corners or "ff" not in corners:
    sys.exit(f"FAIL {level}: {stage} timing lacks the ss or ff corner in {log_path}")


def verdict(failing, key):
    if not failing:
        return "ok"
    return "pending" if key in pending else "FAIL"


results = []
for corner, (setup_wns, setup_tns, hold_wns, hold_tns) in sorted(corners.items()):
    for kind, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
        if kind == "hold" and setup_only:
            result = "not judged"
        else:
            result = verdict(wns < 0, f"{stage}_{kind}_{level}")
        results.append(result)
        print(f"{level} {stage} {corner} {kind} wns {wns:.1f} ps tns {tns:.1f} ps: {result}")

markers = [int(line.split(":")[1]) for line in lines if line.startswith("router markers:")]
if markers:
    result = verdict(markers[-1] > 0, f"router_markers_{level}")
    results.append(result)
    print(f"{level} {stage} router markers {markers[-1]}: {result}")

sys.exit(1 if "FAIL" in results else 0)
