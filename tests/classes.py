#!/usr/bin/env python3
# Cells and power by class and by unit

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import INSTANCE_HEADER, PASS_THROUGH, RAM_MW, STANDARD_CELL, Failure, need  # noqa: E402

LEVELS = ("part", "top")
LOADS = ("full", "idle", "partial")
PARTITION = "brt_part"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
BUFFER = re.compile(r"^BUF")

# Names of the tools
SYNTHESISED = re.compile(r"^_\d+_$|\$_")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|_port_buffer\d*$")
REPEATER = re.compile(r"_repeater_\d+")
CLOCK_TREE = re.compile(r"(^|[./])(clkbuf_|clkload\d|delaybuf_|clock_delay_|partition_trunk_|partition_branch_|stage2_trunk_)")
REPAIR = re.compile(r"^(wire|load_slew|rebuffer|split|max_length|place)\d*$")
# The partition's repair stage names its delay buffers on the command
# inputs' short branches itself
HOLD = re.compile(r"^(hold|command_delay_)\d+$")
CLONE = re.compile(r"^clone\d+$")
RTL_INSTANCE = re.compile(r"^(u_\w+|g_\w+\[\d+\])")

# Through-bus ends
STAGE1 = re.compile(r"^u_wdb\.stage1\[\d+\]")
STAGE2 = re.compile(r"^u_wdb\.wdb_out\[\d+\]")
BUS_OUTPUTS = ("Q", "QN")

CLASSES = ("through-bus", "logic, combinational", "logic, sequential", "port buffers", "repeaters",
           "clock tree", "repair buffers", "hold buffers", "tie cells", "gate clones")
UNMATCHED = "unmatched"
APART = ("RAM macros", "partitions")
ASIDE = "taps, fill, decap"
STRIPS = "strips"
REST = "rest"

PORT_DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[\w\[\]:']+)?\s*\)\s*(?:,|$)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$")
NET = re.compile(r"^(\\\S+|[\w\[\]:]+)$")


def say(text):
    print(f"classes: {text}", flush=True)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def leaf(name):
    return re.split(r"[./]", name)[-1]


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# Read a flat netlist's cells, pin nets and port bits
# A statement that is no header, declaration, plain assign or cell stops
# the run.
def read_netlist(path):
    say(f"reading {path}")
    text = need(path).read_text()
    cells = {}
    ports = set()
    aliases = {}
    modules = []
    offset = 0
    for statement in text.split(";"):
        start = offset + len(statement) - len(statement.lstrip())
        offset += len(statement) + 1
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body or body.startswith("wire "):
            continue
        if body.startswith("module "):
            modules.append(body.split()[1].split("(")[0])
            continue
        declared = PORT_DECLARATION.match(body)
        if declared:
            names = [unescape(name.strip()) for name in declared[4].split(",")]
            for name in names:
                if declared[2] is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(declared[2]), int(declared[3])))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            continue
        assigned = ASSIGN.match(body)
        if assigned:
            aliases[unescape(assigned[2])] = unescape(assigned[1])
            continue
        cell = INSTANCE.match(body)
        if not cell:
            raise Failure("unparsed", f"{path} line {line_of(text, start)}: {body[:80]}")
        pins = {}
        position = 0
        while cell[3][position:].strip():
            connection = CONNECTION.match(cell[3], position)
            if not connection:
                raise Failure("unparsed", f"{path} line {line_of(text, start)}: pins of {cell[2]}")
            pins[connection[1]] = unescape(connection[2]) if connection[2] and NET.match(connection[2]) else None
            position = connection.end()
        name = unescape(cell[2])
        if name in cells:
            raise Failure("unparsed", f"{path}: two cells named {name}")
        cells[name] = (cell[1], pins)
    if len(modules) != 1:
        raise Failure("unparsed", f"{path} holds {len(modules)} modules, not one flat module")
    if not cells:
        raise Failure("unparsed", f"{path} holds no cell")

    # Merge the nets joined by an assign
    for _, pins in cells.values():
        for pin, net in pins.items():
            while net in aliases:
                net = aliases[net]
            pins[pin] = net
    say(f"{modules[0]}: {len(cells)} cells, {len(ports)} port bits, {len(aliases)} assigns")
    return cells, ports


