#!/usr/bin/env python3
"""The defines of a design file for the RTL and the bench, and the lane count they give."""

import argparse
import json
import os
import re
import sys

DEFAULT_LANES = 8

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design file, such as designs/kvq4.json")
parser.add_argument("--sources", default=".", help="folder that the design file's paths start from")
arguments = parser.parse_args()


def stop(message):
    print(f"{arguments.design}: {message}", file=sys.stderr)
    sys.exit(1)


try:
    design = json.load(open(arguments.design))
    rtl = {name: str(value) for name, value in design.get("defines", {}).items()}
    bench = {name: str(value) for name, value in design.get("bench", {}).get("defines", {}).items()}
    files = list(design["files"]) + list(design.get("bench", {}).get("files", []))
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    stop(str(error))

# every define must be read by a source, or it changes nothing
text = ""
for path in files:
    try:
        text += open(os.path.join(arguments.sources, path)).read()
    except OSError as error:
        stop(str(error))
for name in sorted(set(rtl) | set(bench)):
    if not re.fullmatch(r"[A-Za-z_]\w*", name):
        stop(f"define {name!r} is not a macro name")
    if not re.search(rf"`(?:ifdef|ifndef|elsif)\s+{name}\b|`{name}\b", text):
        stop(f"no source reads the define {name}")

lanes = {rtl.get("KVQ_LANES", str(DEFAULT_LANES)), bench.get("KVQ_LANES", str(DEFAULT_LANES))}
if len(lanes) != 1:
    stop(f"KVQ_LANES differs between the RTL ({rtl.get('KVQ_LANES')}) and the bench ({bench.get('KVQ_LANES')})")
lanes = lanes.pop()
if lanes not in ("4", "8"):
    stop(f"KVQ_LANES is {lanes}; the package allows 4 or 8")

for name, value in rtl.items():
    print(f"rtl {name}={value}")
for name, value in bench.items():
    print(f"bench {name}={value}")
print(f"lanes {lanes}")
