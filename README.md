# orihuela-brt: HBM3E background read-eye retrainer

The retrainer sits in the PHY of one HBM3E stack and keeps the read sampling
point of all 1,024 DQ centred against voltage and temperature drift while
traffic runs. It fills the memory controller's granted DFI slot parts with
reads of a reserved pattern row in leased banks, compares the PHY's
monitor-sampler data with the regenerated PRBS pattern, counts errors per DQ
at 16 probe offsets around each eye edge, and moves each DQ's main delay one
tap toward the eye's centre once two sweeps agree. It is built in ASAP7 for a
1.0 GHz PHY clock in two levels: `brt_top` (AHB-Lite port, sequencer, DQ
state memory, delay-code bus, write-data through-bus) with four hardened
copies of `brt_part` (four channels each, with one 64x256 error-count RAM per
channel).

![Routed top](runs/top_routed.png)

The routed top (run top-22): the top's own region in the west with the two
DQ state RAMs and through-bus stage 1 east of them, the four partitions as
blocks with 8.3 um channels between them, the through-bus on M6 across the
band over the partitions' RAM row, and the north strip that carries the
other long wires. The routed partition (run part-14) is in
`runs/part_routed.png`, and the placed partition in `runs/part_placed.png`.

## Status

Nothing is signed off. The top's figures below come from run top-22, built
at commit e6b40cd from a clean checkout (the partition of that checkout,
run part-22, at its views) and signed off by `signoff run --record`. The
partition's come from run part-21, the same partition through the repair
stage of commit 16da64e, signed off with `--record`. Run part-22 gave
every figure of run part-19 again (setup +9.6 ps, hold -19.8 ps), so the
top of run top-22 has not yet been placed against the partition of run
part-21. `make signoff` as one command has not run to its end: the stages
and checks were run one make target at a time in one clean checkout.
Where a row names an older run, the check was not repeated on these runs.

