Partition repair stage: reference register and setup margin (run part-30)
==========================================================================

Run part-28 missed setup at SS by 28.7 ps on ``ctl_cmd`` into the
injector's ``phy_cmd`` registers, while its repair stage had ended at
+0.1 ps. Two causes were found on run part-28's routed database with the
sign-off extraction (SS) read into a plain OpenROAD session.

The port budgets count from the register nearest the clock's mean arrival,
which the SDC picks when it is read. The repair stage read the SDC before
any parasitics, and with no wires on the tree it picked channel 3's
``u_inj/phy_cmd[0]`` register (284.9 ps on the routed tree) where sign-off,
reading its extraction first, picks channel 2's ``in_flight[58]`` (289.9
ps). The same path reads:

.. list-table::
   :header-rows: 1

   * - Session on run part-28's database
     - Reference register
     - ``ctl_cmd[183]`` into ``phy_cmd[2]``
   * - Parasitics first, SS alone (as sign-off)
     - ``g_chan[2].u_chan/in_flight[58]``
     - -28.7 ps
   * - Parasitics first, SS and FF (as the flow)
     - ``g_chan[2].u_chan/u_inj/read_recent[2]``
     - -28.7 ps (input at 849.95 ps against 849.92)
   * - SDC first, SS and FF (as the repair stage)
     - ``g_chan[3].u_chan/u_inj/phy_cmd[0]``
     - -23.7 ps

That accounts for 5 ps. The other 24 ps is what the second route and the
legalisation of the repair's cells took back from the repair's own
figure, since the repaired database read -23.7 ps in the repair stage's
own view after routing.

The repair stage now reads the first route's parasitics before the SDC,
and repairs setup with a 25 ps margin (commit c442035). Run part-30 ran
that stage and the flow's route and final stages on run part-28's tree
database, in a clone whose partition stages through the first route were
taken from run part-28 unchanged (8 threads, 14:58 to 16:23, the detailed
route 72 min beside a CI run).

.. list-table::
   :header-rows: 1

   * - brt_part
     - Run part-28
     - Run part-30
   * - Repair stage, before (setup, hold)
     - -8.5 ps, -32.0 ps
     - -13.9 ps, -29.6 ps
   * - Repair stage, after
     - +0.1 ps, +5.2 ps
     - +25.2 ps, +5.2 ps
   * - Delay buffers on the ``ctl_cmd`` short branches
     - 488
     - 412
   * - New or resized cells
     - 544
     - 463
   * - Global route overflow
     - 0
     - 0
   * - Router violations after the second route
     - 0
     - 2
   * - Setup at SS (``signoff run``)
     - -28.7 ps (44 endpoints)
     - +6.0 ps
   * - Hold (``signoff run``)
     - +3.8 ps
     - +4.4 ps

The worst setup path is now ``ctl_cmd[68]`` into channel 1's
``phy_cmd[33]``, with ``g_chan[2].u_chan/u_edge/left[0]`` as reference::

   1   17.2310  0.0547  0.0333  0.8826 v ctl_cmd[68] (in)
   2    5.0120  0.0313  0.0484  0.9309 v input240/Y (BUFx2_ASAP7_75t_L)
   ...
                0.0113  0.0001  1.1999 v g_chan[1].u_chan/u_inj/phy_cmd[33]$_DFF_P_/D
                                1.2059   data required time
                                0.0060   slack (MET)

The second route left 2 markers where run part-28 left none, both on M4
at ``ram_data[72]`` of channel 3 at its RAM's pin edge (x 148.8 um,
y 77.7 um): a spacing to a VDD shape and a short to the RAM. The router's
count stayed at 2 from its 8th iteration to its last. No reroute of that
net was tried.

Sign-off
--------

``signoff run signoff/brt_part.toml --record`` on run part-30 passed 26
checks, left routing open under its pending row, and failed on lvs alone,
because a pending row written for an LVS short at the marker stood while
LVS passed (the RAM is a black box taken as its LEF pins, so the short to
it is not a short between nets). The row is removed, and a second
``signoff run --record`` on the same databases gives SIGNOFF OPEN (27
passed; open: routing) with the same figures:

.. list-table::
   :header-rows: 1

   * - brt_part, ``func``
     - SS
     - TT
     - FF
   * - Setup
     - +6.0 ps
     - +118.2 ps
     - +178.1 ps
   * - Hold
     - +22.2 ps
     - +12.1 ps
     - +4.4 ps

Shift mode reads setup +6.56 ns at SS. DRC, IR, electrical, slew,
capacitance, gate-level simulation, equivalence and the rest pass. Cell
area is 5,645.3 um2 and power 11.271 mW, as in run part-28.

Reroute probe
-------------

``flow/part/reroute.tcl`` takes the nets named in the detailed router's
report, destroys their wires, routes them again with an incremental global
route and ``detailed_route``, and writes ``5_route.odb``. It is not hooked
into the flow. It ran through ORFS's ``run`` target (8 threads) on a copy of
run part-30's repair folder, on ``5_route.odb``, which already holds the
fill cells. It found the one signal net, ``ram_data[72]`` of channel 3.
Pin access took about 10 minutes, and the router's first pass over the
whole design found 248 violations where the first routes had left 2. The
run was stopped in its second pass, so no result of it is recorded. The
next try starts from ``5_2_route.odb``, before fill, and fills again.