# Find the through-bus's cells by connectivity
# A port of the walk in the through-bus layer check, which runs in
# OpenROAD on a database. The ratio check's walk also takes every u_wdb
# cell and the wdb_in port buffers, so neither can be imported here. From
# each stage-1 flop the walk passes buffers and inverters and keeps the
# branches that reach the D pin of a second-stage flop.
def trace_through_bus(cells):
    loads = defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))

    def follow(net, visited):
        if net is None or net in visited:
            return [], []
        visited.add(net)
        ends, members = [], []
        for name, pin in loads[net]:
            master, pins = cells[name]
            if pin == "D" and SEQUENTIAL.match(master) and STAGE2.match(name):
                ends.append(name)
            elif pin == "A" and PASS_THROUGH.match(master):
                more_ends, more_members = follow(pins.get("Y"), visited)
                if more_ends:
                    ends += more_ends
                    members += [name] + more_members
        return ends, members

    starts = [name for name, (master, _) in cells.items() if SEQUENTIAL.match(master) and STAGE1.match(name)]
    members = set()
    taken = set()
    chains = 0
    for start in starts:
        visited = set()
        ends = []
        for pin in BUS_OUTPUTS:
            more_ends, more_members = follow(cells[start][1].get(pin), visited)
            ends += more_ends
            members.update(more_members)
        if len(ends) == 1 and ends[0] not in taken:
            chains += 1
        taken.update(ends)
        if ends:
            members.add(start)
            members.update(ends)
    say(f"through-bus: {len(starts)} stage-1 flops, {chains} chains to a second-stage flop of their own, "
        f"{len(members)} cells from u_wdb.stage1 to u_wdb.wdb_out")
    if not chains:
        raise Failure("through-bus", "no chain from u_wdb.stage1 to u_wdb.wdb_out in the top's netlist")
    return members


def master_kind(master):
    if master in RAM_MW:
        return "RAM macros"
    if master == PARTITION:
        return "partitions"
    if not STANDARD_CELL.search(master):
        return None
    return ASIDE if PHYSICAL.match(master) else "standard"


# Return every name class that a standard cell matches
# The scan stitch names its buffers after their port (scan_in_0_buffer).
# A buffer named by none of the flow's patterns that drives or is driven
# by a port net is one of the top's strip buffers too.
def name_classes(name, master, pins, ports, scan_buffers):
    last = leaf(name)
    matched = []
    if SYNTHESISED.search(last) and not (CLOCK_GATE.match(master) or TIE.match(master)):
        matched.append("logic, sequential" if SEQUENTIAL.match(master) else "logic, combinational")
    if PORT_BUFFER.search(last) or last in scan_buffers:
        matched.append("port buffers")
    if REPEATER.search(name):
        matched.append("repeaters")
    if CLOCK_TREE.search(name) or CLOCK_GATE.match(master):
        matched.append("clock tree")
    if REPAIR.match(last):
        matched.append("repair buffers")
    if HOLD.match(last):
        matched.append("hold buffers")
    if TIE.match(master):
        matched.append("tie cells")
    if CLONE.match(last):
        matched.append("gate clones")
    if not matched and BUFFER.match(master) and any(pins.get(pin) in ports for pin in ("A", "Y")):
        matched.append("port buffers")
    return matched


# Return the unit of a name: its kept modules down to two levels, else its
# first flattened level, if that is named as the RTL names its instances
# and generate blocks. A name of the flow may carry a unit after a prefix
# (clkbuf_1_0__f_u_dqstate.state_clock).
def hierarchy(name):
    kept = name.split("/")
    flat = name.split(".")
    if len(kept) > 1:
        unit = "/".join(kept[:min(len(kept) - 1, 2)])
    elif len(flat) > 1:
        unit = flat[0]
    else:
        return None
    return unit if RTL_INSTANCE.match(unit) else None


def find_unit(name, patterns):
    for unit, pattern in patterns:
        if pattern.search(name):
            return unit
    return REST


