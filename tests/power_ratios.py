#!/usr/bin/env python3
# Power ratios of the idle and partial loads

import argparse
import json
import re
import sys
from pathlib import Path

LOADS = ("full", "idle", "partial")
LEVELS = ("part", "top")
RUN_OF_LOAD = {"full": "test=workload", "idle": "test=idle", "partial": "test=partial"}
CTRL_OF_LOAD = {"full": "enable 1 load 4", "idle": "enable 1 load 0", "partial": "enable 1 load 1"}
RAM_MW = {"fakeram7_64x256": 2.0, "fakeram_256x64": 1.5}
MACROS = set(RAM_MW) | {"brt_part"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
THROUGH_BUS = "u_wdb"
THROUGH_BUS_PORTS = ("wdb_in", "wdb_out")
CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\?[^\s()]+)?\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
PARTITIONS = 4
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.40
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r"^set ([{\"]?)::so::activity\((.+)\)[}\"]? \{(\S+) (\S+)\}$")


class Failure(Exception):
    def __init__(self, kind, text):
        super().__init__(text)
        self.kind = kind


def say(text):
    print(f"power: {text}", flush=True)


def need(path):
    if not path.is_file():
        raise Failure("missing", f"no file {path}")
    return path


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# Check that the run is the load's bench run, counted over a window
def check_report(folder, load):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
    except (ValueError, KeyError, TypeError):
        raise Failure("unparsed", f"{path} holds no power check")
    if power.get("status") != "pass":
        missed = [f"{item['name']}: {item['text']}" for item in power.get("items", []) if item.get("status") != "pass"]
        raise Failure("run", f"the power check of {folder} did not pass ({'; '.join(missed) or power.get('status')})")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    if f"on the run {RUN_OF_LOAD[load]}," not in total:
        raise Failure("run", f"{folder} is not the {RUN_OF_LOAD[load]} run: {total or 'no total'}")
    window = next((re.search(r"counted from (\S+) to (\S+) ns", note) for note in power.get("notes", [])
                   if "counted from" in note), None)
    if not window:
        raise Failure("run", f"{folder} counts the whole run, not a window")
    return float(window[1]), float(window[2])


