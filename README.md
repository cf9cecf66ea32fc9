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

![Placed partition](runs/part_placed.png)

The placed partition: four error-count RAMs along the north edge in mirrored
pairs, monitor data entering on the south edge. The placed top is in
`runs/top_placed.png`.

## Status

Nothing is signed off. The partition has a clock tree and a global route
without overflow, and its detailed routing was started at the end of the
session; the top has a clock tree built against the partition's post-tree
views. Neither level is routed, so there is no GDS, extraction or full
`signoff run` yet. RTL freeze is declared at commit 0244797 (below).
Function figures come from commit 0244797, layout figures from commit
680e8cd and the runs named in `runs/`.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | WNS -24.3 ps, TNS -0.73 ns after the clock tree (placement parasitics); +10.3 ps at the end of setup repair, before hold repair | run part-6 |
| Hold, partition | 8 ps uncertainty, SS and FF | -33.3 ps, on scan inputs (placement parasitics) | run part-6 |
| PHY clock, top | 1.0 GHz | registers at 654 to 1,336 ps of latency after the tree, setup repair starting from -1.79 ns on a clock gate's enable (open) | run top-6 |
| Fabric clock, top | 400 MHz, 75 ps uncertainty | tree latency 98 to 216 ps; not timed after repair | run top-6 |
| Scan shift | 100 MHz | partition +6.6 ns setup, +17 ps hold at placement; not timed after the tree | run part-3 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload`, `signoff run --only bench` |
| Partition cells | at most 52,000 | 43,642 instances after the tree, taps, clock and hold buffers included | run part-6 |
| Top own cells | at most 24,000 | 25,269 after detailed placement (over the ceiling) | run top-6 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | 15.0% (partition, after the tree) | `make check-targets-part` on run part-6 |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um, 54.2% after the tree | `make check-targets-part` on run part-6 |
| Top outline | about 7:1, channels at most 10 um | 1005.48 x 143.64 um (7.0:1), channels 8.32 um | `make check-targets-top` on the top's floorplan |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | set in both flows; not measurable before routing | |
| Static IR drop | 3% at 1.25 times full load (1.9% top, 0.5% partition at full load) | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |
| One channel per partition | at most 40% of full load | not run | |
| Coverage, top | 90% of lines and branches | 99.6% of lines, 99.4% of branches | `signoff run --only coverage` |
| Coverage, partition | 90% of lines and branches | 100% of lines, 100% of branches | `signoff run --only coverage` |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff run --only mutants` |

Open, in the order of the next pass: detailed routing of the partition,
whose global route ends without overflow only with a 5% routing reserve,
because each RAM has a pin on every M4 track of its pin edge (the partition
routing record); the top's clock tree, whose latency spreads over 682 ps
along the 1 mm strip, with the cause not yet analysed; the top's cell
count; then routing, GDS, the routed partition views, the full
`signoff run` of both levels in both modes, IR drop, the power ratios,
gate-level simulation, flat timing and the scan-shift simulation on the
final netlists. The scan-shift simulation passes on the partition after its
clock tree, and the four-state simulation passes on the RTL.

RTL freeze. The RTL is frozen at commit 0244797, whose last change made a
sequencer short pulse settle the later of two owed sweeps, after the bench's
`short` and `load_change` runs found probing stopped for good. Any later RTL
change needs a reason from a report, a review or a failing test. CI runs
coverage from this commit on.

## Using the repository

You need the `signoff` command installed on the machine (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus, KLayout and Python 3. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff lock`, function, mutants and coverage at both levels, the reset structure check, the partition through global placement with the floorplan and scan check, early sign-off of both levels |
| `make part-place`, `part-cts`, `part-route`, `part-final` | The partition through each stage under `build/part` |
| `make part-abstract`, `make part-views` | The partition's LEF and timing views after its clock tree (for the top's build), and from the routed partition (for sign-off and hand-off) |
| `make top-place`, `top-cts`, `top-route`, `top-final` | The top through each stage under `build/top` |
| `make signoff` | Both levels to GDS, `signoff run` at each level, then the project's checks; hours |
| `make handoff` | The views for chip integration in `build/handoff` |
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