The partition's run is SIGNOFF OPEN (23 checks pass; open: routing, ir,
lvs, electrical). The top's run is SIGNOFF FAIL (20 checks pass; open: routing, drc,
lvs, slack, clocks, electrical, levels; failed: ir, whose 2.08% had no
pending row in that checkout and now has one; see below). Against run top-19,
run top-22 splits the through-bus at band height (stage 1 at 270 um from
the west edge, stage 2 in the channel west of partition 3), drives the
partitions' clock pins from a balanced tree, and puts both ends of the bus
at band height. The middle hop, which missed by 488.2 ps, no longer shows
among the worst paths. What leads now are the channels' copies of the
configuration and sequencer registers, whose last hop from the north strip
down a channel reaches the register with up to 530 ps of slew (see Open).

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | +0.2 ps (output `ctl_lease[90]`); TT +109.8 ps, FF +166.6 ps | `signoff run`, run part-21 |
| Hold, partition | 8 ps uncertainty, SS and FF | +29.3 ps at SS, +8.0 ps at FF (scan input); `ctl_cmd` +47.2 and +16.5 ps | `signoff run`, run part-21 |
| Slew and capacitance, partition | Liberty's 320 ps | 36 pins in channel 0 over at SS (41 at FF), worst 329 ps at SS and 337 ps at FF, all loads of one BUFx10 | `signoff run`, run part-21 |
| PHY clock, setup, top | 1.0 GHz | -279.9 ps at SS (TNS -3.83 ns, 69 endpoints) into the channels' configuration copies; `wdb_out` outputs -119.0 ps (71 endpoints, -2.43 ns); TT -90.7 ps, FF -17.9 ps | `signoff run`, run top-22 |
| Hold, top | 8 ps uncertainty | -47.8 ps at SS (216 endpoints, -4.80 ns), -49.9 ps at FF (285 endpoints, -7.88 ns), top region into the channels' configuration copies (`cfg_bursts_q`) | `signoff run`, run top-22 |
| Shift mode, top | 100 MHz | setup -42.2 ps at SS on one `win_addr` copy; hold as in `func` | `signoff run`, run top-22 |
| Flat timing, both levels | as above | `func`: setup -279.9 ps at SS (TNS -16.5 ns), across a boundary -177.7 ps (the top's `res_ready_q[3]` into partition 3), -36.8 ps at FF; hold -47.8 ps at SS and -49.9 ps at FF, into a partition -42.0 ps at SS (`ctl_cmd` to partition 1's command register); `shift`: setup -42.2 ps at SS, +206.1 ps at FF, hold as in `func` | `make check-flat-timing`, runs part-22 and top-22 |
| Clock, partition | | 230.6 ps from the clock pin to the registers' mean at SS, skew 95.4 ps (64.0 ps at FF) | `make check-clock-latency`, runs part-22 and top-22 |
| Clock, top | port registers within 50 ps of the mean, clock slew 60 ps at TT | top registers' mean 628.0 ps at SS (skew 213.8 ps), 406.2 ps at FF (163.8 ps); partitions' registers 614.9 to 637.8 ps at SS, their clock pins 384.3 to 407.2 ps; clock slew passes; through-bus stage 2's 512 port registers 83.4 ps after the mean (fails) | `signoff run` and `make check-clock-latency`, run top-22 |
| Slew and capacitance, top | Liberty's 320 ps | 1,097 pins over at SS, worst 949 ps at through-bus stage 1's data pins and up to 530 ps at the channels' copy registers; capacitance passes | `signoff run`, run top-22 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload` |
| Partition cells | at most 52,000 | 42,825 routed, taps, fill and decap aside | run part-21 |
| Top own cells | at most 24,000 | 27,720 routed, taps, fill and decap aside (over) | `make check-targets-top`, run top-22 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | partition 15.0% (run part-17), top 12.9% (3,589 of 27,720) | `make check-targets-part` and `-top`, run top-22 |
| Partition outline | 3:2, long side south, 54% routed, die at most 22,341 um2 | 183.06 x 122.04 um (22,341 um2, 1.50), 54.1% | `signoff run`, run part-19 |
| Top outline | about 7:1, channels at most 10 um, die at most 192,000 um2 | 1107.11 x 165.24 um (182,939 um2, 6.7:1), channels 8.32 um | `signoff run` and `make check-targets-top`, run top-19 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | no signal above M6 in the partition or above M7 at the top | `signoff run` and `make check-targets-top`, runs part-19 and top-19 |
| Static IR drop, partition share | 0.5% at full load | 0.77% on VDD and VSS at channel 1's RAM (over) | `signoff run`, run part-21 |
| Static IR drop, top share | 1.9% | 2.08% on VDD at through-bus stage 2 in the channel west of partition 3 (over); VSS passes | `signoff run`, run top-22 |
| Static IR drop, combined | 3% at 1.25 times full load | 2.88% at a partition's worst cell, 1.76% at the top's own cells (map in `runs/ir_top.png`) | `make check-ir`, runs part-17 and top-16 |
| Idle standard-cell power | at most 15% of full load | 23.5% (19.7 against 83.6 mW, the through-bus's 10,959 cells left out of both) | `make check-power-ratios`, runs part-17 and top-16 |
| One channel per partition | at most 40% of full load | 44.6% of standard-cell power, 40.7% of total power | `make check-power-ratios`, runs part-17 and top-16 |
| No SRAM enabled while idle | none | none | `make check-power-ratios`, runs part-17 and top-16 |
| Routing and LVS, partition | clean | 27 routing violations at the RAM pin edges of channels 0 and 2 (26 M4 shorts against the RAMs' supply shapes), 2 LVS shorts | `signoff run`, run part-21 |
| Routing and LVS, top | clean | 139 routing violations, 64 at the DQ state RAMs' pin edge and 75 at the partitions' west pins in the channels; 13 LVS shorts | `signoff run`, run top-22 |
| DRC | the kit's deck | partition: no marker in the windows the deck ran (run part-21); top: 25 markers in 378 of 1,887 windows, at the DQ state RAMs' pin edge, the partitions' west pins and 4 grid vias beside partition 3 | `signoff run`, runs part-21 and top-22 |
| Gate-level simulation | bench on both netlists | passes at both levels (synthesised and final) | `signoff run`, runs part-21 and top-22 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | pass at both levels | `signoff run`, runs part-21 and top-22 |

Own checks on the routed databases: the layout targets pass on the top of
run top-22 (`make check-targets-top`: 12.9% SLVT, channels 8.32 um, no
signal above M7), and the through-bus check fails there: 464 of its 2,048
nets run more than 10% of their length along the bus off M4 and M6, with
72.2% of the bus on M6 and 29.2 mm on M2 (`make check-bus-layers`). Flat
timing and the clock latency check ran on runs part-22 and top-22. The
scan-shift simulation, the four-state simulation, the power ratios, cells
by class and the combined IR drop were not run on these runs; their rows
above name the runs that last gave them. Runs, records and pending rows are in `runs/` and
`signoff/pending` (the through-bus split in `runs/top-split.rst`, the
partition's repair stage in `runs/part-eco-hold.rst`).

Open, in the order of the next pass:

- The channels' copies of the configuration and sequencer registers:
  setup -279.9 ps and hold -47.8 ps at SS. The last hop runs from a
  north-strip repeater down the channel with up to 530 ps of slew, worst
  in the channel that stage 2 now shares.
- Through-bus stage 2 is clocked 83.4 ps after the mean, which fails the
  port registers' bar and costs the output hop (-119.0 ps); stage 1's data
  pins see 949 ps of slew over 250 um of the top region's M2. About 10% of
  the bus's segments leave the band for the north strip's M2 on the global
  route, and the cause is not found.
- The top's IR drop at stage 2 (2.08% against 1.9%).
- The DQ state memory's own copy of the results' ready: with it the top's
  tree stage finds no timed register below `g_link[0]`'s gate (FLW-0940),
  cause not yet found.
- Top routing at the DQ state RAMs' pin edge and at the partitions' west
  pins (139 violations, 13 LVS shorts).
- Partition: 36 slew pins on one BUFx10 in channel 0, whose design repair
  at a 10% margin missed what the second route added (a 20% margin buffers
  it in the repair session, not yet routed), setup +0.2 ps, 27 router
  violations and 2 LVS shorts at the RAM pin edges, IR 0.77%.
- The top against the partition of run part-21, then power ratios (idle
  23.5%, partial 44.6% and 40.7% in runs part-17 and top-16), cells by
  class, flat timing and combined IR on the new runs.
- `make signoff` as one run from a clean checkout, then the hand-off views
  and the release from it.

RTL freeze. The RTL was frozen at commit 0244797. Since then the top has
changed for layout only: each partition's link and configuration registers
have their own clock gate (commit 981a2b1), since synthesis had merged the
four copies into one, and the bench passed on it. CI runs coverage
from the freeze on.

## Using the repository

You need the `signoff` command installed on the machine (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus, KLayout and Python 3. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff lock`, function, mutants and coverage at both levels, the reset structure check, the partition through global placement with the floorplan and scan check, early sign-off of both levels |
| `make part-place`, `part-cts`, `part-route`, `part-final` | The partition through each stage under `build/part` |
| `make part-eco` | Repair of the tree database on the routed partition's extracted wires, then the route and finishing stages again, under `build/part-eco`; the partition that the top and sign-off take |
| `make top-eco` | Hold repair of the top's tree database on its routed extraction, then the route and final stages again, under `build/top-eco`; outside the default chain |
| `make part-views` | The partition's LEF and timing views from the repaired, routed partition in `build/handoff/brt_part`, which the top is placed, timed, signed off and handed off with |
| `make top-place`, `top-cts`, `top-route`, `top-final` | The top through each stage under `build/top` |
| `make top-grt-timing` | The top's tree database on a global route of its own with the always-on gates open, with each through-bus hop taken apart by layer; judges a layout before detailed routing |
| `make signoff` | Both levels to GDS, `signoff run` at each level, then the project's checks; hours |
| `make handoff` | The views for chip integration in `build/handoff` |
| `make check-flat-timing` | Flat timing of both levels' final netlists with each copy's parasitics, in both modes at the slow and fast corners, from the `signoff run` folders |
| `make power-runs`, `make check-power-ratios` | `signoff`'s power check under the full, idle and partial loads at both levels, then the idle and partial ratios |
| `make check-ir` | The combined IR drop of both levels at 1.25 times full load, with the map |
| `make check-clock-latency` | Each clock's insertion delay and skew at the top's registers, each partition's and flat, in both modes at the slow and fast corners |
| `make check-bus-layers` | The through-bus's length by layer, failing where a net runs off M4 and M6 |
| `make report-classes` | Cells and power by class and unit at both levels, from the power runs |
| `make check-analysis-selftest` | The analysis checks on the bad inputs in `tests/cases/analysis_*` |
| `make check-xprop`, `check-scan-part`, `check-scan-top`, `check-targets-part`, `check-targets-top` | The project's own checks; `check-xprop-selftest`, `check-scan-selftest` and `check-targets-selftest` run their bad inputs |
| `make model` | The lease protocol models (Murphi), outside CI |
| `signoff run signoff/brt_top.toml` | Sign-off of a level (also `signoff/brt_part.toml`) |

`build` may be a link to a folder of your choice; the make targets create a
plain folder when it is missing.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, RAM models in `rtl/models/` |
| `tb/` | The top-level testbench and its reference model |
| `model/` | Murphi models of the bank lease protocol |
| `flow/` | Constraints by mode, and the flow scripts of both levels |
| `designs/`, `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, verification, lease model, integration notes |
| `tests/` | CI script and the project's own checks, with their bad inputs in `tests/cases/` |
| `runs/` | Run table and records |
