#!/usr/bin/env python3
"""Chain table of a level for the scan shift testbench, from the chain lists of the flow.

At the top, chain 5s + c is chain c of slice s, so its length and end flops come from the
slice's own list, under the slice's instance.
"""

import argparse
import pathlib

SLICES = 6
SLICE_CHAINS = 5


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip():
            continue
        index, clock, count, first, last = line.split("\t")
        chains[int(index)] = (int(count), unescape(first), unescape(last))
    return chains


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def reference(scope, flop):
    return f"{scope}.\\{flop} .QN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.tsv, at the top")
    parser.add_argument("folder", help="where scan_chains.svh and scan_probes.svh are written")
    args = parser.parse_args()

    table = {}
    if args.slice_chains:
        slice_chains = read_chains(args.slice_chains)
        for slice_index in range(SLICES):
            for chain, entry in slice_chains.items():
                table[SLICE_CHAINS * slice_index + chain] = (entry, f"dut.u_slice{slice_index}")
    for chain, entry in read_chains(args.chains).items():
        table[chain] = (entry, "dut")

    count = len(table)
    if sorted(table) != list(range(count)):
        raise SystemExit(f"scan chains: the lists give chains {sorted(table)}, not 0 to {count - 1}")

    folder = pathlib.Path(args.folder)
    lengths = ", ".join(str(table[chain][0][0]) for chain in range(count))
    (folder / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {count};\nlocalparam int LENGTHS [CHAINS] = '{{{lengths}}};\n")

    probes = []
    for chain in range(count):
        (length, first, last), scope = table[chain]
        probes.append(f"assign first_flop[{chain}] = {reference(scope, first)};")
        probes.append(f"assign last_flop[{chain}] = {reference(scope, last)};")
    (folder / "scan_probes.svh").write_text("\n".join(probes) + "\n")
    print(f"scan chains: {count} chains, {sum(table[c][0][0] for c in range(count))} flops")


if __name__ == "__main__":
    main()
