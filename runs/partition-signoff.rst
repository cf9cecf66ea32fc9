Partition sign-off
==================

The first whole ``signoff run signoff/brt_part.toml`` ran on the routed
partition of run part-14, in ``func`` and ``shift`` at the slow, typical and
fast corners, with the views written from that database. It took about 25
minutes and ended in SIGNOFF FAIL: 21 checks passed, and structure,
routing, ir, lvs, slack, electrical and record failed.

.. code-block:: text

   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.052617 ns (at least 0), ctl_cmd[177] to g_chan[3].u_chan/u_inj/phy_cmd[8]$_DFF_P_/D; 118 of 11252 endpoints miss, by 2.416 ns in all
           fail hold/func/FF: -0.011041 ns (at least 0), g_chan[2].u_chan/u_accum/counts[70]$_SDFF_PP0_/QN to g_chan[2].u_chan/u_edge/hit[5]$_DFF_P_/SI; 12 of 11256 endpoints miss, by 0.04727 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/shift/SS: 5120 pins over; worst g_chan[3].u_chan/u_inj/expire[3]$_SDFF_PP0_/SE 108.3 ns (at most 0.32), ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.779 % (at most 0.5), 5.45 mV at g_chan[1].u_chan/u_ram/u_ram (74.905, 97.632)
   FAIL  routing      4 of 13 items passed
           fail rules/Short/M4: 32 in .../routing/violations.txt: VDD and g_chan[2].u_chan/ram_data[75] at 124.593 77.628 um, ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 4 shorts: VSS to ctl_lease[48] to ctl_lease[55] to g_chan[2].u_chan/ram_data[76], ...
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 50 of the die's 247 windows; --seed draws others

Each miss and its cause:

- Structure: ``test_mode`` is unread in the partition, whose reset arrives
  synchronised from the top. It is now listed under ``[[allow]]`` with that
  reason, and the second run passes it.
- Slack: the worst setup paths run from ``ctl_cmd`` to the command register.
  Hold repair put two BUFx2 on each of those inputs (about 80 ps at SS), and
  the capturing register, behind the always-on command gate, sits 50 ps
  ahead of the mean that the port budget counts from. The hold misses are
  12 scan inputs at FF, the worst -11.0 ps.
- Electrical: ``scan_en`` drives all 5,120 scan enables from one buffer.
  The flow reads the constraints in ``func``, which hold ``scan_en`` at 0,
  so repair never saw the net. The next placement must leave ``scan_en``
  free in the flow, as the closing notes advise, so that it is buffered.
- IR drop: 0.78% on each rail at channel 1's RAM, with the RAMs at 2 mW
  each, against the 0.5% share of the partition. ORFS's own grid analysis
  in the final report, which feeds the grid differently, read 11.3%.
- Routing and LVS: the 46 violations of the detailed route (the partition
  routing record) give 19 shorts, 4 of them between nets in LVS.
- Record: the run had no row in ``runs/signoff.csv``. The second run, with
  ``--record``, wrote it.

Passed: lock, placement, size, grid, design, macros, crossings, equiv,
bench, parasitics, coverage, corners, power (17.8 mW on the workload
window), gatesim (synthesised and final netlists, three random starts and
all ones), drc (on 50 of 247 windows), mutants, rtl, exceptions, clocks,
constrained and sdc. Antenna, rebuilt, levels, goals and faults had nothing
to judge.

The project's own checks on the same database: the scan-shift simulation
passes on all four chains of the final netlist (1,272 and 1,273 flops), and
the layout targets pass (aspect 1.500, utilisation 54.2%, SLVT 15.0% of
43,642 cells, all 1,216 PHY pins on the south edge, no signal above M6 and
none on M8 or M9).

Run part-15
-----------

