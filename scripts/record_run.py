#!/usr/bin/env python3
"""Append a row for the last placement run to runs/runs.csv."""

import argparse
import csv
import pathlib
import re
import subprocess
import sys

COLUMNS = ["run", "commit", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
           "overflow", "drc", "area_um2", "cells"]


def read_metrics(path):
    metrics = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        metrics[name] = value
    return metrics


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="name of the run")
    parser.add_argument("--build", default="build/kvq")
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    place = pathlib.Path(args.build) / "place"
    metrics = read_metrics(place / "metrics.txt")
    cells = re.search(r"^cells (\d+)", (place / "cells.txt").read_text(), re.M)
    if not cells:
        sys.exit(f"{place / 'cells.txt'}: no cell count")
    row = {
        "run": args.run,
        "commit": commit(),
        "stage": "place",
        "setup_wns_ps": metrics["setup_ps"],
        "setup_tns_ps": metrics["setup_tns_ps"],
        "hold_wns_ps": metrics["hold_ps"],
        "overflow": "",
        "drc": "",
        "area_um2": metrics["area"],
        "cells": cells.group(1),
    }
    table = pathlib.Path(args.table)
    with table.open("a", newline="") as handle:
        csv.DictWriter(handle, COLUMNS).writerow(row)
    print(",".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
