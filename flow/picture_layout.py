import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

# units by instance name, first match wins; macros are drawn as blocks of their own
UNITS = {
    "wdec_slice": [
        *[(f"lane {k}", color, rf"g_lane\[{k}\]\.") for k, color in enumerate(
            ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf"])],
        ("tile buffer", "#bcbd22", r"u_tile_buffer\."),
        ("window", "#1a237e", r"u_window\."),
        ("codebook input", "#00c853", r"u_codebook_input\."),
        ("control", "#ff00ff", r"u_control\."),
        ("row", "#6d0000", r"u_row\."),
    ],
    "wdec": [
        ("ingress and tile buffer", "#1f77b4", r"u_ingress\."),
        ("dispatch and load bus", "#ff7f0e", r"(u_dispatch|u_stall)\."),
        ("crossbar", "#2ca02c", r"u_crossbar\."),
        ("AHB slave, crossings, resets", "#d62728",
         r"(u_ahb_slave|u_cdc_\w+|u_codebook_write|u_status|u_sync_\w+|u_reset_\w+)\."
         r"|(rst_slice_q|hresetn_q|cross_main_q)\b"),
    ],
}
TREE_BUFFERS = r"(clkbuf_|sram_clock_buffer|scan_enable_buffer)"
TREE_COLOR = "#404040"
UNASSIGNED_COLOR = "#b4b4b4"
MACRO_FILL = "#ece6f4"
MACRO_FRAME = "#5e4b8b"
CLOCK_COLORS = ["#0050d0", "#ff8000", "#00a040", "#c000c0"]
FAINT = "#dcdcdc"
USAGE_COLORS = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
                "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]


def statements(lines):
    text = []
    for line in lines:
        if not text and line.startswith("END "):
            yield line
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_lefs(paths):
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def parse_wires(text):
    segments = []
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            previous = None
            index += 2
        elif word == "RECT":
            index += 7
        elif word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
            index = close + 1
        else:
            index += 1
    return segments


def read_def(path, nets=True):
    design = {"components": {}, "nets": {}, "clock_nets": set(), "wires": {}}
    section = None
    with open(path) as stream:
        for statement in statements(stream):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] == "COMPONENTS" or words[0] == "NETS" and nets:
                    section = words[0]
                continue
            if words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    design["components"][name] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            else:
                head = statement.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design["nets"][name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
                if "USE CLOCK" in statement:
                    design["clock_nets"].add(name)
                    if "ROUTED" in statement:
                        design["wires"][name] = parse_wires(statement[statement.index("ROUTED"):])
    return design


def outline(design, cells, name):
    cell, x, y, orient = design["components"][name]
    width, height = cells[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["dbu"]
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


def connectivity(design, cells):
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        if net in design["clock_nets"]:
            continue
        for instance, pin in pins:
            if instance == "PIN" or instance not in design["components"]:
                continue
            cell = design["components"][instance][0]
            if pin in cells.get(cell, {}).get("outputs", ()):
                drivers[net].append(instance)
            else:
                sinks[net].append(instance)
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            for sink in sinks[net]:
                fanout[source].add(sink)
                fanin[sink].add(source)
    return fanout, fanin


# commonest label among a cell's neighbours, round by round
def spread(labels, unlabelled, neighbours):
    found = 0
    while True:
        changes = {}
        for name in unlabelled:
            votes = collections.Counter(labels[other] for other in neighbours.get(name, ())
                                        if other in labels)
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            return found
        labels.update(changes)
        unlabelled.difference_update(changes)
        found += len(changes)


def assign_units(design, cells):
    units = UNITS[design["name"]]
    patterns = [(label, re.compile(pattern)) for label, _, pattern in units]
    labels = {}
    unlabelled = set()
    tree = set()
    for name, (cell, *_) in design["components"].items():
        if cells[cell]["block"] or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if re.match(TREE_BUFFERS, name):
            tree.add(name)
            continue
        for label, pattern in patterns:
            if pattern.match(name):
                labels[name] = label
                break
        else:
            unlabelled.add(name)

    named = len(labels)
    fanout, fanin = connectivity(design, cells)
    by_load = spread(labels, unlabelled, fanout)
    by_source = spread(labels, unlabelled, fanin)
    print(f"{design['name']}: {named} cells named by unit, {by_load} by what they drive, "
          f"{by_source} by what drives them, {len(unlabelled)} unassigned, {len(tree)} clock and scan-enable buffers")
    return labels, unlabelled, tree


def color(text):
    return int(text.lstrip("#"), 16)


class Picture:
    def __init__(self, design):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design["dbu"]
        self.top = self.layout.create_cell(design["name"])
        self.layers = []

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, hollow, width))
        return self.top.shapes(index)

    def text(self, shapes, x, y, words, height):
        generator = db.TextGenerator.default_generator()
        region = generator.text(words, self.layout.dbu, height * self.layout.dbu / generator.dheight())
        shapes.insert(region.moved(round(x), round(y)))

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, (index, fill, frame, hollow, line) in enumerate(self.layers):
            node = lay.LayerPropertiesNode()
            node.source = f"{number + 1}/0@1"
            node.fill_color = color(fill)
            node.frame_color = color(frame)
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, box.to_dtype(self.layout.dbu), False)


