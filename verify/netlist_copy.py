#!/usr/bin/env python3
"""Copy of a netlist for simulation or equivalence, without the cells that have no function."""

import argparse
import re

PHYSICAL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").lstrip("\\")


def chain_ends(path, chains):
    ends = {}
    with open(path) as table:
        for line in table:
            if line.strip():
                index, clock, count, first, last = line.rstrip("\n").split("\t")
                ends[index] = plain(last)
    missing = [chain for chain in chains if chain not in ends]
    if missing:
        raise SystemExit(f"netlist copy: no chain {', '.join(missing)} in {path}")
    return [ends[chain] for chain in chains]


def remove_port(statements, port):
    # the port list ends at the first ');', the declarations follow it
    header = 0
    while ");" not in statements[header]:
        header += 1
    listed = "".join(statements[: header + 1])
    opening = listed.index("(")
    closing = listed.index(");")
    names = [name.strip() for name in listed[opening + 1 : closing].split(",")]
    if port not in names:
        raise SystemExit(f"netlist copy: no port {port}")
    names.remove(port)
    statements[: header + 1] = [listed[: opening + 1] + ",\n    ".join(names) + listed[closing:]]

    declaration = re.compile(rf"^(\s*)output(\s+\[[^]]*\])?\s+{re.escape(port)}\s*;")
    for index in range(1, len(statements)):
        found = declaration.match(statements[index])
        if found:
            statements[index] = f"{found.group(1)}wire{found.group(2) or ''} {port};\n"
            print(f"netlist copy: port {port} left out")
            return
    raise SystemExit(f"netlist copy: no output declaration of {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT",
                        help="an output that becomes a plain wire, for a reference that lacks it")
    parser.add_argument("--chains", help="the flow's scan_chains.tsv")
    parser.add_argument("--swap-ends", nargs=2, metavar="CHAIN",
                        help="exchange the scan inputs of the last flops of two chains, a broken copy")
    args = parser.parse_args()

    targets = chain_ends(args.chains, args.swap_ends) if args.swap_ends else []

    # statements of the two flops are kept whole, so that their scan inputs can be exchanged
    statements = []
    held = {}
    current = None
    dropped = 0
    with open(args.netlist) as source:
        for line in source:
            if current is None:
                if PHYSICAL.match(line):
                    dropped += 1
                    continue
                match = INSTANCE.match(line)
                if match and plain(match.group(1)) in targets:
                    current = [plain(match.group(1))]
                else:
                    statements.append(line)
                    continue
            current.append(line)
            if line.rstrip().endswith(");"):
                held[current[0]] = len(statements)
                statements.append("".join(current[1:]))
                current = None

    if targets:
        missing = [name for name in targets if name not in held]
        if missing:
            raise SystemExit(f"netlist copy: no flop named {', '.join(missing)}")
        first, second = (held[name] for name in targets)
        nets = [SCAN_INPUT.search(statements[index]).group(1) for index in (first, second)]
        statements[first] = SCAN_INPUT.sub(f".SI({nets[1]})", statements[first])
        statements[second] = SCAN_INPUT.sub(f".SI({nets[0]})", statements[second])
        print(f"netlist copy: scan inputs of {targets[0]} and {targets[1]} exchanged")

    for port in args.remove_port:
        remove_port(statements, port)

    with open(args.output, "w") as target:
        target.writelines(statements)
    print(f"netlist copy: {dropped} fill and tap cells left out")


if __name__ == "__main__":
    main()
