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

Nothing is signed off. The figures below come from runs part-17 (the
partition inside the top) and top-16, built from the committed flow at
commit 0594476 and signed off by `signoff run` at commit 0dcd57e, the
top's with `--record`, and from the project's checks on those runs. The partition's
run is SIGNOFF OPEN (24 checks pass; open: routing, ir, lvs, slack). The
top's first two runs ended in SIGNOFF FAIL on pending rows that no longer
applied (the IR drop, which passed, and the record row, which the second
run wrote to `runs/signoff.csv`); the third run on the same layout is
SIGNOFF OPEN with 22 checks passing (open: macros, routing, drc, lvs,
slack, clocks, electrical, levels). `make signoff` as one command has
not yet run to its end: the stages were built one make target at a time.
`make handoff` (with `HANDOFF_STAGES` empty, on these databases) wrote
every view for integration into `build/handoff`, and its check found four
copies of the handed-off partition in the top's GDS.

Run top-16 moved the PHY clock to the PHY edge between partitions 0 and 1,
which put the top's registers at a mean of 702 ps instead of 960 ps, kept
every repeater through repair, and moved the through-bus's first stage
above the DQ state RAMs. Setup at SS moved from -445.4 to -386.6 ps, now
on the links from the partitions back into the top region; the
through-bus's worst is -265.4 ps. The partition's tree without the tree
builder's latency balancing and with its monitor registers hung early
(run part-18, routed, not yet in the top) cuts the partition's register
mean from 418 to 284 ps. The bench's power loads now follow the interface
in every input, and the idle ratio fell from 49.2% to 23.5%.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | +2.6 ps; TT +115.7 ps | `signoff run`, run part-17 |
| Hold, partition | 8 ps uncertainty, SS and FF | -25.7 ps at SS and -17.3 ps at FF on 7 and 13 `ctl_cmd` inputs | `signoff run`, run part-17 |
| Slew and capacitance, partition | Liberty's 320 ps | met at every corner (worst 277 ps) | `signoff run`, run part-17 |
| PHY clock, setup, top | 1.0 GHz | -386.6 ps at SS (TNS -79.7 ns, 703 endpoints) on links from the partitions' channels into the top region, through-bus -265.4 ps, `wdb_out` -141.2 ps; -193.3 ps at TT, -82.5 ps at FF | `signoff run`, run top-16 |
| Hold, top | 8 ps uncertainty | -72.3 ps at SS on `ctl_cmd` into partition 1, -74.7 ps at FF on `res_edges` into the top (721 endpoints) | `signoff run`, run top-16 |
| Shift mode, top | 100 MHz | setup +240.6 ps at SS; hold as in `func` | `signoff run`, run top-16 |
| Flat timing, both levels | as above | `func`: setup -386.6 ps at SS, -370.8 ps across a boundary (the top's `mon_lat` register into partition 3), -82.5 ps at FF; hold -54.1 ps at SS, -84.1 ps at FF | `make check-flat-timing`, runs part-17 and top-16 |
| Clock insertion delay, top | port registers within 50 ps of the mean | mean 702 ps at SS, skew 263 ps; port registers 118 ps off (the through-bus's second stage) | `signoff run`, run top-16 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload` |
| Partition cells | at most 52,000 | 43,712 routed, taps, fill and decap aside | `signoff run`, run part-17 |
| Top own cells | at most 24,000 | 34,290 routed, 5,994 hold buffers, 2,841 repeaters and 7,176 port buffers among them (over) | `make check-targets-top`, run top-16 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | partition 15.0%, top 4.3% | `make check-targets-part` and `-top`, runs part-17 and top-16 |
| Partition outline | 3:2, long side south, 54% routed, die at most 22,341 um2 | 183.06 x 122.04 um (22,341 um2, 1.50), 54.5% | `signoff run`, run part-17 |
| Top outline | about 7:1, channels at most 10 um, die at most 192,000 um2 | 1107.11 x 165.24 um (182,939 um2, 6.7:1), channels 8.32 um | `make check-targets-top`, run top-16 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | no signal above M6 in the partition or above M7 at the top | `signoff run` and `make check-targets-top` |
| Static IR drop, partition share | 0.5% at full load | 0.77% on VDD at channel 1's RAM (over) | `signoff run`, run part-17 |
| Static IR drop, top share | 1.9% | 1.53% on VDD, with the bumps as one 50 um array, 44 of each rail | `signoff run`, run top-16 |
| Static IR drop, combined | 3% at 1.25 times full load | 2.88% at a partition's worst cell, 1.76% at the top's own cells (map in `runs/ir_top.png`) | `make check-ir`, runs part-17 and top-16 |
| Idle standard-cell power | at most 15% of full load | 23.5% (19.7 against 83.6 mW, the through-bus's 10,959 cells left out of both) | `make check-power-ratios`, runs part-17 and top-16 |
| One channel per partition | at most 40% of full load | 44.6% of standard-cell power, 40.7% of total power | `make check-power-ratios`, runs part-17 and top-16 |
| No SRAM enabled while idle | none | none | `make check-power-ratios` |
| Routing and LVS, partition | clean | 21 routing violations at RAM pin edges, 3 LVS shorts | `signoff run`, run part-17 |
| Routing and LVS, top | clean | 149 routing violations, all at the DQ state RAMs' pin edge; 255 LVS shorts | `signoff run`, run top-16 |
| DRC | the kit's deck | partition: no marker in the windows the deck ran; top: 105 markers, all but one at the DQ state RAMs' pin edge | `signoff run`, runs part-17 and top-16 |
| Gate-level simulation | bench on both netlists | passes at both levels (synthesised and final) | `signoff run`, runs part-17 and top-16 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | pass at both levels | `signoff run`, runs part-17 and top-16 |

Own checks on the routed databases: the scan-shift simulation passes on
the top's 18 chains (run top-16) and the partition's four (run part-17),
the layout targets pass at both levels (runs part-17 and top-16), and the
four-state simulation passes on the RTL.
The through-bus check fails: 2,418 of its nets run more than 10% of their
length along the bus off M4 and M6, with 186 mm on M2 (run top-16). Cells
and power by class and unit are in `make report-classes`.

Open, in the order of the next pass:

- The links between the far partitions and the top region: setup misses
  by up to -386.6 ps from the partitions' link registers in the channels
  into the top's registers and clock gates, and -370.8 ps flat from the
  top's configuration into partition 3. They need a register stage near
  the top region or a proven multicycle, and the returns into the clock
  gates' enables a closer look.
- The through-bus on a low-resistance layer by construction: the cause of
  the band's lost M6 tracks is found (the global router halves the layer
  above a block's obstruction), and with the abstract's M5 obstruction
  ending below the band the band offers 625 M6 tracks a column instead of
  237. Stage 2's clock also comes 118 ps late against the mean.
- The partition of run part-18 (tree without balancing, monitor registers
  early, south margin kept free of M4) through its repair stage, and the
  top built against its routed abstract and views.
- Hold at the top: the resizer stops at its buffer limit (5,994 hold
  buffers; 34,290 cells against 24,000).
- Routing at the DQ state RAMs' pin edge between the two RAMs (149
  violations, 255 LVS shorts, 104 DRC markers).
- Power: the idle ratio is 23.5% and the partial ratio 44.6% and 40.7%.
  At idle the top's own clock tree draws 3.0 mW, its repair buffers 2.4
  mW and its hold buffers 1.4 mW; the partition's clock tree 1.8 mW.
- The partition's IR share (0.77% against 0.5%) and its routing at the
  RAM pin edges.
- `scan::unique_name` keeps the backslashes of escaped bus bits in the
  names it makes; the top's final stage renames them. The power grid
  script's comment still gives the bumps of an earlier outline.

RTL freeze. The RTL is frozen at commit 0244797, whose last change made a
sequencer short pulse settle the later of two owed sweeps, after the bench's
`short` and `load_change` runs found probing stopped for good. No RTL has
changed since. CI runs coverage from this commit on.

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
