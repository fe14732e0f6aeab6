import os

from floorplan import MARGIN, ROW_HEIGHT, SITE_WIDTH, bus_key, instance_index, on_grid, snap, spread, \
    spread_vertical

# share of a strip's rows that the top's cells may fill before the west column widens
STRIP_FILL = 0.5


def top_floorplan(netlist, settings):
    south = float(os.environ["SOUTH_STRIP"])
    north = float(os.environ["NORTH_STRIP"])
    west = float(os.environ["WEST_COLUMN"])
    channel = float(os.environ["CHANNEL"])
    halo = settings["MACRO_HALO"]
    slices = sorted((macro for macro in netlist["macros"] if macro["master"] == "wdec_slice"),
                    key=lambda macro: instance_index(macro["name"], "u_slice") or
                    int(macro["name"].rsplit("u_slice", 1)[1]))
    slice_width = slices[0]["width"]
    slice_height = slices[0]["height"]
    # slices stand on a grid of both the site and the M5 track pitch, so that their M5 pins lie
    # on the top's tracks
    grid = 0.432
    pitch = snap(slice_width + channel, grid)
    row_width = pitch * (len(slices) - 1) + slice_width

    # the strips hold the top's cells; the west column widens where they do not fit, or where
    # the outline would be narrower than 2.5:1
    core_height = snap(south + slice_height + north, ROW_HEIGHT)
    east = channel / 2
    strips = (south + north - 4 * halo) * (row_width + east) + west * (core_height - 2 * halo)
    if netlist["cell_area"] > STRIP_FILL * strips:
        west += (netlist["cell_area"] / STRIP_FILL - strips) / (core_height - 2 * halo)
    least_width = 2.5 * (core_height + 2 * MARGIN) - 2 * MARGIN
    west = max(west, least_width - row_width - east)
    core_width = snap(west + row_width + east, SITE_WIDTH)
    die = (0.0, 0.0, round(core_width + 2 * MARGIN, 4), round(core_height + 2 * MARGIN, 4))
    core = (MARGIN, MARGIN, round(MARGIN + core_width, 4), round(MARGIN + core_height, 4))
    ratio = die[2] / die[3]
    if ratio > 3.5:
        raise SystemExit(f"top outline {die[2]} x {die[3]} um is wider than 3.5:1")
    print(f"floorplan: top core {core_width} x {core_height} um ({ratio:.2f}:1), west column {west:.1f} um, "
          f"cells {netlist['cell_area']:.1f} um2 in {strips:.0f} um2 of strips")
    outline = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}",
    ]

    # one row of slices at equal pitch over the south strip, all unflipped
    macros = []
    slice_bottom = on_grid(core[1] + south, ROW_HEIGHT, MARGIN)
    slice_west = snap(core[0] + west, grid)
    spans = []
    for index, macro in enumerate(slices):
        x = round(slice_west + index * pitch, 4)
        spans.append((x, x + slice_width))
        macros.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x} {slice_bottom}}} "
                      f"-orientation R0 -exact")

    # the load bus's and the codebook word's source registers in a region at the middle of the
    # row, just south of the slices' load pins, so that the farthest pin is half the row away;
    # its width holds their synthesized area at SOURCE_DENSITY in a band SOURCE_HEIGHT high
    if netlist.get("source_area"):
        height = settings["SOURCE_HEIGHT"]
        width = netlist["source_area"] / settings["SOURCE_DENSITY"] / height
        middle = (spans[0][0] + spans[-1][1]) / 2
        top = slice_bottom - halo
        box = (round(middle - width / 2, 4), round(top - height, 4), round(middle + width / 2, 4), round(top, 4))
        settings["top_regions"] = [f"set source_region {{{{{' '.join(map(str, box))}}}}}"]
        print(f"floorplan: {netlist['source_count']} source registers, {netlist['source_area']:.1f} um2, in "
              f"{width:.1f} x {height} um at x {middle:.1f} um")

    groups = {}
    for port in netlist["ports"]:
        if port["use"] in ("POWER", "GROUND"):
            continue
        base, bit = bus_key(port["name"])
        groups.setdefault(base, []).append((bit, port["name"]))
    for members in groups.values():
        members.sort()

    def names(*bases):
        return [name for base in bases for _, name in groups.get(base, [])]

    pins = []

    # link on the south edge over the slice row, clock in its middle; scan pins on M7, the
    # slices' chains under their slices, the fabric chain under the west column, and the top's own
    # main-clock chains spread over the row, because the stitch gives each a strip of the die from
    # west to east and its pins must stand under that strip
    link = names("wb_valid", "wb_last", "wb_ready", "rst_n")
    data = names("wb_data")
    south_names = link + data[:len(data) // 2] + ["clk", "scan_en"] + data[len(data) // 2:]
    spread(south_names, spans[0][0], spans[-1][1], 0.0, "M5", pins)
    scan_in = dict((bit, name) for bit, name in groups["scan_in"])
    scan_out = dict((bit, name) for bit, name in groups["scan_out"])
    chains = len(scan_in) - 5 * len(slices)
    own = range(5 * len(slices), 5 * len(slices) + chains)
    main_chains = [bit for bit in own if bit != max(own)]
    under = {index: [] for index in range(len(spans))}
    west_pins = []
    for order, bit in enumerate(main_chains):
        x = core[0] + (order + 0.5) * (core[2] - core[0]) / len(main_chains)
        homes = [index for index, (start, end) in enumerate(spans) if x < end]
        if x < spans[0][0] or not homes:
            west_pins += [scan_in[bit], scan_out[bit]]
        else:
            under[homes[0]] += [scan_in[bit], scan_out[bit]]
    for index, (start, end) in enumerate(spans):
        bits = range(5 * index, 5 * index + 5)
        spread([scan_in[bit] for bit in bits] + [scan_out[bit] for bit in bits] + under[index],
               start, end, 0.0, "M7", pins)
    spread(west_pins + [scan_in[max(own)], scan_out[max(own)]], core[0], spans[0][0], 0.0, "M7", pins)

    # engine ports on the north edge by word column: group w holds word w of all six ports,
    # with the stall input and the valid bits between groups 7 and 8
    rows = dict(groups["eng_row"])
    ports = len(rows) // 256
    words = []
    for word in range(16):
        words.append([rows[256 * port + 16 * word + bit] for port in range(ports) for bit in range(16)])
    middle = names("eng_stall", "eng_valid")
    north_names = [name for group in words[:8] for name in group] + middle + \
        [name for group in words[8:] for name in group]
    spread(north_names, spans[0][0], spans[-1][1], die[3], "M5", pins)

    # AHB slave and its clock and reset on the west edge
    ahb = names("hclk", "hresetn", "hsel", "htrans", "hwrite", "hsize", "haddr", "hready", "hwdata",
                "hreadyout", "hresp", "hrdata")
    spread_vertical(ahb, core[1], core[3], 0.0, "M4", pins)

    placed = set(south_names) | set(north_names) | set(ahb) | set(scan_in.values()) | \
        set(scan_out.values()) | {"scan_en"}
    missing = [port["name"] for port in netlist["ports"]
               if port["use"] not in ("POWER", "GROUND") and port["name"] not in placed]
    if missing:
        raise SystemExit(f"no edge for ports {missing[:8]}")
    return outline, macros, pins
