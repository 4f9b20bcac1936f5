"""Hold a placed level to the floorplan and scan targets of the specification.

Run with the layout tool's Python:
  openroad -python -exit scripts/check_floorplan.py --level slice --kit build/kit \
      --floorplan build/slice/scan.def --placed build/slice/place.def [--routed build/slice/route.def]
  openroad -python -exit scripts/check_floorplan.py --level top --kit build/kit \
      --floorplan build/top/floorplan.def --placed build/top/place.def --slice-lef build/slice/rf_slice.lef \
      --pin-order build/top/pin_order.txt [--routed build/top/route.def]
Prints one line a check and FLOORPLAN PASS, FLOORPLAN OPEN with the keys that
signoff/pending lists under floorplan-LEVEL-CHECK (spaces as dashes, no backslashes), or FLOORPLAN FAIL
last, and exits 1 on a failure that the list does not hold.

The slice's starting utilization is read from --floorplan as placement
starts, with the scan flops already swapped in, since those are the cells
that the core must hold.
"""

import argparse
import glob
import os
import sys

import odb

import pending


SLICE_UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.02
OUTLINE_RATIO = 1.7
OUTLINE_TOLERANCE = 0.1
CHANNEL_MAX_UM = 10.0
SLICE_PIN_LAYERS = {"M3", "M5"}
TOP_LAYER = {"slice": 5, "top": 7}
TOP_SUPPLY_LAYERS = {"slice": {"M5"}, "top": {"M8", "M9"}}
CHAINS = {"slice": 4, "top": 5}
SOUTH_PORTS = ("in_data", "out_data", "in_valid", "in_ready", "out_valid", "out_ready")
WEST_PORTS = ("csr_", "clk", "reg_clk", "rst_n", "reg_rst_n", "scan_", "test_mode")
CLOCK_CELLS = ("BUF", "INV", "ICG", "HB", "CKINV")

failures = []
opened = []
listed = set()
level_name = ""


def report(ok, name, detail, may_be_open=True):
    key = "floorplan-%s-%s" % (level_name, name.replace(" ", "-").replace("\\", ""))
    if ok:
        print("PASS  " + name + ": " + detail)
    elif may_be_open and key in listed:
        print("OPEN  " + name + ": " + detail + " (" + key + " in the pending list)")
        opened.append(key)
    else:
        print("FAIL  " + name + ": " + detail)
        failures.append(name)


def load(kit, extra_lefs, def_path):
    db = odb.dbDatabase.create()
    lefs = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
    tech = [f for f in lefs if "tech" in os.path.basename(f)]
    for path in tech + [f for f in lefs if f not in tech] + extra_lefs:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def starting_utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += master.getWidth() * master.getHeight()
    return used / core_area


