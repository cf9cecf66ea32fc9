Partition IR drop and RAM pin edges
===================================

The partition's four ``fakeram7_64x256`` error-count RAMs (33.25 x 46.8 um)
form a row along its north edge, channel 0 ``MY``, channel 1 ``R0``,
channel 2 ``MY`` and channel 3 ``R0``. Run part-23 left two sign-off items
open in that row: the static drop at channel 1's RAM, and the detailed
router's shorts at the pin edges of the mirrored RAMs with the LVS shorts
that follow from them. Run part-24 changes the floorplan scripts for both
(``layout.mk``, ``macros.tcl`` and ``pdn.tcl``, against commit acc3414).

Run part-24 started from run part-23's stage folders. The checkout's fresh
file dates made ORFS synthesise again, and the netlist came out byte for
byte run part-23's. Floorplan, placement and the clock tree were then run
with the changed scripts at 4 threads. The checkout's partition make rules
were given ``NUM_CORES=4`` after the arguments that the stamps hash, since
``NUM_CORES=4`` on make's command line does not reach ORFS past the rules'
own ``NUM_CORES=8``. That local change is not in the patch.

No detailed route of the whole partition finished in run part-24. Each one
was stopped at the 9.5 GB bound that the run kept under its 10 GB share of
the machine (see Detailed router memory). The grid change is therefore
judged with the flow's own IR analysis on the placed partition, and the
pin-edge change at global route and by a detailed route of the nets at the
RAM pin edges alone. No ``signoff run`` was made.

IR drop
-------

Each RAM counts 2.0 mW on top of its Liberty power (0.19 mW), that is
3.13 mA at 0.7 V. The resistance of the shapes on the RAMs' supply path,
from the platform's extraction rules at minimum width scaled to each
width, and of the vias, from the platform's RC settings:

.. list-table::
   :header-rows: 1

   * - Shape
     - Width (um)
     - Resistance
   * - M4 RAM supply pin
     - 0.096
     - 4.5 ohm/um (18.0 ohm/um at 0.024 um)
   * - M5 strap, run part-23
     - 0.12
     - 3.8 ohm/um (19.0 ohm/um at 0.024 um)
   * - M5 strap, run part-24
     - 0.216
     - 2.1 ohm/um
   * - M6 strap
     - 0.288
     - 1.3 ohm/um (11.9 ohm/um at 0.032 um)
   * - V4 or V5, two cuts
     -
     - 5.9 ohm (11.8 ohm a cut)

The IR check ties all of a RAM's VDD pin shapes to one node and reports
the RAM's voltage at its centre. The drop is then the RAM's current times
the resistance from the M6 straps, which are the partition's supply pins,
to its M4 pins. Six VDD M5 straps cross each RAM. From the north pair each
strap takes a two-cut V5 (5.9 ohm) and then meets the RAM's pins every
0.768 um through a two-cut V4 (5.9 ohm) with 2.96 ohm of M5 between them,
about 3.5 ohm as a ladder, so about 9.4 ohm a strap. From the south each
strap runs 7.8 um of M5 (30 ohm) up from the last logic pair at
y = 66.8 um, about 39 ohm in all. The six straps in parallel come to
1.26 ohm, or 3.9 mV (0.56%) from the RAM's current alone. The IR analysis,
which also carries the cells under the same straps, read 5.39 mV (0.77%)
on VDD and 5.37 mV on VSS in run part-23. The north vias and the long M5
run from the south are what must be shortened.

Each option was built into the grid of run part-23's placed partition,
with the RAMs at their new places (see RAM pin edges), and analysed with
the flow's IR analysis at run part-23's instance powers. With the present
grid this set-up gives run part-23's 5.39 and 5.37 mV exactly.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - Free M6 tracks in the band
     - Cost
   * - Present
     - 0.77%
     - 717
     -
   * - M6 pair in the RAM row's halo, below the band
     - 0.55%
     - 717
     - none in the band
   * - M5 straps 0.216 um wide
     - 0.52%
     - 717
     - M3 and M5 resources at global route about 4.5% lower
   * - Both (built)
     - 0.37%
     - 717
     - as the two above
   * - M5 pitch 2.7 um and the halo pair
     - 0.33%
     - 717
     - twice the M2 to M5 via stacks over the logic
   * - A RAM grid of M5 straps at 2.7 um (0.12 or 0.216 um wide) or at
       1.35 um
     - 0.61%, 0.41%, 0.38%
     - 717
     - pdngen takes the core straps off each RAM and its halo, so these
       straps reach only the north pair
   * - M6 strap pairs in the band
     - not built
     - about 13 fewer a pair
     - changes the band that the top's abstract shows free, and the
       floorplan check rejects M6 over the RAM row