Run part-15 is run part-14 with ``scan_en`` buffered at the tree stage: the
flow lifts the functional case analysis for one ``repair_design``, which
put 207 buffers on two nets, and reads the constraints again before timing
repair. The partition was then routed again (43 violations after the 10th
iteration, 1 h 46 min at 8 threads) and signed off with ``--record``, which
wrote its figures to ``runs/signoff.csv``. The verdict is SIGNOFF OPEN: 22
checks pass, and routing, ir, lvs, slack and electrical stand in the
pending list.

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 4 pins over; worst g_chan[2].u_chan/u_ram/u_gate.u_icg/GCLK 0.629 ns (at most 0.32), ...
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.12667 ns (at least 0), ctl_cmd[177] to g_chan[3].u_chan/u_inj/phy_cmd[8]$_DFF_P_/D; 115 of 11252 endpoints miss, by 4.593 ns in all
           fail hold/func/SS: -0.012035 ns (at least 0), g_chan[2].u_chan/u_accum/counts[119]$_SDFF_PP0_/QN to g_chan[2].u_chan/u_ram/u_ram/wd_in[119]; 104 of 11256 endpoints miss, by 0.5264 ns in all
           fail hold/func/FF: -0.007915 ns (at least 0), g_chan[3].u_chan/u_accum/counts[113]$_DFF_P_/QN to win_rdata[28]$_DFFE_PP_/SI; 11 of 11256 endpoints miss, by 0.04822 ns in all
   OPEN  lvs          6 of 7 items passed
           fail shorts: 8 shorts: ctl_lease[56] to g_chan[2].u_chan/ram_data[85], ...
   OPEN  routing      4 of 11 items passed
           fail rules/Short/M4: 34 in .../routing/violations.txt: VDD and g_chan[0].u_chan/u_ram/net3260 at 34.224 94.608 um, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - part-14
     - part-15
   * - Setup at SS
     - -52.6 ps, 118 endpoints, TNS -2.42 ns
     - -126.7 ps, 115 endpoints, TNS -4.59 ns
   * - Hold
     - -11.0 ps at FF, 12 scan inputs
     - -12.0 ps at SS on 104 RAM write-data inputs, -7.9 ps at FF
   * - Worst slew
     - 108 ns on ``scan_en``
     - 0.629 ns on a RAM clock gate's output
   * - Routing violations
     - 46, all at RAM pin edges
     - 43, all at RAM pin edges (30 at channel 2, 8 at channel 0, 5 at
       channel 1)
   * - LVS shorts
     - 4
     - 8
   * - IR drop
     - 0.78%
     - 0.78%

The ``scan_en`` buffers cleared that slew. Behind it the check now shows
the four RAM clock gates, whose outputs reach the RAMs' clock pins with up
to 0.63 ns of slew, which the tree stage does not repair because the gate
outputs are clock nets. The command path got worse after the second route
with the same placement, and the RAM write data now miss hold at the slow
corner, where the RAMs are derated 10%. Neither has been analysed beyond
the reports' worst paths. The scan-shift simulation passes on the four
chains of the routed partition, and ``make check-targets-part`` passes its
seven targets.

The routing violations repeat at the same places. The RAMs' pin edges lie
off the 0.048 um M4 and M5 track grid by different fractions (34.33,
58.28, 124.78 and 148.73 um, that is 715.2, 1214.2, 2599.6 and 3098.5
pitches), and the edge at 124.78 um carries most of them in both runs. The
next placement of the RAMs should put each pin edge on the grid; this is
a reading of the reports, not yet tried.

Run part-16: repair after routing
---------------------------------

Run part-16 added a repair stage on the routed database of run part-15
(``make part-eco``, commit a4338af). It extracts the routed wires with the
platform's rules, reads the constraints against the tree with the
always-on gates open, and reproduced sign-off's figures exactly before it
changed anything:

.. code-block:: text

   Before the ECO:
   worst slack max -126.7
   tns max -4596.4
   worst slack min -12.0

It then made the four RAM clock gates ICGx4, removed 159 hold buffers
from the ``ctl_cmd`` inputs, repaired setup and hold (100 hold buffers,
109 new or resized cells in all), legalised them with every other cell
held, and routed the partition again from the start along the global
routes. The first attempt kept the old wires and let the detailed router
run over them: it had 595,128 violations and 19 GB a third of the way
into its first pass, and was stopped. Without the old wires the route
took 1 h 56 min on 8 threads and ended with 64 violations, 60 of them at
the RAM pin edges. ``signoff run --record`` on the result:

.. code-block:: text

   FAIL  drc          2 of 7 items passed
           fail rule/M3.S.6: 1269 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none
           fail rule/V1.M2.EN.2: 14269 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   OPEN  routing      4 of 22 items passed
           fail rules/Corner_Spacing/M3: 3109 in .../routing/violations.txt
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.08626 ns (at least 0), ctl_cmd[177] to g_chan[3].u_chan/u_inj/phy_cmd[8]$_DFF_P_/D; 25 of 11252 endpoints miss, by 1.831 ns in all
   SIGNOFF FAIL brt_part (not signed off): 21 passed; failed: drc, electrical; open: routing, ir, lvs, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - part-15
     - part-16
   * - Setup at SS
     - -126.7 ps, 115 endpoints, TNS -4.59 ns
     - -86.3 ps, 25 endpoints, TNS -1.83 ns
   * - Hold
     - -12.0 ps at SS, -7.9 ps at FF
     - +5.7 ps
   * - Worst slew
     - 0.629 ns on a RAM clock gate's output
     - within the limits (``electrical`` fails only on its stale pending row)
   * - Routing check
     - 4 of 11 items
     - 4 of 22 items, 3,109 M3 corner-spacing markers among them
   * - DRC
     - passes on 50 of 247 windows
     - fails on 50 windows (M2 and M3 corner spacing, V1 enclosure)
   * - LVS shorts
     - 8
     - 4, and 4 database wires missing from the GDS

