Top with the whole-die metal spacing deck (run top-34)
======================================================

Run top-34 is ``make top-eco`` in a clean clone of commit aa24771 on a new
machine, from synthesis against run part-33's views through the first
route, the repair stage, the second route and the final stage (23:07 to
02:43 UTC, 3 h 36 min). Its RTL and flow are those of run top-33, and
every stage gave run top-33's figures: 142 violations after the first
route, 132 after the second. The metal spacing deck
(``signoff/decks/metal_spacing.drc``, commit 1e6c972) then read both
GDS files on the whole die, with ``klayout -b`` on 3 threads.

.. list-table::
   :header-rows: 1

   * - Rule
     - First route (4 min 52 s)
     - Final, after the second route (7 min 5 s)
   * - M3.S.1, gap under 18 nm
     - 2 at x 164.2 um
     - 4: 3 at x 1098.2 um (y 92.364, 92.856, 102.036), 1 at x 715.0 um
       (y 60.496)
   * - M4.S.1, side gap under 24 nm
     - 2 at x 906.4 um
     - 1 at x 906.4 um
   * - M4.S.2, end gap under 40 nm
     - 15 at the partitions' west pins
     - 13 at the west pins: 4 at x 333.6, 1 at 525.0, 2 at 716.3 and 6
       at 907.7 um
   * - M5.S.2, end gap under 40 nm
     - 1 at x 333.6 um
     - 1 at x 524.9 um (y 54.228)

Each marker lies on a router violation or at the grid's vias that the
flow's deck marks too:

- At x 1098.2 um in the east strip a signal's VIA23 pad stands 14 nm
  above the M3 pad of an M2 to M7 grid via stack on VSS (the 4 M3
  spacing markers of the routing check). At x 715.0 um a signal wire
  passes 17 nm from such a pad, beside partition 3's west pins.
- At the west pins two VIA45 pads stand on one M4 or M5 track 2 nm apart
  (x 716.339 and 716.341 um), where the router's M5 detours between pins
  on every fourth M4 track meet (``runs/top-west-pins.rst``).
- At x 906.4 um two M4 pads of the grid's vias over partition 4's west
  edge are 6 and 18 nm apart.

The flow's deck leaves out the M3 markers, because each polygon there has
an edge of 36 nm or less, and it reads only 378 of the 1,887 windows.

With drawn metal alone (datatype 0, the deck of commit 908a7e4 misread
the pin datatype) the first route read about 6,000 M5 end gaps of 38 nm.
They lie at every M5 pin on the partitions' south edges and the die's
south edge, where the top's wire ends 42 nm inside the pin box and the
partition's own wire starts 80 nm inside it. The pin box (datatype 251)
closes each gap, and the deck takes pins as metal. A mask flow that
dropped the pin datatype would leave each of those pins open.

``signoff run signoff/brt_top.toml --record`` on the final database
(02:43 to 03:28 UTC, 44 min): SIGNOFF OPEN, 24 passed; open: routing,
drc, lvs, slack, clocks, electrical, each on its row in
``signoff/pending``. It wrote run top-33's figures again, so
``runs/signoff.csv`` is unchanged. Slack reads setup -187.0 ps at SS and
hold -34.7 ps at SS, -24.4 ps at TT and -21.9 ps at FF on ``wdb_in[363]``
into stage 1. The faults check catches both planted faults (127 s). The
flow's deck on 378 of 1,887 windows gives run top-33's rule counts (3,122
M4.W.3, 28 M5.AUX.3, 14 M4.S.2, 10 V4, 7 V6, 2 M4.S.1). Its own run of
the metal spacing deck (571 s on one thread) gave the same 19 markers as
the table above::

    fail own/metal_spacing/M3.S.1: 4 of 'M3.S.1 : Min. spacing between two M3 edges : 18nm'
      at (715.02, 60.50) in brt_top, (1098.19, 92.36) in brt_top, (1098.19, 102.04) in brt_top and 1 more
    fail own/metal_spacing/M5.S.2: 1 of 'M5.S.2 : Min. end-to-end spacing between M5 wires : 40nm'
      at (524.94, 54.23) in brt_top
