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

The routed top (run top-23): the top's own region in the west with the two
DQ state RAMs and through-bus stage 1 east of them, the four partitions as
blocks with 8.3 um channels between them, the through-bus on M6 across the
band over the partitions' RAM row, and the north strip that carries the
other long wires. The routed partition (run part-14) is in
`runs/part_routed.png`, and the placed partition in `runs/part_placed.png`.

## Status

Nothing is signed off. The figures below come from the first `make
signoff` that ran to its end (runs part-23 and top-23, commit 5ed76ea, in
a clean checkout whose unchanged stages were taken by their content
stamps; see `runs/make-signoff.rst`). The partition is SIGNOFF OPEN (24
checks pass; open: routing, ir, lvs). The top is SIGNOFF OPEN (20 pass;
open: routing, ir, drc, lvs, slack, clocks, electrical, levels). Every
miss has its row in `signoff/pending`. No `signoff run --release` was
made, because neither level passes, and no release is tagged.

`make handoff` then built the views for chip integration from the same
databases in 506 s (GDS, abstract LEF, Liberty at three corners in both
modes, netlists and SPEF of both levels, the SDC of both modes, the power
table and the IR maps). The static IR maps at full load are in
`runs/ir_top.png` and `runs/ir_part.png`; drops scale with the load, so
1.25 times full load reads 1.25 times these.

