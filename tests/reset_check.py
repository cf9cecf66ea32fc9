#!/usr/bin/env python3
# Reset structure check
import json
import os
import subprocess
import sys
import tempfile

ASYNC_TYPES = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
PLAIN_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def fail(message):
    print(f"reset check: FAIL {message}")
    sys.exit(1)


def load(files, top, sync_module):
    work = tempfile.mkdtemp(prefix="reset_check_")
    netlist = os.path.join(work, "sync.json")
    listing = os.path.join(work, "async.txt")
    stub = os.path.join(work, "cells.sv")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule\n")
    types = " ".join(f"t:{name}" for name in sorted(ASYNC_TYPES))
    script = (
        f"read_slang --keep-hierarchy {stub} {' '.join(files)} --top {top}; "
        f"hierarchy -top {top}; proc; opt_clean; "
        f"tee -q -o {listing} select -list {types}; "
        f"select -none; write_json -selected {netlist}; "
        f"select {sync_module} {sync_module}$*; write_json -selected {netlist}"
    )
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist) or not os.path.exists(listing):
        fail(f"yosys could not read the design:\n{result.stderr[-2000:]}")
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
    print(f"reset check: {len(asynchronous)} asynchronous flop cells in the design")
    for entry in asynchronous:
        if entry.split("/")[0] not in synchronisers:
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
        if (bit, stages) in seen or not isinstance(bit, int) or bit not in driver_of:
            continue
        seen.add((bit, stages))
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
