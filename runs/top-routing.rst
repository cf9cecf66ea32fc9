Top global routing
==================

Run top-11 took the top from the floorplan of run top-10 through its clock
tree, with setup repaired to -69.2 ps (16 endpoints, on
``u_seq.short_total[3]``) and hold repaired on the top's own registers
only. Hold repair found 1,557 endpoints and stopped at the resizer's limit
after 5,478 buffers, at -53.1 ps and a TNS of -12.0 ns, the worst on
through-bus stage 1 (``u_wdb.stage1[418]/D``). The design then had about
33,500 instances, against the 24,000 cells planned for the top.

Global routing with the 5% reserve did not converge. After five extra
iterations its congestion report held its cap of 20,000 gcells, half of
them horizontal and half vertical:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_01273__repeater_1_out
           comment: capacity:0 usage:1 overflow:1
           bbox = (402.9900, 57.5700) - (403.5600, 58.1400) on Layer -

   14431 capacity:0
    3250 capacity:3
     360 capacity:28

Most of them (14,431) are gcells without capacity, spread over the four
partitions from y = 10 to 140 um, so the router found no legal path for
many nets and ran them over the partitions' blocked layers. The gcells
with a capacity of 28 lie in the north strip, along the through-bus and
the configuration repeaters. Over a partition the top has M6 only in the
band over the RAM row and M7 only upright, so every east-west net must pass
through the band or the strips, and the strips also carry the wiring of
7,176 port buffers. The run was stopped after the fifth extra iteration.

The top is therefore not routed, and has no GDS. The next pass must count
the east-west demand across each partition against the band's and the
strips' tracks, and reduce it or widen the strips, before the top is
placed again.

Sign-off of the unrouted top
----------------------------

``signoff run signoff/brt_top.toml`` on this state ends in SIGNOFF FAIL:
lock, size (14,177 cells synthesised), design, bench (16 items), coverage,
mutants and goals (``burst_rate_pct`` 100) pass, and every check that needs
the final database stops on its absence:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 212 s
           error final/build: files.odb: there is no file build/top/results/asap7/brt_top/base/6_final.odb

The gate-level simulation of the synthesised netlist passes in all 12 bench
runs from three random starts and from all ones. The early run on the tree
database (``--early`` on ``4_cts.odb``) passes placement (taps on all
33,463 cells), sdc, constrained and exceptions. The scan-shift simulation
passes on all 18 chains of the top's and the partition's post-tree
netlists.

Run top-12: the band's capacity
-------------------------------

Run top-11 sent about 700 nets through the M6 band over partition 0, which
the plan sized at about 675 free tracks. Run top-12 (commit 66a0d43) left
the band to the through-bus: the repeaters of the configuration, sequencer
and link nets moved to the north strip, the second stage was fenced from
15 um below the band up, and the repeater in the last segment of a net
whose loads are standard cells was dropped (512 fewer cells). At its
placement 514 nets crossed each partition in the band and 190 crossed
partition 0 in the north strip. The tree stage repaired setup to within
its 10 ps margin and stopped hold repair at the resizer's limit again
(5,278 buffers, -70.7 ps left on a scan input).

Global routing still did not converge. After five extra iterations:

.. code-block:: text

   12419 congested gcells
   Horizontal  part0 logic   3026   (capacity 0)
   Horizontal  part0 band    1626   (capacity 3)
   Horizontal  north strip   1471
   Horizontal  part1 logic   1529

Every congested gcell of the band has a horizontal capacity of 3, where
M6's 0.064 um pitch puts 8 tracks in a 0.57 um gcell; the strips show 32 to
33 (M2, M4 and M6). Probes on the tree database, with every other net
removed, showed the router's view:

- The 512 first-hop through-bus nets alone routed without overflow, but
  only 56 of them crossed partition 0 on the band's M6; 418 went through
  the north strip.
- With M2 and M4 reserved, so that M6 was the only horizontal layer, the
  same 512 nets overflowed. With the power grid removed as well they
  still did, so the grid is not the cause.
