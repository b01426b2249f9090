#!/usr/bin/env python3
"""Append a row for the last run of a stage (placement, routing or the ECO) to runs/runs.csv."""

import argparse
import csv
import pathlib
import re
import subprocess
import sys

COLUMNS = ["run", "commit", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "timer",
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
    parser.add_argument("--stage", choices=["place", "route", "eco"], default="place",
                        help="the stage whose metrics make the row")
    args = parser.parse_args()

    table = pathlib.Path(args.table)
    header = None
    if table.exists():
        with table.open(newline="") as handle:
            header = next(csv.reader(handle), None)
    if header is not None and header != COLUMNS:
        sys.exit(f"{table}: columns {','.join(header)}, not {','.join(COLUMNS)}")

    build = pathlib.Path(args.build)
    timer = "layout tool"
    if args.stage == "place":
        metrics = read_metrics(build / "place" / "metrics.txt")
        setup, tns, hold = metrics["setup_ps"], metrics["setup_tns_ps"], metrics["hold_ps"]
        overflow = drc = ""
        area = metrics["area"]
        counted = build / "place" / "cells.txt"
    else:
        folder = build / ("route" if args.stage == "route" else "final")
        metrics = read_metrics(folder / "metrics.txt")
        # the worse of the two corners for hold; setup at the slow corner
        setup, tns = metrics["slow_setup_ps"], metrics["slow_setup_tns_ps"]
        hold = str(min(float(metrics["slow_hold_ps"]), float(metrics["fast_hold_ps"])))
        overflow = metrics.get("overflow", "")
        drc = metrics.get("drc", "")
        area = metrics.get("area", "")
        counted = None
        # After the ECO the per-corner timing step, which reads the layout as
        # sign-off does, gives the slacks where it has run.
        scenes = [folder / f"timing_func_{corner}.txt" for corner in ("slow", "fast")]
        if args.stage == "eco" and all(scene.exists() for scene in scenes):
            slow, fast = (read_metrics(scene) for scene in scenes)
            setup, tns = slow["setup_ps"], slow["setup_tns_ps"]
            hold = str(min(float(slow["hold_ps"]), float(fast["hold_ps"])))
            timer = "timing step"
    cells = ""
    if counted is not None:
        found = re.search(r"^cells (\d+)", counted.read_text(), re.M)
        if not found:
            sys.exit(f"{counted}: no cell count")
        cells = found.group(1)
    row = {
        "run": args.run,
        "commit": commit(),
        "stage": args.stage,
        "setup_wns_ps": setup,
        "setup_tns_ps": tns,
        "hold_wns_ps": hold,
        "timer": timer,
        "overflow": overflow,
        "drc": drc,
        "area_um2": area,
        "cells": cells,
    }
    with table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS)
        if header is None:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
