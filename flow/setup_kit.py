#!/usr/bin/env python3
"""Copy the ASAP7 platform files that the flow reads into the build folder.

The withdrawn single-port macro fakeram_256x128 is left out in every view, so
any instance of it fails synthesis and layout. Every flow step reads this copy.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"

MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
THRESHOLDS = {"LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "FF", "TT"]
GROUPS = [
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SIMPLE", "211120"),
    ("SEQ", "220123"),
]


def liberty_sources(platform):
    library = platform / "lib" / "NLDM"
    for threshold in THRESHOLDS:
        for corner in CORNERS:
            for group, date in GROUPS:
                name = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{date}.lib"
                packed = library / (name + ".gz")
                yield (packed if packed.exists() else library / name), f"lib/{name}"
    for macro in MACROS:
        yield library / f"{macro}.lib", f"lib/{macro}.lib"


def lef_sources(platform):
    yield platform / "lef" / "asap7_tech_1x_201209.lef", "lef/asap7_tech_1x.lef"
    for threshold, tag in THRESHOLDS.items():
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        yield platform / "lef" / name, f"lef/{name}"
    for macro in MACROS:
        yield platform / "lef" / f"{macro}.lef", f"lef/{macro}.lef"


def other_sources(platform):
    for threshold, tag in THRESHOLDS.items():
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        yield platform / "gds" / name, f"gds/{name}"
    yield platform / "KLayout" / "asap7.lyp", "klayout/asap7.lyp"
    yield platform / "KLayout" / "asap7.lyt", "klayout/asap7.lyt"
    yield platform / "setRC.tcl", "rc/setRC.tcl"
    yield platform / "rcx_patterns.rules", "rc/rcx_patterns.rules"
    yield platform / "openRoad" / "make_tracks.tcl", "tracks.tcl"


def copy_file(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    manifest = {}
    sources = [*liberty_sources(platform), *lef_sources(platform), *other_sources(platform)]
    for source, name in sources:
        if WITHDRAWN in source.name:
            sys.exit(f"setup_kit: refusing to copy {source}")
        if not source.exists():
            sys.exit(f"setup_kit: {source} is missing from the platform")
        target = out / name
        copy_file(source, target)
        manifest[name] = digest(target)

    # The layer map reads the technology LEF from the kit copy.
    layer_file = out / "klayout" / "asap7.lyt"
    text = layer_file.read_text()
    text = re.sub(r"<lef-files>.*?</lef-files>",
                  f"<lef-files>{(out / 'lef' / 'asap7_tech_1x.lef').resolve()}</lef-files>", text)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{(out / 'klayout').resolve()}</base-path>", text)
    layer_file.write_text(text)
    manifest["klayout/asap7.lyt"] = digest(layer_file)

    # The copy must not know the withdrawn macro under any view.
    for path in out.rglob("*"):
        if path.is_file() and WITHDRAWN.encode() in path.read_bytes():
            sys.exit(f"setup_kit: {path} names {WITHDRAWN}")

    (out / "manifest.json").write_text(json.dumps(manifest, indent=1, sort_keys=True) + "\n")
    print(f"setup_kit: {len(manifest)} files in {out}, without {WITHDRAWN}")


if __name__ == "__main__":
    main()
