#!/usr/bin/env python3
# Power table for the hand-off

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests"))
import power_ratios  # noqa: E402
from power_ratios import Failure  # noqa: E402

LEVEL_NAMES = {"part": "brt_part", "top": "brt_top"}
BLOCK = "brt_top+4xbrt_part"
TOTAL = re.compile(r"^\S+ mW on the run (\S+), mode (\S+), corner (\S+)$")
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")
AGREEMENT_MW = 0.001
HEADER = ["level", "load", "workload", "mode", "corner", "window_ns", "cells_mw", "rams_mw", "rams_enabled",
          "total_mw", "run", "database", "database_handed_off"]


def say(text):
    print(f"handoff: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(power_ratios.need(path), "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Find the final database that the run measured
def measured_database(report, path):
    databases = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith("/6_final.odb")]
    if len(databases) != 1:
        raise Failure("unparsed", f"{path} names {len(databases)} final databases among its inputs, not one")
    return databases[0]


# Read one run: its bench run and window, the figures and the RAMs enabled
def read_run(folder, level, load, handed_off):
    measured = power_ratios.measure(folder, level, load)
    start, end = power_ratios.check_report(folder, load)
    path = folder / "report.json"
    report = json.loads(path.read_text())
    power = report["checks"]["power"]
    figures = power.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name, {}).get("value"), (int, float))]
    if missing:
        raise Failure("unparsed", f"{path} has no figure {', '.join(missing)}")
    total_mw, rams_mw, pads_mw = (figures[name]["value"] for name in FIGURES)
    total_text = next(item["text"] for item in power["items"] if item["name"] == "total")
    match = TOTAL.match(total_text)
    if not match:
        raise Failure("unparsed", f"{path}: total '{total_text}' names no run, mode and corner")
    workload, mode, corner = match.groups()

    # Check the figures against the instance table, which holds the cells
    # alone. The macro figure would count the partitions too if their
    # timing views carried power, so they must draw none.
    cells_mw = total_mw - rams_mw - pads_mw
    listed_mw = 1e3 * (measured["standard"] + measured["through_bus"])
    if abs(cells_mw - listed_mw) > AGREEMENT_MW:
        raise Failure("unparsed", f"{path}: {cells_mw:.4f} mW outside the macros, but the instance table of "
                                  f"{folder} sums its cells to {listed_mw:.4f} mW")
    partitions = [watts for _, cell, watts in power_ratios.read_instances(folder) if cell == "brt_part"]
    if any(partitions):
        raise Failure("unparsed", f"{folder}: the partitions draw power at the top, so the macro figure is not "
                                  "the RAMs' alone")

    database, digest = measured_database(report, path)
    return {"level": LEVEL_NAMES[level], "load": load, "workload": workload, "mode": mode, "corner": corner,
            "window_ns": f"{start:g}-{end:g}", "cells_mw": cells_mw, "rams_mw": rams_mw,
            "rams_enabled": measured["rams"], "total_mw": total_mw, "run": str(folder), "database": database,
            "database_handed_off": "yes" if digest == handed_off else "no"}


# Add the four partitions to the top's own figures
def block_row(top, part):
    for key in ("workload", "mode", "corner", "window_ns"):
        if top[key] != part[key]:
            raise Failure("run", f"the {top['load']} runs differ in {key}: {top[key]} at the top, {part[key]} "
                                 "in the partition")
    row = dict(top, level=BLOCK)
    row["rams_enabled"] = {cell: top["rams_enabled"][cell] + power_ratios.PARTITIONS * part["rams_enabled"][cell]
                           for cell in power_ratios.RAM_MW}
    for key in ("cells_mw", "rams_mw", "total_mw"):
        row[key] = top[key] + power_ratios.PARTITIONS * part[key]
    row["run"] = f"{top['run']} + {power_ratios.PARTITIONS} x {part['run']}"
    row["database"] = f"{top['database']} + {part['database']}"
    both = top["database_handed_off"] == part["database_handed_off"] == "yes"
    row["database_handed_off"] = "yes" if both else "no"
    return row


def cell(key, value):
    if key.endswith("_mw"):
        return f"{value:.3f}"
    if key == "rams_enabled":
        return " ".join(f"{count}x{name}" for name, count in value.items() if count) or "none"
    return value


def main():
    parser = argparse.ArgumentParser(description="Power of both levels at each load, as a CSV table")
    parser.add_argument("runs", type=Path, help="folder of the power runs LEVEL-LOAD")
    parser.add_argument("--part-odb", type=Path, required=True, help="the partition's handed-off database")
    parser.add_argument("--top-odb", type=Path, required=True, help="the top's handed-off database")
    parser.add_argument("--out", type=Path, required=True, help="CSV file to write")
    args = parser.parse_args()

    # Read the six runs
    try:
        handed_off = {"part": sha256(args.part_odb), "top": sha256(args.top_odb)}
        rows = {}
        for level in power_ratios.LEVELS:
            for load in power_ratios.LOADS:
                rows[level, load] = read_run(args.runs / f"{level}-{load}", level, load, handed_off[level])
        table = [rows[level, load] for level in power_ratios.LEVELS for load in power_ratios.LOADS]
        table += [block_row(rows["top", load], rows["part", load]) for load in power_ratios.LOADS]
    except Failure as failure:
        print(f"FAIL {failure.kind}: {failure}")
        return 1

    # Write the table
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=HEADER)
        writer.writeheader()
        for row in table:
            writer.writerow({key: cell(key, value) for key, value in row.items()})
    for row in table:
        say(f"power {row['level']:<19} {row['load']:<8} {row['cells_mw']:8.3f} mW cells {row['rams_mw']:8.3f} mW RAMs "
            f"{row['total_mw']:8.3f} mW in all, {row['workload']}")
    for row in table[:-len(power_ratios.LOADS)]:
        if row["database_handed_off"] != "yes":
            say(f"WARNING {row['level']} at {row['load']} load was measured on {row['database']}, "
                "not on the handed-off database")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