The band is 731 M6 tracks tall (74.16 to 120.96 um), and 717 of them keep
0.072 um from the north pair, both before and after the change. The 512
bus nets need about 516 tracks (33 um). A pair every 5.4 um in the band
would have taken about 100 of the 201 spare tracks and the top's
through-bus would have to be routed again, so the change stays off M6 over
the RAM row. The built grid widens the core's M5 straps to 0.216 um,
which halves the resistance of the north vias and of the M5 ladder, and
adds an M6 pair in the halo just under the RAM row (VSS 73.392 to
73.680 um, VDD 73.776 to 74.064 um). The pair feeds the straps 0.5 um
below the RAMs' lowest pins instead of 7.8 um, and is a supply pin below
the band, where the top already joins the logic pairs.

On run part-24's own tree database with this grid, the IR analysis reads
2.61 mV (0.37%) on VDD and 2.59 mV (0.37%) on VSS, both at channel 1's
RAM. ``make check-floorplan`` passes on the placed partition.

RAM pin edges
-------------

The RAM's 521 signal pins are M4 stubs 0.036 um deep, one on every M4
track of its pin edge, and its M4 obstruction covers the whole macro. Pin
access gives them planar access points only (3,126, none by via), so a pin
is reached on M4 from outside the RAM. The global router works on a
0.57 um gcell grid from the die origin. Where the gcell column that holds
a RAM's pins lay mostly over the RAM, routes came down M5 over the RAM in
that column. The detailed router then dropped V4 inside the macro and ran
M4 through its obstruction and through its VDD and VSS strips, which start
0.096 um in from the edge, to the pin. Run part-23's routed partition has
8 signal V4 and 8 M4 wires inside channel 2's RAM, 1 V4 and 2 M4 wires
inside channel 0's, and none inside the other two.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pin edge (um)
     - Pin gcell column over the RAM beyond the pins (um)
     - Router violations, runs part-13, part-15, part-23
   * - 0 (``MY``)
     - 34.33
     - 0.094
     - 6, 8, 5
   * - 1 (``R0``)
     - 58.28
     - 0.394
     - 3, 5, 1 (outside the RAM)
   * - 2 (``MY``)
     - 124.78
     - 0.484
     - 37, 30, 22
   * - 3 (``R0``)
     - 148.73
     - 0.004
     - 0, 0, 0

Channel 2's pin column had one M5 track outside the RAM, while channel 3's
lies outside it except for the pins themselves. The mirrored RAMs were not
worse for being mirrored but for where their edges fell in the gcell grid.
``macros.tcl`` now moves each RAM's pin edge into its pair's column until
a gcell line lies 0.04 um inside the edge, as at channel 3. The gcell
(``PART_GCELL``) and the inset (``PART_PIN_EDGE_INSET``) are set in
``layout.mk``. The outline, the orientations and the RAMs' north edge are
unchanged.

.. list-table::
   :header-rows: 1

   * - Channel
     - RAM x, run part-23 (um)
     - RAM x, run part-24 (um)
     - Pin edge, run part-24 (um)
   * - 0
     - 1.080
     - 1.560
     - 34.810
   * - 1
     - 58.280
     - 58.100
     - 58.100
   * - 2
     - 91.530
     - 91.620
     - 124.870
   * - 3
     - 148.730
     - 148.730
     - 148.730

The pair columns become 23.29 um (channels 0 and 1) and 23.86 um
(channels 2 and 3) instead of 23.95 um, and channel 1's RAM ends 0.27 um
short of channel 2's. A check of the RAMs against the gcell grid of a DEF
fails on run part-23 (channels 0, 1 and 2) and passes on run part-24, with
0.004 um of each pin gcell beyond the pins at all four RAMs. Run part-24's
global route has no overflow (18.4% used, M4 14.4%), against 18.1% in run
part-23.

Because no whole route finished, the nets at the RAM pin edges were routed
alone in a session of their own, each layout on its own global route with
five iterations: the signal nets whose guides enter 3 um on either side of
a pin edge over the RAM row, with every other signal net taken out. Run
part-23's layout gave 45 violations, 44 of them at the pin edges of
channels 2 (33), 0 (7) and 1 (4), and 28 with VDD, VSS or the RAM. Run
part-24's gave 2, both on M3 in the columns 1.9 and 4.6 um away from a pin
edge, and none on M4. Both sessions had the followpin vias of the trial
below.

