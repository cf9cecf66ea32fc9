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

The routed top (run top-15): the top's own region in the west, the four
partitions as blocks with 8.3 um channels between them, and the north
strip that carries the long wires. The routed partition (run part-14) is in `runs/part_routed.png`,
and the placed partition in `runs/part_placed.png`.

## Status

Nothing is signed off. Both levels are routed to GDS from the committed
flow (runs part-15 and top-15, rebuilt from a clean build folder at
commit 9785cd2 with the same results as before, and the top's final stage
of commit 65a81e4), and both have a whole `signoff run` in `func` and
`shift`. The partition's is SIGNOFF OPEN (23 checks pass, five misses
listed). The top's first run ended in SIGNOFF FAIL, on pending rows that
no longer applied, on bumps that missed the M9 straps, and on names that
the final netlist gives differently; with those fixed, its second run is
SIGNOFF OPEN (21 checks pass, nine misses listed, IR within its share).
The top's timing is decided by the through-bus, which the
detailed router took onto M4 and M2 instead of the band's M6 (-445.4 ps).
The power ratios and flat timing have run and miss. The partition's repair
stage (`make part-eco`, run part-17) now closes its setup and slew and
halves its routing violations, but it is not in the default chain yet.
Every miss stands in `signoff/pending`. The stages were built one make
target at a time and the checks started by hand; `make signoff` as one
command has not yet run to its end. RTL freeze is declared at commit
0244797 (below). Figures come from runs part-15 and top-15, described in
`runs/`.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| PHY clock, setup at SS, partition | 1.0 GHz, 30 ps uncertainty | -126.7 ps, 115 endpoints, TNS -4.59 ns, on `ctl_cmd` to the command register; +2.6 ps after the repair stage (run part-17) | `signoff run`, run part-15 |
| Hold, partition | 8 ps uncertainty, SS and FF | -12.0 ps at SS on 104 RAM write-data inputs, -7.9 ps at FF on 11 scan inputs; -25.7 ps at SS on 7 `ctl_cmd` inputs after the repair stage | `signoff run`, run part-15 |
| Slew, partition | Liberty's 320 ps | 629 ps at SS on two RAM clock gates' outputs (4 pins over); met after the repair stage | `signoff run`, run part-15 |
| PHY clock, setup, top | 1.0 GHz | -445.4 ps at SS, TNS -84.1 ns, 824 endpoints, on the through-bus from stage 1 to stage 2; -382.5 ps at TT, -316.4 ps at FF | `signoff run`, run top-15 |
| Hold, top | 8 ps uncertainty | -43.7 ps at SS on `ctl_cmd` into partition 3, -82.3 ps at FF on `wdb_in` into stage 1 (1,678 endpoints) | `signoff run`, run top-15 |
| Fabric clock, top | 400 MHz, 75 ps uncertainty | setup +577.8 ps at SS, hold +11.9 ps at FF | `signoff run`, run top-15 |
| Shift mode, top | 100 MHz | setup +237 ps at SS; hold as in `func` | `signoff run`, run top-15 |
| Flat timing, both levels | as above | `func`: setup -465.5 ps at SS from the top's configuration registers into partition 3, -316.4 ps at FF; hold -88.8 ps at SS on `ctl_cmd` into partition 3, -109.2 ps at FF; `shift` not timed (below) | `make check-flat-timing`, runs part-15 and top-15 |
| Checker throughput | `burst_rate_pct` at least 100 | 100 | bench `workload` |
| Partition cells | at most 52,000 | 43,849 routed, taps, fill and decap aside | `make check-targets-part`, run part-15 |
| Top own cells | at most 24,000 | 33,964 routed, 5,954 hold buffers and 2,841 repeaters among them (over) | `make check-targets-top`, run top-15 |
| SRAM macros | 16 x 64x256, 2 x 256x64 | 16 and 2 | synthesis |
| SLVT share | at most 25% of cells | partition 15.0%, top 4.8% | `make check-targets-part` and `-top`, runs part-15 and top-15 |
| Partition outline | 3:2, long side south, 54% routed | 183.06 x 122.04 um, 54.5% routed | `make check-targets-part`, run part-15 |
| Top outline | about 7:1, channels at most 10 um | 1107.11 x 165.24 um (6.7:1), core 1104.95 x 163.08 um, channels 8.32 um | `make check-targets-top`, run top-15 |
| Layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | no signal above M6 in the partition or above M7 at the top, none on M8 or M9 | `make check-targets-part` and `-top`, runs part-15 and top-15 |
| Static IR drop, partition share | 0.5% at full load | 0.78% on each rail at channel 1's RAM (over) | `signoff run`, run part-15 |
| Static IR drop, top share | 1.9% | 1.31% on VDD, 1.81% on VSS, at the through-bus repeaters in the north strip | `signoff run --only ir`, run top-15 |
| Static IR drop, combined | 3% at 1.25 times full load | 2.27% on VSS at the top's own cells, 1.04% at a partition's worst cell (map in `runs/ir_top.png`) | `make check-ir`, runs part-15 and top-15 |
| Idle standard-cell power | at most 15% of full load | 49.2% (44.0 against 89.3 mW, the through-bus's 10,814 cells left out of both) | `make check-power-ratios`, runs part-15 and top-15 |
| One channel per partition | at most 40% of full load | 62.5% of standard-cell power, 53.7% of total power | `make check-power-ratios`, runs part-15 and top-15 |
| No SRAM enabled while idle | none | none | `make check-power-ratios` |
| Routing and LVS, partition | clean | 43 routing violations, all at RAM pin edges; 8 LVS shorts (21 and 3 after the repair stage) | `signoff run`, run part-15 |
| Routing and LVS, top | clean | 313 routing violations, all at DQ state RAM B's pin edge; 218 LVS shorts | `signoff run`, run top-15 |
| DRC | the kit's deck | partition: passes on 50 of 247 windows; top: 114 markers | `signoff run`, runs part-15 and top-15 |
| Gate-level simulation | bench on both netlists | passes at both levels (synthesised and final) | `signoff run`, runs part-15 and top-15 |
| Coverage, top | 90% of lines and branches | 99.6% of lines, 99.4% of branches | `signoff run`, run top-15 |
| Coverage, partition | 90% of lines and branches | 100% of lines, 100% of branches | `signoff run`, run part-15 |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff run`, run top-15 |
| Mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff run`, run part-15 |

Own checks on the routed databases: the scan-shift simulation passes on
the partition's four chains and on the top's 18 chains (final netlists of
runs part-15 and top-15), the layout targets pass at both levels, and the
four-state simulation passes on the RTL. Flat timing fails in `shift`
mode for a reason of its own: only the reset paths are timed, so the
script finds no hold path and fails rather than pass. The likely cause,
not yet confirmed, is that the clock gates' test inputs are held high in
`shift` and the timer passes no clock through a gate with a constant
input. `signoff` times `shift` on its own (setup +237 ps, hold as in
`func`).

Open, in the order of the next pass:

- The through-bus at the top: hold its nets to M6 in the band at global
  and detailed routing, so that stage 2 is reached on M6 (-445.4 ps of
  setup and 1.75 ns of slew now), and time the global route with each
  layer's own parasitics rather than M4's.
- The links into partition 3, the last partition on the clock trunk: flat
  timing finds -465.5 ps from the top's configuration and link registers
  into its registers, so the trunk and the top's tree must be balanced
  against the routed partition rather than its abstract.
- Routing at DQ state RAM B's pin edge (313 violations, 218 LVS shorts,
  most DRC markers), and M6 bends and spacing at y = 10.9 um over the
  partitions' south edge.