- One net from the south strip to the north strip at the same x took a
  90 um detour through the channel west of partition 0 rather than cross
  the partition on M7, though the abstract obstructs nothing above M6.

The band therefore holds about 250 wires in the router's view, not 512,
and the wires that do not fit there were run through the partitions'
logic regions, where the top has no capacity at all. The run was stopped
after the fifth extra iteration. The next run makes the north strip 21.6
um tall (about 1,100 tracks at partition 0, for about 870 nets) and puts
every repeater and the second stage in it, with the band left as a
reserve.

Run top-13: routed in the north strip
-------------------------------------

Run top-13 (commit dba3335 with the second stage moved after placement)
made the north strip 21.6 um tall and put every repeater and the
through-bus's second stage in it. Fenced in the strip from the start, the
second stage pulled the ``wdb_out`` buffers into the north end of the east
fence, and global placement diverged:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The second stage is therefore placed in the channel west of partition 3,
as before, and moved up into a 60 um stretch of the strip above it, 32
flop and inverter pairs a row, before the repeaters go in. At placement
714 nets crossed partition 0 in the north strip and one in the band. The
tree stage repaired setup to -14.5 ps (48 endpoints, ``ctl_cmd`` into
partition 0) and stopped hold repair at the resizer's limit once more
(5,678 buffers, -54.8 ps left on a scan input).

Global routing converged after 15 extra iterations, without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2780076        759902           27.33%             0 /  0 /  0
   M4             2567657        503704           19.62%             0 /  0 /  0
   M6             2181185        135422            6.21%             0 /  0 /  0
   M7             2338477          9174            0.39%             0 /  0 /  0
   Total         15327125       1940137           12.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1164479 um

.. list-table::
   :header-rows: 1

   * - Run
     - North strip
     - Nets in the band at partition 0
     - Congested gcells after global routing
   * - top-11
     - 10.8 um, port buffers only
     - about 700
     - over 20,000 (cap of the report), stopped
   * - top-12
     - 10.8 um, configuration repeaters
     - 514
     - 12,419 after five extra iterations, stopped
   * - top-13
     - 21.6 um, every repeater and stage 2
     - 1
     - 0 after 15 extra iterations

At the global route's parasitics (a separate timing session on
``5_1_grt.odb`` with the SDC read again and both corners loaded) setup
reads -68.6 ps on ``u_dcb.dcb_data[1]`` and about -50 ps on ``ctl_cmd``
into partitions 0 and 3, with a TNS of -6.83 ns, against -14.5 ps after
the tree on placement parasitics. Hold reads -3.1 ps, but the registers
behind the always-on gates, which the flow ties after the tree, are not
timed in such a session, so that figure leaves them out; sign-off times
them.

Detailed routing of run top-13 started on 8 threads and ended its first
iteration with 13,353 violations after 47 minutes, most of them on M2 and
M4, where the global route put 430 and 290 mm of the 1,114 mm of wire:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing        3    257      0    881      0    420      0    135      0    856      0
   Short                0   1611     47    266     20    631     22     66     10     58      0
   eolKeepOut           0   2055      0    435      0   1761      0    146      0     64      0

The second iteration fell only to about 10,600 in its first 30%, at about
an hour an iteration, so the ten iterations would not end within the pass.
The run was stopped there, and the top has no routed database yet. The
long nets in the north strip should keep off M2, whose 0.036 um pitch and
end-of-line rules hold most of the violations, for instance through a
larger global-route reserve on M2 in the strip, so that they run on M4 and
M6. Two probes on the tree database tried that at global route, with half
and with 70% of M2 held back over the north strip (a region adjustment on
top of the 5% reserve). Neither converged in the time left: after about 30
minutes they were at their 24th and 18th extra iterations, where the run
itself converged after its 15th, and they were stopped without a result.
The strip may need more height, or the band's M6, before M2 can be spared.

Run top-14: a taller north strip
--------------------------------

