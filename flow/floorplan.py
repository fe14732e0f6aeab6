#!/usr/bin/env python3
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN = 1.08
MACRO_GAP = 0.54
PIN_LAYER_VERTICAL = "M5"
PIN_LAYER_HORIZONTAL = "M4"
PIN_DEPTH = 0.36

# pin width, track pitch and track offset of each pin layer
PIN_LAYERS = {"M4": (0.024, 0.048, 0.012), "M5": (0.024, 0.048, 0.012), "M7": (0.032, 0.064, 0.016)}


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def on_grid(value, grid, offset=0.0):
    return round(offset + round((value - offset) / grid) * grid, 4)


def read_netlist(path):
    netlist = {"macros": [], "ports": [], "cell_area": 0.0, "groups": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                netlist["macros"].append(
                    {"name": fields[1], "master": fields[2],
                     "width": float(fields[3]), "height": float(fields[4])})
            elif fields[0] == "cell_area":
                netlist["cell_area"] = float(fields[1])
            elif fields[0] == "source_area":
                netlist["source_area"] = float(fields[1])
                netlist["source_count"] = int(fields[2])
            elif fields[0] == "group_area":
                netlist["groups"][fields[1]] = float(fields[2])
            elif fields[0] == "port":
                netlist["ports"].append(
                    {"name": fields[1], "direction": fields[2], "use": fields[3]})
    return netlist


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def instance_index(name, word):
    match = re.search(word + r"\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def inside(edge):
    """Centre of a pin that ends at the die's edge, so that no part of it lies outside."""
    return round(PIN_DEPTH / 2 if edge == 0.0 else edge - PIN_DEPTH / 2, 4)


def spread(names, start, end, edge, layer, lines):
    """Pins in the given order, evenly from start to end along a south or north edge."""
    if not names:
        return
    width, track, offset = PIN_LAYERS[layer]
    pitch = (end - start) / len(names)
    if pitch < 3 * track:
        raise SystemExit(f"{len(names)} pins do not fit between {start} and {end} um")
    y = inside(edge)
    for index, name in enumerate(names):
        x = on_grid(start + (index + 0.5) * pitch, track, offset)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x} {y}}} -pin_size {{{width} {PIN_DEPTH}}}")


def spread_vertical(names, start, end, edge, layer, lines):
    """Pins in the given order, evenly from start to end along a west or east edge."""
    if not names:
        return
    width, track, offset = PIN_LAYERS[layer]
    pitch = (end - start) / len(names)
    if pitch < 3 * track:
        raise SystemExit(f"{len(names)} pins do not fit between {start} and {end} um")
    x = inside(edge)
    for index, name in enumerate(names):
        y = on_grid(start + (index + 0.5) * pitch, track, offset)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x} {y}}} -pin_size {{{PIN_DEPTH} {width}}}")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def slice_floorplan(netlist, settings):
    if settings.get("SRAM_COLUMNS") and settings.get("STORAGE_DENSITY"):
        die, core, outline, macros = region_floorplan(netlist, settings, parse_columns(settings["SRAM_COLUMNS"]))
    elif settings.get("SRAM_COLUMNS"):
        die, core, outline, macros = column_floorplan(netlist, settings, parse_columns(settings["SRAM_COLUMNS"]))
    else:
        die, core, outline, macros = two_column_floorplan(netlist, settings)
    return outline, macros, slice_pins(netlist, die, core)