The repair did what it was meant to on timing and slew, but two faults
showed. The chain walk removed only the first of the two hold buffers on
each ``ctl_cmd`` input, because it counted the driver's pin as a load, so
the worst path still carries 76 ps of hold buffer and a 30 fF input net;
the walk is fixed but not run. And the repair's own timing read +2.5 ps
on that path, because the nets it changes lose their extracted wires and
are then read without any wire. The second route left thousands of
markers that the route stage's own route, with the same router settings,
does not have. Sign-off's routing check, by rule:

.. list-table::
   :header-rows: 1

   * - Rule
     - part-15 (restored)
     - part-16
   * - Min Area, M2 to M5
     - 0
     - 17,290
   * - Corner Spacing, M2 to M5
     - 0
     - 4,593
   * - Short, M4
     - 34
     - 53
   * - Metal Spacing, EOL keep-out and others
     - 9
     - 18

The detailed router itself reported 64, so it did not see what it left:
its minimum-area patches and corner spacing are missing from the written
database. The cause is not found. The route ran in the same session as
the extraction, the repair and an incremental global route, where the
route stage runs the router in a session of its own; that is the next
thing to separate. The stage was therefore taken out of the default
chain, the partition's fill and final stages were run again from run
part-15's routed database, and a second ``signoff run`` on the restored
partition gave run part-15's verdict and figures again (54.5%, 15.0%
SLVT, 43,849 cells by ``make check-targets-part``).

Run part-17: repair on the tree database
----------------------------------------

Run part-17 keeps run part-16's repair but no longer routes in the
repair's session. ``make part-eco`` copies the tree database and its
constraints into ``build/part-eco``, reads run part-15's extraction onto
it (the route stage changes no cell, so the tree database holds the
routed netlist and placement without the router's wires and vias),
repairs there, and hands the result to the flow's own global route,
detailed route and finishing stages. The nets around the removed command
hold buffers are left out of the extraction, so that they and every net
the repair changes are timed on placement estimates rather than on no
wire at all. The repair's session:

.. code-block:: text

   ECO: removing 232 hold buffers from the ctl_cmd inputs
   ECO: left 391 nets out of the extracted parasitics
   Before the repair: worst slack max -24.3, worst slack min -45.0
   After the repair:  worst slack max 2.8,   worst slack min 5.2
   ECO: 104 new or resized cells

The chain walk now takes both hold buffers off each ``ctl_cmd`` input.
The second route took 1 h 25 min on 4 threads (beside the top's router)
and ended with 21 violations, where the route stage's had 43. A
``signoff run`` on it (``-D results=build/part-eco/...``, its own
``--out``) gave SIGNOFF FAIL only because the ``electrical`` pending row
no longer fails and the setup figure moved from the record:

.. list-table::
   :header-rows: 1

   * - Figure
     - part-15
     - part-17
   * - Setup at SS
     - -126.7 ps, 115 endpoints
     - +2.6 ps
   * - Hold
     - -12.0 ps at SS on 104 RAM write-data inputs, -7.9 ps at FF
     - -25.7 ps at SS, -17.3 ps at FF, on 7 to 13 ``ctl_cmd`` inputs to
       the command register
   * - Worst slew
     - 0.629 ns on a RAM clock gate's output
     - within the limits
   * - Router violations
     - 43
     - 21
   * - Routing check
     - 4 of 11 items
     - 4 of 8 items (18 M4 shorts, 2 M4 spacing, 1 V4 cut spacing)
   * - DRC
     - passes on 50 of 247 windows
     - passes on 50 of 247 windows
   * - LVS shorts
     - 8
     - 3
   * - Cells, SLVT
     - 43,849, 15.0%
     - 43,712, 15.0%
   * - IR drop
     - 0.78%
     - 0.78%

Routing in the flow's own sessions gave the route stage's quality back,
and the markers of run part-16 are gone, which points at the shared
session as their cause. The hold repair, judged on placement estimates
with a 5 ps margin, left the command inputs up to 25.7 ps short once they
were routed, so the next repair needs a margin that covers that.

The top is still built against, and merges, run part-15's partition,
since its route stage hashes the partition's GDS path. Run part-17 is not
in the default chain yet.
