#!/usr/bin/env python3
# Reset structure check
import json
import os
import re
import subprocess
import sys
import tempfile

ASYNC_TYPES = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
PLAIN_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def fail(message):
    print(f"reset check: FAIL {message}")
    sys.exit(1)


def module_of(path):
    with open(path) as source:
        match = re.search(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE)
    return match.group(1) if match else os.path.basename(path)


def yosys(script):
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read the design:\n{result.stderr[-2000:]}")


def load(files, top, sync_module):
    work = tempfile.mkdtemp(prefix="reset_check_")
    netlist = os.path.join(work, "sync.json")
    listing = os.path.join(work, "async.txt")
    stub = os.path.join(work, "cells.sv")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule\n")
    sources = f"{stub} {' '.join(files)}"

    # List the processes with a second event, which is how an asynchronous reset is written
    with open(listing, "w") as handle:
        for path in files:
            with open(path) as source:
                for number, line in enumerate(source, 1):
                    if re.search(r"always_ff\s*@\s*\([^)]*\bor\b", line) or re.search(r"always\s*@\s*\([^)]*edge[^)]*,", line):
                        handle.write(f"{module_of(path)}/{os.path.basename(path)}:{number}\n")

    # Elaborate the synchroniser alone for the walk
    yosys(f"read_slang {sources} --top {sync_module}; hierarchy -top {sync_module}; proc; opt_clean; "
          f"write_json {netlist}")
    if not os.path.exists(netlist) or not os.path.exists(listing):
        fail("yosys wrote no result")
    with open(listing) as handle:
        asynchronous = [line.strip() for line in handle if "/" in line]
    with open(netlist) as handle:
        return asynchronous, json.load(handle)["modules"]


def drivers(module):
    by_bit = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"][port]:
                by_bit[bit] = (name, cell)
    return by_bit


def main():
    if len(sys.argv) < 4:
        fail("usage: reset_check.py TOP SYNC_MODULE FILE...")
    top, sync_module, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    asynchronous, modules = load(files, top, sync_module)
    synchronisers = [name for name in modules if name.split("$")[0] == sync_module]
    if not synchronisers:
        fail(f"module {sync_module} not found")

    # Find every flop with an asynchronous reset
    print(f"reset check: {len(asynchronous)} processes with an asynchronous event in {len(files)} files")
    for entry in asynchronous:
        if entry.split("/")[0].split("$")[0] != sync_module:
            fail(f"{entry} has an asynchronous reset outside {sync_module}")

    # Walk from each synchroniser's output back to its asynchronous stage
    for name in synchronisers:
        check_synchroniser(name, modules[name])
    print("reset check: PASS")


def check_synchroniser(name, module):
    driver_of = drivers(module)
    if "rst_n" not in module["ports"]:
        fail(f"{name} has no rst_n output")
    frontier = [(bit, 0) for bit in module["ports"]["rst_n"]["bits"]]
    seen = set()
    reached = False
    while frontier:
        bit, stages = frontier.pop()
        if bit in seen or not isinstance(bit, int) or bit not in driver_of:
            continue
        seen.add(bit)
        if stages > 8:
            fail(f"{name}.rst_n passes more than 8 plain stages without reaching an asynchronous one")
        cell_name, cell = driver_of[bit]
        if cell["type"] in ASYNC_TYPES:
            if stages < 2:
                fail(f"{name}.rst_n reaches asynchronous flop {cell_name} after {stages} plain stages")
            reached = True
            continue
        if cell["type"] in PLAIN_TYPES:
            frontier.extend((next_bit, stages + 1) for next_bit in cell["connections"]["D"])
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                frontier.extend((next_bit, stages) for next_bit in cell["connections"][port])
    if not reached:
        fail(f"{name}.rst_n does not come from an asynchronously cleared stage")
    print(f"reset check: {name.split('$')[-1]} asserts and releases through two plain stages")


main()
