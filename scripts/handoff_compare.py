#!/usr/bin/env python3
"""Compare hand-off views with the layout and constraints they were written from."""

import argparse
import re
import sys

# LEF and DEF


def def_layout(path):
    """Die, pins and the layers that routing uses, from a DEF."""
    units = 1000.0
    die = None
    pins = {}
    layers = {"NETS": set(), "SPECIALNETS": set()}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "rects": [], "direction": None}
                    pins[words[1]] = pin
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        pin["direction"] = words[index + 1]
                    elif word == "LAYER":
                        layer = words[index + 1]
                        numbers = [int(token) for token in words[index + 2:] if re.fullmatch(r"-?\d+", token)]
                        pin["rects"].append((layer, numbers[:4]))
                    elif word in ("FIXED", "PLACED"):
                        x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                        if orientation != "N":
                            sys.exit(f"handoff_compare: pin {pin['name']} is placed {orientation}, only N is handled")
                        pin["rects"] = [(name, [(box[0] + x) / units, (box[1] + y) / units,
                                                (box[2] + x) / units, (box[3] + y) / units])
                                        for name, box in pin["rects"]]
            elif section in layers:
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                        layers[section].add(words[index + 1])
    return die, pins, layers


def lef_macro(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "rects": [], "direction": None}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif words[0] == "RECT" and pin is not None and not in_obstruction:
                pin["rects"].append((layer, [float(word) for word in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    return size, pins, obstructions


def compare_lef(arguments):
    die, def_pins, routed = def_layout(arguments.routed_def)
    size, lef_pins, obstructions = lef_macro(arguments.lef)
    faults = []
    print(f"size: LEF {size[0]:.3f} x {size[1]:.3f} um, DEF die {die[0]:.3f} x {die[1]:.3f} um")
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append("size differs")

    only_def = sorted(set(def_pins) - set(lef_pins))
    only_lef = sorted(set(lef_pins) - set(def_pins))
    print(f"pins: LEF {len(lef_pins)}, DEF {len(def_pins)}, only in DEF {len(only_def)}, only in LEF {len(only_lef)}")
    if only_def or only_lef:
        faults.append(f"pin names differ: {only_def[:5]} {only_lef[:5]}")

    moved = []
    directions = []
    pin_layers = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        routed_pin = def_pins[name]
        view_pin = lef_pins[name]
        if routed_pin["direction"] != view_pin["direction"]:
            directions.append(name)
        shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in routed_pin["rects"])
        view_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in view_pin["rects"])
        if shapes != view_shapes:
            moved.append(name)
        for layer, _ in routed_pin["rects"]:
            pin_layers.setdefault(layer, set()).add(name)
    for layer in sorted(pin_layers):
        print(f"pin layer {layer}: {len(pin_layers[layer])} pins")
    print(f"pins whose shapes differ: {len(moved)} {moved[:5]}")
    print(f"pins whose direction differs: {len(directions)} {directions[:5]}")
    if moved:
        faults.append(f"{len(moved)} pins differ in shape")
    if directions:
        faults.append(f"{len(directions)} pins differ in direction")

    used = routed["NETS"] | routed["SPECIALNETS"]
    print(f"routed layers: signals {sorted(routed['NETS'])}, power {sorted(routed['SPECIALNETS'])}")
    print(f"obstructed layers in the LEF: {sorted(obstructions)}")
    uncovered = sorted(layer for layer in used if layer not in obstructions and not layer.startswith("V"))
    if uncovered:
        faults.append(f"routed layers without obstruction: {uncovered}")
    if arguments.top_layer:
        above = sorted(layer for layer in routed["NETS"] if re.fullmatch(r"M\d+", layer)
                       and int(layer[1:]) > int(arguments.top_layer[1:]))
        if above:
            faults.append(f"signal routing above {arguments.top_layer}: {above}")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("lef: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# Liberty timing


def port_table(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            port, view, quantity, value = line.split()
            table[(port, quantity)] = float(value)
    return table


def compare_timing(arguments):
    worst = 0.0
    faults = 0
    print(f"{'corner':8} {'port':16} {'quantity':13} {'routed':>8} {'view':>8} {'diff':>7}")
    for corner, routed_path, view_path in zip(arguments.corners, arguments.routed, arguments.view):
        routed = port_table(routed_path)
        view = port_table(view_path)
        if set(routed) != set(view):
            print(f"FAIL: the {corner} reports list different ports")
            faults += 1
        for key in sorted(set(routed) & set(view)):
            difference = view[key] - routed[key]
            worst = max(worst, abs(difference))
            mark = ""
            if abs(difference) > arguments.tolerance:
                mark = "  over"
                faults += 1
            print(f"{corner:8} {key[0]:16} {key[1]:13} {routed[key]:8.1f} {view[key]:8.1f} {difference:7.1f}{mark}")
    print(f"largest difference {worst:.1f} ps against {arguments.tolerance:.1f} ps")
    print("timing: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def write_wrapper(arguments):
    declarations = []
    names = []
    with open(arguments.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append(line.strip())
                names.append(match.group(3))
            elif declarations and not line.strip():
                break
    if not names:
        sys.exit(f"handoff_compare: no ports in {arguments.netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(arguments.out, "w") as handle:
        handle.write(f"module {arguments.module} ({', '.join(names)});\n")
        handle.write("".join(f"  {line}\n" for line in declarations))
        handle.write(f"  {arguments.cell} u_view (\n    {connections});\nendmodule\n")
    print(f"wrapper: {arguments.out}, {len(names)} ports")
    return 0


# SDC

PORT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                 "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis", "set_max_delay",
                 "set_false_path", "set_timing_derate")


def sdc_commands(path):
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    found = set()
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            found.add(re.sub(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", line))
    return found


def compare_sdc(arguments):
    full = sdc_commands(arguments.full)
    chip = sdc_commands(arguments.chip)
    inner = re.compile(r"\[get_(pins|cells|lib_cells|nets)\b")
    faults = []
    named_inside = sorted(command for command in chip if inner.search(command))
    if named_inside:
        faults.append(f"{len(named_inside)} commands of the chip's SDC name cells inside: {named_inside[:3]}")
    outside = {command for command in full if not inner.search(command)}
    for name in PORT_COMMANDS:
        in_full = {command for command in outside if command.split()[0] == name}
        in_chip = {command for command in chip if command.split()[0] == name}
        print(f"{name}: full {len(in_full)}, chip {len(in_chip)}, only full {len(in_full - in_chip)}, "
              f"only chip {len(in_chip - in_full)}")
        if in_full != in_chip:
            faults.append(f"{name} differs: {sorted(in_full ^ in_chip)[:3]}")
    left_out = sorted(command for command in full if inner.search(command))
    print(f"full SDC commands naming cells inside, left out of the chip's: {len(left_out)}")
    for command in left_out:
        print(f"  {command[:160]}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("sdc: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--routed-def", required=True)
    lef.add_argument("--top-layer", help="highest signal layer, such as M7")

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--routed", nargs="+", required=True)
    timing.add_argument("--view", nargs="+", required=True)
    timing.add_argument("--tolerance", type=float, default=5.0)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--full", required=True)
    sdc.add_argument("--chip", required=True)

    arguments = parser.parse_args()
    action = {"lef": compare_lef, "wrapper": write_wrapper, "timing": compare_timing, "sdc": compare_sdc}
    sys.exit(action[arguments.command](arguments))


if __name__ == "__main__":
    main()
