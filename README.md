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
`runs/part_placed.png`, and the top after its clock tree (run top-14) in
`runs/top_placed.png`.

## Status

Nothing is signed off. The partition is routed to GDS and signed off in
`func` and `shift` (run part-15, SIGNOFF OPEN: 22 checks pass, five misses
listed). A repair stage on its routed wires (`make part-eco`, run part-16)
cleared the slew and hold misses and took the command path's miss from
126.7 to 86.3 ps, but
its second route broke corner spacing, so it stays out of the default flow
and run part-15 stands. The top's global route converges without overflow
in a 32.4 um north strip (runs top-14 and top-15). With the partitions'
clock pins on a trunk of their own (run top-15) its timing at global
route reads -51.4 ps of setup and -20.7 ps of hold, but it has not been
routed in detail yet, so the top has no GDS and its `signoff run` fails on
every layout and timing check. Every miss stands in `signoff/pending`.
RTL freeze is declared at commit 0244797 (below). Partition figures come
from run part-15, built by the flow of commit 3524fb6 and recorded with
`signoff run --record` at commit ab27a76; top figures come from run top-15,
built by the flow of commit d554f67. Both are described in `runs/`.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | -126.7 ps, 115 endpoints, TNS -4.59 ns, on `ctl_cmd` to the command register | `signoff run`, run part-15 |
| Hold, partition | 8 ps uncertainty, SS and FF | -12.0 ps at SS on 104 RAM write-data inputs, -7.9 ps at FF on 11 scan inputs | `signoff run`, run part-15 |
| Slew, partition | Liberty's 320 ps | 629 ps at SS on two RAM clock gates' outputs (4 pins over); `scan_en` now buffered | `signoff run`, run part-15 |
| PHY clock, top | 1.0 GHz | -51.4 ps at global route (TNS -0.45 ns) on `u_dcb.dcb_data`; hold -20.7 ps on DQ state scan inputs; always-on registers not timed; not routed | run top-15 |
| Fabric clock, top | 400 MHz, 75 ps uncertainty | not timed after the tree | |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload` |
| Partition cells | at most 52,000 | 43,849 routed, taps, fill and decap aside | `make check-targets-part`, run part-15 |
| Top own cells | at most 24,000 | 33,964 after global routing, 5,954 hold buffers and 2,841 repeaters among them (over) | `make check-targets-top`, run top-15 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | partition 15.0% (routed), top 4.8% (global route) | `make check-targets-part` and `-top`, runs part-15 and top-15 |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um, 54.5% routed | `make check-targets-part`, run part-15 |
| Top outline | about 7:1, channels at most 10 um | 1107.11 x 165.24 um (6.7:1), channels 8.32 um | `make check-targets-top`, run top-15 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition: no signal above M6; top not routed | `make check-targets-part`, run part-15 |
| Static IR drop, partition share | 0.5% at full load | 0.78% on each rail at channel 1's RAM (over) | `signoff run`, run part-15 |
| Static IR drop, combined | 3% at 1.25 times full load | not run: the top is not routed | |
| Idle standard-cell power | at most 15% of full load | not run: needs the routed top | |
| One channel per partition | at most 40% of full load | not run: needs the routed top | |
| Routing and LVS, partition | clean | 43 routing violations, all at RAM pin edges; 8 LVS shorts | `signoff run`, run part-15 |
| DRC, partition | the kit's deck | passes on 50 of 247 windows | `signoff run`, run part-15 |
| Gate-level simulation, partition | bench on both netlists | passes (synthesised and final, 4 starts each) | `signoff run`, run part-15 |
| Coverage, top | 90% of lines and branches | 99.6% of lines, 99.4% of branches | `signoff run --only coverage` |
| Coverage, partition | 90% of lines and branches | 100% of lines, 100% of branches | `signoff run`, run part-15 |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff run`, run part-15 |

Own checks: the scan-shift simulation passes on the routed partition's four
chains (run part-15), and on the top's 18 chains with the top's post-tree
netlist of run top-15 (written from its tree database, taps removed) and
the routed partition's netlist. The early sign-off passes on run top-15's
tree database. The
four-state simulation passes on the RTL. The partition's power under the
three loads has been measured with `signoff`'s power check over each load's
window (30.4, 16.8 and 19.6 mW for full, idle and partial, with 2 mW
counted for every RAM), but the ratios are judged on the routed top, so
flat timing, the power ratios and the combined IR drop have not run.

Open, in the order of the next pass:

- Top detailed routing, GDS and sign-off from run top-15's global route.
  In the 32.4 um strip the global route moved the long wires from M2 to
  M4, which runs at about 90% of its tracks there, and still leaves M6
  nearly empty, so the router may need the strip's M6 in its count.
- Top hold. Repair still stops at the resizer's limit (5,954 buffers) on
  placement parasitics; the DQ state scan chains and the link registers
  should be met at their clock.
- Partition repair after routing: its second route must keep the route
  stage's quality (run part-16 broke corner spacing), and its chain walk,
  now fixed, must take both hold buffers off each `ctl_cmd` input.
- Partition: the IR share and the routing violations at the RAM pin edges,
  which sit where the pin edges lie off the M4 and M5 track grid.
- The partition's standard cells draw 8.25 mW idle against 19.25 mW at
  full load (43%), far above the 15% that the top must show, and 2.93 mW
  of the idle figure is the 8,326 hold buffers on its input ports (the
  partition power record). Their hold should be met at the capture
  registers' clock instead.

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
| `make part-eco` | Repair on the routed partition's extracted wires, then a second route; not in the default chain (run part-16) |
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