# Sort every cell of a level into a class and a unit
def classify(level, cells, ports):
    classes = {}
    unknown = sorted({master for master, _ in cells.values() if master_kind(master) is None})
    if unknown:
        raise Failure("unknown", f"{level}: cells of no known kind: {', '.join(unknown[:5])}")
    through_bus = trace_through_bus(cells) if level == "top" else set()
    scan_buffers = {re.sub(r"\[(\d+)\]", r"_\1", port) + "_buffer" for port in ports}
    taken = defaultdict(int)
    unmatched, overlaps = [], []
    for name, (master, pins) in cells.items():
        kind = master_kind(master)
        if kind != "standard":
            classes[name] = kind
            continue
        matched = name_classes(name, master, pins, ports, scan_buffers)
        if name in through_bus:
            classes[name] = "through-bus"
            taken[matched[0] if len(matched) == 1 else UNMATCHED] += 1
            continue
        if len(matched) > 1:
            overlaps.append(f"{name} ({master}): {', '.join(matched)}")
        if not matched:
            unmatched.append(f"{name} ({master})")
        classes[name] = matched[0] if len(matched) == 1 else UNMATCHED
    if through_bus:
        say(f"through-bus takes {', '.join(f'{count} {kind}' for kind, count in sorted(taken.items()))}")

    # Read the units from the names
    # At the top the port buffers and the repeaters outside the through-bus
    # make the unit of the strips, and the whole through-bus counts in
    # u_wdb, whose registers it joins.
    known = {hierarchy(name) for name in classes} - {None}
    patterns = [(unit, re.compile(rf"(^|_){re.escape(unit)}[./]")) for unit in sorted(known, key=len, reverse=True)]
    units = {}
    for name, kind in classes.items():
        if kind == "through-bus":
            units[name] = "u_wdb"
        elif level == "top" and kind in ("port buffers", "repeaters"):
            units[name] = STRIPS
        else:
            units[name] = find_unit(name, patterns)
    say(f"{level}: {len(known)} units, {len(unmatched)} cells unmatched, {len(overlaps)} in several classes")

    failures = []
    if unmatched:
        failures.append(Failure("unmatched", f"{level}: {len(unmatched)} cells match no class rule: "
                                + "; ".join(unmatched[:5])))
    if overlaps:
        failures.append(Failure("overlap", f"{level}: {len(overlaps)} cells match several class rules: "
                                + "; ".join(overlaps[:5])))
    return classes, units, failures


