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

![Routed top](runs/top33_routed.png)

The routed top (run top-33): the top's own region in the west with the
two DQ state RAMs and through-bus stage 1 east of them, the four
partitions as blocks with 8.3 um channels between them, the through-bus on
M6 across the band over the partitions' RAM row, stage 2 in the east
strip, and the north strip that carries the other long wires. The routed
partition (run part-31, the flow's final routing picture) is in
`runs/part_routed.png`, and the placed partition in `runs/part_placed.png`.

## Status

The partition `brt_part` is signed off. Run part-33, the flow of commit
aa24771 rebuilt from synthesis on a new machine, gives SIGNOFF PASS with
every figure of runs part-31 and part-32 (`runs/part-33.rst`), now with
the metal spacing deck below: setup +6.0 ps at SS, hold +4.4 ps at FF, no
router marker, LVS and DRC pass, and no spacing marker on the whole die.
The partition's RTL has not changed since commit 8fc0c4b.

DRC at both levels runs two decks. `signoff run` takes the flow's deck
on sampled windows (50 of the partition's 247, 378 of the top's 1,887)
and adds the project's own `signoff/decks/metal_spacing.drc` on the
whole die. The flow's deck leaves out M1 to M3 spacing between any two
polygons that have an edge of 36 nm or less, which every wire has at its
ends, so the own deck measures each pair of facing M1 to M3 edges against
the kit's 18 nm floor, and the side and end gaps of M4 to M7. It takes
pin shapes (datatype 251) as metal, since a partition's pin joins the
top's wire to the partition's own wire. `make
check-drc-spacing-selftest` (in CI) holds it to a bad and a clean layout.

The top `brt_top` is not signed off. Run top-33 is the top of the
repaired RTL (the RTL of commit 8ba26ba, the flow of commit 21b3304)
against run part-32's views, built by `make top-eco` from synthesis:
first route, repair stage, second route and final stage, then `signoff
run signoff/brt_top.toml --record` (`runs/top-33.rst`, picture in
`runs/top33_routed.png`). It reads SIGNOFF FAIL, 22 passed; failed: clocks (a new miss, 4 port registers 50.045 ps from the mean against 50 ps) and levels (only because its pending row no longer had a miss under it, since the partition passes; the row is removed); open: routing, drc, lvs, slack, electrical. The rows below that name run top-33
come from that run, and each miss has its row in `signoff/pending`.

Run top-34 (`runs/top-34.rst`) is the same top built again from
synthesis on this machine against run part-33's views, by `make top-eco`
from a clean clone of commit aa24771; every stage gave run top-33's
figures. `signoff run signoff/brt_top.toml --record` with the metal
spacing deck reads SIGNOFF OPEN, 24 passed; open: routing, drc, lvs,
slack, clocks, electrical, each on its row, with run top-33's figures
(`runs/signoff.csv` unchanged), and the planted faults caught. On the
whole die the deck
reads 19 spacing markers, each at a router violation or at the grid's
vias: 4 M3.S.1 (a signal's via pad or wire 14 to 17 nm from the M3 pad
of a grid via stack, 3 at x 1098.2 um and 1 at x 715.0 um), 13 M4.S.2 and
1 M5.S.2 (via pads 2 nm apart at the partitions' west pins) and 1 M4.S.1
at the grid's vias at x 906.4 um.

The top's own project checks for combined IR drop, power ratios,
through-bus layers and the class report have not run on run top-33. Their rows below still name run top-24e (commit
f61a0a9), the last top taken through them, which does not carry the RTL
repairs of commits 8fc0c4b, 4074477 and 8ba26ba. The hand-off views
(`make handoff`) were last built from runs part-23 and top-24e.

Two scripts outside the flow stay in the tree: `flow/top/pin_repair.tcl`
ran at commit 51e8e6b on run top-31's route (it cleared 88 of 123 west
pin markers, `runs/top-west-pins.rst`), and `flow/part/reroute.tcl` ran
at commit 4c89931 on run part-30's route, which the partition's pin via
stage now mends.

No `signoff run --release` was made, because the top does not pass, and
no release is tagged.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup, partition | 1.0 GHz, 30 ps uncertainty | +6.0 ps at SS (`ctl_cmd` to the injector's `phy_cmd` registers), +118.2 ps at TT, +178.1 ps at FF; shift +6.56 ns | `signoff run`, runs part-31 and part-32 |
| Hold, partition | 8 ps uncertainty, SS and FF | +22.2 ps at SS, +12.1 ps at TT, +4.4 ps at FF | `signoff run`, runs part-31 and part-32 |
| Slew and capacitance, partition | Liberty's 320 ps | pass, worst 0.3145 ns at SS, 15.3 fF at FF (23.04 allowed) | `signoff run`, runs part-31 and part-32 |
| PHY clock, setup, top | 1.0 GHz | -187.0 ps at SS on the through-bus middle hop (118 endpoints, -7.53 ns), -50.9 ps at TT (11), +39.9 ps at FF | `signoff run`, run top-33 |
| Hold, top | 8 ps uncertainty | -34.7 ps at SS (65 endpoints), -24.4 ps at TT, -21.9 ps at FF, all on `wdb_in` into through-bus stage 1 | `signoff run`, run top-33 |
| Shift mode, top | 100 MHz | setup +79.9 ps at SS; hold as in `func` | `signoff run`, run top-33 |
| Flat timing, both levels | as above | `func`: setup -187.0 ps at SS (TNS -15.60 ns, the middle hop), +39.9 ps at FF; hold -43.9 ps at SS and -37.5 ps at FF on `wdb_in` into stage 1, down to -4.8 ps at FF on `mon_data` into partition 2; `shift`: setup +79.9 ps at SS | `make check-flat-timing`, runs part-32 and top-33 |
| Clock, partition | | 240.0 to 240.3 ps from the clock pin to the registers' mean at SS | `make check-clock-latency`, runs part-32 and top-33 |
| Clock, top | port registers within 50 ps of the mean, clock slew 60 ps at TT | top registers' mean 722.9 ps at SS (skew 164.9 ps), 449.1 ps at FF; partitions' clock pins 459.8 to 480.1 ps at SS; port registers up to 50.045 ps from the mean (4 of 1,033 over, fail); clock slew 40.3 ps | `signoff run` and `make check-clock-latency` (passes in both modes at SS and FF), run top-33 |
| Slew and capacitance, top | Liberty's 320 ps | 595 pins over at SS, worst 0.716 ns at stage 2's data pins; capacitance passes | `signoff run`, run top-33 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload`, `signoff run`, runs part-32 and top-33 |
| Partition cells | at most 52,000 | 44,158 placed by the command's count, 34,054 synthesised | `signoff run`, run part-32 |
| Top own cells | at most 24,000 synthesised | 16,126 synthesised, 33,647 placed | `signoff run`, run top-33 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | 14.3% in the partition, 14.9% at the top | `make check-targets-part` and `-top`, runs part-32 and top-33 |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um (22,341 um2, 1.50), 55.0% utilisation | `signoff run`, run part-32 |
| Top outline | about 7:1, channels at most 10 um | 1107.11 x 165.24 um (182,939 um2, 6.7:1), channels 8.32 um | `signoff run` and `make check-targets-top`, run top-33 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | no signal above M6 in the partition or above M7 at the top | `signoff run` and `make check-targets-*`, runs part-32 and top-33 |
| Static IR drop, partition share | 0.5% at full load | 0.372% on VDD, 0.370% on VSS | `signoff run`, runs part-31 and part-32 |
| Static IR drop, top share | 1.9% | 1.73% (pass) | `signoff run`, run top-33 |
| Static IR drop, combined | 3% at 1.25 times full load | 2.83% on VDD and 2.78% on VSS at a partition's worst cell, 2.17% at the top's own cells | `make check-ir`, runs part-23 and top-24e |
| Idle standard-cell power | at most 15% of full load | 24.4% (18.76 against 76.92 mW, the through-bus left out of both) | `make check-power-ratios`, runs part-23 and top-24e |
| One channel per partition | at most 40% of full load | 45.5% of standard-cell power, 41.1% of total power | `make check-power-ratios`, runs part-23 and top-24e |
| No SRAM enabled while idle | none | none | `make check-power-ratios`, runs part-23 and top-24e |
| Routing and LVS, partition | clean | clean: 0 router violations, opens and shorts; LVS passes (the RAM as a black box) | `signoff run`, runs part-31 and part-32 |
| Routing and LVS, top | clean | 132 routing markers, 128 at the partitions' west pins and 4 M3 spacing markers to VSS in the east strip; 10 LVS shorts at the west pins | `signoff run`, run top-33 |
| DRC | the kit's rules | flow's deck in sampled windows: partition passes; top: 3,183 markers in the windows drawn (3,122 M4.W.3 from x 1087.4 um, cause not yet read; 37 at the grid's vias at x 906.5 um; 24 at the west pins). Metal spacing deck on the whole die: partition none; top 19 (4 M3.S.1 by the grid's via stacks, 14 M4.S.2 and M5.S.2 at the west pins, 1 M4.S.1 at the grid's vias) | `signoff run`, runs part-33, top-33 and top-34 |
| Gate-level simulation | bench on both netlists | passes at both levels | `signoff run`, runs part-32 and top-33 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | top: 99.6% of lines, 99.5% of branches, 29 of 30 and 19 of 20 mutants; partition: 100%, 100%, 26 of 30 and 18 of 20 | `signoff run --only lock,design,bench,mutants,coverage`: top on the RTL of commit 8ba26ba and the bench of commit 0c6bcd2 (200,047 cycles), partition on the RTL of commit 8fc0c4b (unchanged since) with the bench of commit 4548a3b |
| Planted faults | each fault in `tests/faults` fails the bench | 2 of 2 caught: the serialiser's probe byte spacing counted up (`load_change`), the restore scan's reads never issued (`phy_reset`) | `signoff run --only faults`, commit b3cf16c, and in CI |

Cells and power by class (`make report-classes`, runs part-23 and
top-24e, full load; the top's class report ran again with its rule for a
repair buffer named `split`, see below):

| Class | Partition cells | Partition mW | Top cells | Top mW |
|---|---|---|---|---|
| Synthesised logic, combinational | 26,098 | 1.78 | 9,299 | 0.64 |
| Synthesised logic, sequential (scan flops) | 5,090 | 7.19 | 2,929 | 2.38 |
| Through-bus stages, inverters, repeaters and their repair | | | 3,584 | 19.25 |
| Port buffers | 1,672 | 0.33 | 7,176 | 4.02 |
| Repeaters across the partitions | | | 794 | 0.13 |
| Clock tree and clock gates | 1,009 | 6.20 | 1,490 | 4.21 |
| Repair buffers | 1,351 | 0.41 | 1,963 | 3.25 |
| Hold buffers | 7,597 | 0.89 | 2,021 | 1.12 |
| Tie cells | 5 | 0 | 23 | 0 |
| Standard cells | 42,822 | 16.80 | 29,279 | 34.99 |

Own checks in runs part-23 and top-24e: the four-state simulation
passes and the combined IR drop passes. The
through-bus layer check (513 of 2,560 nets over 10% off M4 and M6,
34.36 mm on M2, the last segments into stage 2) and the power ratios
fail, and each has its row in `signoff/pending`. The class report failed
in that run on one repair buffer named `split` without a number; with the
rule widened it passes on the same runs (`runs/make-signoff-24.rst`, the
through-bus in `runs/top-split.rst`). On runs part-32 and top-33, scan
shift (4 and 18 chains), the layout targets and the clock latency check
pass, and flat timing fails (its row in `signoff/pending`). With the
pending rows of that run, `signoff run --only clocks,levels` reads clocks
open on its row and levels passing.

Open, in the order of the next pass:

- Top setup, -187.0 ps at SS in run top-33: the through-bus middle hop
  (stage 1 into stage 2 across the partitions). The repair stage takes it
  from -226.8 ps on the first route; its own view read -99.3 ps. In run
  top-24e the middle hop's routed M6 segments took 211 to 259 ps with
  62 um M3 legs and 86% coupling capacitance, and global route reads it
  about 250 ps better than the routed extraction, cause not yet found.
- Top hold, -34.7 ps at SS on `wdb_in` into through-bus stage 1: the
  input delay counts from a window register's clock, 137 ps before stage
  1's. The repair stage reads its SDC before the first route's
  parasitics, as the partition's did before commit c442035, and its own
  view read +10.0 ps; reading the parasitics first is not yet tried.
- Top slew (595 pins at SS) at stage 2's data pins, and the through-bus
  layer check (run top-24e).
- Port register skew at the top: 50.045 ps against 50 ps at stage 2's
  `wdb_out[253]`, new in run top-33.
- Top routing, LVS and DRC at the partitions' west pins (128 markers, 10
  LVS shorts, 24 DRC markers in run top-33). The cause is read in
  `runs/top-west-pins.rst`; the fix, a pin pitch of six M4 tracks or an
  abstract without the obstruction on the pin's track, needs a new layout
  of both levels.
- Top DRC: 3,122 M4.W.3 markers from x 1087.4 um in the east strip and
  37 at the grid's vias at x 906.5 um (run top-33), cause not yet read;
  on the whole die (run top-34) 4 M3.S.1 markers where the router passes
  14 to 17 nm from the M3 pads of the grid's M2 to M7 via stacks (3 in
  the east strip at x 1098.2 um, 1 by partition 3's west pins), and 14
  end gaps at the west pins.
- Every partition pin joins the top's wire and the partition's own wire
  only through the pin shape (datatype 251): the drawn metal of the two
  stops 38 nm apart. The spacing deck and sign-off's LVS take pins as
  metal; a mask flow that dropped the pin datatype would leave those
  pins open.
- The top's own project checks on run top-33: combined IR drop, power
  runs and ratios, bus layers, class report and hand-off.
- Idle and partial power (24.4%, 45.5% and 41.1% in runs part-23 and
  top-24e). The idle clock gates of commit a2956d9 are estimated at 11.1%
  idle and 37.1% partial if the always-on trees shrink with their flops
  (17.6% and 41.3% if not), from the run-23 power files; the power runs
  have not run on a layout with them.
- Flat hold: -43.9 ps at SS and -37.5 ps at FF on `wdb_in` into stage 1,
  and -4.8 ps at FF on `mon_data` into partition 2 (runs part-32 and
  top-33).
- The DQ state memory's own copy of the results' ready (FLW-0940), cause
  not yet found.

RTL freeze. The RTL was frozen at commit 0244797. Since then the top has
changed for layout only: each partition's link and configuration registers
have their own clock gate (commit 981a2b1), since synthesis had merged the
four copies into one, and the bench passed on it. Commit a2956d9 adds
clock gates for idle power at both levels (the partition's point queue,
latency line, configuration, window and result registers, the injectors'
bank open bits and entry state, and the top's window, result and
configuration copies); the bench, coverage and mutants pass on it at both
levels (`runs/idle-power.rst`); the partition is laid out with it in run
part-25. Commit f146f30 gives each link's configuration gate its enable
from a register beside it, a cycle later for the reset term; the top's
bench, coverage, mutants and X check pass on it. Commit 8fc0c4b repairs
six RTL defects found by directed cases at both levels' ports, each with a
bench case that failed before it ("Verification", Runs); bench,
coverage, mutants and the X check pass on it. Commits 4074477 and
8ba26ba repair the delay-code serialiser after a `DRAM.MON_LAT` write in
mid-sweep, each with bench cases that failed before it; bench, coverage,
mutants and the X check pass on them. CI runs coverage from the freeze on.

## Using the repository

You need the `signoff` command installed on the machine (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus, KLayout and Python 3. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff lock`, function, mutants and coverage at both levels, the planted faults at the top, the metal spacing deck on its test layouts, the partition bench at `CHECK_UIS` 4, the reset structure check, the partition through global placement with the floorplan and scan check, early sign-off of both levels |
| `make check-uis4` | The partition bench at `CHECK_UIS` 4 (Verilator), under full and alternate column grants |
| `make part-place`, `part-cts`, `part-route`, `part-final` | The partition through each stage under `build/part` |
| `make part-eco` | Repair of the tree database on the routed partition's extracted wires, then the route and finishing stages again, under `build/part-eco`; the partition that the top and sign-off take |
| `make top-eco` | Setup and hold repair of the top's tree database on its routed extraction, then the route and final stages again, under `build/top-eco`; the top that sign-off and hand-off take |
| `make part-views` | The partition's LEF and timing views from the repaired, routed partition in `build/handoff/brt_part`, which the top is placed, timed, signed off and handed off with |
| `make top-place`, `top-cts`, `top-route`, `top-final` | The top through each stage under `build/top` |
| `make top-grt-timing` | The top's tree database on a global route of its own with the always-on gates open, with each through-bus hop taken apart by layer; judges a layout before detailed routing |
| `make signoff` | Both levels to GDS, `signoff run --record` at each level, then the project's checks, side by side where they are independent; about 5 to 6 hours from a clean checkout on 15 cores, logs in `build/make-signoff` |
| `make handoff` | The views for chip integration in `build/handoff` |
| `make check-flat-timing` | Flat timing of both levels' final netlists with each copy's parasitics, in both modes at the slow and fast corners, from the `signoff run` folders |
| `make power-runs`, `make check-power-ratios` | `signoff`'s power check under the full, idle and partial loads at both levels, then the idle and partial ratios |
| `make check-ir` | The combined IR drop of both levels at 1.25 times full load, with the map |
| `make check-clock-latency` | Each clock's insertion delay and skew at the top's registers, each partition's and flat, in both modes at the slow and fast corners |
| `make check-bus-layers` | The through-bus's length by layer, failing where a net runs off M4 and M6 |
| `make report-classes` | Cells and power by class and unit at both levels, from the power runs |
| `make check-drc-spacing-selftest` | The metal spacing deck that `signoff run` adds to the flow's at both levels, on a bad and a clean layout drawn by `tests/cases/drc_spacing_layouts.py` |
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
