#!/usr/bin/env python3
"""Windows of a layout that sign-off's DRC deck read, over one or more of its drc folders.

usage: deck_windows.py --gds GDS [LABEL=]DRC_FOLDER ...
Each folder holds a run's windowK.gds clips, with report.json one level up. Exits 1 when a
window is left unread, when a run has a marker beyond the stock classes, or when a folder
can't be read or a clip can't be placed.
"""
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0

# the clips keep whole shapes that touch a window, so wires run far past it and the cell
# layers follow whole rows; the centers of V1 to V5 stay within 0.7 um of the window's cell
VIA_LAYERS = (21, 25, 35, 45, 55)
MARGIN_UM = 1.0


def fail(message):
    sys.exit(f"FAIL: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Grid:
    def __init__(self, gds):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.top_cell()

        # the windows split the GDS extent, not the DEF die, into equal steps of at most
        # 10 um; on the slice that starts at x 1.08 um, where the straps end
        self.box = self.top.dbbox()
        self.columns = math.ceil(self.box.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.box.height() / WINDOW_UM - 1e-9)
        self.pitch_x = self.box.width() / self.columns
        self.pitch_y = self.box.height() / self.rows

    def span(self, low, high, origin, pitch, count):
        return [k for k in range(count)
                if origin + k * pitch - MARGIN_UM <= low
                and high <= origin + (k + 1) * pitch + MARGIN_UM]

    def place(self, clip):
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        xs, ys = [], []
        for number in VIA_LAYERS:
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                center = shape.dbbox().center()
                xs.append(center.x)
                ys.append(center.y)

            # a run of --only drc records no GDS hash, so hold the clip to the layout itself;
            # the clips carry shape properties, which would keep the boolean from matching
            vias = db.Region(top.shapes(index)).remove_properties()
            own = self.layout.find_layer(number, 0)
            if own is None:
                fail(f"{clip}: layer {number} is not in the layout")
            near = self.top.begin_shapes_rec_touching(own, vias.bbox().to_dtype(layout.dbu))
            foreign = vias - db.Region(near).remove_properties()
            if not foreign.is_empty():
                fail(f"{clip}: {foreign.count()} vias on layer {number} are not in the layout")
        if not xs:
            fail(f"{clip}: no vias, so the window can't be placed")
        columns = self.span(min(xs), max(xs), self.box.left, self.pitch_x, self.columns)
        rows = self.span(min(ys), max(ys), self.box.bottom, self.pitch_y, self.rows)
        if len(columns) != 1 or len(rows) != 1:
            fail(f"{clip}: vias over x {min(xs):.3f}..{max(xs):.3f}, y {min(ys):.3f}..{max(ys):.3f}"
                 f" fit columns {columns} and rows {rows}")
        column, row = columns[0], rows[0]
        overhang = max(self.box.left + column * self.pitch_x - min(xs),
                       max(xs) - self.box.left - (column + 1) * self.pitch_x,
                       self.box.bottom + row * self.pitch_y - min(ys),
                       max(ys) - self.box.bottom - (row + 1) * self.pitch_y)
        return (column, row), overhang


def read_run(folder, grid, gds_hash):
    report_path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(report_path):
        fail(f"{folder}: no report.json beside it (run not finished?)")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report_path}: no drc check")

    hashes = {value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")}
    if hashes and hashes != {gds_hash}:
        fail(f"{report_path}: ran on GDS {sorted(hashes)}, not {gds_hash}")

    sampled = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            sampled = int(match.group(1))
            if int(match.group(2)) != grid.columns * grid.rows:
                fail(f"{report_path}: {match.group(2)} windows in the die, the grid has "
                     f"{grid.columns * grid.rows}")

    clips = glob.glob(os.path.join(folder, "window*.gds"))
    clips.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        fail(f"{folder}: no window clips")
    if sampled is not None and sampled != len(clips):
        fail(f"{folder}: {len(clips)} clips, the report says {sampled} windows")

    cells = {}
    worst = 0.0
    for clip in clips:
        if not os.path.isfile(clip[:-4] + ".lyrdb"):
            fail(f"{clip}: the deck left no marker database for it")
        cell, overhang = grid.place(clip)
        if cell in cells:
            fail(f"{clip} and {cells[cell]} both fall on window {cell}")
        cells[cell] = clip
        worst = max(worst, overhang)

    figures = drc.get("figures", {})
    return {
        "cells": set(cells),
        "overhang": worst,
        "status": drc.get("status"),
        "seconds": drc.get("seconds"),
        "violations": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
        "failed": [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"],
    }


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the layout that every run read")
parser.add_argument("folders", nargs="+", metavar="[LABEL=]DRC_FOLDER")
arguments = parser.parse_args()

grid = Grid(arguments.gds)
gds_hash = sha256(arguments.gds)
print(f"grid: {grid.columns} x {grid.rows} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um"
      f" over x {grid.box.left:.3f}..{grid.box.right:.3f}, y {grid.box.bottom:.3f}..{grid.box.top:.3f}"
      f" (GDS {gds_hash[:8]})")

# per run
runs = []
for entry in arguments.folders:
    label, _, folder = entry.rpartition("=")
    label = label or os.path.basename(os.path.dirname(os.path.abspath(folder)))
    runs.append((label, read_run(folder, grid, gds_hash)))

seen = {}
width = max(len(label) for label, _ in runs)
marks = "0123456789abcdefghijklmnopqrstuvwxyz"
print(f"mark  {'run':{width}}  windows  new  drc     violations  stock  seconds  overhang_um")
for number, (label, run) in enumerate(runs):
    new = run["cells"] - set(seen)
    for cell in new:
        seen[cell] = number
    print(f"{marks[number]:4}  {label:{width}}  {len(run['cells']):7}  {len(new):3}  {run['status']:6}  "
          f"{run['violations']!s:>10}  {run['stock']!s:>5}  {run['seconds']!s:>7}  {run['overhang']:11.3f}")
for label, run in runs:
    print(f"{label}: " + " ".join(f"{column},{row}" for column, row in sorted(run["cells"])))

# coverage map, north at the top
print("map, the mark of the first run to read each window (. unread), columns 0 to "
      f"{grid.columns - 1} west to east:")
for row in reversed(range(grid.rows)):
    line = "".join(marks[seen[(column, row)]] if (column, row) in seen else "."
                   for column in range(grid.columns))
    print(f"  row {row:2}  {line}")

total = grid.columns * grid.rows
unread = sorted(set((c, r) for c in range(grid.columns) for r in range(grid.rows)) - set(seen))
problems = []
if unread:
    problems.append(f"{len(unread)} windows unread: " + " ".join(f"{c},{r}" for c, r in unread))
for label, run in runs:
    if run["violations"] != 0 or run["failed"] or run["status"] != "pass":
        problems.append(f"{label}: drc {run['status']}, {run['violations']} markers beyond the stock"
                        f" classes, items not passed: {', '.join(run['failed']) or 'none'}")

print(f"read {len(seen)} of {total} windows in {len(runs)} runs")
if problems:
    print("FAIL: " + "; ".join(problems))
    sys.exit(1)
print(f"PASS: every one of the {total} windows read, no marker beyond the stock classes")