def read_table(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise Failure("unparsed", f"{path} does not begin with the header {' '.join(INSTANCE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(INSTANCE_HEADER) or not fields[0] or not fields[1]:
                raise ValueError
            watts = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in watts):
                raise ValueError
        except ValueError:
            raise Failure("unparsed", f"{path} line {number}: {line[:80]}")
        if fields[0] in rows:
            raise Failure("unparsed", f"{path} line {number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], watts[3])
    if not rows:
        raise Failure("unparsed", f"{path} lists no instance")
    return rows


# Compare a power table with the netlist, name by name and cell by cell
# The netlist leaves out taps, fill and decap, so the table alone has them.
def compare(level, load, rows, cells):
    extra = [name for name, (cell, _) in rows.items() if name not in cells and not PHYSICAL.match(cell)]
    absent = [name for name in cells if name not in rows]
    differ = [f"{name} {cells[name][0]} in the netlist, {rows[name][0]} in the table"
              for name in rows if name in cells and rows[name][0] != cells[name][0]]
    unknown = sorted({cell for cell, _ in rows.values() if master_kind(cell) is None})
    failures = []
    if unknown:
        failures.append(Failure("unknown", f"{level} {load}: power table cells of no known kind: "
                                + ", ".join(unknown[:5])))
    for count, text, names in ((len(extra), "power table instances not in the netlist", extra),
                               (len(absent), "netlist cells not in the power table", absent),
                               (len(differ), "instances of another cell in the power table", differ)):
        if count:
            by_leaf = defaultdict(int)
            for name in names:
                by_leaf[re.sub(r"\d+", "N", leaf(name.split(" ")[0]))] += 1
            common = ", ".join(f"{pattern} {number}" for pattern, number in
                               sorted(by_leaf.items(), key=lambda item: -item[1])[:4])
            failures.append(Failure("mismatch", f"{level} {load}: {text}: {count} ({common}), first {names[0]}"))
    return failures


def share(value, full):
    return f"{100 * value / full:6.1f}%" if full > 0 else "      -"


# Print one table of cells and, if summed, power
def print_table(title, heading, counts, power, order):
    print(f"\n{title}")
    if power is None:
        print(f"  {heading:<32} {'cells':>7}")
        for key in order:
            print(f"  {key:<32} {counts[key]:7d}")
        return
    print(f"  {heading:<32} {'cells':>7} {'full mW':>9} {'idle mW':>9} {'part. mW':>9} {'idle':>7} {'partial':>7}")
    for key in order:
        figures = [1e3 * power[load].get(key, 0.0) for load in LOADS]
        print(f"  {key:<32} {counts[key]:7d} {figures[0]:9.3f} {figures[1]:9.3f} {figures[2]:9.3f} "
              f"{share(figures[1], figures[0])} {share(figures[2], figures[0])}")


# Count, sum and print one level
def report(level, netlist_path, power_folder):
    cells, ports = read_netlist(netlist_path)
    classes, units, failures = classify(level, cells, ports)
    tables = {}
    try:
        for load in LOADS:
            path = power_folder / f"{level}-{load}" / "power" / "instances.tsv"
            say(f"reading {path}")
            tables[load] = read_table(path)
            failures += compare(level, load, tables[load], cells)
    except Failure as failure:
        failures.append(failure)
    if any(failure.kind in ("missing", "unparsed", "mismatch", "unknown") for failure in failures):
        say(f"{level}: the power tables cannot be read against {netlist_path}, so no power is summed")
        tables = None

    # Sum by class and by unit
    class_counts, unit_counts = defaultdict(int), defaultdict(int)
    for name, kind in classes.items():
        class_counts[kind] += 1
        if kind not in APART:
            unit_counts[units[name]] += 1
    class_power = {load: defaultdict(float) for load in LOADS}
    unit_power = {load: defaultdict(float) for load in LOADS}
    aside = {load: 0.0 for load in LOADS}
    for load in LOADS if tables else ():
        for name, (cell, watts) in tables[load].items():
            if name not in classes:
                aside[load] += watts
                continue
            class_power[load][classes[name]] += watts
            if classes[name] not in APART:
                unit_power[load][units[name]] += watts
    aside_count = len([name for name, (cell, _) in tables["full"].items() if name not in classes]) if tables else 0

    # Total the standard cells
    standard = [kind for kind in CLASSES + (UNMATCHED,) if kind in class_counts]
    class_counts["standard cells"] = sum(class_counts[kind] for kind in standard)
    for load in LOADS:
        class_power[load]["standard cells"] = sum(class_power[load][kind] for kind in standard)
    unit_counts["standard cells"] = class_counts["standard cells"]
    for load in LOADS:
        unit_power[load]["standard cells"] = class_power[load]["standard cells"]

    print_table(f"{level}: cells{' and power' if tables else ''} by class ({netlist_path})", "class", class_counts,
                class_power if tables else None,
                standard + ["standard cells"] + [kind for kind in APART if kind in class_counts])
    if tables:
        print(f"  {ASIDE:<32} {aside_count:7d} {1e3 * aside['full']:9.3f} {1e3 * aside['idle']:9.3f} "
              f"{1e3 * aside['partial']:9.3f}   (power table only)")
        units_order = sorted((unit for unit in unit_counts if unit != "standard cells"),
                             key=lambda unit: (unit in (STRIPS, REST), -unit_power["full"].get(unit, 0.0), unit))
        print_table(f"{level}: standard-cell power by unit", "unit", unit_counts, unit_power,
                    units_order + ["standard cells"])
    print(flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cells and power of each level by class and by unit")
    parser.add_argument("--power", type=Path, default=Path("build/analysis/power"),
                        help="folder of the power runs LEVEL-LOAD")
    parser.add_argument("--part", type=Path, default=Path("build/part-eco/results/asap7/brt_part/base/6_final.v"),
                        help="the partition's final netlist")
    parser.add_argument("--top", type=Path, default=Path("build/top/results/asap7/brt_top/base/6_final.v"),
                        help="the top's final netlist")
    arguments = parser.parse_args()
    netlists = {"part": arguments.part, "top": arguments.top}

    # Report each level
    failures = []
    for level in LEVELS:
        try:
            failures += report(level, netlists[level], arguments.power)
        except Failure as failure:
            failures.append(failure)
    for failure in failures:
        print(f"FAIL {failure.kind}: {failure}")
    print(f"RESULT classes {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
