"""Hold the flat timing of the routed top to the CI rules.

  python3 scripts/check_flat.py --flat build/flat

Reads the summary of each mode and corner that `make flat-timing` writes.
Setup is judged at the slow corner and hold at every corner. Negative slack fails
unless signoff/pending lists the item under flat-rf_top-MODE-CORNER-CHECK.
A missing report or summary, a summary line that does not parse, a wrong
number of slice copies, and a driven net without parasitics fail whatever
the pending list says. Prints one line an item and FLAT PASS, FLAT OPEN
with the listed items, or FLAT FAIL last.
"""

import argparse
import os
import sys

import pending


MODES = ("func", "shift")
CHECKS = (("slow", "setup"), ("slow", "hold"), ("typical", "hold"), ("fast", "hold"))
SLICE_COPIES = 4
NAMED = ("mode", "corner")
COUNTS = ("slice_copies", "unannotated_drivers", "setup_violations", "hold_violations", "elapsed_s")
TIMES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
         "into_slices_setup_wns_ps", "into_slices_hold_wns_ps",
         "out_of_slices_setup_wns_ps", "out_of_slices_hold_wns_ps")
REPORTS = ("setup", "hold", "boundary")

failures = []
opened = []


def report(key, ok, detail, listed, may_be_open=True):
    if ok:
        print("PASS  %s: %s" % (key, detail))
    elif may_be_open and key in listed:
        print("OPEN  %s: %s (listed in the pending list)" % (key, detail))
        opened.append(key)
    else:
        print("FAIL  %s: %s" % (key, detail))
        failures.append(key)


def read_session(folder, mode, corner):
    """The figures of one session, or a reason why they can't be used."""
    prefix = os.path.join(folder, "%s_%s" % (mode, corner))
    for name in REPORTS:
        path = "%s_%s.rpt" % (prefix, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            return None, path + " is missing or empty"
    path = prefix + "_summary.rpt"
    if not os.path.exists(path):
        return None, path + " is missing"

    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in NAMED + COUNTS + TIMES or words[0] in figures:
                return None, "%s line %d does not parse: %r" % (path, number, line.rstrip("\n"))
            key, text = words
            try:
                figures[key] = text if key in NAMED else int(text) if key in COUNTS else float(text)
            except ValueError:
                return None, "%s line %d does not parse: %r" % (path, number, line.rstrip("\n"))

    missing = [key for key in NAMED + COUNTS + TIMES if key not in figures]
    if missing:
        return None, "%s lacks %s" % (path, ", ".join(missing))
    if (figures["mode"], figures["corner"]) != (mode, corner):
        return None, "%s is for %s at %s" % (path, figures["mode"], figures["corner"])
    if figures["slice_copies"] != SLICE_COPIES:
        return None, "%s times %d slice copies, not %d" % (path, figures["slice_copies"], SLICE_COPIES)
    if figures["unannotated_drivers"]:
        return None, "%s has %d driven nets without parasitics" % (path, figures["unannotated_drivers"])
    return figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args(sys.argv[1:])
    listed = pending.keys(args.pending, "FLAT")

    for mode in MODES:
        sessions = {}
        for corner, check in CHECKS:
            key = "flat-rf_top-%s-%s-%s" % (mode, corner, check)
            if corner not in sessions:
                sessions[corner] = read_session(args.flat, mode, corner)
            figures, problem = sessions[corner]
            if figures is None:
                report(key, False, problem, listed, may_be_open=False)
                continue
            worst = figures[check + "_wns_ps"]
            detail = "%.1f ps worst, %d endpoints below 0, %.1f ps total; across slice edges %.1f ps in, %.1f ps out" % (
                worst, figures[check + "_violations"], figures[check + "_tns_ps"],
                figures["into_slices_%s_wns_ps" % check], figures["out_of_slices_%s_wns_ps" % check])
            report(key, worst >= 0.0, detail, listed)

    line, status = pending.closing("FLAT", failures, opened)
    print(line)
    sys.exit(status)


main()
