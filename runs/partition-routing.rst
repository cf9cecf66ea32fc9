Partition global routing
========================

Global routing of the partition after its clock tree (run part-6) stopped
with overflow, although the layers were barely used on average:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              414191        139756           33.74%             1 /  0 / 20
   M3              555364        212943           38.34%             0 /  1 / 52
   M4              427338        103696           24.27%             2 /  0 / 360
   M5              475186         77844           16.38%             1 /  1 / 45
   M6              223862          8465            3.78%             1 /  0 /  1
   Total          2095941        542704           25.89%             5 /  2 / 478
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put 377 of the 478 overflowing gcells at capacity 0
with a usage of 1, all within about a gcell of the RAMs' pin edges
(x = 34.33, 58.28, 124.78 and 148.73 um). The 64x256 RAM has a pin on every
M4 track along 25 um of its pin edge (519 pins at a 0.048 um pitch), and
its M4 obstruction covers the whole macro, pins included. Each pin's access
then crosses a blocked gcell edge, and the 25% reserve that the platform
keeps on every layer takes tracks that the escapes need.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing gcells
     - Outcome
   * - part-6
     - Platform reserve (25%), 30 iterations
     - 478
     - Global routing stops
   * - part-7
     - 15% reserve, 30 iterations, result kept with overflow
     - 27
     - The flow's incremental routing after repair stops on the overflow
   * - part-8
     - As part-7, repair skipped, 5 iterations
     - 298
     - The flow's last incremental step stops on the overflow
   * - part-9
     - No M4 reserve along the pin edges, 10 iterations
     - 120
     - The detailed router refuses a global route with overflow
   * - part-10
     - As part-9, with vias allowed inside the RAMs' M4 pins, so that access
       could come from M5 above them
     - 120
     - No change: the same gcells overflow, so the setting was taken out
   * - part-11
     - 10% reserve on every layer, no region setting, 30 iterations
     - 66 after 10 iterations, 5 after 30 (M2 1, M4 3, M5 1)
     - The detailed router refuses the 5
   * - part-12
     - 5% reserve on every layer, 30 iterations at most
     - 21 after 10 iterations, none at the end (usage 20.2%, M4 18.5%)
     - Detailed routing started

Extra iterations took about a minute each. The gcells inside the RAMs
cleared only once the reserve was low enough for the escapes to spread along
the pin edges: with 5% on every layer the route ends without overflow, at
20.2% average use. A 5% reserve leaves the detailed router little slack in
the columns between the RAM pairs, which its result will show.

Detailed routing
----------------

Run part-13 started the detailed router on the global route of run part-12.
It fell from 16,124 violations after the first iteration to 46 by the
ninth, and stayed there, with each stubborn-tile iteration taking 13
minutes. The router's default of 64 iterations would have taken hours more,
so the flow now stops it after the 10th (run part-14, 2 h 5 min at 8
threads, 45,575 nets, 307,391 um of wire).

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 and 7
     - 8 to 10
   * - Violations
     - 16,124
     - 2,425
     - 1,872
     - 301
     - 169
     - 100
     - 97
     - 46

.. code-block:: text

   Viol/Layer          M3     M4     V4
   CutSpcTbl            0      0      2
   EOL                  1      1      0
   Metal Spacing        2      3      0
   Short                0     32      0
   eolKeepOut           1      4      0

Every one of the 46 lies at a RAM's pin edge, and 43 at the two RAMs
placed mirrored (``MY``): 37 at channel 2's edge (x = 124.78 um), 6 at
channel 0's (x = 34.33 um), 3 at channel 1's and none at channel 3's. The
shorts join routed signal wires (``ctl_lease`` bits that cross the RAM row
among them) with the RAM's own pins and with VSS shapes on M4 just inside
its edge. The mirrored RAMs' pins are reached the same way as the others',
so the difference lies in the mirrored M4 shapes against the tracks; it
has not been analysed further. The routed partition is carried on with
these violations, which sign-off's routing and DRC checks report.
