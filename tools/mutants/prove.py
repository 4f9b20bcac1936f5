#!/usr/bin/env python3
"""Equivalence of one mutant of the RTL with the RTL, at the ports of one unit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def fail(message):
    print(f"prove: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="mutant: NAME.patch and NAME.yaml in tools/mutants")
    parser.add_argument("--kit", required=True, help="kit copy with lib/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    args = parser.parse_args()

    patch = os.path.join(HERE, f"{args.name}.patch")
    template = os.path.join(HERE, f"{args.name}.yaml")
    for path in (patch, template):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    settings = {}
    for line in open(template):
        found = re.match(r"#\s*(top|files|blackbox):\s*(.*)", line)
        if found:
            settings[found[1]] = found[2].split()
    if "top" not in settings or "files" not in settings:
        fail(f"{template} names no top or files")
    top = settings["top"][0]

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(inputs, "rtl"))
    started = time.time()

    # Mutated copy of the sources
    for name in settings["files"]:
        shutil.copy(os.path.join(ROOT, name), os.path.join(inputs, name))
    if run(["patch", "-p1", "-d", inputs, "-i", patch], os.path.join(work, "patch.log")) != 0:
        fail(f"the patch does not apply; see {work}/patch.log")
    golden = [os.path.join(ROOT, name) for name in settings["files"]]
    mutated = [os.path.join(inputs, name) for name in settings["files"]]

    libs = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        libs += sorted(os.path.realpath(path) for path in
                       (os.path.join(args.kit, "lib", name) for name in os.listdir(os.path.join(args.kit, "lib")))
                       if re.match(rf"asap7sc7p5t_{group}_(L|SL)VT_SS_", os.path.basename(path)))
    libs += [os.path.realpath(os.path.join(args.kit, "lib", "fakeram_256x64.lib")),
             os.path.realpath(os.path.join(args.kit, "lib", "fakeregfile_128x64.lib"))]
    lib_words = [word for lib in libs for word in ("--lib", lib)]
    box_words = [word for box in settings.get("blackbox", []) for word in ("--blackbox", box)]

    # Reference of the RTL as written
    command = [args.synth, "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"), "--ignore-assertions",
               "--findings", os.path.join(work, "ref.findings"), "--threads", str(args.threads),
               *lib_words, *box_words, *golden]
    if run(command, os.path.join(work, "ref.log")) != 0:
        fail(f"the reference was not written; see {work}/ref.log")

    # Netlist of the mutated copy
    command = [args.synth, "--top", top, *lib_words, *box_words, "--same-polarity", "--registers", "keep",
               "--ignore-assertions", "--threads", str(args.threads), "--stages", os.path.join(inputs, "stages"),
               "-o", os.path.join(inputs, "net.v"), *mutated]
    if run(command, os.path.join(work, "synth.log")) != 0:
        fail(f"the mutated copy was not synthesized; see {work}/synth.log")

    # Job from the template, with this run's libraries
    text = open(template).read().replace("@LIBS@", "[" + ", ".join(f"'{lib}'" for lib in libs) + "]")
    text = re.sub(r"^threads: \d+$", f"threads: {args.threads}", text, flags=re.M)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(text)

    status = run([args.equiv, "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    verdicts = [line.strip() for line in open(os.path.join(work, "run.log")) if "Verdict:" in line]
    verdict = verdicts[-1] if verdicts else "no verdict line"
    print(f"prove: {args.name} ({top}): exit {status} after {time.time() - started:.0f} s: {verdict[:400]}")
    if status != 0:
        fail(f"{args.name} is not proved equivalent (exit {status}); see {work}/run.log")
    print(f"prove: {args.name}: PROVED")


if __name__ == "__main__":
    main()