- The partition's repair stage (run part-17) into the default chain, with
  a hold margin that covers the command inputs once routed, and the top
  merged with the repaired partition.
- Hold at the top: the resizer stops at its buffer limit (5,954 hold
  buffers, 33,964 cells against 24,000); the `wdb_in` and `ctl_cmd` paths
  miss at FF and SS.
- Power. The idle ratio is 49.2% and the partial ratio 62.5%, against 15%
  and 40%. The bench drives random data on `mon_data` in every cycle
  without a return, which the block ignores but which toggles the top's
  4,096 monitor port buffers and the partitions' input hold buffers in
  every load; the PHY sends data on the monitor path only for the
  retrainer's own reads, so the idle figure is overstated, by an amount
  not yet measured. The partitions' input hold buffers (8,326 each) and
  the top's clock tree, trunk and delay chains (about 3.1 mW idle) come
  next.
- The partition's IR share (0.78% against 0.5%) and its routing at the RAM
  pin edges.
- `scan::unique_name` keeps the backslashes of escaped bus bits in the
  names it makes; the top's final stage renames them, and the function
  should be fixed at the next rebuild of both levels. The power grid
  script's comment still gives the bumps of the earlier outline.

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
| `make part-eco` | Repair of the tree database on the routed partition's extracted wires, then the route and finishing stages again, under `build/part-eco`; not in the default chain |
| `make part-abstract`, `make part-views` | The partition's LEF and timing views after its clock tree (for the top's build), and from the routed partition (for sign-off and hand-off) |
| `make top-place`, `top-cts`, `top-route`, `top-final` | The top through each stage under `build/top` |
| `make signoff` | Both levels to GDS, `signoff run` at each level, then the project's checks; hours |
| `make handoff` | The views for chip integration in `build/handoff` |
| `make check-flat-timing` | Flat timing of both levels' final netlists with each copy's parasitics, in both modes at the slow and fast corners, from the `signoff run` folders |
| `make power-runs`, `make check-power-ratios` | `signoff`'s power check under the full, idle and partial loads at both levels, then the idle and partial ratios |
| `make check-ir` | The combined IR drop of both levels at 1.25 times full load, with the map |
| `make check-analysis-selftest` | Each of the last three checks on the bad inputs in `tests/cases/analysis_*` |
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