Run top-13's global route had put up to 516 long wires on M2 over the
north strip and left M6 nearly empty, and its detailed routing stalled on
M2. Run top-14 (commits c1f0c48 to 1e8cead) made the strip 32.4 um tall
(die 1107.108 x 165.24 um, 6.7:1), held half of M2 back there for the pins
of the strip's cells, moved the second stage's stretch to 913.2 to 973.3
um, east of partition 2's edge (review row TR-2), and estimated signal
wires on M4 instead of M6 (TR-1).

Global placement first diverged. Routability inflation grew the top
region's cells from 3,071 to 9,254 um2 before the step length failed:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 5299.78 (+172.57%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The top's cells sit in fences at a few percent of their area, and its
congestion lies on the long nets in the strips, which inflation cannot
relieve, so the top now places without it. The repeater script then
counted every second-stage flop in the last segment:

.. code-block:: text

   Repeaters: 2841 on 1367 nets across the partitions, by segment 0 768 1 769 2 694 3 98 4 512, 514 last segments driven directly

The first global route did not converge. After 21 extra iterations two
clock nets still crossed partitions 0 and 1 vertically, through 262
gcells without capacity: legalisation had left tree buffers in the south
strip under the partitions, driven from the north strip. The tree stage
now moves such cells into the nearer channel (63 of them), and the second
global route converged after 8 extra iterations without overflow, in 2
minutes 43 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2675293        665481           24.88%             0 /  0 /  0
   M4             3090310        638984           20.68%             0 /  0 /  0
   M6             2556582         82071            3.21%             0 /  0 /  0
   M7             2674586         11070            0.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1165190 um

Horizontal global-route segments across the north strip, counted at
partition 0 (x = 350 to 500 um) from each run's global-route guides:

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - M2
     - M4
     - M6
   * - top-13
     - 21.6 um
     - 367 to 516
     - 329 to 374
     - 64 to 106
   * - top-14
     - 32.4 um, half of M2 held back
     - 244 to 260
     - 488 to 504
     - 58 to 63

The reserve moved the long wires from M2 to M4, not to M6, which the
router still leaves nearly empty in the strip as it did over the band.
Note that M4 now runs at about 90% of its tracks there. A probe on the
tree database that held back half of M4 over the strip as well had not
converged after 18 extra iterations (10 minutes) and was stopped: the
router does not take the wires to M6 even then, so it counts far less M6
capacity in the strip than its tracks give, as over the band.

