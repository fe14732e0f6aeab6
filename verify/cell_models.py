#!/usr/bin/env python3
"""Simulation models of the kit's cells under the names that the netlists use.

The kit ships its behavioural models for the R flavour only. The L and SL cells have the
same function, so each model is written again under both names.
"""

import argparse
import pathlib
import re

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavors", nargs="+", default=["L", "SL"])
    parser.add_argument("--skip", action="append", default=[], help="a cell that has a model of the project's own")
    parser.add_argument("output")
    args = parser.parse_args()

    folder = pathlib.Path(args.platform) / "verilog" / "stdcell"
    texts = [(folder / name).read_text() for name in SOURCES]

    # each primitive once, then every module for each flavour
    primitives = {}
    for text in texts:
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))

    modules = {}
    for text in texts:
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    lines = ["`timescale 1ns/1ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    count = 0
    for flavor in args.flavors:
        for name, body in modules.items():
            renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
            if renamed == name or renamed in args.skip:
                continue
            lines.append("`celldefine")
            lines.append(body.replace(name, renamed, 1))
            lines.append("`endcelldefine\n")
            count += 1
    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"cell models: {count} modules, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
