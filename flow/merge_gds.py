#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def library_cell(layout, name, libraries):
    """The target's cell of a kit cell, filled from the kit's layout where it is still empty."""
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
    if cell.is_empty():
        for library in libraries:
            source = library.cell(name)
            if source is not None:
                mapping = db.LayerMapping()
                mapping.create_full(layout, library)
                cell.copy_shapes(source, mapping)
                break
    return cell


def copy_block_cell(layout, block, source, prefix, kit_names, libraries, done):
    if source.name in kit_names:
        return library_cell(layout, source.name, libraries)
    if source.is_empty() and source.child_cells() == 0:
        return layout.cell(source.name) or layout.create_cell(source.name)
    if source.cell_index() in done:
        return done[source.cell_index()]
    target = layout.cell(prefix + source.name) or layout.create_cell(prefix + source.name)
    done[source.cell_index()] = target
    mapping = db.LayerMapping()
    mapping.create_full(layout, block)
    target.copy_shapes(source, mapping)
    for instance in source.each_inst():
        child = copy_block_cell(layout, block, instance.cell, prefix, kit_names, libraries, done)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


def place_block(layout, path, libraries):
    block = db.Layout()
    block.read(path)
    top = block.top_cell()
    holder = layout.cell(top.name)
    if holder is None:
        sys.exit(f"the design has no instance of {top.name}")
    kit_names = {cell.name for library in libraries for cell in library.each_cell()}
    done = {top.cell_index(): holder}
    holder.clear()
    mapping = db.LayerMapping()
    mapping.create_full(layout, block)
    holder.copy_shapes(top, mapping)
    for instance in top.each_inst():
        child = copy_block_cell(layout, block, instance.cell, top.name + "_", kit_names, libraries, done)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        holder.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks, each with its own cells")
    parser.add_argument("--empty", default="", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("out")
    args = parser.parse_args()

    # layer map and database unit of the platform's DEF reader
    technology = tree.parse(args.tech).getroot()
    lefdef = technology.find("reader-options/lefdef")
    mapping = re.findall(r"'([^']+)'", lefdef.findtext("layer-map"))
    unit = float(lefdef.findtext("dbu"))

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = unit
    config.layer_map = db.LayerMap.from_string("\n".join(mapping))
    config.create_other_layers = False
    config.produce_pins = True
    config.produce_labels = True

    # cells come from the kit's layouts, never from their LEF views
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = unit
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # A hardened block brings its own wires and vias, kept under names of its own, and the
    # kit's cells, which are shared with the top.
    for path in args.blocks:
        place_block(layout, path, libraries)

    empty = re.compile(args.empty) if args.empty else None
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (empty and empty.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"cells without layout: {' '.join(sorted(missing)[:10])}")

    # one top cell, no leftovers of the reader
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.prune_cell()
    # no time stamps, so that the same layout streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    children = sum(1 for _ in top.each_child_cell())
    print(f"merge_gds: {args.out}, top {args.top}, {children} cell masters")


if __name__ == "__main__":
    main()