def two_column_floorplan(netlist, settings):
    utilization = settings["CORE_UTILIZATION"] / 100.0
    aspect = settings["ASPECT"]
    halo = settings["MACRO_HALO"]
    srams = [macro for macro in netlist["macros"] if macro["master"].startswith("fakeram")]
    lanes = len(srams)
    sram_width = srams[0]["width"]
    sram_height = srams[0]["height"]
    sram_area = sum(macro["width"] * macro["height"] for macro in srams)

    # die of the given aspect whose core less the SRAMs holds the cells at the utilization
    core_area = netlist["cell_area"] / utilization + sram_area
    b = -2 * MARGIN * (1 + aspect)
    c = 4 * MARGIN * MARGIN - core_area
    die_width = (-b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
    core_width = snap(die_width - 2 * MARGIN, SITE_WIDTH)
    core_height = snap(aspect * die_width - 2 * MARGIN, ROW_HEIGHT)

    # two columns of SRAMs, which set the height where the cells alone would not
    per_column = lanes // 2
    column_height = per_column * sram_height + (per_column - 1) * MACRO_GAP
    bound = "utilization"
    if column_height + 2 * ROW_HEIGHT > core_height:
        bound = "sram_columns"
        core_height = snap(column_height + 2 * ROW_HEIGHT, ROW_HEIGHT)
        core_width = snap((core_height + 2 * MARGIN) / aspect - 2 * MARGIN, SITE_WIDTH)
    free = core_width * core_height - sram_area
    print(f"floorplan: core {core_width} x {core_height} um, set by {bound}; "
          f"cells {netlist['cell_area']:.1f} um2 over {free:.1f} um2 free "
          f"({100 * netlist['cell_area'] / free:.1f}%)")

    die = (0.0, 0.0, round(core_width + 2 * MARGIN, 4), round(core_height + 2 * MARGIN, 4))
    core = (MARGIN, MARGIN, round(MARGIN + core_width, 4), round(MARGIN + core_height, 4))
    outline = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}",
        f"set floorplan_bound {bound}",
    ]

    # lanes 0 to LANES/2-1 along the west edge, mirrored so that their pins face the centre,
    # the others along the east edge; lane order runs south to north in each column
    macros = []
    bottom = core[1] + (core_height - column_height) / 2
    bottom = on_grid(bottom, ROW_HEIGHT, MARGIN)
    for macro in srams:
        lane = instance_index(macro["name"], "lane")
        if lane is None:
            raise SystemExit(f"no lane index in {macro['name']}")
        row = lane % per_column
        y = round(bottom + row * (sram_height + MACRO_GAP), 4)
        if lane < per_column:
            x, orient = core[0], "MY"
        else:
            x, orient = round(core[2] - sram_width, 4), "R0"
        macros.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x} {y}}} "
                      f"-orientation {orient}")
    macros.append(f"set macro_halo {halo}")
    return die, core, outline, macros


def slice_pins(netlist, die, core):
    # inputs on the south edge: scan and control at the west, the load bus in the middle, codebook
    # at the east; the row on the north edge in word order from west to east. The scan outputs
    # stay beside the scan inputs, because the top's scan pins are on its south edge.
    groups = {}
    for port in netlist["ports"]:
        if port["use"] in ("POWER", "GROUND"):
            continue
        base, bit = bus_key(port["name"])
        groups.setdefault(base, []).append((bit, port["name"], port["direction"]))
    for members in groups.values():
        members.sort()

    def names(*bases):
        return [name for base in bases for _, name, _ in groups.get(base, [])]

    south_order = ["scan_en", "scan_in", "scan_out", "rst_n", "stall", "start", "start_port",
                   "load_valid", "load_beat", "clk", "load_data", "cb_we", "cb_addr", "cb_wdata"]
    north_order = ["row_data", "row_valid"]
    placed = set(south_order) | set(north_order)
    unplaced = [base for base in groups if base not in placed]
    if unplaced:
        raise SystemExit(f"no edge for ports {unplaced}")

    pins = []
    spread(names(*south_order), core[0], core[2], 0.0, PIN_LAYER_VERTICAL, pins)
    spread(names(*north_order), core[0], core[2], die[3], PIN_LAYER_VERTICAL, pins)
    return pins


def parse_columns(text):
    """Columns west to east, each a list of SRAM slots south to north: (lane, facing) or None."""
    columns = []
    for column in text.split("/"):
        slots = []
        for slot in column.split(","):
            slot = slot.strip()
            if slot == "-":
                slots.append(None)
            elif re.fullmatch(r"\d+[EW]", slot):
                slots.append((int(slot[:-1]), slot[-1]))
            else:
                raise SystemExit(f"SRAM slot '{slot}' is neither a lane with E or W nor '-'")
        columns.append(slots)
    return columns


