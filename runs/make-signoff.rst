First full make signoff: runs part-23 and top-23
================================================

``make signoff`` ran to its end for the first time, at commit 5ed76ea, in
the clean checkout that had built runs part-22 and top-22. The stages whose
inputs had not changed since that checkout's earlier build (the partition
from synthesis to route) were taken as they stood by their content stamps.
The partition's repair stage and views ran again at commit 80532a6 (``make
part-views``, 23:04 to 23:15, route 32.6 min on 8 threads), and the top from
synthesis to route at commit 8650616 (``make top-route``, 1 h 20 min, route
63.7 min on 12 threads at 30.2 GB). The top's route inputs are the same in
all three commits. ``make signoff`` then ran the top's final stage, both
levels' ``signoff run --record`` and the project's checks, side by side,
from 00:52 to 02:06.

The two changes behind these runs:

- The partition's repair stage takes a 20% slew margin in its design
  repair (commit 50f304b). With 10%, one BUFx10's 128 loads read 273 ps
  before the second route and 329 ps after it (run part-21).
- At the top, only the through-bus drives its last segment from the
  previous repeater (commit 80532a6). The configuration copies west of
  partition 3 now have a north-strip repeater of their own (99 repeaters
  in segment 3, against 9).

The checkout's copy of ``runs/signoff.csv`` was reset before it was
copied, so its rows in the repository were written again from the two
runs' ``report.json`` figures, in the command's own format.

Partition
---------

.. code-block:: text

   SIGNOFF OPEN brt_part (not signed off): 24 passed; open: routing, ir, lvs
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      4 of 8 items passed  (25 M4 shorts, 2 M4 spacing, 1 end-of-line)
   OPEN  ir           drop/VDD: 0.77 % (at most 0.5) at g_chan[1].u_chan/u_ram/u_ram

.. list-table::
   :header-rows: 1

   * - Figure
     - part-21
     - part-23
   * - Setup at SS, TT, FF
     - +0.2, +109.8, +166.6 ps
     - +1.5, +111.6, +168.7 ps
   * - Hold at SS, TT, FF
     - +29.3, not recorded, +8.0 ps
     - +30.0, +18.2, +4.5 ps
   * - Shift setup at SS
     - not recorded
     - +6.46 ns
   * - Slew over the limit at SS
     - 36 pins, worst 329 ps
     - none
   * - Router violations, LVS shorts
     - 27, 2
     - 28, 3
   * - IR drop
     - 0.77%
     - 0.77%
   * - Cells, cell area
     - 42,825, 5,463.6 um2
     - 42,822, 5,464.0 um2

Top
---

