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

This is a trial netlist: both levels are synthesised and placed at full size,
and the function is verified at RTL. Clock trees, routing, GDS and a full
sign-off run have not been made, so nothing is signed off. Function and
partition figures come from commit 0288be0, the top's placement from commit
f9d62ed, each from the run named in `runs/`.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | WNS 0 (+14.3 ps), TNS 0, hold +11 ps after detailed placement (ideal clocks) | run part-3 |
| PHY clock, setup at SS, top's own paths | 1.0 GHz | WNS -65.7 ps, TNS -5.3 ns after detailed placement (open) | run top-4 |
| Fabric clock, top | 400 MHz, 75 ps uncertainty | +702 ps | run top-4 |
| Scan shift | 100 MHz | partition +6.6 ns setup, +17 ps hold; top: all paths positive | runs part-3, top-4 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload`, `signoff run --only bench` |
| Partition cells | at most 52,000 | 32,754 after synthesis (estimate 26,000) | cell count record |
| Top own cells | at most 24,000 | 14,256 after synthesis (estimate 12,000); 27,336 after placement in run top-3 with 3,333 repeaters and 3,404 repair buffers, fewer repair buffers in top-4 (not counted) | cell count record, top placement record |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | 19.7% (partition, placed) | run part-2 |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um, 50.5% placed | run part-3 |
| Top outline | about 7:1, channels at most 10 um | 1005.48 x 143.64 um (7.0:1), channels 8.3 um | run top-2 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | set in both flows; partition checked by the floorplan check | CI |
| Static IR drop | 3% at 1.25 times full load (1.9% top, 0.5% partition at full load) | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |
| One channel per partition | at most 40% of full load | not run | |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `signoff run --only mutants` |
| Mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff run --only mutants` |

Open: setup on the top's own paths (the through-bus is worst) and on paths
into the partitions, whose timing views still carry the latency of a
partition without a clock tree; the top's cell count after repair against
its ceiling; clock trees, routing, GDS and abstracts from the routed partition,
the full `signoff run` in both modes at both levels, IR drop, the power
ratios, coverage, gate-level simulation, the scan-shift simulation, the
four-state simulation of control outputs after reset, and flat timing across
the hierarchy.

## Using the repository

You need the `signoff` command installed on the machine (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus, KLayout and Python 3. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff lock`, function and mutants at both levels, the reset structure check, the partition through global placement with the floorplan and scan check, early sign-off of both levels |
| `make part-place` | Partition through detailed placement under `build/part` |
| `make part-abstract` | The partition's LEF and timing views |
| `make top-gp` | The top through global placement under `build/top` |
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
