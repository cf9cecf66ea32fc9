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

![Routed partition](runs/part_routed.png)

The routed partition (run part-14): four error-count RAMs along the north
edge in mirrored pairs, monitor data entering on the south edge, and the
routing violations marked at the RAM pin edges. The placed partition is in
`runs/part_placed.png` and the placed top in `runs/top_placed.png`.

## Status

Nothing is signed off. The partition is routed to GDS and has had its first
whole `signoff run` in `func` and `shift` (SIGNOFF FAIL, the misses below).
The top has its clock tree, but its global route does not converge, so it
has no GDS and its `signoff run` fails on every layout and timing check.
Every miss stands in `signoff/pending`. RTL freeze is declared at commit
0244797 (below). Layout figures come from runs part-14 and top-11, built
by the flow of commit 47c1211 and described in `runs/`; sign-off figures
come from the partition's run recorded at commit efd149a, whose
configuration differs from 47c1211's only by the `test_mode` allowance.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | -52.6 ps, 118 endpoints, TNS -2.42 ns, on `ctl_cmd` to the command register | `signoff run`, run part-14 |
| Hold, partition | 8 ps uncertainty, SS and FF | -11.0 ps at FF on 12 scan inputs | `signoff run`, run part-14 |
| Scan shift, partition | 100 MHz | setup met; hold as above; `scan_en` unbuffered (108 ns slew) | `signoff run`, run part-14 |
| PHY clock, top | 1.0 GHz | -69.2 ps after the tree (placement parasitics); hold -53.1 ps on the top's own registers, partition inputs not repaired; not routed | run top-11 |
| Fabric clock, top | 400 MHz, 75 ps uncertainty | not timed after the tree | |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload` |
| Partition cells | at most 52,000 | 43,642 routed, taps, fill and decap aside | `make check-targets-part`, run part-14 |
| Top own cells | at most 24,000 | 33,463 after the tree, 5,478 hold buffers among them (over) | run top-11 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | 15.0% (routed partition) | `make check-targets-part`, run part-14 |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um, 54.2% routed | `make check-targets-part`, run part-14 |
| Top outline | about 7:1, channels at most 10 um | 1005.48 x 143.64 um (7.0:1), channels 8.32 um | `make check-targets-top` on the top's floorplan |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition: no signal above M6; top not routed | `make check-targets-part`, run part-14 |
| Static IR drop, partition share | 0.5% at full load | 0.78% on each rail at channel 1's RAM (over) | `signoff run`, run part-14 |
| Static IR drop, combined | 3% at 1.25 times full load | not run: the top is not routed | |
| Idle standard-cell power | at most 15% of full load | not run: needs the routed top | |
| One channel per partition | at most 40% of full load | not run: needs the routed top | |
| Routing and LVS, partition | clean | 46 routing violations, 19 shorts, 4 of them between nets, all at RAM pin edges | `signoff run`, run part-14 |
| DRC, partition | the kit's deck | passes on 50 of 247 windows | `signoff run`, run part-14 |
| Gate-level simulation, partition | bench on both netlists | passes (synthesised and final, 4 starts each) | `signoff run`, run part-14 |
| Coverage, top | 90% of lines and branches | 99.6% of lines, 99.4% of branches | `signoff run --only coverage` |
| Coverage, partition | 90% of lines and branches | 100% of lines, 100% of branches | `signoff run --only coverage` |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff run --only mutants` |

Own checks: the scan-shift simulation passes on the routed partition's four
chains, and on the top's 18 chains with the top's post-tree netlist and the
partition's post-tree netlist (a netlist written from the tree databases,
since the top has no final one). The four-state simulation passes on the
RTL. Flat timing, the power ratios and the combined IR drop have not run,
because they need the routed top.

Open, in the order of the next pass:

- Top routing. Over the partitions the top has M6 only in the band over
  the RAM rows and M7 only upright, and its global route left over 20,000
  congested gcells (the top global routing record). The east-west demand
  must be counted against the band and the strips before the top is
  placed again.
- Top clock tree. Balanced at the slow corner, the partitions' registers
  are 28 to 60 ps late at the fast corner, and the 256 DQ state pair gates
  spread over 200 ps, so hold repair runs out of buffers (the top clock
  tree record). The top needs a trunk that scales with the corner as its
  branches do; the hold buffers are also what puts the top over its cell
  count.
- Partition: `scan_en` buffering (leave it free in the flow's
  constraints), the command path's hold buffers, the partition's IR share,
  and the routing violations at the mirrored RAMs' pin edges.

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