def column_floorplan(netlist, settings, columns):
    aspect = settings["ASPECT"]
    halo = settings["MACRO_HALO"]
    halo_x = settings.get("MACRO_HALO_X", halo)
    growth = settings["PLACED_GROWTH"]
    density = settings["PLACE_DENSITY"]
    srams = {instance_index(macro["name"], "lane"): macro
             for macro in netlist["macros"] if macro["master"].startswith("fakeram")}
    lanes = sorted(lane for column in columns for lane, _ in filter(None, column))
    if lanes != sorted(srams):
        raise SystemExit(f"SRAM columns hold lanes {lanes}, the netlist has {sorted(srams)}")
    sram_width = srams[lanes[0]]["width"]
    sram_height = srams[lanes[0]]["height"]
    rows = max(len(column) for column in columns)
    span = rows * sram_height + (rows - 1) * MACRO_GAP
    count = len(columns)
    groups = netlist["groups"]
    if not groups:
        raise SystemExit("the netlist query gave no cell area by group")

    # the placed cells that the synthesized ones grow to, at the utilization over the core less the
    # SRAMs and their halos; the tile storage and the window beside it size the south strip, the
    # row register and the ports the north strip, and the lanes take the channels beside the SRAMs
    utilization = settings["CORE_UTILIZATION"] / 100.0
    placed = {"south": groups["tile"] + groups.get("window", 0.0), "north": groups["row"] + groups["ports"],
              "lanes": groups["lanes"]}
    placed = {region: growth * area for region, area in placed.items()}
    need = sum(placed.values()) / utilization

    def blocked(core_width):
        # outer columns lose their halo outside the core, and a column's SRAMs share their halos
        area = 0.0
        for index, column in enumerate(columns):
            width = sram_width + halo_x * (1 if index in (0, count - 1) else 2)
            runs, length = [], 0
            for slot in column + [None]:
                if slot is None:
                    if length:
                        runs.append(length)
                    length = 0
                else:
                    length += 1
            area += sum(width * (n * sram_height + (n - 1) * MACRO_GAP + 2 * halo) for n in runs)
        return area

    # an empty slot at the south or north end of a column widens that strip, any other one the
    # channels beside it; a strip's cells fill only the near half of a slot at its end, as a
    # trial with the slot at the south showed
    slot = sram_width * (sram_height + MACRO_GAP)
    slots = {"south": 0, "north": 0, "lanes": 0}
    for column in columns:
        padded = column + [None] * (rows - len(column))
        for row, entry in enumerate(padded):
            if entry is None:
                slots["south" if row == 0 else "north" if row == rows - 1 else "lanes"] += 1

    # the smallest core of the aspect with room for the placed cells at the utilization, whose
    # strips, with their slots, hold the tile storage, window and row register at the placement
    # density; the lanes take the channels and whatever room is left
    def strip_need(region, core_width):
        return max(2 * ROW_HEIGHT, (placed[region] / density - slots[region] * slot / 2) / core_width)

    core_width = count * sram_width + 2 * (count - 1) * halo_x
    while True:
        core_width = snap(core_width + SITE_WIDTH, SITE_WIDTH)
        core_height = snap(aspect * (core_width + 2 * MARGIN) - 2 * MARGIN, ROW_HEIGHT)
        free = core_width * core_height - blocked(core_width)
        rows_left = core_height - span - 4 * halo
        if free >= need and rows_left >= strip_need("south", core_width) + strip_need("north", core_width):
            break
    channel = (core_width - count * sram_width) / (count - 1) - 2 * halo_x
    middle = (count - 1) * channel * (span + 2 * halo) + slots["lanes"] * slot

    # rows beyond both strips' needs go to each in proportion to what it holds
    spare = rows_left - strip_need("south", core_width) - strip_need("north", core_width)
    south_rows = strip_need("south", core_width) + spare * placed["south"] / (placed["south"] + placed["north"])
    south = snap(halo + south_rows, ROW_HEIGHT)
    print(f"floorplan: core {core_width} x {core_height} um, {count} SRAM columns of at most {rows}, "
          f"channels {channel:.2f} um of cells, strips {south:.2f} um south and "
          f"{core_height - span - south:.2f} um north with the halos")
    print(f"floorplan: placed cells {sum(placed.values()):.1f} um2 (growth {growth}) over {free:.1f} um2 "
          f"free ({100 * sum(placed.values()) / free:.1f}%)")
    for region, area in placed.items():
        print(f"floorplan: {region} holds {area:.1f} um2, with {slots[region]} empty slots")
    print(f"floorplan: channels and middle slots {middle:.1f} um2 for the lanes")

    die = (0.0, 0.0, round(core_width + 2 * MARGIN, 4), round(core_height + 2 * MARGIN, 4))
    core = (MARGIN, MARGIN, round(MARGIN + core_width, 4), round(MARGIN + core_height, 4))
    outline = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}",
        "set floorplan_bound regions",
    ]

    # outer columns flush with the core, the others at equal channels; R0 has its pins on the west
    pitch = (core_width - sram_width) / (count - 1)
    bottom = on_grid(core[1] + south, ROW_HEIGHT, MARGIN)
    macros = []
    for index, column in enumerate(columns):
        x = core[0] if index == 0 else core[2] - sram_width if index == count - 1 else \
            on_grid(core[0] + index * pitch, SITE_WIDTH, MARGIN)
        for row, slot in enumerate(column):
            if slot is None:
                continue
            lane, facing = slot
            if (index == 0 and facing == "W") or (index == count - 1 and facing == "E"):
                raise SystemExit(f"lane {lane} faces the core edge")
            y = round(bottom + row * (sram_height + MACRO_GAP), 4)
            orient = "MY" if facing == "E" else "R0"
            macros.append(f"place_macro -macro_name {{{srams[lane]['name']}}} "
                          f"-location {{{round(x, 4)} {y}}} -orientation {orient}")
    macros.append(f"set macro_halo {halo}")
    return die, core, outline, macros


