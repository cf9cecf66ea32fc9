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

The routed top (run top-16): the top's own region in the west, with the
through-bus's first stage above the two DQ state RAMs, the four partitions
as blocks with 8.3 um channels between them, and the north strip that
carries the long wires. The routed partition (run part-14) is in
`runs/part_routed.png`, and the placed partition in `runs/part_placed.png`.

## Status

Nothing is signed off. The figures below come from runs part-19 (the
partition inside the top: run part-18 after its repair stage) and top-19,
built from the committed flow at commit ed9316b and signed off by
`signoff run --record` on those databases, and from the project's checks
on them. Where a row names run part-17 or top-16, the check was not
repeated on the later runs, because the machine that held their databases
was replaced before it had run. `make signoff` as one command has not yet
run to its end: the stages were built one make target at a time. A rebuild
from a clean checkout of commit b984d9f reproduced the partition (run
part-20: every figure of run part-19, SIGNOFF OPEN with the same open
checks) and stopped at the top's tree stage with FLW-0940 (no timed
register below the always-on gate `g_link[0]`). With the RTL of commit
ed9316b, the top's tree stage of that rebuild completed, so the RTL change
of b984d9f, the DQ state memory's own ready copy, is taken out again.

The partition's run is SIGNOFF OPEN (23 checks pass; open: routing, ir,
lvs, slack, electrical). The top's run is SIGNOFF OPEN (22 checks pass;
open: routing, drc, lvs, slack, clocks, electrical, levels). Against run
top-16, run top-19 puts the through-bus on M6 over the partitions' RAM row,
gives each partition its own link and configuration registers in its
channel and captures the partitions' outputs in the top region. The far
links no longer lead the setup report, the port registers meet the 50 ps
bar, hold misses fell from -74.7 to -22.8 ps, and LVS shorts from 255 to
22. What leads now is the through-bus's middle hop, about 1,080 um from
stage 1 to stage 2, which no register-to-register path crosses in one
cycle at SS with BUFx8 repeaters (see Open).

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | +9.6 ps; TT +120.6 ps, FF +180.8 ps | `signoff run`, run part-19 |
| Hold, partition | 8 ps uncertainty, SS and FF | -19.8 ps at SS and -18.6 ps at FF on 11 and 17 `ctl_cmd` inputs | `signoff run`, run part-19 |
| Slew and capacitance, partition | Liberty's 320 ps | 39 inputs in channel 0 over at SS, worst 334 ps | `signoff run`, run part-19 |
| PHY clock, setup, top | 1.0 GHz | -488.2 ps at SS (TNS -96.5 ns, 605 endpoints), through-bus stage 1 to stage 2; -328.7 ps at TT, -219.9 ps at FF | `signoff run`, run top-19 |
| Hold, top | 8 ps uncertainty | -20.7 ps at SS on `ctl_cmd` into partition 1 (22 endpoints), -22.8 ps at FF on partition 0's `res_edges` into the top (54 endpoints) | `signoff run`, run top-19 |
| Shift mode, top | 100 MHz | setup -44.8 ps at SS on two `win_addr` copies; hold as in `func` | `signoff run`, run top-19 |
| Flat timing, both levels | as above | `func`: setup -488.2 ps at SS, -312.7 ps across a boundary (the top's `res_ready_q[3]` into partition 3), -219.9 ps at FF; hold -48.2 ps at SS, -34.8 ps at FF; `shift` not run on these runs | `make check-flat-timing`, runs part-19 and top-19 |
| Clock, partition | | mean 257 ps at SS, skew 95 ps, port registers within 40 ps | `signoff run`, run part-19 |
| Clock, top | port registers within 50 ps of the mean, clock slew 60 ps at TT | port registers within 50 ps; clock slew 74.7 ps at TT on 12 pins of the DQ state memory's read register; mean 702 ps at SS in run top-16 | `signoff run`, run top-19 |
| Slew and capacitance, top | Liberty's 320 ps | 1,095 pins over at SS, worst 803 ps on the channels' link registers; 5 outputs over their capacitance limit | `signoff run`, run top-19 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload` |
| Partition cells | at most 52,000 | 42,463 routed, taps, fill and decap aside | `signoff run`, run part-19 |
| Top own cells | at most 24,000 | 32,157 routed (over); 7,176 of them port buffers | `signoff run`, run top-19 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | partition 15.0% (run part-17), top 4.0% (run top-19) | `make check-targets-part` and `-top` |
| Partition outline | 3:2, long side south, 54% routed, die at most 22,341 um2 | 183.06 x 122.04 um (22,341 um2, 1.50), 54.1% | `signoff run`, run part-19 |
| Top outline | about 7:1, channels at most 10 um, die at most 192,000 um2 | 1107.11 x 165.24 um (182,939 um2, 6.7:1), channels 8.32 um | `signoff run` and `make check-targets-top`, run top-19 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | no signal above M6 in the partition or above M7 at the top | `signoff run` and `make check-targets-top`, runs part-19 and top-19 |
| Static IR drop, partition share | 0.5% at full load | 0.77% on VDD and VSS at channel 1's RAM (over) | `signoff run`, run part-19 |
| Static IR drop, top share | 1.9% | 1.49 to 1.56% | `signoff run`, run top-19 |
| Static IR drop, combined | 3% at 1.25 times full load | 2.88% at a partition's worst cell, 1.76% at the top's own cells (map in `runs/ir_top.png`) | `make check-ir`, runs part-17 and top-16 |
| Idle standard-cell power | at most 15% of full load | 23.5% (19.7 against 83.6 mW, the through-bus's 10,959 cells left out of both) | `make check-power-ratios`, runs part-17 and top-16 |
| One channel per partition | at most 40% of full load | 44.6% of standard-cell power, 40.7% of total power | `make check-power-ratios`, runs part-17 and top-16 |
| No SRAM enabled while idle | none | none | `make check-power-ratios`, runs part-17 and top-16 |
| Routing and LVS, partition | clean | 32 routing violations at the RAM pin edges of channels 0 and 2, 3 LVS shorts | `signoff run`, run part-19 |
| Routing and LVS, top | clean | 214 routing violations, 116 at the DQ state RAMs' pin edge and 98 at the partitions' west pins; 22 LVS shorts | `signoff run`, run top-19 |
| DRC | the kit's deck | partition: no marker in the windows the deck ran (run part-19); top: fails in run top-19, count not kept; 105 markers in run top-16, all but one at the DQ state RAMs' pin edge | `signoff run` |
| Gate-level simulation | bench on both netlists | passes at both levels (synthesised and final) | `signoff run`, runs part-19 and top-19 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | pass at both levels | `signoff run`, runs part-19 and top-19 |

Own checks on the routed databases: the scan-shift simulation passes on
the top's 18 chains (run top-19) and the partition's four (run part-19),
the layout targets pass at both levels (runs part-19 and top-19), and the
four-state simulation passes on the RTL. The through-bus check fails: 708
of its nets run more than 10% of their length along the bus off M4 and
M6, with 63% of the bus on M6 and 99 mm on M2 (run top-19). Power ratios,
cells and power by class (`make report-classes`) and the combined IR drop
were started on runs part-19 and top-19 and did not finish before that
machine was replaced, so their rows above are from runs part-17 and top-16.
Runs, records and pending rows are in `runs/` and `signoff/pending`.

Open, in the order of the next pass:

- The through-bus's middle hop. A BUFx8 segment of 190 um takes about
  160 ps at SS even on M6, because the buffer's delay and the slew it
  passes on dominate at 0.63 V, so one cycle reaches about 660 um. The
  stages must split the die: stage 1 about 250 um from the west edge and
  stage 2 about 250 um from the east edge. A probe with stage 2 in the
  north strip read worse (run top-20); a probe with both stages at band
  height is described in `runs/top-band.rst`.
- The DQ state memory's own copy of the results' ready (flat -312.7 ps
  into partition 3): with it the top's tree stage finds no timed register
  below `g_link[0]`'s gate, cause not yet found.
- The channels' link registers are driven over a partition width by the
  previous repeater (slew up to 803 ps).
- Top routing at the DQ state RAMs' pin edge and at the partitions' west
  pins (214 violations, 22 LVS shorts).
- Partition: hold on `ctl_cmd` (-19.8 ps), 39 slew pins in channel 0
  after the repair stage, which runs no design repair, 32 router
  violations and 3 LVS shorts at the RAM pin edges, IR 0.77%.
- Power ratios (idle 23.5%, partial 44.6% and 40.7% in runs part-17 and
  top-16), and the top's cells (32,157 against 24,000).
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
