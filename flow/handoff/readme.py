#!/usr/bin/env python3
# Notes for the hand-off folder

import argparse
import sys
import textwrap

TEXT = """\
Retrainer hand-off views
========================

This folder holds the views of brt_top, the HBM3E PHY's background per-bit
read-eye retrainer, built on ASAP7. The top contains four placed copies of
the hardened partition brt_part. You place brt_top as one hard macro with
the views in brt_top/. The views in brt_part/ are the ones the top was
built and signed off against, and you need them only to time the top's
netlist at the gate level. This README was written by make handoff
(flow/handoff/readme.py) and is replaced on every run.

Files
-----

  File                          Content
  brt_top/brt_top.gds           layout, with the four partitions merged
  brt_top/brt_top.lef           abstract, obstructions as drawn (no bloat)
  brt_top/brt_top_CORNER.lib    timing view in func mode
  brt_top/brt_top.v             final netlist (brt_part as a black box)
  brt_top/brt_top.spef          extracted parasitics of the top's own nets
  brt_part/brt_part.gds         layout of the partition
  brt_part/brt_part.lef         abstract that the top was built against
  brt_part/brt_part_CORNER.lib  timing view in func mode
  brt_part/brt_part.v           final netlist
  brt_part/brt_part.spef        extracted parasitics
  sdc/brt_LEVEL_MODE.sdc        constraints as written by the timer
  power.csv                     power at full, idle and partial load
  ir_brt_top.png                full-load IR drop map of the top
  ir_brt_part.png               full-load IR drop map of the partition
  SHA256SUMS                    checksums of the files in this folder
  logs/                         session logs, not part of the views

CORNER is slow, typical or fast, which are the ASAP7 SS, TT and FF
libraries. LEVEL is part or top, and MODE is func or shift.

Timing views
------------

Each timing view was written by write_timing_model in a session of its own,
because with several corners loaded the fast view takes the slow corner's
clock-to-output delays. The views hold no input drivers and no clock
source latency, so you must add your own drivers and clock insertion
delay. The always-on clock gates were opened while the views were
written, because the timer passes no clock through a gate whose enable is
tied, and the registers behind them would otherwise have no arcs. In shift
mode the SDC holds the test enable (SE) of every clock gate at 1, which
stops the clock in the same way, so the shift views and the shift SDC were
written with those enables opened as well. If you time a netlist in shift
mode with OpenSTA and the ASAP7 libraries, no register behind a clock gate
is timed unless you do the same.

The top's views were written with the partition views of brt_part/ for
the same corner and mode.

Shift mode
----------

A shift view is handed off only where it differs from the func view of
the same corner, and it is then named with the suffix _shift (for example
brt_top_slow_shift.lib).

{shift}

Parasitics and corners
----------------------

ASAP7 has one extraction rule set, so each level has exactly one SPEF and
there are no corner-specific parasitics. Read the same SPEF at every
corner. The corners then differ in cell delay alone, which is also how the
block is timed in sign-off. Note that brt_top.spef holds the top's own
nets only, and you read brt_part.spef for each of the four instances when
you time the flat netlist.

Constraints
-----------

The SDC files were written by write_sdc from the project's constraints,
read in each mode on the final database with its parasitics and the built
clock tree. The port budgets therefore come out as numbers, and each is
referenced (-reference_pin) to the clock pin of the register nearest the
mean clock arrival. You must time with propagated clocks, and the
reference pins exist only in the handed-off netlist of the same level.

Power
-----

power.csv lists one row for each level and load, taken from the power
runs' report.json in the folder named in the column run.

  Column               Meaning
  cells_mw             standard cells, including the top's through-bus
  rams_mw              RAM macros
  rams_enabled         RAMs whose clock toggles in the window
  window_ns            stretch of the bench run that was counted
  database             final database the run measured
  database_handed_off  yes if that database is the one handed off here

The brt_top rows hold the top's own cells and RAMs, and the rows
brt_top+4xbrt_part add four partitions to them. The RAM figure includes the
fixed power that the sign-off settings give each RAM on top of its
Liberty power, so it does not fall to zero while the RAMs are idle.

Sources
-------

{sources}
"""


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off README to standard output")
    parser.add_argument("--part-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--part-views", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--ir-maps", required=True)
    parser.add_argument("--shift-kept", default="")
    parser.add_argument("--shift-same", default="")
    args = parser.parse_args()

    kept = args.shift_kept.split()
    same = args.shift_same.split()
    lines = []
    if kept:
        lines.append("These shift views differ from the func views and are handed off: " + ", ".join(kept) + ".")
    if same:
        lines.append("These equal the func views and are left out, so you use the func view in shift mode: "
                     + ", ".join(same) + ".")
    if not lines:
        print("readme: no shift view was compared", file=sys.stderr)
        return 1
    sources = [
        f"  partition        {args.part_results}",
        f"  top              {args.top_results}",
        f"  partition views  {args.part_views}",
        f"  power runs       {args.power}",
        f"  IR maps          {args.ir_maps}",
    ]
    shift = "\n\n".join(textwrap.fill(line, 76) for line in lines)
    print(TEXT.replace("{shift}", shift).replace("{sources}", "\n".join(sources)), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
