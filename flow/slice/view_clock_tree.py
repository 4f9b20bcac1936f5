#!/usr/bin/env python3
"""Adds the slice's own clock tree to the clock-to-output arcs of its timing view.

The timing model writer takes the clock tree out of every clock-to-output arc
and states it once, as the clock pin's clock-tree path, for the reader to add
back. The top's timer does not add it, so the top saw slice outputs about
200 ps early. Each output arc here gets the clock-tree path at the same clock
slew: the max path in the slow and typical views, the min path in the fast
view, which serves the top's hold checks.
"""

import argparse
import re
import sys


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace("\n", "").split(",")]


def interpolate(xs, ys, x):
    if x <= xs[0]:
        return ys[0]
    for index in range(1, len(xs)):
        if x <= xs[index]:
            share = (x - xs[index - 1]) / (xs[index] - xs[index - 1])
            return ys[index - 1] + share * (ys[index] - ys[index - 1])
    return ys[-1] + (x - xs[-1]) * (ys[-1] - ys[-2]) / (xs[-1] - xs[-2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--path", choices=["max", "min"], required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    text = open(args.lib).read()

    # Templates and their first index
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        first = re.search(r"index_1\(\"([^\"]*)\"\)", body)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        if first and variable:
            templates[name] = (variable.group(1), numbers(first.group(1)))

    # The clock pin's clock-tree path, by the clock's own edge
    clock = re.search(r"pin\(\"?" + re.escape(args.clock) + r"\"?\)\s*\{", text)
    if not clock:
        sys.exit(f"view_clock_tree.py: no pin {args.clock} in {args.lib}")
    kind = f"{args.path}_clock_tree_path"
    tree = re.search(r"timing_type\s*:\s*" + kind + r"\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)",
                     text[clock.start():])
    if not tree:
        sys.exit(f"view_clock_tree.py: no {kind} on {args.clock} in {args.lib}")
    tree_slews = templates[tree.group(1)][1]
    tree_delays = numbers(tree.group(2))
    if len(tree_slews) != len(tree_delays):
        sys.exit("view_clock_tree.py: the clock-tree table does not match its template")

    # Clock-to-output arcs: each row of a delay table is one clock slew
    arc = re.compile(r"(timing_type\s*:\s*rising_edge\s*;)(.*?)(\n\s*\}\n\s*\}|\n\s*timing\(\))", re.S)
    table = re.compile(r"(cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^)]*)\)")
    changed = 0

    def shift_table(match):
        nonlocal changed
        name, template, body = match.groups()
        variable, slews = templates[template]
        if variable not in ("input_net_transition", "related_pin_transition"):
            sys.exit(f"view_clock_tree.py: template {template} does not start at the clock slew")
        rows = [row for row in re.findall(r"\"([^\"]*)\"", body)]
        if len(rows) != len(slews):
            sys.exit(f"view_clock_tree.py: a {name} table has {len(rows)} rows for {len(slews)} slews")
        shifted = []
        for slew, row in zip(slews, rows):
            extra = interpolate(tree_slews, tree_delays, slew)
            shifted.append(",".join("%.2f" % (value + extra) for value in numbers(row)))
        changed += 1
        return f"{name}({template}) {{\n values(\"" + "\",\\\n \"".join(shifted) + "\")"

    def shift_arc(match):
        return match.group(1) + table.sub(shift_table, match.group(2)) + match.group(3)

    result = arc.sub(shift_arc, text)
    if changed == 0:
        sys.exit(f"view_clock_tree.py: no clock-to-output arc in {args.lib}")
    open(args.out, "w").write(result)
    print(f"view_clock_tree.py: {changed} delay tables of clock-to-output arcs moved by the {kind}, "
          f"{tree_delays[0]:.1f} to {tree_delays[-1]:.1f} ps")


if __name__ == "__main__":
    main()