def sram_blocked(columns, sram_width, sram_height, halo, halo_x):
    """Core area that the SRAMs and their halos take; outer columns lose their halo outside the
    core, and the SRAMs of a column share their halos."""
    area = 0.0
    count = len(columns)
    for index, column in enumerate(columns):
        width = sram_width + halo_x * (1 if index in (0, count - 1) else 2)
        runs, length = [], 0
        for slot in column + [None]:
            if slot is None:
                if length:
                    runs.append(length)
                length = 0
            else:
                length += 1
        area += sum(width * (n * sram_height + (n - 1) * MACRO_GAP + 2 * halo) for n in runs)
    return area


def region_floorplan(netlist, settings, columns):
    """SRAM columns over a south strip that, with the empty slots at the columns' south ends,
    forms the tile storage's placement region.

    The die is the smallest of the aspect whose core less the SRAMs and their halos holds the
    placed cells at the utilization. The region is sized for the tile storage (the tile buffer
    and the window) at STORAGE_DENSITY: its synthesized area times STORAGE_GROWTH, the growth
    of those units from synthesis to the routed slice. The SRAM columns stand on the strip, and
    the north strip takes what is left of the core's height."""
    aspect = settings["ASPECT"]
    halo = settings["MACRO_HALO"]
    halo_x = settings.get("MACRO_HALO_X", halo)
    growth = settings["PLACED_GROWTH"]
    storage_growth = settings["STORAGE_GROWTH"]
    storage_density = settings["STORAGE_DENSITY"]
    density = settings["PLACE_DENSITY"]
    utilization = settings["CORE_UTILIZATION"] / 100.0
    srams = {instance_index(macro["name"], "lane"): macro
             for macro in netlist["macros"] if macro["master"].startswith("fakeram")}
    lanes = sorted(lane for column in columns for lane, _ in filter(None, column))
    if lanes != sorted(srams):
        raise SystemExit(f"SRAM columns hold lanes {lanes}, the netlist has {sorted(srams)}")
    for column in columns:
        if None in column[1:]:
            raise SystemExit("an empty SRAM slot may stand only at a column's south end here")
    sram_width = srams[lanes[0]]["width"]
    sram_height = srams[lanes[0]]["height"]
    rows = max(len(column) for column in columns)
    span = rows * sram_height + (rows - 1) * MACRO_GAP
    count = len(columns)
    groups = netlist["groups"]
    if not groups:
        raise SystemExit("the netlist query gave no cell area by group")

    placed_all = growth * netlist["cell_area"]
    storage = storage_growth * (groups["tile"] + groups["window"])
    north_cells = growth * (groups["row"] + groups["ports"])
    region_need = storage / storage_density
    # a density plan by region: the cells outside the region at their own density, where given
    other_density = settings.get("OTHER_DENSITY")
    need = region_need + (placed_all - storage) / other_density if other_density else placed_all / utilization
    slot_height = sram_height + MACRO_GAP
    south_slots = [index for index, column in enumerate(columns) if column[0] is None]

    def layout(core_width):
        core_height = snap(aspect * (core_width + 2 * MARGIN) - 2 * MARGIN, ROW_HEIGHT)
        pitch = (core_width - sram_width) / (count - 1)
        xs = [0.0 if index == 0 else core_width - sram_width if index == count - 1 else
              round(on_grid(MARGIN + index * pitch, SITE_WIDTH, MARGIN) - MARGIN, 4) for index in range(count)]
        slots = [(max(0.0, xs[index] - halo_x), min(core_width, xs[index] + sram_width + halo_x))
                 for index in south_slots]
        slot_area = sum((x1 - x0) * slot_height for x0, x1 in slots)
        # the strip in whole rows, and the SRAMs on the first row above it and its halo
        south = snap(max(2 * ROW_HEIGHT, (region_need - slot_area) / core_width), ROW_HEIGHT)
        bottom = snap(south + halo, ROW_HEIGHT)
        south = round(bottom - halo, 4)
        north = round(core_height - bottom - span - halo, 4)
        free = core_width * core_height - sram_blocked(columns, sram_width, sram_height, halo, halo_x)
        return core_height, xs, slots, south, north, free

    core_width = count * sram_width + 2 * (count - 1) * halo_x
    while True:
        core_width = snap(core_width + SITE_WIDTH, SITE_WIDTH)
        core_height, xs, slots, south, north, free = layout(core_width)
        if free >= need and north * core_width >= north_cells / density and north >= 2 * ROW_HEIGHT:
            break
    channel = (core_width - count * sram_width) / (count - 1) - 2 * halo_x
    region_boxes = [(0.0, 0.0, core_width, south)] + \
        [(x0, south, x1, south + slot_height) for x0, x1 in slots]
    region_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in region_boxes)
    rest = free - region_area
    print(f"floorplan: core {core_width} x {core_height} um, {count} SRAM columns of at most {rows}, "
          f"channels {channel:.2f} um of cells, strips {south:.2f} um south and {north:.2f} um north "
          f"without the halos")
    print(f"floorplan: placed cells {placed_all:.1f} um2 (growth {growth}) over {free:.1f} um2 free "
          f"({100 * placed_all / free:.1f}%)")
    print(f"floorplan: tile storage {storage:.1f} um2 (growth {storage_growth}) in a region of "
          f"{region_area:.1f} um2 ({100 * storage / region_area:.1f}%, sized at {storage_density}), "
          f"south strip and {len(slots)} empty slots")
    print(f"floorplan: other cells {placed_all - storage:.1f} um2 over the {rest:.1f} um2 outside it "
          f"({100 * (placed_all - storage) / rest:.1f}%)")

    die = (0.0, 0.0, round(core_width + 2 * MARGIN, 4), round(core_height + 2 * MARGIN, 4))
    core = (MARGIN, MARGIN, round(MARGIN + core_width, 4), round(MARGIN + core_height, 4))
    boxes = " ".join("{" + " ".join(str(round(value + MARGIN, 4)) for value in box) + "}"
                     for box in region_boxes)
    outline = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}",
        "set floorplan_bound regions",
    ]
    settings["regions"] = [f"set storage_region {{{boxes}}}",
                           f"set storage_density {storage_density}"]

    bottom = round(core[1] + south + halo, 4)
    macros = []
    for index, column in enumerate(columns):
        for row, slot in enumerate(column):
            if slot is None:
                continue
            lane, facing = slot
            if (index == 0 and facing == "W") or (index == count - 1 and facing == "E"):
                raise SystemExit(f"lane {lane} faces the core edge")
            y = round(bottom + row * (sram_height + MACRO_GAP), 4)
            orient = "MY" if facing == "E" else "R0"
            macros.append(f"place_macro -macro_name {{{srams[lane]['name']}}} "
                          f"-location {{{round(xs[index] + MARGIN, 4)} {y}}} -orientation {orient}")
    macros.append(f"set macro_halo {halo}")
    return die, core, outline, macros