.. code-block:: text

   SIGNOFF OPEN brt_top (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels
   fail output_setup/func/SS: -0.33154 ns, u_wdb.wdb_out[209]$_DFF_P_/QN to wdb_out[209]; 108 of 1707 endpoints miss
   fail setup/func/SS: -0.17054 ns, res_ready_q[3]$_SDFF_PN0_/QN to u_part3/res_ready; 40 of 13537 endpoints miss
   fail hold/func/FF: -0.061527 ns, cfg_bursts_q[24]$_DFF_P_/QN to u_wdb.wdb_out[416]$_DFF_P_/SI; 89 of 13506 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - top-22
     - top-23
   * - Setup at SS, registers
     - -279.9 ps, 69 endpoints (configuration copies)
     - -170.5 ps, 40 endpoints (links of partition 3)
   * - Setup at SS, ``wdb_out`` outputs
     - -119.0 ps, 71 endpoints
     - -331.5 ps, 108 endpoints
   * - Setup at TT, FF
     - -90.7, -17.9 ps
     - -268.4, -220.8 ps (outputs)
   * - Hold at SS, FF
     - -47.8 ps (216), -49.9 ps (285)
     - -35.6 ps (4), -61.5 ps (89)
   * - Shift setup at SS
     - -42.2 ps
     - +14.2 ps
   * - Stage 2 against the mean (limit 50 ps)
     - 83.4 ps
     - 69.5 ps
   * - Slew over the limit at SS
     - 1,097 pins, worst 949 ps
     - 1,204 pins, worst 1.154 ns
   * - Router violations, LVS shorts, DRC markers
     - 139, 13, 25
     - 289, 24, 36
   * - IR drop on VDD (share 1.9%)
     - 2.08%
     - 2.32%
   * - Placed cells, SLVT
     - 27,720
     - 28,016

The configuration copies no longer lead: three ``cfg_mon_lat_q`` bits
remain among the 40 failing registers, behind the links into and out of
partition 3, whose four north-strip segments take 130 to 250 ps each. The
output hop got worse. Its inverter (INVx4 in SLVT) drives 70.2 fF over
partition 3, and the wire to the ``wdb_out`` buffer takes 575 ps with
1.154 ns of slew at the buffer's input:

.. code-block:: text

     1   70.2114    0.0352    0.0200    0.7971 v _13236_/Y (INVx4_ASAP7_75t_SL)
     1    5.5381    0.0712    0.5753    1.3724 v output6803/Y (BUFx4_ASAP7_75t_L)
                                       -0.3315   slack (VIOLATED)

The through-bus check finds the same: 499 of the 2,048 bus nets run more
than 10% of their length off M4 and M6, the worst of them the last segment
into stage 2, 191.8 um on M2. Probe top-23b (the through-bus record) moves
stage 2 into the east strip, which shortens the output hop to a few
microns, and commit c9d6588 takes it. It has not been routed.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-part``, ``check-scan-top``
     - pass: 4 and 18 chains, no failures
   * - ``check-xprop``
     - pass
   * - ``check-targets-part``, ``check-targets-top``
     - pass: 7 and 6 targets
   * - ``check-flat-timing``
     - fails: ``func`` setup -336.1 ps at SS (TNS -26.8 ns), -218.8 ps
       across a boundary (``res_ready_q[3]`` into partition 3), -247.4 ps
       at FF; hold -35.6 ps at SS, -61.5 ps at FF; ``shift`` setup +14.2 ps
       at SS, hold as in ``func``
   * - ``check-clock-latency``
     - pass: top registers' mean 584.4 ps at SS (skew 242.9 ps) and
       387.6 ps at FF (201.4 ps); partitions' registers 566.1 to 587.1 ps
       at SS, their clock pins 325.9 to 347.4 ps, each partition's own
       tree 239 to 241 ps with 94.0 ps of skew (64.2 ps at FF)
   * - ``check-bus-layers``
     - fails: 499 of 2,048 nets, 32.4 mm on M2
   * - ``check-power-ratios``
     - fails: idle 23.9%, one channel a partition 45.2% on cells and
       40.9% on total power; no RAM enabled while idle
   * - ``report-classes``
     - failed on 132 cells that no rule matched: the partition repair
       stage's ``command_delay`` buffers. With their class rule added
       (commit a119223) and run again by hand on the same runs, it passes
   * - ``check-ir``
     - pass: 2.82% on VDD and 2.78% on VSS at 1.25 times full load at a
       partition's worst cell, 2.91% at the top's own cells

Power floor at idle
-------------------

The power runs give full load 76.46 mW and idle 18.29 mW of standard-cell
power, the through-bus's 4,932 cells (found by connectivity, with its port
buffers and clock) left out of both. By class (``make report-classes``,
same runs, whose top classes still hold the bus's port buffers and clock):

.. list-table::
   :header-rows: 1

   * - At idle, mW
     - Four partitions
     - Top
   * - Clock tree
     - 6.88
     - 3.20
   * - Sequential logic
     - 6.26
     - 1.24
   * - Combinational logic
     - 0.43
     - 3.10
   * - Port buffers
     - 0.01
     - 3.02
   * - Repair and hold buffers
     - 0.06
     - 2.47
   * - Standard cells in all
     - 13.64
     - 28.30, of which 4.65 outside the bus

What must run with nothing probing is the command path and the bank state
(the injectors take 0.244 mW each at idle, 3.90 mW for 16 channels), the
top's port buffers under the controller's traffic and the monitor data
(at most 3.02 mW, the bus's own among them), and the clock trunk to the
partitions. The injectors alone are 5.1% of full load, and with the port
buffers at most 9.1%, so the floor is below 15% by this measure, with the
trunk still to be separated from the top's tree. The rest of the idle
power sits in the partitions' clock trees and their sequential logic
outside the injectors (about 10 mW), which is where the next gating work
lies. Nothing was changed for power in these runs. The idle power record
later split the same runs by register group and clock gate: outside the
through-bus the top's port buffers draw 0.02 mW at idle, not the 3.02 mW
bound above, and the floor is 10.93 mW (14.3% of full load) with every
listed register clocked each cycle, 7.58 mW (9.9%) with the bank open bits
and lease entries clocked only when they can change.

Repair stage at the top
-----------------------

``make top-eco`` repaired hold on the tree database of run top-23 with
its routed extraction read onto it (run top-23e). On the flow's own
extraction with the gates open, hold read -60.9 ps before and +10.0 ps
after, with 423 hold buffers, and setup stayed at -353.1 ps. Its first
route was stopped by a memory watchdog at 2 GB free, beside the top's
sign-off, and ran again once that had ended (60 min on 12 threads, 30.0 GB,
235 violations). ``signoff run`` on its database, with ``-D results``
pointing at ``build/top-eco``:

.. code-block:: text

   fail setup/func/SS: -0.19218 ns, u_regs.mon_lat[3]$_SDFFE_PN1P_/QN to cfg_mon_lat_q[20]$_DFF_P_/D; 59 of 13537 endpoints miss
   fail output_setup/func/SS: -0.3271 ns, u_wdb.wdb_out[221]$_DFF_P_/QN to wdb_out[221]; 114 of 1707 endpoints miss
   fail hold/func/FF: -0.005741 ns, cfg_bursts_q[24]$_DFF_P_/QN to u_wdb.wdb_out[416]$_DFF_P_/SI; 1 of 13506 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - top-23
     - top-23e
   * - Hold at SS, FF
     - -35.6 ps (4), -61.5 ps (89)
     - met, -5.7 ps (1)
   * - Setup at SS, registers and outputs
     - -170.5 ps (40), -331.5 ps (108)
     - -192.2 ps (59), -327.1 ps (114)
   * - Slew over the limit at SS
     - 1,204 pins
     - 966 pins
   * - Router violations, LVS shorts
     - 289, 24
     - 235, 23
   * - IR drop on VDD
     - 2.32%
     - 2.55%

The repair takes hold to within 6 ps at FF, on one scan input of stage 2.
The second route moved the north-strip wires, so one configuration copy
west of partition 3 leads the register misses again (-192.2 ps), as the
links of partition 3 did before. The stage stays outside the default chain
until it runs on the floorplan with stage 2 in the east strip, whose
scan inputs then lie elsewhere. The routing and DRC checks of this run
had not ended when these figures were taken.

Not done
--------

``make handoff`` ran on these databases (see the README). No
``signoff run --release`` was made, since neither level passes.