def pin_sides(block):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            layers = {b.getTechLayer().getName() for b in bpin.getBoxes()}
            if box.yMin() <= die.yMin():
                side = "south"
            elif box.yMax() >= die.yMax():
                side = "north"
            elif box.xMin() <= die.xMin():
                side = "west"
            elif box.xMax() >= die.xMax():
                side = "east"
            else:
                side = "inside"
            sides[bterm.getName()] = (side, layers, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return sides


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def next_in_chain(net):
    """The scan input or scan-out port that net reaches, through buffers only."""
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    return None, bterm.getName()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI" or iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
                    return iterm.getInst(), None
                if iterm.getInst().getMaster().getName().startswith(("BUF", "HB", "INV")):
                    driven = output_net(iterm.getInst())
                    if driven is not None:
                        following.append(driven)
        frontier = following
    return None, None


def scan_chains(block):
    chains = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in"):
            continue
        flops = []
        ends = []
        net = bterm.getNet()
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            following, port = next_in_chain(net)
            if port is not None:
                ends.append(port)
                break
            if following is None:
                break
            if following.getMaster().isBlock():
                flops.append(following.getName() + "/")
                net = None
                index = name[name.index("[") + 1:-1] if "[" in name else "0"
                for iterm in following.getITerms():
                    if iterm.getMTerm().getName() == "scan_out[%s]" % index:
                        net = iterm.getNet()
            else:
                flops.append(following.getName())
                net = output_net(following)
        chains[name] = (flops, ends)
    return chains


def clock_source(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in ("CLK", "clk"):
            net = iterm.getNet()
            for _ in range(64):
                if net is None:
                    return None
                if net.getBTerms():
                    return net.getBTerms()[0].getName()
                driver = None
                for candidate in net.getITerms():
                    if candidate.isOutputSignal():
                        driver = candidate.getInst()
                if driver is None or not driver.getMaster().getName().startswith(CLOCK_CELLS):
                    return None
                net = None
                for candidate in driver.getITerms():
                    if candidate.isInputSignal() and candidate.getMTerm().getName() in ("A", "CLK"):
                        net = candidate.getNet()
    return None


def check_scan(level, block):
    chains = scan_chains(block)
    report(len(chains) == CHAINS[level], "scan chains", "%d chains, %d wanted" % (len(chains), CHAINS[level]))
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    chained = set()
    for name in sorted(chains):
        flops, ends = chains[name]
        expected_out = name.replace("scan_in", "scan_out")
        own = [f for f in flops if not f.endswith("/")]
        chained.update(own)
        report(expected_out in ends, "chain " + name, "%d flops, ends at %s" % (len(own), ",".join(ends) or "nothing"))
        if own:
            report(not own[-1].endswith("stage1"), "chain end " + name, own[-1])
        clocks = {clock_source(block.findInst(f)) for f in own}
        report(len(clocks) <= 1, "chain clock " + name, ",".join(sorted(str(c) for c in clocks)) or "none")
    report(chained == scan_flops, "every scan flop chained", "%d of %d" % (len(chained & scan_flops), len(scan_flops)))


def check_routed(level, block):
    top = TOP_LAYER[level]
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(layer.getName())
    report(not high, "signal layers", "none above M%d" % top if not high else "wires on " + ",".join(sorted(high)))
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    supply_layers.add(box.getTechLayer().getName())
    wanted = TOP_SUPPLY_LAYERS[level]
    report(wanted <= supply_layers, "supply layers", ",".join(sorted(supply_layers)))


def check_slice(args):
    block = load(args.kit, [], args.floorplan)
    utilization = starting_utilization(block)
    report(abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
           "%.1f%% (63%% wanted)" % (100 * utilization))

    block = load(args.kit, [], args.placed)
    die = block.getDieArea()
    core = block.getCoreArea()
    macros = macros_of(block)
    report(len(macros) == 8 and all(m.getMaster().getName() == "fakeram_256x64" for m in macros),
           "table macros", "%d fakeram_256x64" % len(macros))
    middle = (die.xMin() + die.xMax()) // 2
    for inst in macros:
        box = inst.getBBox()
        west = box.xMax() < middle
        near_edge = (box.xMin() - core.xMin() <= 2000) if west else (core.xMax() - box.xMax() <= 2000)
        # Pins are on the macro's left edge: the west column is mirrored so they face inward.
        orient_ok = inst.getOrient() in (("MY", "R180") if west else ("R0", "MX"))
        report(near_edge and orient_ok, "macro " + inst.getName(),
               "%s column, %s, %.1f um from the edge" % ("west" if west else "east", inst.getOrient(),
                                                        um(block, box.xMin() - core.xMin() if west else core.xMax() - box.xMax())))
    blockages = block.getBlockages()
    report(len(blockages) >= len(macros), "keep-outs", "%d placement blockages" % len(blockages))

    sides = pin_sides(block)
    wrong = [n for n, (side, layers, _, _) in sides.items() if side != "south" or not layers <= SLICE_PIN_LAYERS]
    report(not wrong, "slice pins", "%d on the south edge on M3/M5%s" % (len(sides) - len(wrong),
                                                                         "; off: " + ",".join(wrong[:5]) if wrong else ""))
    check_scan("slice", block)
    if args.routed:
        check_routed("slice", load(args.kit, [], args.routed))


def check_top(args):
    block = load(args.kit, [args.slice_lef], args.placed)
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE, "outline", "%.1f x %.1f um, %.2f:1" % (
        um(block, die.dx()), um(block, die.dy()), ratio))

    slices = sorted((i for i in macros_of(block) if i.getMaster().getName() == "rf_slice"),
                    key=lambda i: i.getBBox().xMin())
    report(len(slices) == 4, "slices", "%d placed" % len(slices))
    rows = {s.getBBox().yMin() for s in slices}
    report(len(rows) == 1, "slices in a row", "bottom edges at " + ",".join("%.2f" % um(block, y) for y in sorted(rows)))
    gaps = [um(block, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(slices, slices[1:])]
    report(all(0 <= g <= CHANNEL_MAX_UM for g in gaps), "channels", ",".join("%.2f um" % g for g in gaps))
    slice_bottom = min(rows) if rows else die.yMax()
    spine = [i for i in macros_of(block) if i.getMaster().getName() != "rf_slice"]
    below = all(i.getBBox().yMax() <= slice_bottom for i in spine)
    report(len(spine) == 11 and below, "spine macros", "%d macros, all under the slices: %s" % (len(spine), below))

    sides = pin_sides(block)
    south = [n for n in sides if n.startswith(SOUTH_PORTS)]
    west = [n for n in sides if n.startswith(WEST_PORTS) and n not in south]
    report(all(sides[n][0] == "south" for n in south), "stream pins south", "%d pins" % len(south))
    report(all(sides[n][0] == "west" for n in west), "register, clock and scan pins west", "%d pins" % len(west))
    with open(args.pin_order) as handle:
        wanted = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    placed = [n for n in sorted(south, key=lambda n: sides[n][2])]
    report(placed == [n for n in wanted if n in sides], "south pin order", "%d pins west to east" % len(placed))
    check_scan("top", block)
    if args.routed:
        check_routed("top", load(args.kit, [args.slice_lef], args.routed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--slice-lef")
    parser.add_argument("--pin-order")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args(sys.argv[1:])
    global level_name
    level_name = "rf_" + args.level
    listed.update(pending.keys(args.pending, "FLOORPLAN"))
    for path in (args.floorplan, args.placed, args.routed, args.slice_lef, args.pin_order):
        if path is not None and not os.path.exists(path):
            report(False, "input", path + " is missing", may_be_open=False)
    if not failures:
        if args.level == "slice":
            check_slice(args)
        else:
            check_top(args)
    line, status = pending.closing("FLOORPLAN", failures, opened)
    print(line)
    sys.exit(status)


main()
