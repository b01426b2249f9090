#!/usr/bin/env python3
"""Design description of a patched copy of the sources, from the project's own."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the project's design.json")
parser.add_argument("--sources", required=True, help="folder of the patched rtl/ and tb/")
parser.add_argument("--run", action="append", default=[], help="a bench run that the patch adds")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        sys.exit(f"design_json: {path} is outside rtl/ and tb/")
    return f"{arguments.sources}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for run in arguments.run:
    design["bench"]["plusargs"].append(f"+test={run}")
json.dump(design, sys.stdout, indent=1)
print()