Since commit 5ed76ea, commit c9d6588 moves through-bus stage 2 into the
east strip, where the output hop that now leads the top's misses becomes a
few microns long (at global route: output hop +197.1 ps, middle hop
+153.9 ps, probe top-23b). It has not been routed. `make top-eco` (outside
the default chain) repairs the top's hold on its routed extraction (run
top-23e: hold met at SS, -5.7 ps at FF).

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup, partition | 1.0 GHz, 30 ps uncertainty | +1.5 ps at SS (`ctl_cmd` to the command register), +111.6 ps at TT, +168.7 ps at FF | `signoff run`, run part-23 |
| Hold, partition | 8 ps uncertainty, SS and FF | +30.0 ps at SS, +4.5 ps at FF | `signoff run`, run part-23 |
| Slew and capacitance, partition | Liberty's 320 ps | pass | `signoff run`, run part-23 |
| PHY clock, setup, top | 1.0 GHz | -331.5 ps at SS on the `wdb_out` outputs (108 endpoints, -12.23 ns), -170.5 ps at SS from `res_ready_q[3]` into partition 3 (40 register endpoints, -1.50 ns); TT -268.4 ps, FF -220.8 ps | `signoff run`, run top-23 |
| Hold, top | 8 ps uncertainty | -35.6 ps at SS (4 endpoints), -61.5 ps at FF (89 endpoints), configuration copies into stage 2's scan inputs and link registers | `signoff run`, run top-23 |
| Shift mode, top | 100 MHz | setup +14.2 ps at SS; hold as in `func` | `signoff run`, run top-23 |
| Flat timing, both levels | as above | `func`: setup -336.1 ps at SS (TNS -26.8 ns), across a boundary -218.8 ps (`res_ready_q[3]` into partition 3), -247.4 ps at FF; hold -35.6 ps at SS, -61.5 ps at FF; `shift`: setup met, hold as in `func` | `make check-flat-timing`, runs part-23 and top-23 |
| Clock, partition | | 239 to 241 ps from the clock pin to the registers' mean at SS, skew 94.0 ps (64.2 ps at FF) | `make check-clock-latency`, runs part-23 and top-23 |
| Clock, top | port registers within 50 ps of the mean, clock slew 60 ps at TT | top registers' mean 584.4 ps at SS (skew 242.9 ps), 387.6 ps at FF (201.4 ps); partitions' registers 566.1 to 587.1 ps at SS, their clock pins 325.9 to 347.4 ps; clock slew 59.9 ps; through-bus stage 2's 512 port registers up to 69.5 ps after the mean (fails) | `signoff run` and `make check-clock-latency`, run top-23 |
| Slew and capacitance, top | Liberty's 320 ps | 1,204 pins over at SS, worst 1.154 ns at the `wdb_out` buffers' inputs and 1.103 ns at stage 2's data pins; capacitance passes | `signoff run`, run top-23 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload`, `signoff run`, runs part-23 and top-23 |
| Partition cells | at most 52,000 | 42,822 routed (32,750 synthesised), taps, fill and decap aside | `signoff run` and `make report-classes`, run part-23 |
| Top own cells | at most 24,000 synthesised | 14,871 synthesised, 28,016 routed | `signoff run`, run top-23 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | pass at both levels | `make check-targets-part` and `-top`, runs part-23 and top-23 |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um (22,341 um2, 1.50) | `signoff run`, run part-23 |
| Top outline | about 7:1, channels at most 10 um | 1107.11 x 165.24 um (182,939 um2, 6.7:1), channels 8.32 um, 53.0% | `signoff run` and `make check-targets-top`, run top-23 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | no signal above M6 in the partition or above M7 at the top | `signoff run` and `make check-targets-*`, runs part-23 and top-23 |
| Static IR drop, partition share | 0.5% at full load | 0.77% on VDD and VSS at channel 1's RAM (over) | `signoff run`, run part-23 |
| Static IR drop, top share | 1.9% | 2.32% on VDD at through-bus stage 2 in the channel west of partition 3 (over); VSS passes | `signoff run`, run top-23 |
| Static IR drop, combined | 3% at 1.25 times full load | 2.82% on VDD and 2.78% on VSS at a partition's worst cell, 2.91% at the top's own cells | `make check-ir`, runs part-23 and top-23 |
| Idle standard-cell power | at most 15% of full load | 23.9% (18.29 against 76.46 mW, the through-bus's 4,932 cells left out of both) | `make check-power-ratios`, runs part-23 and top-23 |
| One channel per partition | at most 40% of full load | 45.2% of standard-cell power, 40.9% of total power | `make check-power-ratios`, runs part-23 and top-23 |
| No SRAM enabled while idle | none | none | `make check-power-ratios`, runs part-23 and top-23 |
| Routing and LVS, partition | clean | 28 routing violations at the RAM pin edges of channels 0 and 2 (25 M4 shorts against the RAMs' supply shapes), 3 LVS shorts | `signoff run`, run part-23 |
| Routing and LVS, top | clean | 289 routing violations, most at the DQ state RAMs' pin edge, the rest at the partitions' west pins; 24 LVS shorts | `signoff run`, run top-23 |
| DRC | the kit's deck | partition passes; top: 36 markers (26 M4 and 7 V4 spacing at the DQ state RAMs' pin edge and partition 0's west pins, 3 V6 at grid vias beside partition 3) | `signoff run`, runs part-23 and top-23 |
| Gate-level simulation | bench on both netlists | passes at both levels | `signoff run`, runs part-23 and top-23 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | pass at both levels (top: 99.6% of lines, 99.4% of branches, 96.7% of mutants, 90% of control mutants) | `signoff run`, runs part-23 and top-23 |

Cells and power by class (`make report-classes`, runs part-23 and top-23,
full load):

| Class | Partition cells | Partition mW | Top cells | Top mW |
|---|---|---|---|---|
| Synthesised logic, combinational | 26,098 | 1.78 | 9,299 | 3.37 |
| Synthesised logic, sequential (scan flops) | 5,090 | 7.19 | 2,929 | 2.38 |
| Through-bus stages, inverters and repeaters | | | 3,072 | 15.30 |
| Port buffers | 1,672 | 0.33 | 7,176 | 5.20 |
| Repeaters across the partitions | | | 804 | 0.13 |
| Clock tree and clock gates | 1,009 | 6.20 | 1,437 | 3.84 |
| Repair buffers | 1,351 | 0.41 | 1,616 | 2.72 |
| Hold buffers | 7,597 | 0.89 | 1,660 | 0.06 |
| Tie cells | 5 | 0 | 23 | 0 |
| Standard cells | 42,822 | 16.80 | 28,016 | 33.01 |

Own checks in that run: scan shift passes at both levels (4 and 18
chains), the four-state simulation passes, the layout targets pass at both
levels, the clock latency check and the combined IR drop pass. Flat
timing, the through-bus layer check (499 of 2,048 nets over 10% off M4 and
M6, 32.4 mm on M2) and the power ratios fail, and each has its row in
`signoff/pending`. The class report failed in the run on 132 partition
cells without a class rule (the repair stage's delay buffers); with the
rule added it passes on the same runs. Runs, records and pending rows are
in `runs/` (this run in `runs/make-signoff.rst`, the through-bus in
`runs/top-split.rst`).

Open, in the order of the next pass:

- The `wdb_out` outputs (-331.5 ps) and stage 2's port-register skew: stage
  2 into the east strip (commit c9d6588) is built but not routed.
- The links of partition 3 (-170.5 ps, -218.8 ps flat): their four
  north-strip segments take 130 to 250 ps each on M2 and M4; holding M4
  back over the strip sent them to M2 (probe top-23c).
- Top hold (-61.5 ps at FF): `make top-eco` repairs it on the routed
  extraction. Routed again and signed off (run top-23e), hold was met at
  SS and missed by 5.7 ps at FF on one scan input; it is not yet in the
  default chain.
- Slew at the top (1,204 pins) on the bus's hops that the router left on
  M2, and the through-bus layer check.
- The top's IR drop at stage 2 (2.32% against 1.9%).
- Top routing at the DQ state RAMs' pin edge and the partitions' west pins
  (289 violations, 24 LVS shorts, 36 DRC markers).
- Partition: 28 router violations and 3 LVS shorts at the RAM pin edges,
  IR 0.77% against 0.5%.
- Idle and partial power (23.9%, 45.2% and 40.9%). The command path and
  the top's port buffers take at most 9.1% of full load at idle; the
  partitions' clock trees and sequential logic outside the injectors take
  about 10 mW (`runs/make-signoff.rst`).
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
levels, and it has not yet been synthesised or laid out
(`runs/idle-power.rst`). CI runs coverage from the freeze on.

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