Timing is far from met. After the tree, setup repair stopped at -259.4 ps
on ``u_part3/res_ready``, and hold repair at -119.0 ps on a DQ state scan
input after only 243 buffers (RSZ-0064, where run top-13 inserted 5,678
and stopped at the resizer's limit). A timing session on the global
route's parasitics reads:

.. code-block:: text

   worst slack max -324.2
   worst slack min -122.4
   tns max -53163.4

The worst setup path runs from partition 1 to ``ctl_lease[190]``: the
partition's clock pin is reached at 1,045.5 ps, 310.7 ps of it on the
net from a tree buffer that was moved into the channel, so the
partition's registers run about 340 ps behind the top's mean. After the tree the
four clock pins were reached between 511.9 and 796.4 ps at the slow
corner, against the 692.5 ps that would put each partition's registers
on the top's mean, and delay buffers can only help the early ones:

.. code-block:: text

   phy_clk mean latency 1108.9 ps over 3515 top registers, 416.4 ps inside a partition
     u_part0: clock pin at 511.9 ps, registers 180.5 ps early, 8 buffers
     u_part1: clock pin at 796.4 ps, registers -103.9 ps early, 0 buffers
     u_part2: clock pin at 712.5 ps, registers -20.0 ps early, 0 buffers
     u_part3: clock pin at 645.9 ps, registers 46.6 ps early, 2 buffers

The top's tree, not the strip, is what the next pass must rebuild: a
trunk down the channels to each partition's clock pin, balanced at both
corners. The
top holds 31,269 cells at this point (``make check-targets-top`` on the
global-route database: aspect 6.7, channels 8.32 um, 4.7% SLVT).

Detailed routing started by itself after the global route, on 12 threads,
and was stopped a third of the way into its first iteration, because the
timing above rules out sign-off from this database and the router held 24
GB beside the other runs. Its running count then stood at 3,497:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 1712 violations.
       Completing 20% with 2916 violations.
       Completing 30% with 3497 violations.

Run top-13 ended the same iteration with 13,353 after 47 minutes on 8
threads. The partial count does not say whether the strip now routes
clean, since the router's first pass does not cover the die evenly in
time; the next routed run will.

Run top-15: a trunk for the partitions' clocks
----------------------------------------------

Run top-15 (commit d554f67) kept run top-14's placement and rebuilt
the tree. The partitions' clock pins were taken off the tree builder's
net and driven from a trunk of their own: 17 BUFx12 stages along the
middle of the north strip from the clock port east, at most 60 um apart,
with a branch down each channel. Without the partitions the top's tree
came out at a mean of 699.5 ps, and the trunk reached partition 3's pin
at 539 ps, 242 ps too late for its registers, so the flow now puts BUFx12
stages ahead of the top's tree at its root until no partition is late,
and then delays each partition's pin as before:

.. code-block:: text

   Partition clock trunk: 17 buffers
   phy_clk: the latest partition came 242.3 ps late, 11 stages ahead of the top's tree
   phy_clk mean latency 960.3 ps over the top's registers, 416.4 ps inside a partition
     u_part0: clock pin at 112.4 ps, registers 431.5 ps early, 19 buffers
     u_part1: clock pin at 257.9 ps, registers 286.0 ps early, 12 buffers
     u_part2: clock pin at 403.4 ps, registers 140.6 ps early, 6 buffers
     u_part3: clock pin at 539.3 ps, registers 4.6 ps early, 0 buffers

The tree stage's repair, on placement parasitics with wires estimated on
M4, still read -272.0 ps of setup on ``u_part3/res_ready``, and hold
repair stopped at the resizer's limit again (5,954 buffers, -81.3 ps on a
link register). The global route converged after 5 extra iterations
without overflow (wirelength 1,168,058 um, M6 at 3.9%), and the timing
session on its parasitics reads:

.. code-block:: text

   worst slack max -51.4
   worst slack min -20.7
   tns max -449.9

.. list-table::
   :header-rows: 1

   * - At global route
     - top-13
     - top-14
     - top-15
   * - Setup
     - -68.6 ps, TNS -6.83 ns
     - -324.2 ps, TNS -53.2 ns
     - -51.4 ps, TNS -0.45 ns
   * - Hold
     - not read (-54.8 ps after the tree)
     - -122.4 ps
     - -20.7 ps
   * - Worst setup path
     - ``u_dcb.dcb_data[1]``
     - ``ctl_lease[190]`` from partition 1
     - ``u_dcb.dcb_data[2]``

Note that this session times neither the registers behind the always-on
gates, which the flow ties after the tree, nor anything on routed wires.
The top holds 33,964 cells (4.8% SLVT), 5,954 hold buffers among them,
against 24,000. Detailed routing has not started on this database; it is
the next run.

On run top-15's tree database the early sign-off passes lock, placement,
sdc, constrained and exceptions (SIGNOFF PARTIAL), and the scan-shift
simulation passes on all 18 chains with the routed partition's netlist.

Run top-15: detailed routing and sign-off
-----------------------------------------

Both levels were rebuilt from the committed flow on a fresh machine. The
partition came out as run part-15 again (43 router violations, the same
sign-off figures) and the top as run top-15 (the same global route,
1,168,058 um), so the names stand. Detailed routing of the top then ran to
its 6th iteration in 1 h 36 min on 12 threads, with a peak of 33 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 12,566
     - 2,727
     - 2,273
     - 710
     - 602
     - 470
     - 311

