"""Hold a level's last flow stage to the CI rules.

Run with the layout tool's Python:
  openroad -python -exit scripts/check_flow.py --level rf_slice --kit build/kit --out build/slice --stage route
It fails on negative setup or hold slack at either corner, on an SLVT share above the specification's
32% of cells, on router DRC markers and on unrouted signal nets, unless signoff/pending lists the item under the key flow-LEVEL-ITEM. A missing report or figure fails whatever the list says.
Prints one line a check and FLOW PASS, FLOW OPEN with the listed items, or FLOW FAIL last.
"""

import argparse
import glob
import os
import sys

import odb

import pending


SLVT_MAX_PCT = 32.0

failures = []
opened = []


def report(ok, level, item, detail, listed, may_be_open=True):
    key = "flow-%s-%s" % (level, item)
    if ok:
        print("PASS  %s: %s" % (key, detail))
    elif may_be_open and key in listed:
        print("OPEN  %s: %s (listed in the pending list)" % (key, detail))
        opened.append(key)
    else:
        print("FAIL  %s: %s" % (key, detail))
        failures.append(key)


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def unrouted_nets(kit, extra_lefs, def_path):
    db = odb.dbDatabase.create()
    lefs = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
    tech = [f for f in lefs if "tech" in os.path.basename(f)]
    for path in tech + [f for f in lefs if f not in tech] + extra_lefs:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    missing = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        terminals = len(net.getITerms()) + len(net.getBTerms())
        if terminals >= 2 and net.getWire() is None:
            missing.append(net.getName())
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args(sys.argv[1:])
    listed = pending.keys(args.pending, "FLOW")

    summary = os.path.join(args.out, args.stage + "_summary.rpt")
    if not os.path.exists(summary):
        report(False, args.level, "summary", summary + " is missing", listed, may_be_open=False)
    else:
        figures = read_summary(summary)
        for name in ("setup_wns_ps", "hold_wns_ps_slow", "hold_wns_ps_fast"):
            if name not in figures:
                report(False, args.level, name, "not in " + summary, listed, may_be_open=False)
                continue
            value = float(figures[name])
            item = "setup" if name == "setup_wns_ps" else "hold-" + name.rsplit("_", 1)[1]
            report(value >= 0.0, args.level, item, "%s %.1f ps at %s" % (name, value, args.stage), listed)

        # SLVT share of the logic cells, against the specification's 32%
        if "slvt_pct" not in figures:
            report(False, args.level, "slvt", "slvt_pct not in " + summary, listed, may_be_open=False)
        else:
            share = float(figures["slvt_pct"])
            report(share <= SLVT_MAX_PCT, args.level, "slvt", "%.1f%% of cells are SLVT at %s (at most %.0f%%)" % (
                share, args.stage, SLVT_MAX_PCT), listed)

    if args.stage in ("route", "eco"):
        drc = os.path.join(args.out, args.stage + "_drc.rpt")
        if not os.path.exists(drc):
            report(False, args.level, "drc", drc + " is missing", listed, may_be_open=False)
        else:
            with open(drc) as handle:
                markers = sum(1 for line in handle if line.lower().startswith("violation type"))
            report(markers == 0, args.level, "drc", "%d router DRC markers" % markers, listed)
        routed = os.path.join(args.out, args.stage + ".def")
        if not os.path.exists(routed):
            report(False, args.level, "unrouted", routed + " is missing", listed, may_be_open=False)
        else:
            missing = unrouted_nets(args.kit, args.extra_lef, routed)
            report(not missing, args.level, "unrouted", "%d unrouted signal nets%s" % (
                len(missing), ": " + ", ".join(missing[:5]) if missing else ""), listed)

    line, status = pending.closing("FLOW", failures, opened)
    print(line)
    sys.exit(status)


main()