Detailed router memory
----------------------

Run part-23's detailed routes peaked at about 17 GB at 8 threads. At 4 threads
the router's memory is hardly lower (about 0.27 GB less a thread), since
it holds every worker of a batch until the batch ends. The followpin vias
are one array of up to 5,025 cuts along each row, and a trial with a cut every
0.54 um (``add_pdn_connect -cut_pitch 0.54``) took the first pass from
9.2 to 5.2 GB at 20%. It did not bring a whole route under the bound, and
it raised the drop at two clock buffers at (37.48, 42.93) um from 0.85 to
2.78 mV (0.40%), so it was taken out of the patch.

.. list-table::
   :header-rows: 1

   * - Attempt (UTC)
     - Grid and setting
     - Router memory in the first pass
     - Outcome
   * - ``make part-route``, 04:36
     - followpin vias in full
     - 5.5 GB at 10%, 9.1 GB at 20%
     - stopped at 9.9 GB
   * - ``make part-route``, 04:53
     - as above, ``MALLOC_ARENA_MAX=2``
     - 5.6 GB at 10%, 9.2 GB at 20%
     - stopped at 9.95 GB
   * - router session on the global route
     - cut every 0.54 um
     - 3.3 GB at 10%, 5.2 GB at 20%, 6.4 GB at 40%
     - ended by hand after 40%
   * - ``make part-route``, 05:28
     - cut every 0.54 um
     - 8.0 GB at 70%
     - stopped at 9.5 GB, about 75% into the pass
   * - ``make part-route``, 05:55
     - as above, fixed malloc thresholds
     - 5.8 GB at 20%, 9.0 GB at 80%
     - ended by hand at 9.4 GB, since the later passes ran about 17%
       higher than the first in run part-23
   * - edge nets alone, run part-23's layout
     - followpin vias in full
     - 9.5 GB in the first pass
     - stopped, then run again with the cut every 0.54 um (7.2 GB peak)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run part-23
     - Run part-24
   * - IR drop, VDD and VSS
     - 0.77%, 0.77% (``signoff run``)
     - 0.37%, 0.37% (flow's IR analysis on the tree database)
   * - Router violations
     - 28: M4 Short 25, M4 Metal Spacing 2, M4 EOL keep-out 1
     - not measured (edge nets alone: 2, M3 Short 1 and Metal Spacing 1,
       against 45 on run part-23's layout)
   * - LVS shorts
     - 3
     - not measured
   * - DRC
     - passes (50 of 247 windows)
     - not run
   * - Setup at SS, hold at FF
     - +1.5 ps, +4.5 ps
     - not measured
   * - Slew and capacitance
     - pass
     - not measured
   * - Utilisation
     - 54.2% routed, 50.5% at global placement
     - 50.5% at global placement (``make check-floorplan`` passes)
   * - Free M6 tracks in the band
     - 717 of 731
     - 717 of 731
   * - Global route
     - no overflow, 18.1% used
     - no overflow, 18.4% used

Lines from the reports:

.. code-block:: text

   run part-23, signoff run, ir
     fail drop/VDD: 0.77 % (at most 0.5), 5.39 mV at g_chan[1].u_chan/u_ram/u_ram (74.905, 97.632)
   run part-24, IR analysis on the tree database
     Net              : VDD
     Worstcase IR drop: 2.61e-03 V
     Percentage drop  : 0.37 %
     Net              : VSS
     Worstcase IR drop: 2.59e-03 V
     Percentage drop  : 0.37 %
   run part-24, pin access and global route
     #macroValidPlanarAp    = 3126
     #macroValidViaAp       = 0
     Total          2553689        469880           18.40%             0 /  0 /  0
   gcell check, run part-24
     ok   g_chan\[2\].u_chan/u_ram/u_ram FN pins 124.834 to 124.870, gcell 124.830 to 125.400, 0.004 um of it over the RAM beyond the pins
   gcell check, run part-23
     FAIL g_chan\[2\].u_chan/u_ram/u_ram FN pins 124.744 to 124.780, gcell 124.260 to 124.830, 0.484 um of it over the RAM beyond the pins
   edge nets alone, run part-23's layout, after five iterations
     Viol/Layer          M3     M4     V4
     CutSpcTbl            0      0      2
     EOL                  0      2      0
     Metal Spacing        1      4      0
     Short                0     29      0
     eolKeepOut           0      7      0
   edge nets alone, run part-24's layout, after five iterations
     Viol/Layer          M3
     Metal Spacing        1
     Short                1
   run part-24, make part-route at 4 threads with the followpin vias in full
     Completing 20% with 0 violations.
     elapsed time = 00:03:10, memory = 9244.04 (MB).

Open and unchecked
------------------

Routing, LVS, DRC, timing, slew and sign-off's own IR check are not
measured for run part-24, since no whole detailed route finished within
the memory bound. ``make part-route``, ``make part-eco`` and ``signoff
run`` must still be run where the router can have about 17 GB (the
followpin via trial shows one way to need less). The edge-net sessions
route about 3,400 of the 44,500 nets, so they show the pin edges without
the rest of the partition's congestion. The drop comes from the flow's IR
analysis with run part-23's instance powers, which matched sign-off's
figures on run part-23 but is not sign-off's check. The wider M5 straps
and the halo pair have not been through the kit's DRC deck. The 0.57 um
gcell is the global router's on this platform, and ``PART_GCELL`` must
follow it if that changes. The specification's floorplan and power-grid
sections do not yet describe the moved RAMs, the wider straps or the halo
pair. The stage folders under ``build/part`` now hold the floorplan,
placement and tree of the followpin via trial and a stopped route, so the
next run starts again from the floorplan.

Run part-25: the full route
---------------------------

The third ``make signoff`` (clean checkout, commit d80bb5e for the route
and later stages) built the partition with these changes and the RTL's
idle clock gates, routed it, repaired it and routed it again (run
part-25). Its global route left 15 edges with one net of overflow each
after 30 iterations, every one at a gcell that holds a RAM's pins
(capacity 0 horizontally, next to the pin edges at x 34.2, 57.6, 124.3 and
148.2 um). The detailed router did not start on that, and the route stage
now hands such overflow to it (commits 1e68cc3 and f146f30, the second for
the flow's incremental route after its power recovery).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - part-23
     - part-25
   * - Static IR drop, VDD and VSS
     - 0.77%
     - 0.37% (pass)
   * - Router violations after the repair stage
     - 28
     - 67: 51 within 8 um of channel 2's pin edge, 7 at channel 1's, 9
       near channel 3's
   * - LVS shorts
     - 3
     - 11
   * - Setup at SS
     - +1.5 ps
     - -32.3 ps (36 endpoints, -0.48 ns)
   * - Hold at SS, TT, FF
     - +30.0, +18.2, +4.5 ps
     - +22.8, +10.0, +4.3 ps

The grid change holds: the drop is what the placed partition read. The
pin-edge change does not: the route of the pin-edge nets alone left 2
violations, but the full route leaves more than run part-23, most of them
M2 to M4 shorts and end-of-line spacing among channel 2's RAM data nets
and M3 and M4 spacing to the RAM's supply shapes, just east of its pin
edge. The gcell that holds the pins has no horizontal capacity left once
it lies outside the RAM, so the global route sends nothing through it and
the detailed router meets the RAM data nets' escapes all at once in the
next gcells. That is a reading of the reports, not a tested cause.

The setup miss is new with the idle clock gates: ``ctl_cmd`` reaches the
injector's ``phy_cmd`` registers, whose always-on gate clocks them at
254.5 ps, 32 ps before the register that sign-off takes as the partition's
mean (286.8 ps; the gates add a tree level), against which the 560 ps
input budget counts.

The top of the same ``make signoff`` stopped in its global route's pin
access: ``[ERROR DRT-0073] No access point for u_part0/mon_data[1016]``.
Run part-25's layout view has 480 M5 shapes of the partition's own wires
in the south pin margin off the pins' tracks, 187 of them beside a pin
and reaching within 0.3 um of the die edge; run part-23's had 135 and 52
(counted in the two views' obstructions). Next to ``mon_data[1016]`` at
x = 173.244 um, the partition's wires take the tracks on both sides from
y = 0.245 um up. The partition's route stage now keeps every M5 track in
the south margin that carries no pin out of its router's reach (1,217
runs of tracks beside the 1,216 pins, commit 97c1ad0), so each pin's wire
runs straight into the core; the layout view drops the keep-outs, as it
drops the M4 keep-out of the same margin. The partition was routed again
with it (run part-26). Its first detailed route ended with 2,931
violations, 2,722 of them within 1 um of the south edge, almost all M5
spacing between each pin's wire and the keep-outs on the tracks beside
it: the kit's M5 spacing table asks 72 nm from any shape wider than
25 nm, and each keep-out spanned a run of tracks, so the one free track
beside a pin left 24 nm. The run was stopped in its repair stage,
the keep-outs were taken out again (commit reverted), and the top's pin
access on run part-25's view stays open.

Run part-27: the pin wires kept on M5 over the pins
---------------------------------------------------

The count of shapes beside the pins did not name the pins that fail. The
top's pin access was run alone on the top's tree database of the third
``make signoff`` (against run part-25's view), with the view's
obstructions edited in that session only:

.. list-table::
   :header-rows: 1

   * - Edit of run part-25's view in the top's session
     - Pin access
   * - none
     - no access point for ``u_part0/mon_data[1016]``
   * - the neighbour's wire beside ``mon_data[1016]`` (x 173.280 um, from
       y 0.245 um) removed
     - no access point for ``u_part0/mon_data[1016]``
   * - the pin's own wire (y 0.080 to 0.171 um) drawn up to the core
     - no access point for ``u_part0/mon_data[628]``
   * - the 12 pin wires that end at y 0.171 um drawn up to the core
     - every pin has an access point

Of the 1,216 south pins, run part-25's own wires leave M5 before the core
at 392 pins (131 in run part-23). Only the 12 that leave on the first M6
track above the pin (via at y 0.159 um, the pin ends at 0.132 um) stop
the top; the 104 that leave on the next track (0.223 um) and the rest
are reached. The partition's global route now keeps M6 out of the south
margin up to the pins' top (commit bd141f8): the keep-out is taller than
M6's width bar, so the 72 nm wide-shape spacing closes the track at
0.159 um and leaves the one at 0.223 um open. The abstract drops it with
the other margin keep-outs. Run part-27 is that change on run part-25's
tree: ``make signoff`` at commit bd141f8, run in the third ``make
signoff``'s build folder, so the partition's synthesis, floorplan,
placement and tree stages stand by their content stamps and it starts at
the global route (not a clean checkout).

Its layout view has no pin wire that leaves M5 below y 0.299 um, and the
top's pin access in the same ``make signoff`` completed on it (3,952
pins). The global route kept the same 15 one-net overflows at the RAM pin
edges. ``signoff run --record`` on run part-27 gave SIGNOFF OPEN, 24
passed; open: routing, lvs, slack.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - part-25
     - part-27
   * - Router violations after the repair stage
     - 67
     - 35: 14 at channel 2's RAM pin edge, 13 at channel 3's, 5 at
       channel 0's, 3 at channel 1's (24 M4 shorts)
   * - First detailed route
     - 175
     - 157 (43 min, 17.5 GB)
   * - LVS shorts
     - 11
     - 6
   * - Setup at SS, TT, FF
     - -32.3, +79.8, +139.2 ps
     - -31.4 (46 endpoints, -0.64 ns), +86.9, +150.8 ps
   * - Hold at SS, TT, FF
     - +22.8, +10.0, +4.3 ps
     - +24.1, +11.0, +4.5 ps
   * - Static IR drop, VDD and VSS
     - 0.37%
     - 0.37%
   * - DRC
     - pass
     - pass
   * - Power at full load
     - 11.223 mW
     - 11.222 mW

The setup miss is the same as in run part-25, and its cause is not the
tree alone. The repair stage read -19.0 ps before its repair and +2.6 ps
after it, with placement estimates on every net it changed, and the
second route took that back. In run part-25's routed database the port
net of ``ctl_cmd[87]`` (the pin at x 70.6 um on the north edge, its input
buffer 16 um west of it) reads 20.0 fF and 4.5 kohm, and 21 of the 192
``ctl_cmd`` port nets read more than 10 fF, where a 16 um net would read
about 3 fF. Run part-27 has 21 such nets as well (worst
``ctl_cmd[180]`` at 19.8 fF, which starts its worst path). Its routed
layout shows the detour: the pin at x 159.6 um lies above channel 3's
RAM, whose M1 to M4 are blocked, with M6 kept out over the band, and the
input buffer sits at (146.3, 114.5) um in the gap west of the RAM. The
pin's wire runs down M5 over the RAM to y 73.8 um and back up the gap on
M2 and M3 to the buffer. The port arc then takes 49.8 ps and the
``BUFx2`` input buffer 55.3 ps. The ``ctl_cmd`` input buffers now go
below the RAM row under their pins (commits 3b8f758 and 99ab7ad), so each
pin net runs straight down on M5; that is not yet routed.



The clock side of the same miss was taken apart on run part-25's routed
database with sign-off's SS extraction, in a session whose figures
matched sign-off's (-32.4 ps, 36 endpoints, capture at 254.5 ps, the
reference register at 286.9 ps). Those two figures are not the same
kind of arrival: setup from an input port counts the 560 ps from the
reference register's late arrival, and the capture register's clock from
its early arrival, with no common-path credit between the two. At SS the
early and late arrivals of one register lie 42 to 46 ps apart (the 5%
derate and the early and late slews), so a register exactly at the mean
already loses about 43 ps. The tree stage balances the always-on
branches by the midpoint of early and late, by which they sit 10 to 24 ps
after the gated branches' mean:

.. list-table::
   :header-rows: 1

   * - Routed, SS (ps)
     - Early (capture)
     - Late (launch)
     - Midpoint
   * - Gated branches, mean
     - 243.8
     - 285.7
     - 264.7
   * - ``g_chan[0]`` always-on branch
     - 258.7
     - 304.7
     - 281.7
   * - ``g_chan[1]``
     - 253.6
     - 297.6
     - 275.6
   * - ``g_chan[2]``
     - 266.9
     - 311.5
     - 289.2
   * - ``g_chan[3]``
     - 257.2
     - 299.1
     - 278.1
   * - Reference register (``u_edge/beat_pc``)
     - 245.0
     - 286.9
     -

Routing took about 54 ps off every branch against the tree stage's
placement estimate and moved the branches by -6.9 to +8.2 ps against each
other. Moving the whole ``g_chan[1]`` branch later cannot close the miss,
because the ``ctl_lease`` outputs launched from the same branch have
+25.4 ps; the best whole-branch move leaves both at about -5 ps. A trial
that puts a BUFx4 or BUFx2 ahead of single leaf buffers of the always-on
branches (kept only where the launched paths and the ports' hold stay
met), followed by one setup and one hold repair, read +4.5 ps setup and
+7.8 ps hold at SS on that database (11 clock buffers, 19 hold buffers,
new nets on placement estimates, not routed, FF and shift not timed).
That trial is not in the flow. It would have to run on the routed
database, since the repair stage's own figure does not survive the second
route.

Hold buffers of the ctl_cmd pins (probes part-28a and part-28b)
----------------------------------------------------------------

Probe part-28a ran the partition of commit 14c4855 from synthesis through
the tree stage on a new machine (23 min, 8 threads) and then the flow's
global route alone (17 min). The input buffer move of the placement stage
ran (``Moved 192 ctl_cmd input buffers to y 71.620 um, below the RAM
row``), but the tree stage's hold repair put a ``BUFx2`` hold buffer
between every ``ctl_cmd`` pin and its input buffer, and placed those in
the gaps between the RAMs. The pin nets over a RAM then ran down the RAM on
M5 and back up into the gap, and the hold buffer drove back down to the
input buffer below the row. The worst path started at ``ctl_cmd[116]``::

   1   21.78   78.43   54.24  949.60 ^ ctl_cmd[116] (in)
   1    8.65   60.19   58.23 1007.84 ^ hold4359/Y (BUFx2_ASAP7_75t_L)
   2    2.08   19.34   38.96 1046.80 ^ input90/Y (BUFx2_ASAP7_75t_L)

Probe part-28b took the same tree database, moved the first two buffers
of each of the 165 pins that lie over a RAM (309 buffers) under the pin
below the RAM row, legalised them (at most 1.2 um of displacement) and
ran the same global route. The tree stage now does this after its repair
(``move_command_buffers`` in the partition flow).

.. list-table::
   :header-rows: 1

   * - Global route, SS, placement of commit 14c4855
     - Probe part-28a
     - Probe part-28b
   * - Setup WNS (ps)
     - -51.5 (``ctl_cmd[116]``)
     - +2.5 (``ctl_cmd[46]``)
   * - Setup TNS (ns)
     - -0.31
     - 0
   * - Hold WNS before the repair stage (ps)
     - -18.6
     - -18.1
   * - ``ctl_cmd`` pin nets over 10 fF
     - 41 (worst 27.1 fF)
     - 18 (worst 13.3 fF)
   * - Overflow
     - 8
     - 0
   * - Global route time
     - 17 min
     - 5 min

Neither probe was routed in detail.
