#!/usr/bin/env python3
"""Hold buffers of a stage's DEF by the driver that their chain pads."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from cell_breakdown import kind_of


def statements(path, section):
    """Statements of one DEF section, each as its list of tokens."""
    found = False
    current = []
    with open(path) as def_file:
        for line in def_file:
            if not found:
                if re.match(rf"{section}\s+\d+\s*;", line):
                    found = True
                continue
            if line.startswith(f"END {section}"):
                if current:
                    yield current
                return
            for token in line.split():
                current.append(token)
                if token == ";":
                    yield current
                    current = []
    if not found:
        raise SystemExit(f"hold_groups: {path} has no {section} section")
    raise SystemExit(f"hold_groups: {path} ends inside its {section} section")


def read_lefs(paths):
    """Pin directions and class of every macro in the LEF files."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef_file:
            for line in lef_file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions.setdefault(macro, {})
                elif fields[0] == "CLASS" and macro and not pin and fields[1] == "BLOCK":
                    blocks.add(macro)
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    if not directions:
        raise SystemExit("hold_groups: the LEF files name no macro")
    return directions, blocks


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a stage's DEF, such as 5_1_grt.def")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell and macro LEF for the pin directions; repeat for each file")
    parser.add_argument("--depth", type=int, default=1,
                        help="hierarchy levels of the driver's name that make its group")
    parser.add_argument("--ends", action="store_true",
                        help="split each group by the hierarchy of the registers that its chains end on")
    args = parser.parse_args()

    directions, blocks = read_lefs(args.lef)

    masters = {}
    for tokens in statements(args.def_file, "COMPONENTS"):
        if len(tokens) >= 3 and tokens[0] == "-":
            masters[tokens[1]] = tokens[2]
    ports = {}
    for tokens in statements(args.def_file, "PINS"):
        if "+ DIRECTION" in " ".join(tokens):
            ports[tokens[1]] = tokens[tokens.index("DIRECTION") + 1]
    if not masters:
        raise SystemExit(f"hold_groups: {args.def_file} has no components")

    # driver and loads of every net, from its connections ahead of the first option
    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    for tokens in statements(args.def_file, "NETS"):
        if tokens[0] != "-":
            continue
        net = tokens[1]
        position = 2
        while position + 3 < len(tokens) and tokens[position] == "(":
            inst, pin = tokens[position + 1], tokens[position + 2]
            position += 4
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net] = ("port", pin)
                else:
                    loads_of[net].append(("port", pin))
                continue
            master = masters.get(inst)
            if master is None:
                raise SystemExit(f"hold_groups: net {plain(net)} names {plain(inst)}, which is no component")
            if master not in directions or pin not in directions[master]:
                raise SystemExit(f"hold_groups: no direction for {master}/{pin}; add its LEF")
            net_of[(inst, pin)] = net
            if directions[master][pin] == "OUTPUT":
                driver_of[net] = ("cell", inst)
            else:
                loads_of[net].append(("cell", inst, pin))

    holds = [inst for inst in masters if kind_of(inst, masters[inst]) == "hold buffers"]
    hold_set = set(holds)

    input_nets = {}
    output_nets = {}
    for (owner, pin), net in net_of.items():
        if owner in hold_set or kind_of(owner, masters[owner]) == "port buffers":
            if directions[masters[owner]][pin] == "INPUT":
                input_nets[owner] = net
            elif directions[masters[owner]][pin] == "OUTPUT":
                output_nets[owner] = net

    def first_driver(inst):
        seen = set()
        while True:
            source = driver_of.get(input_nets.get(inst))
            if source is None:
                raise SystemExit(f"hold_groups: the input of {plain(inst)} has no driver")
            if source[0] == "cell" and source[1] in hold_set and source[1] not in seen:
                seen.add(source[1])
                inst = source[1]
                continue
            return source

    ends_of = {}

    def chain_ends(inst):
        if inst not in ends_of:
            ends_of[inst] = []
            for load in loads_of.get(output_nets.get(inst), []):
                if load[0] == "cell" and load[1] in hold_set:
                    ends_of[inst] += chain_ends(load[1])
                else:
                    ends_of[inst].append(load)
        return ends_of[inst]

    def prefix(name):
        parts = re.split(r"[./]", plain(name))
        return ".".join(parts[:args.depth]) if len(parts) > 1 else None

    # group of a chain: its input port, or the hierarchy of its driver; a port buffer counts as
    # its port, and logic outside the hierarchy as the logic into the chain's first end
    def group_of(hold):
        source = first_driver(hold)
        if source[0] == "cell" and kind_of(source[1], masters[source[1]]) == "port buffers" \
                and source[1] in input_nets:
            behind = first_driver(source[1])
            if behind[0] == "port":
                return "input " + re.sub(r"\[\d+\]$", "", plain(behind[1])) + ", behind its buffer", "input"
        if source[0] == "port":
            return "input " + re.sub(r"\[\d+\]$", "", plain(source[1])), "input"
        if masters[source[1]] in blocks:
            return prefix(source[1]) or plain(source[1]), "block"
        kind = kind_of(source[1], masters[source[1]])
        origin = "register" if kind == "flip-flops" else "cell"
        if prefix(source[1]):
            return prefix(source[1]), origin
        ends = [end for end in chain_ends(hold) if end[0] == "cell" and prefix(end[1])]
        if kind == "logic" and ends:
            return f"logic into {prefix(ends[0][1])}", origin
        return f"({kind}, no hierarchy)", origin

    groups = Counter()
    origins = Counter()
    endpoints = defaultdict(Counter)
    for hold in holds:
        group, origin = group_of(hold)
        if args.ends:
            ends = sorted({prefix(end[1]) or "(no hierarchy)" if end[0] == "cell" else "(port)"
                           for end in chain_ends(hold)})
            group += " to " + ", ".join(ends)
        groups[group] += 1
        origins[origin] += 1

        # where the chains end, counted at their last buffers
        for load in loads_of.get(output_nets.get(hold), []):
            if load[0] == "cell" and load[1] in hold_set:
                continue
            pin = load[2] if load[0] == "cell" else "port"
            endpoints[group][pin if pin in ("SI", "D") else "other"] += 1

    width = max([len(group) for group in groups] + [24])
    print(f"{'driver':{width}s}  {'buffers':>7s}  {'ends SI':>7s}  {'ends D':>6s}  {'other':>5s}")
    for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        ends = endpoints[group]
        print(f"{group:{width}s}  {count:7d}  {ends['SI']:7d}  {ends['D']:6d}  {ends['other']:5d}")
    print(f"{'from registers':{width}s}  {origins['register']:7d}")
    print(f"{'from inputs':{width}s}  {origins['input']:7d}")
    if blocks & set(masters.values()):
        print(f"{'from blocks':{width}s}  {origins['block']:7d}")
    print(f"{'from other cells':{width}s}  {origins['cell']:7d}")
    print(f"{'hold buffers':{width}s}  {len(holds):7d}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        sys.exit(f"hold_groups: {error}")
