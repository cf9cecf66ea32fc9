Top of the repaired RTL through sign-off (run top-33)
=====================================================

Run top-33 is the top of the RTL of commit 8ba26ba (the flow of commit
21b3304) against run part-32's views. ``make top-eco`` built it in a clean
clone of commit 21b3304 on a new machine, from synthesis through the
first route, the repair stage, the second route and the final stage (22:49
to 02:00 UTC), and ``signoff run signoff/brt_top.toml --record`` then read
it. Every stage that run top-32 also ran gave run top-32's figures. The
picture of the routed top is ``runs/top33_routed.png``.

.. list-table::
   :header-rows: 1

   * - Stage (run top-33)
     - Result
   * - Synthesis to the tree (4 threads)
     - 22:49 to 23:04 UTC
   * - First global route (8 min)
     - 0 overflow; wire length 1,122,575 um; the stage's own view at SS
       with the always-on gates open: setup -29.3 ps, hold -1.7 ps
   * - First detailed route (12 threads, 1 h 3 min, peak 28.9 GB)
     - 15,032 violations after the first pass, then 2,864, 1,918, 318,
       167, 159 and 142 after the 6th iteration
   * - Final stage (8 min)
     - extraction for the repair stage
   * - Repair stage (``flow/top/eco.tcl``, 8 min)
     - Its own view at SS: setup -226.8 ps before, -113.7 ps after the
       setup repair, -99.3 ps at its end; hold -22.6 ps before and
       +10.0 ps after. The DQ state RAMs' clock gates are ``ICGx4``, and
       neither is on its slew list
   * - Second global route (9 min)
     - 0 overflow; wire length 1,124,620 um; the stage's own view at SS:
       setup -37.1 ps, hold -24.0 ps (DQ state RAM 1's read data into
       ``u_dqstate.dq_rdata[23]``, the RAM's clock at 383 ps and the
       register's at 681 ps)
   * - Second detailed route (12 threads, about 1 h 10 min)
     - 15,097 violations after the first pass, then 3,110, 2,166, 437,
       194, 165 and 132 after the 6th iteration
   * - Final stage and GDS (14 min)
     - ``6_final.odb``, ``6_final.gds`` with the partitions merged

Sign-off
--------

``signoff run signoff/brt_top.toml --record`` on the final database
(36 min): SIGNOFF FAIL, 22 passed; failed: clocks, levels; open: routing,
drc, lvs, slack, electrical. Levels failed only on its pending row: the
partition's own run (run part-32) passes, so nothing failed under the row
``brt_top:levels`` any more, and the row is removed. Clocks is a new miss:
4 of 1,033 port registers lie more than 50 ps from the mean clock arrival
at SS, worst through-bus stage 2's ``wdb_out[253]`` at 672.9 ps against
722.9 ps (50.045 ps), and it now has its row in ``signoff/pending``. Scan
shift at the top (18 chains) and the top's layout targets pass on the
same database (``make check-scan-top``, ``make check-targets-top``).

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - -187.0 ps (118 endpoints, 7.53 ns in all), through-bus stage 1
       into ``wdb_out[23]`` (the middle hop)
     - -50.9 ps (11 endpoints)
     - pass
   * - Hold, ``func`` and ``shift``
     - -34.7 ps (65 endpoints), ``wdb_in[363]`` into through-bus stage 1
     - -24.4 ps (23 endpoints)
     - -21.9 ps (43 endpoints)
   * - Setup, ``shift``
     - pass
     -
     -
   * - Slew
     - 595 pins over, worst 0.716 ns at through-bus stage 2's data pin
       ``wdb_out[450]``
     - 515 pins over
     - 519 pins over
   * - Capacitance
     - pass (the DQ state RAMs' clock gate of run top-32 is ``ICGx4``)
     - pass
     - pass
   * - Routing
     - 132 markers: 128 at the four partitions' west pins (32 V4 cut
       spacing, 54 end-of-line keep-out on M4 and 3 on M5, 14 end-of-line
       spacing and 14 metal spacing on M4 and M5, 11 shorts), 4 M3 spacing
       to VSS at x 1098.2 um in the east strip; 9 shorts by net
     -
     -
   * - LVS
     - 10 shorts, all among the west pin markers
     -
     -
   * - DRC (378 of 1,887 windows)
     - 3,183 markers: 3,122 M4.W.3 from x 1087.4, y 121.5 um (cause not
       yet read); 28 M5.AUX.3, 7 V6 and 2 M4 spacing at the grid's vias at
       x 906.5 um; 14 M4 and 10 V4 spacing at the west pins
     -
     -

Against run top-32's first route, the repair stage took setup at SS from
-226.8 to -187.0 ps and the slew count from 662 to 595, and it took the
capacitance miss away. Hold on ``wdb_in`` into through-bus stage 1 is
unchanged (-36.2 ps before, -34.7 ps after), although the stage's own view
read +10.0 ps after its hold repair. In that path the input's delay counts
from the clock of a window register (``win_rdata_q[2]``, 677 ps at SS),
which the port budgets take as the register nearest the mean clock
arrival, while stage 1's clock arrives at 814 ps. The top's repair stage
reads its SDC before the first route's parasitics, so it may pick another
reference register than sign-off does; the partition's repair stage had
that fault and now reads its parasitics first. This is not yet tried at
the top.

Project checks
--------------

On runs part-32 and top-33 (commit 21b3304):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan-part``, ``check-scan-top``
     - pass, 4 and 18 chains
   * - ``make check-targets-part``, ``check-targets-top``
     - pass, 7 and 6 targets (SLVT 14.3% and 14.9%)
   * - ``make check-flat-timing``
     - fail. ``func``: setup -187.0 ps at SS (TNS -15.60 ns, the middle
       hop), +39.9 ps at FF; hold -43.9 ps at SS (TNS -1.33 ns) and
       -37.5 ps at FF (TNS -1.79 ns), worst on ``wdb_in`` into stage 1,
       and down to -4.8 ps at FF on ``mon_data`` into partition 2.
       ``shift``: setup +79.9 ps at SS, +325.7 ps at FF; hold as in
       ``func``
   * - ``make check-clock-latency``
     - pass in both modes at SS and FF; top registers' mean 715.7 ps at
       SS (skew 164.9 ps); partitions' clock pins 459.8 to 480.1 ps and
       240.0 to 240.3 ps inside them at SS

With the pending rows written from this run, ``signoff run --only
clocks,levels`` reads clocks open on its new row and levels passing.
