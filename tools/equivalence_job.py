#!/usr/bin/env python3
"""Job file of eqcheck for one step of the equivalence proof of a level.

The direct step proves the routed netlist against the RTL reference, with registers free. Where
that search finds no answer, two steps stand in for it: the synthesized netlist against the
reference, again with registers free, then the routed netlist against the synthesized one,
register by register, since the flow keeps every register by name. The files of a step lie in
in/ below the folder where eqcheck runs, because it refuses inputs in its working folder and
paths through a symbolic link.
"""

import argparse

STEPS = {
    "direct": ("in/ref.v", "in/routed.v"),
    "synthesis": ("in/ref.v", "in/synth.v"),
    "layout": ("in/synth.v", "in/routed.v"),
}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", choices=sorted(STEPS), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    golden, candidate = STEPS[args.step]
    lines = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        f"  - ['{candidate}', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(args.lib)}",
    ]
    if args.step != "layout":
        lines += ["mode: replace", "golden_x: free", "coarse_cells: true"]
    else:
        # the flow copies some clock gates to split their loads; copies share the enable
        lines += ["registers: paired", "cloned_gates: allow"]

    lines.append(f"clock: {quoted(args.clock)}")
    lines.append("constants: {scan_en: 0}")

    # with two clocks the pulse guard can't judge the crossings, which the sign-off checks
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