Every one of the 311 lies at the pin edge of DQ state RAM B
(``u_dqstate.g_ram[1]``) near x = 166 um, y = 55 to 75 um, the same kind
of pin-edge crowding as at the partition's RAMs. The routed top has
1,116 mm of wire: 372 mm on M2, 217 mm on M3, 364 mm on M4, 100 mm on M5,
56 mm on M6 and 7 mm on M7.

The final stage could not read back its own extraction:

.. code-block:: text

   [ERROR STA-1670] build/top/results/asap7/brt_top/base/6_final.spef line 5050, syntax error

The repeaters and port buffers are named by ``scan::unique_name``, which
drops the brackets of a bus bit's name but keeps their backslashes, as in
``cfg_rsv_row\_14\_repeater_1_out``, and the SPEF reader rejects such a
name. The final stage now renames the 1,612 nets and 1,612 cells
concerned before extraction (``flow/top/final_names.tcl``), which leaves
the routed database standing; the name function itself should drop the
backslashes at the next rebuild of both levels.

``signoff run signoff/brt_top.toml`` on the result took 48 minutes and
ended in SIGNOFF FAIL. Twelve checks failed only because their pending
rows named misses that the routed top no longer has (antenna, equiv,
gatesim, rtl, placement, grid, power, parasitics, corners, sdc,
constrained, exceptions), and those rows were removed. The real misses:

.. code-block:: text

   fail setup/func/SS: -0.44541 ns (at least 0), u_wdb.stage1[442]$_DFF_P_/QN to u_wdb.wdb_out[442]$_DFF_P_/D; 824 of 12879 endpoints miss, by 84.08 ns in all
   fail hold/func/FF: -0.082333 ns (at least 0), wdb_in[445] to u_wdb.stage1[69]$_DFF_P_/D; 1678 of 12881 endpoints miss, by 54.67 ns in all
   fail slew/func/SS: 1393 pins over; worst u_wdb.wdb_out[442]$_DFF_P_/D 1.749 ns (at most 0.32)
   fail port_skew/func/FF/phy_clk: 0.068746 ns (at most 0.05), u_wdb.stage1[104]$_DFF_P_/CLK at 0.6951, mean 0.6264; 512 of 1033 port registers over
   fail shorts: 218 shorts
   fail rule/V4.S.1-2-3: 49 of 'Min. spacing between V4 : 33nm'
   error drop/VDD: power.sources: ['M9', 2.8, 2.8] lies on no wire of VDD