def legend(picture, die, entries, title):
    height = die.height()
    step = height // 22
    size = step * 0.55
    x = die.right + step
    y = die.top - step
    words = picture.layer("#000000")
    picture.text(words, x, y - size, title, size * 1.1)
    for fill, frame, label in entries:
        y -= step
        picture.layer(fill, frame).insert(db.Box(x, y - size, x + size * 1.6, y))
        picture.text(words, x + size * 2.2, y - size, label, size)
    width = round(size * 2.2 + max(len(label) for *_, label in entries + [(0, 0, title)]) * size * 0.75)
    return db.Box(die.left - step // 2, die.bottom - step // 2, x + width + step // 2, die.top + step // 2)


def macro_blocks(picture, design, cells, fill, frame):
    shapes = picture.layer(fill, frame, width=2)
    labels = picture.layer("#000000")
    for name, (cell, *_) in design["components"].items():
        if not cells[cell]["block"]:
            continue
        box = outline(design, cells, name)
        shapes.insert(box)
        number = re.findall(r"\d+", name.split(".")[0])
        if number:
            words = ("slice " if cell == "wdec_slice" else "lane ") + number[0]
            size = min(box.width(), box.height()) / 8
            picture.text(labels, box.left + size / 2, box.top - size * 1.5, words, size)


def units_picture(design, cells, path, width):
    labels, unlabelled, tree = assign_units(design, cells)
    picture = Picture(design)
    die = db.Box(*design["die"])
    picture.layer("#ffffff", "#000000", hollow=True).insert(die)

    macro_blocks(picture, design, cells, MACRO_FILL, MACRO_FRAME)
    groups = collections.defaultdict(list)
    for name, label in labels.items():
        groups[label].append(name)
    entries = []
    for label, fill, _ in UNITS[design["name"]]:
        shapes = picture.layer(fill)
        for name in groups[label]:
            shapes.insert(outline(design, cells, name))
        entries.append((fill, fill, label))
    for names, fill, label in ((unlabelled, UNASSIGNED_COLOR, "unassigned"),
                               (tree, TREE_COLOR, "clock and scan-enable buffers")):
        shapes = picture.layer(fill)
        for name in names:
            shapes.insert(outline(design, cells, name))
        entries.append((fill, fill, label))
    block = "SRAMs" if design["name"] == "wdec_slice" else "slices"
    entries.append((MACRO_FILL, MACRO_FRAME, block))

    box = legend(picture, die, entries, f"{design['name']} placement by unit")
    picture.save(path, box, width)


def clock_picture(design, cells, path, width):
    picture = Picture(design)
    die = db.Box(*design["die"])
    picture.layer("#ffffff", "#000000", hollow=True).insert(die)

    faint = picture.layer(FAINT)
    macro_blocks(picture, design, cells, "#f4f4f4", "#a0a0a0")

    roots = sorted(net for net in design["clock_nets"]
                   if any(instance == "PIN" for instance, _ in design["nets"][net]))
    outputs = collections.defaultdict(list)
    for net in design["clock_nets"]:
        for instance, pin in design["nets"][net]:
            if instance in design["components"]:
                cell = design["components"][instance][0]
                if pin in cells[cell]["outputs"] and not cells[cell]["block"]:
                    outputs[instance].append(net)
    tree = set(outputs)

    # clock of each net, from its root port through the tree's cells
    domain = {}
    for root in roots:
        queue = [root]
        while queue:
            net = queue.pop()
            if net in domain:
                continue
            domain[net] = root
            for instance, _ in design["nets"][net]:
                if instance in outputs:
                    queue.extend(outputs[instance])

    for name, (cell, *_) in design["components"].items():
        if cells[cell]["block"] or cell.startswith(("TAPCELL", "FILLER", "DECAP")) or name in tree:
            continue
        faint.insert(outline(design, cells, name))

    unrooted = [net for net in design["wires"] if net not in domain]
    colors = {root: CLOCK_COLORS[number % len(CLOCK_COLORS)] for number, root in enumerate(roots)}
    entries = [(colors[root], colors[root], f"clock {root} wires") for root in roots]
    entries += [("#e00000", "#700000", "clock buffers"), ("#c000c0", "#600060", "clock gates"),
                (FAINT, FAINT, "other cells")]
    if unrooted:
        entries.append(("#808080", "#808080", "clock wires of no root"))
    box = legend(picture, die, entries, f"{design['name']} clock tree")

    for root in roots:
        shapes = picture.layer(colors[root], width=2)
        for net, wires in design["wires"].items():
            if domain.get(net) == root:
                for _, start, end in wires:
                    shapes.insert(db.Edge(*start, *end))
    shapes = picture.layer("#808080", width=2)
    for net in unrooted:
        for _, start, end in design["wires"][net]:
            shapes.insert(db.Edge(*start, *end))

    # tree cells are far smaller than a pixel at the top, so each is drawn at least four pixels wide
    least = 4 * box.width() // width
    gates = picture.layer("#c000c0", "#600060")
    buffers = picture.layer("#e00000", "#700000")
    for name in tree:
        cell = design["components"][name][0]
        shape = outline(design, cells, name)
        grow_x = max(0, least - shape.width()) // 2
        grow_y = max(0, least - shape.height()) // 2
        (gates if cell.startswith("ICG") else buffers).insert(shape.enlarged(grow_x, grow_y))
    print(f"{design['name']}: {len(tree)} clock buffers and gates, "
          f"{len(design['wires'])} routed clock nets, roots {' '.join(roots)}")

    picture.save(path, box, width)


def congestion_picture(design, cells, table, path, width):
    picture = Picture(design)
    die = db.Box(*design["die"])
    macros = [outline(design, cells, name) for name, (cell, *_) in design["components"].items()
              if cells[cell]["block"]]

    # the map's value is the larger of the horizontal and vertical usage over capacity of a gcell
    bins = [picture.layer(fill) for fill in USAGE_COLORS]
    scale = design["dbu"]
    counts = collections.Counter()
    with open(table) as rows:
        next(rows)
        for row in rows:
            x0, y0, x1, y1, value = (float(field) for field in row.split(","))
            box = db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
            level = min(int(value // 10), len(USAGE_COLORS) - 1)
            bins[level].insert(box)
            if not any(macro.contains(box.center()) for macro in macros):
                counts[level] += 1
    macro_blocks(picture, design, cells, MACRO_FILL, MACRO_FRAME)
    picture.layer("#ffffff", "#000000", hollow=True).insert(die)

    total = sum(counts.values())
    print(f"{design['name']}: {total} gcells outside macros; " + ", ".join(
        f"{10 * level}-{10 * level + 10}%: {counts[level]}" for level in range(len(USAGE_COLORS))))
    entries = [(fill, fill, f"{10 * level} to {10 * level + 10} %") for level, fill in enumerate(USAGE_COLORS)]
    entries[-1] = (USAGE_COLORS[-1], USAGE_COLORS[-1], "90 % and over")
    block = "SRAMs" if design["name"] == "wdec_slice" else "slices"
    entries.append((MACRO_FILL, MACRO_FRAME, block))
    box = legend(picture, die, entries, f"{design['name']} routing congestion")
    picture.save(path, box, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units")
    parser.add_argument("--clock")
    parser.add_argument("--congestion", nargs=2, metavar=("MAP", "PNG"))
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    design = read_def(args.def_file, nets=bool(args.units or args.clock))
    if args.units:
        units_picture(design, cells, args.units, args.width)
    if args.clock:
        clock_picture(design, cells, args.clock, args.width)
    if args.congestion:
        congestion_picture(design, cells, *args.congestion, args.width)


if __name__ == "__main__":
    main()
