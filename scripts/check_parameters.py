"""The sizing parameter's default must be the same in the top and in the
hardened slice, since the top passes its value to the slices and the slice
is signed off at its own default."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+")
parser.add_argument("--name", default="PREDICATES")
args = parser.parse_args()

pattern = re.compile(rf"^\s*parameter\s+int\s+{args.name}\s*=\s*(\d+)")
values = {}
failed = False
for path in args.files:
    try:
        with open(path) as handle:
            found = [int(m.group(1)) for m in map(pattern.match, handle) if m]
    except OSError as error:
        print(f"FAIL  parameters-{args.name}: cannot read {path}: {error}")
        failed = True
        continue
    if len(found) != 1:
        print(f"FAIL  parameters-{args.name}: {path} declares {args.name} {len(found)} times, not once")
        failed = True
        continue
    values[path] = found[0]

if not failed and len(set(values.values())) != 1:
    listed = ", ".join(f"{path} {value}" for path, value in values.items())
    print(f"FAIL  parameters-{args.name}: defaults differ: {listed}")
    failed = True
if failed:
    print("PARAMETERS FAIL")
    sys.exit(1)
print(f"PASS  parameters-{args.name}: {next(iter(values.values()))} in " + ", ".join(values))
print("PARAMETERS PASS")