The through-bus decides the timing. At global route it read -51.4 ps with
wires estimated on M4, but the detailed router put the stage-1 nets on
M4 (178 mm) and M2 (86 mm) rather than the band's M6 (22 mm), and a
repeater drives 408 um of M4 (106 fF) into a stage-2 input with 1.75 ns of
slew. The through-bus has to be held to M6 in the band, for instance by a
layer range on its nets at global route, before the top can close. The
other misses are the routing at RAM B's pin edge (routing, LVS and most
DRC markers), M6 bends and spacing at y = 10.9 um over the partitions'
south edge, the port-register skew, and the structure and crossing
entries that the final netlist names differently (``ahb_htrans[0]``
unread, the crossing's held registers named after their ports, and the
partitions' scan inputs), which the configuration now lists.

The IR check could not run: the bump feed points of
``signoff/brt_top_bumps.toml`` stood at x = 2.8 um and every 50 um, where
the M9 straps of this outline have VSS, because the power grid starts its
M9 pattern with a VSS strap centred at x = 3.08 um. The bump script now
takes the straps as the grid lays them (VDD from x = 9.33 um, VSS from
40.58 um).

A second whole run on the same layout, with the bumps moved, the stale
pending rows removed and the final netlist's names in the configuration,
gave SIGNOFF OPEN: 21 checks pass, and macros, routing, drc, lvs, slack,
clocks, electrical, levels and record stand in the pending list. Its
crossing check had first found that the window address register copies
the crossing's address every cycle, which is data flagged valid by
``win_req`` rather than data taken under a synchronised enable, so that
crossing is now listed as such with its reason. The IR check passes:

.. code-block:: text

   drop/VDD pass 1.31 % (at most 1.9), 9.17 mV at u_wdb.stage1_222_repeater_0_out_repeater_1 (526.392, 153.63)
   drop/VSS pass 1.8121 % (at most 1.9), 12.7 mV at u_wdb.stage1_197_repeater_0_out_repeater_1 (527.661, 160.38)
   SIGNOFF OPEN brt_top (not signed off): 21 passed; open: macros, routing, drc, lvs, slack, clocks, electrical, levels, record

Checks across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks then ran on the two ``signoff run`` folders
(the top's IR from its ``--only ir`` run with the corrected bumps).

The IR drop of the top alone is 1.31% on VDD and 1.81% on VSS, within
its 1.9% share, worst at the through-bus repeaters in the north strip
above the channels (``runs/ir_top.png``). ``make check-ir`` adds the
top's drop at a partition to the partition's own worst and scales both
that and the top's own cells to 1.25 times full load:

.. code-block:: text

   rail   top at pins mV  partition mV   sum mV  x1.25 %  limit
   VDD             0.228         5.453    5.681     1.01  3% PASS
   VSS             0.414         5.435    5.849     1.04  3% PASS
   rail  top own cells mV  x1.25 %  limit
   VDD              9.170     1.64  3% PASS
   VSS             12.685     2.27  3% PASS

``make power-runs`` measured each level under the three loads with
``signoff``'s power check over each load's window, and
``make check-power-ratios`` combines four partitions with the top. The
through-bus is found in the top's netlist as its stage registers and
every buffer or inverter that a ``wdb_in`` port or a stage register
drives, 10,814 cells, and is left out of both sides:

.. code-block:: text

   load      cells mW  64x256 on  256x64 on  total mW
   full        89.331         16          2   124.331
   idle        43.976          0          0    43.976
   partial     55.805          4          2    66.805
   RATIO idle, standard cells                 49.2%   limit 15%   FAIL
   RATIO one channel a partition, cells       62.5%   limit 40%   FAIL
   RATIO one channel a partition, total       53.7%   limit 40%   FAIL
   RAMS  enabled while idle 0, limit 0   PASS

At idle the top's own cells draw 10.97 mW against 12.31 mW at full load:
4.39 mW in 4,937 input port buffers, most of them on ``mon_data``,
2.07 mW in the tree's buffers, 1.57 mW in repeaters, 0.48 mW in the
partitions' delay chains, 0.38 mW in the delay stages at the tree's root
and 0.21 mW in the partition trunk. Each partition draws
8.25 mW idle against 19.26 mW at full load. The bench drives random data
on ``mon_data`` in every cycle without a return, which toggles the
monitor port buffers and the partitions' input hold buffers in every
load, while a PHY sends monitor data only for the retrainer's own reads.
How much of the idle figure that accounts for has not been measured.

``make check-flat-timing`` links both levels' final netlists, reads each
copy's extraction, opens the always-on clock gates as sign-off does, and
times both modes at the slow and fast corners:

.. code-block:: text

   RESULT func slow setup -465.5 -143712.3 hold -88.8 -52182.6 FAIL (2 failures)
   RESULT func fast setup -316.4 -6244.5 hold -109.2 -138375.4 FAIL (2 failures)
   RESULT shift slow setup 5947.6 0.0 hold 0.0 0.0 FAIL (2 failures)

The worst setup paths across a boundary run from the top's configuration
and link registers (``u_regs.cfg_rsv_row``, ``seq_next_probe_q``) into
partition 3, the last one on the clock trunk, at -437 to -466 ps; the
worst hold paths are ``ctl_cmd`` into partition 3's command register. In
``shift`` only the reset paths are timed and no hold path is found, so
the script fails, as it must when it finds nothing to time. The likely
cause, not yet confirmed, is that the clock gates' test inputs are held
high in ``shift`` and the timer passes no clock through a gate with a
constant input, as with the always-on gates in ``func``.
