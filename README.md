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

The routed top (run top-24e): the top's own region in the west with the
two DQ state RAMs and through-bus stage 1 east of them, the four
partitions as blocks with 8.3 um channels between them, the through-bus on
M6 across the band over the partitions' RAM row, stage 2 in the east
strip, and the north strip that carries the other long wires. The routed
partition (run part-31, the flow's final routing picture) is in `runs/part_routed.png`, and the placed
partition in `runs/part_placed.png`.

## Status

The partition `brt_part` is signed off: run part-31 gives SIGNOFF PASS
(28 passed) on the repaired RTL. It is run part-30 (commit c442035, the
partition's repair stage reading its parasitics before its SDC and
repairing setup with a 25 ps margin, on run part-28's tree database)
taken through the pin via stage of commit 8ddfd90, which moves the one
via that the router had left on a RAM pin out of the RAM, and the flow's
fill, final and GDS stages (`runs/part-31.rst`, `runs/part-30.rst`).
Setup +6.0 ps at SS, hold +4.4 ps at FF, no router marker. The top
`brt_top` is not signed off.

Commit 8fc0c4b repaired the RTL (a PHY-domain reset that cut a code
frame left records one tap from the PHY's code, a `DRAM.MON_LAT` write
put the latency lines and the delay-code queue out of step for good,
channels joining the probing set leased late, `CHECK_UIS` 4 discarded
every sweep under full grants, commands left in the last 4 cycles of a
lease, and repeated contract hits were undercounted), commit 4074477
holds each probe byte 8 cycles after the one before, also after a
shorter `DRAM.MON_LAT` written in mid-sweep, and commit 8ba26ba sends
each queued probe frame with the `DRAM.MON_LAT` in force, drops a frame
that a shorter latency leaves behind where it would crowd the next, and
holds the next point while a frame is late, so that every read sent
after a write meets its own probe byte and sweep. The partition rows
that name run part-31 are the layout of that RTL (the partition's RTL
did not change after commit 8fc0c4b). The top of commit 8ba26ba, against
run part-31's views, reached its first route (run top-32,
`runs/top-32.rst`, picture in `runs/top32_routed.png`): no global-route
overflow; 142 router violations after the 6th iteration, 141 of them at
the partitions' west pins, which `signoff run --only routing` reads as
142 rule markers and 4 shorts with no open; and `signoff run --only
slack,electrical`
before the repair stage reads setup -226.8 ps at SS on the through-bus
middle hop (140 endpoints), -85.4 ps at TT, hold -36.2 ps at SS and
-17.0 ps at FF on `wdb_in` into stage 1, shift setup -30.4 ps, 662 slew
pins and one capacitance pin. The repair stage's own step then read
-99.3 ps setup and +10.0 ps hold on its own view, but the second route
and a full sign-off have not run, so the top rows below still come from
run top-24e, on the RTL before the repairs. The top of commit 4074477
reached the same point in run top-31 (`runs/top-31.rst`). The cause of
the west pin markers is read in `runs/top-west-pins.rst`: the pins stand
on every fourth M4 track, and the router's M5 detours find one free
track per gap; a local repair script outside the flow
(`flow/top/pin_repair.tcl`, run at commit 51e8e6b on run top-31's route)
cleared 88 of 123 markers. `flow/part/reroute.tcl`, also outside the
flow, ran at commit 4c89931 on run part-30's route, which the pin via
stage now mends. The function checks of the repaired RTL pass (the
coverage and mutants row).
The top's figures below, and the partition's where a row names run
part-23, come from the second `make signoff` (commit 0579fd4, moved to
f61a0a9 before the top's repair stage, whose inputs alone differ; runs
part-23, top-24 and top-24e; see `runs/make-signoff-24.rst`). There the
top gave 22 passed; open: routing, drc, lvs, slack, electrical, levels.
Every miss has its row in `signoff/pending`. No `signoff run --release`
was made, because the top does not pass, and no release is tagged.

`make handoff` then built the views for chip integration from the same
databases in 504 s (GDS, abstract LEF, Liberty at three corners in both
modes, netlists and SPEF of both levels, the SDC of both modes, the power
table and the IR maps). The static IR maps at full load are in
`runs/ir_top.png` (run top-24e) and `runs/ir_part.png` (run part-23);
drops scale with the load, so 1.25 times full load reads 1.25 times these.

Since commit f61a0a9 the design and flow have changed. A third `make
signoff` from a clean checkout of commit d80bb5e built the partition (run
part-25), and its top stopped at global route, where the top's pin
access found no access point for 12 partition pins whose own wires leave
M5 on the first M6 track above the pin. The partition's global route now
keeps its own M6 off the south pins' height (commit bd141f8), and `make
signoff` at that commit, run in the third one's build folder so that the
partition's stages through the tree stand by their content stamps, built
run part-27: the top's pin access completes on its view, and its own
`signoff run --record` gives SIGNOFF OPEN (24 passed; open: routing,
lvs, slack). Routing is 35 violations (67 in run part-25), LVS 6 shorts,
setup -31.4 ps at SS on `ctl_cmd` into the injector's `phy_cmd`
registers, and IR 0.37% passes (`runs/partition-ir-and-pins.rst`). Its top
(run top-27) first stopped at detailed route, because the route stage's
reconnection of the always-on gates' enables dropped those 17 nets'
global routes; they are now routed again (commit 2fe0bf5), and the run
was started again with that commit. Its first detailed route left 202
violations (117 at the partitions' west pins, 85 at the DQ state RAMs'
pin edge), and its repair stage read -241.3 ps on the middle hop before
repair and -45.2 ps (the partitions' `ctl_cmd` pins, TNS -0.70 ns) with
hold +10.0 ps after it (`runs/make-signoff-27.rst`). Its second route,
the top's sign-off and the project's checks were still running when
these figures were written, so the top rows below still come from run
top-24e. The partition's `ctl_cmd` input buffers now go below the RAM
row, and the tree stage moves the hold buffers ahead of them there too
(commits 3b8f758 and d40bca4, laid out in run part-28). The top's changes
since then (its own gate and buffered run for through-bus stage 2, each
link's gate enable from a register beside it, global route with the
always-on gates open and M2 held back over the partitions' pin margins,
the north strip and the input hop) were judged at global route only, in
probes top-25a and top-25f (`runs/top-25a.rst`). On the third `make
signoff`'s top tree, probe f read setup -26.3 ps (the partitions'
`ctl_cmd` pins, against run part-23's timing views), TNS -623.2 ps, hold
+7.9 ps and the middle hop +84.9 ps at SS, with no overflow.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup, partition | 1.0 GHz, 30 ps uncertainty | +6.0 ps at SS (`ctl_cmd` to the injector's `phy_cmd` registers), +118.2 ps at TT, +178.1 ps at FF; shift +6.56 ns | `signoff run`, run part-31 |
| Hold, partition | 8 ps uncertainty, SS and FF | +22.2 ps at SS, +12.1 ps at TT, +4.4 ps at FF | `signoff run`, run part-31 |
| Slew and capacitance, partition | Liberty's 320 ps | pass, worst 0.3145 ns at SS, 15.3 fF at FF (23.04 allowed) | `signoff run`, run part-31 |
| PHY clock, setup, top | 1.0 GHz | -132.5 ps at SS (49 endpoints, -1.41 ns): the through-bus middle hop -132.5 ps, `res_ready_q[3]` into partition 3 -104.7 ps, links back from partition 3 -86.1 ps, the input hop -48.2 ps; -33.7 ps at TT (2), +36.8 ps at FF; outputs +30.1 ps at SS | `signoff run`, run top-24e |
| Hold, top | 8 ps uncertainty | +4.8 ps at SS, +9.5 ps at TT, -1.1 ps at FF (2 scan inputs of the DQ state memory) | `signoff run`, run top-24e |
| Shift mode, top | 100 MHz | setup +0.8 ps at SS; hold as in `func` | `signoff run`, run top-24e |
| Flat timing, both levels | as above | `func`: setup -191.0 ps at SS (TNS -13.29 ns, `res_ready_q[3]` into partition 3), +36.8 ps at FF; hold -37.7 ps at FF on `wdb_in` into stage 1, since the flat mean arrival lies 40.6 ps below the top's (the earlier -172.6 ps was the check timing the always-on gates' borrowed enables, now left out; FF only rerun), -0.5 ps at SS across a boundary; `shift`: setup +0.8 ps | `make check-flat-timing`, runs part-23 and top-24e |
| Clock, partition | | 230.7 to 231.0 ps from the clock pin to the registers' mean at SS, skew 93.9 ps | `make check-clock-latency`, runs part-23 and top-24e |
| Clock, top | port registers within 50 ps of the mean, clock slew 60 ps at TT | top registers' mean 817.3 ps at SS (skew 403.0 ps), 545.6 ps at FF; partitions' clock pins 587.7 to 595.1 ps at SS; port registers at most 41.0 ps from the mean (pass); clock slew 38.4 ps | `signoff run` and `make check-clock-latency`, run top-24e |
| Slew and capacitance, top | Liberty's 320 ps | 671 pins over at SS, worst 0.670 ns at stage 2's data pins (the last segments on M2); capacitance passes | `signoff run`, run top-24e |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload`, `signoff run`, runs part-23 and top-24e |
| Partition cells | at most 52,000 | 42,822 routed (32,750 synthesised), taps, fill and decap aside | `signoff run` and `make report-classes`, run part-23 |
| Top own cells | at most 24,000 synthesised | 14,871 synthesised, 29,279 routed | `signoff run` and `make report-classes`, run top-24e |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | pass at both levels | `make check-targets-part` and `-top`, runs part-23 and top-24e |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um (22,341 um2, 1.50) | `signoff run`, run part-23 |
| Top outline | about 7:1, channels at most 10 um | 1107.11 x 165.24 um (182,939 um2, 6.7:1), channels 8.32 um | `signoff run` and `make check-targets-top`, run top-24e |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | no signal above M6 in the partition or above M7 at the top | `signoff run` and `make check-targets-*`, runs part-23 and top-24e |
| Static IR drop, partition share | 0.5% at full load | 0.372% on VDD, 0.370% on VSS | `signoff run`, run part-31 |
| Static IR drop, top share | 1.9% | 1.64% on VDD, 1.73% on VSS (pass) | `signoff run`, run top-24e |
| Static IR drop, combined | 3% at 1.25 times full load | 2.83% on VDD and 2.78% on VSS at a partition's worst cell, 2.17% at the top's own cells | `make check-ir`, runs part-23 and top-24e |
| Idle standard-cell power | at most 15% of full load | 24.4% (18.76 against 76.92 mW, the through-bus left out of both) | `make check-power-ratios`, runs part-23 and top-24e |
| One channel per partition | at most 40% of full load | 45.5% of standard-cell power, 41.1% of total power | `make check-power-ratios`, runs part-23 and top-24e |
| No SRAM enabled while idle | none | none | `make check-power-ratios`, runs part-23 and top-24e |
| Routing and LVS, partition | clean | clean: 0 router violations, opens and shorts; LVS passes (the RAM as a black box) | `signoff run`, run part-31 |
| Routing and LVS, top | clean | 119 routing violations (115 markers), 82 at the partitions' west pins in the channels and the rest at the DQ state RAMs' pin edge; 10 LVS shorts | `signoff run`, run top-24e |
| DRC | the kit's deck | partition passes; top: 18 markers (6 M4 and 9 V4 spacing at the partitions' west pins, 3 V6 at grid vias at x 906.5 um) | `signoff run`, runs part-31 and top-24e |
| Gate-level simulation | bench on both netlists | passes at both levels | `signoff run`, runs part-23 and top-24e |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | top: 99.6% of lines, 99.5% of branches, 29 of 30 and 19 of 20 mutants; partition: 100%, 100%, 26 of 30 and 18 of 20 | `signoff run --only lock,design,bench,mutants,coverage`: top on the RTL of commit 8ba26ba and the bench of commit c38ea64, partition on the RTL of commit 8fc0c4b (unchanged since) with the bench of commit 4548a3b |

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

Own checks in that run: scan shift passes at both levels (4 and 18
chains), the four-state simulation passes, the layout targets pass at both
levels, the clock latency check and the combined IR drop pass. Flat
timing, the through-bus layer check (513 of 2,560 nets over 10% off M4 and
M6, 34.36 mm on M2, the last segments into stage 2) and the power ratios
fail, and each has its row in `signoff/pending`. The class report failed
in the run on one repair buffer named `split` without a number; with the
rule widened it passes on the same runs. Runs, records and pending rows
are in `runs/` (this run in `runs/make-signoff-24.rst`, the through-bus in
`runs/top-split.rst`).

Open, in the order of the next pass:

- Top setup (-132.5 ps in run top-24e): the through-bus middle hop, whose
  routed M6 segments took 211 to 259 ps with 62 um M3 legs and 86%
  coupling capacitance, and the links of partition 3. With the always-on
  gates open during global route and M2 held back over the partitions'
  pin margins, the north strip and the input hop, probe top-25a reads
  -24.8 ps at global route (worst at a DQ state RAM's gate enable); not
  yet routed.
- Top slew (671 pins) and the through-bus layer check: the last segments
  into stage 2 lay on M2 in the partitions' north pin margin
  (`runs/top-25a.rst`).
- The top's clock depth: stage 2 now has its own gate and a buffered run
  (top mean 671.2 ps at the tree stage of probe top-25a against 891.9 ps
  in run top-24); not yet routed.
- Top routing at the partitions' west pins and the DQ state RAMs' pin edge
  (119 violations, 10 LVS shorts, 18 DRC markers in run top-24e; 202
  after run top-27's first route, 117 and 85).
- The middle hop reads -7.7 ps on the global route and -241.3 ps on the
  routed extraction of run top-27, cause not yet found.
- The top on the repaired RTL (commit 8ba26ba): run top-32's repair
  stage, second route and full sign-off, then the top's rows here and in
  `signoff/pending` from its figures. Its first route reads -226.8 ps at
  SS before repair; the serialiser's new paths into the sequencer meet
  setup (+6.8 ps at SS).
- The DQ state RAMs' clock gates: the repair stage of commit 3ff3a20
  gives them ICGx4 cells, which takes them off its slew list on run
  top-32 (787 and 569 ps before); not yet routed.
- The partitions' west pins: a pin pitch of six M4 tracks, or an abstract
  without the obstruction on the pin's track, in a new layout of both
  levels (`runs/top-west-pins.rst`).
- Idle and partial power (24.4%, 45.5% and 41.1%). The idle clock gates of
  commit a2956d9 are estimated at 11.1% idle and 37.1% partial if the
  always-on trees shrink with their flops (17.6% and 41.3% if not), from
  the run-23 power files; not yet laid out.
- Flat hold: the check had timed the always-on gates' borrowed enables
  (-172.6 ps at FF); with those left out it reads -37.7 ps at FF on
  `wdb_in` into stage 1, because the flat mean clock arrival, against
  which the inputs' zero minimum delay counts, lies 40.6 ps below the
  top's own (func at FF rerun on runs part-23 and top-24e; the other
  modes and corners not yet).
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
| `make ci` | The test command: `signoff lock`, function, mutants and coverage at both levels, the partition bench at `CHECK_UIS` 4, the reset structure check, the partition through global placement with the floorplan and scan check, early sign-off of both levels |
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