# Check that the bench holds the load's setting over the window
def check_window(folder, load, start, end):
    log = need(folder / "activity" / "run.log")
    writes = [(int(cycle), setting) for cycle, setting in
              re.findall(r"^\[(\d+)\] CTRL (enable \d load \d)$", log.read_text(), re.M)]
    before = [setting for cycle, setting in writes if cycle < start]
    if not before or before[-1] != CTRL_OF_LOAD[load]:
        raise Failure("run", f"{folder}: CTRL is not '{CTRL_OF_LOAD[load]}' when the window opens at {start:g} ns")
    inside = [cycle for cycle, _ in writes if start <= cycle <= end]
    if inside:
        raise Failure("run", f"{folder}: CTRL is written at cycle {inside[0]}, inside the window {start:g} to {end:g} ns")


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise Failure("unparsed", f"{path} does not begin with the header {' '.join(INSTANCE_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(INSTANCE_HEADER):
                raise ValueError
            rows.append((plain(fields[0]), fields[1], float(fields[5])))
        except ValueError:
            raise Failure("unparsed", f"{path} line {number}: {line[:80]}")
    if not rows:
        raise Failure("unparsed", f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure("unparsed", f"{path} line {number}: {line[:80]}")
        rates[match[2].replace("\\", "")] = float(match[3])
    if not rates:
        raise Failure("unparsed", f"{path} sets no activity")
    return rates


# Find the through-bus's cells in the top's netlist
# They are the stage registers and every buffer or inverter on a net from
# a wdb_in port or a stage register, whatever the flow named them: port
# buffers, repeaters and hold buffers.
def read_through_bus(folder):
    path = need(folder / "layout" / "final.v")
    cells = {}
    for master, name, pins in CELL_LINE.findall(path.read_text()):
        cells[plain(name.lstrip("\\"))] = (master, {pin: plain((net or "").lstrip("\\")) for pin, net in PIN.findall(pins)})
    if not cells:
        raise Failure("unparsed", f"{path} holds no cell")
    members = {name for name in cells if name.startswith(THROUGH_BUS)}
    if not members:
        raise Failure("unparsed", f"{path}: no through-bus register named {THROUGH_BUS}*")
    nets = set()
    for name in members:
        nets.update(net for pin, net in cells[name][1].items() if pin in ("Q", "QN"))
    for master, pins in cells.values():
        nets.update(net for net in pins.values() if net.startswith(THROUGH_BUS_PORTS[0]))
    grown = True
    while grown:
        grown = False
        for name, (master, pins) in cells.items():
            if name in members or not PASS_THROUGH.match(master):
                continue
            if pins.get("A") in nets:
                members.add(name)
                nets.add(pins.get("Y"))
                grown = True
    say(f"{len(members)} cells on the through-bus in {path}")
    return members


# Sum one run's power by kind and find its enabled RAMs
# A RAM counts as enabled when its clock pin toggles at all in the window.
# Its clock is gated by access, so one read or write makes it count in full.
def measure(folder, level, load):
    say(f"reading {folder}")
    start, end = check_report(folder, load)
    check_window(folder, load, start, end)
    rows = read_instances(folder)
    rates = read_activity(folder)
    through_cells = read_through_bus(folder) if level == "top" else set()
    standard = through_bus = 0.0
    rams = {cell: 0 for cell in RAM_MW}
    ram_count = {cell: 0 for cell in RAM_MW}
    unknown = sorted({cell for _, cell, _ in rows if cell not in MACROS and not STANDARD_CELL.search(cell)})
    if unknown:
        raise Failure("unparsed", f"{folder}: cells of no known kind: {', '.join(unknown[:5])}")
    for name, cell, watts in rows:
        if cell in RAM_MW:
            ram_count[cell] += 1
            clock = f"{name}.clk"
            if clock not in rates:
                raise Failure("unparsed", f"{folder}: no activity for {clock}")
            rams[cell] += rates[clock] > 0
        elif cell in MACROS:
            continue
        elif name in through_cells:
            through_bus += watts
        else:
            standard += watts
    if level == "top" and through_bus == 0:
        raise Failure("unparsed", f"{folder}: no through-bus instance named {THROUGH_BUS}*")
    enabled = ", ".join(f"{rams[cell]} of {ram_count[cell]} {cell}" for cell in RAM_MW if ram_count[cell])
    say(f"{level} {load}: {1e3 * standard:.3f} mW in standard cells, {1e3 * through_bus:.3f} mW in the through-bus, "
        f"{enabled or 'no RAM'} enabled, window {start:g} to {end:g} ns")
    return {"standard": standard, "through_bus": through_bus, "rams": rams}


# Combine four partitions and the top's own cells
def combine(part, top):
    standard = 1e3 * (top["standard"] + PARTITIONS * part["standard"])
    rams = {cell: top["rams"][cell] + PARTITIONS * part["rams"][cell] for cell in RAM_MW}
    total = standard + sum(RAM_MW[cell] * count for cell, count in rams.items())
    return standard, rams, total


def judge(name, value, limit, failures, kind):
    verdict = "PASS" if value <= limit else "FAIL"
    print(f"RATIO {name:<34} {100 * value:6.1f}%   limit {100 * limit:.0f}%   {verdict}", flush=True)
    if verdict == "FAIL":
        failures.append((kind, f"{name} is {100 * value:.1f}% of full load, above {100 * limit:.0f}%"))


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power against full load")
    parser.add_argument("runs", type=Path, help="folder of the runs LEVEL-LOAD of signoff/brt_*_power.toml")
    runs = parser.parse_args().runs

    # Read the six runs
    measured = {}
    failures = []
    for level in LEVELS:
        for load in LOADS:
            try:
                measured[level, load] = measure(runs / f"{level}-{load}", level, load)
            except Failure as failure:
                failures.append((failure.kind, str(failure)))
    if failures:
        for kind, text in failures:
            print(f"FAIL {kind}: {text}")
        print("RESULT power ratios FAIL: not every run could be read, so no ratio is computed")
        return 1

    # Tabulate each load
    combined = {load: combine(measured["part", load], measured["top", load]) for load in LOADS}
    print(f"{'load':<8} {'cells mW':>9} {'64x256 on':>10} {'256x64 on':>10} {'total mW':>9}")
    for load, (standard, rams, total) in combined.items():
        print(f"{load:<8} {standard:9.3f} {rams['fakeram7_64x256']:10d} {rams['fakeram_256x64']:10d} {total:9.3f}")

    # Judge the ratios
    full_standard, _, full_total = combined["full"]
    if full_standard <= 0 or full_total <= 0:
        print("FAIL run: full load draws no power")
        return 1
    judge("idle, standard cells", combined["idle"][0] / full_standard, IDLE_LIMIT, failures, "idle")
    judge("one channel a partition, cells", combined["partial"][0] / full_standard, PARTIAL_LIMIT, failures, "partial")
    judge("one channel a partition, total", combined["partial"][2] / full_total, PARTIAL_LIMIT, failures, "partial")
    idle_rams = sum(combined["idle"][1].values())
    print(f"RAMS  enabled while idle {idle_rams}, limit 0   {'PASS' if idle_rams == 0 else 'FAIL'}")
    if idle_rams:
        failures.append(("sram", f"{idle_rams} RAMs are enabled while idle"))

    for kind, text in failures:
        print(f"FAIL {kind}: {text}")
    print(f"RESULT power ratios {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