def main():
    level, netlist_path, build = sys.argv[1:4]
    netlist = read_netlist(netlist_path)
    settings = {key: float(os.environ[key]) for key in
                ("CORE_UTILIZATION", "ASPECT", "MACRO_HALO", "MACRO_HALO_X", "PLACED_GROWTH", "PLACE_DENSITY",
                 "STORAGE_GROWTH", "STORAGE_DENSITY", "OTHER_DENSITY", "SOURCE_DENSITY", "SOURCE_HEIGHT")
                if os.environ.get(key)}
    settings["SRAM_COLUMNS"] = os.environ.get("SRAM_COLUMNS", "")
    if level == "wdec_slice":
        outline, macros, pins = slice_floorplan(netlist, settings)
    else:
        from floorplan_top import top_floorplan
        outline, macros, pins = top_floorplan(netlist, settings)
    write(os.path.join(build, "2_1_outline.tcl"), outline)
    write(os.path.join(build, "2_1_macros.tcl"), macros)
    write(os.path.join(build, "2_1_pins.tcl"), pins)
    # the tile storage's placement region, empty where the floorplan has none
    write(os.path.join(build, "2_1_regions.tcl"), settings.get("regions", ["set storage_region {}"]) +
          settings.get("top_regions", []))


if __name__ == "__main__":
    main()
