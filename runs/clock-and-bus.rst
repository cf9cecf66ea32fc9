Clock entry, partition tree and the through-bus
===============================================

Runs top-16 and part-18 took on three causes that run top-15 left: a clock
that reached the top's registers at a mean of 960 ps, about 8,600 hold
buffers in each partition, and a through-bus that the global route timed
at -51.4 ps and the routed layout at -445.4 ps.

Why the global route missed the through-bus
-------------------------------------------

Both stages of the through-bus sit behind the top's always-on gate
``u_wdb.u_gate`` and its clone. Every stage after the tree times the
design with those gates' enables tied, where OpenSTA passes no clock, so
the global route stage never saw the bus. Timed with the gates opened on
the global route's parasitics, run top-16 reads:

.. code-block:: text

   Through-bus second stage: 512 data pins
   No paths found.                                (stage report, gates tied)

   u_wdb.stage1[10]  ->  u_wdb.wdb_out[10]         (gates opened)
    107.3 1329.5 v u_wdb.stage1_10_repeater_0/Y (BUFx4_ASAP7_75t_L)
    249.0 1578.5 v u_wdb.stage1_10_repeater_0_out_repeater_1/Y (BUFx4_ASAP7_75t_L)
    279.7 1858.2 v u_wdb.stage1_10_repeater_0_out_repeater_1_out_repeater_2/Y (BUFx4_ASAP7_75t_SL)
    165.5 2023.7 v u_wdb.wdb_out[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         -328.8   slack (VIOLATED)

In run top-15 the tree stage's repair had also removed 86 third and 38
first repeaters of the bus, on placement estimates that put the wires on
M4, and the routed hops then ran 380 to 440 um. The repair now keeps every
buffer. With the repeaters kept, a hop of one partition width (191 um) on
the global route's M2 and M4 still takes 250 to 280 ps behind a BUFx4,
and the capture clock at stage 2 comes 107 ps before the launch clock at
stage 1.

A global route with ``-resistance_aware`` on run top-15's tree database
left the bus where it was (guides M2 89.3, M4 183.2, M6 20.2 mm against
89.0, 180.6 and 22.9 mm without it).

Run top-17 tried BUFx8 repeaters about 95 um apart on run top-16's
global placement (7,888 repeaters instead of 2,841) and was taken to the
global route. Timed with the gates opened, the through-bus improved from
-328.8 to -238.5 ps, its hops now 64 to 111 ps each, but stage 2's clock
now came 140 ps before stage 1's. The clock-gating check of the delay-code
serialiser's gate, fed by ``res_valid_q[3]`` in the channel of partition 3
through nine repeaters, fell to -524.7 ps, where run top-16 reads no worse
than -331 ps. The change was not kept. The bus needs a lower-resistance
layer and its two stages' clocks aligned, and the returns from the far
partitions into the top's clock gates need their own look.

Why the band over the RAM row had 3 M6 tracks
---------------------------------------------

Probes on run top-15's tree database with the 512 first-hop nets alone
found the cause in the global router's treatment of a block: for every
layer that a block obstructs, it keeps only half the tracks of the layer
above, and none of the top routing layer. The abstract obstructs M5 over
the whole core, so M6 over the band keeps 4 of its 8 or 9 tracks a gcell,
and 3 after the 5% reserve. The M6 obstruction below the band leaves M7
nothing over the logic region, which is why a vertical net took a 90 um
detour in run top-12.

.. code-block:: text

   gcell column at x = 430 um (capacity/usage, usage includes blockage and reserve)
   y=100.320  M5 12.0/12.0  M6  9.0/ 6.0  M7  8.0/ 1.0      band
   y= 72.960  M5 12.0/12.0  M6  9.0/ 9.0  M7  8.0/ 8.0      logic region
   y=159.600  M2 14.0/13.0  M6  9.0/ 1.0                    north strip

.. list-table::
   :header-rows: 1

   * - 512 first-hop nets
     - Abstract as built
     - M5 obstructed below the band only, top-level M5 blockage over it
   * - Free M6 tracks a band column
     - 237
     - 625
   * - Nets on the band's M6, ends at band height
     - 38
     - 454
   * - Guide length M6 / M2 / M4 (mm)
     - 32.0 / 29.0 / 44.9
     - 86.7 / 6.0 / 5.2

Gcell alignment, the vias, the power grid, the pins and the macro
extension were each ruled out by a probe. That abstract is not built yet.

Clock entry
-----------

Run top-16 takes ``phy_clk`` in on the PHY edge in the channel between
partitions 0 and 1 and runs the partitions' trunk both ways along the
south strip. At the tree stage, against the routed partition's views:

.. list-table::
   :header-rows: 1

   * - Slow corner, ps
     - top-15
     - top-16
   * - Partition clock pins, partitions 0 to 3
     - 112, 258, 403, 539
     - 230, 130, 273, 408
   * - Stages ahead of the top's tree
     - 11
     - 3
   * - Mean at the top's registers
     - 960
     - 729
   * - Tree stage setup after repair
     - -272.0
     - -133.7
   * - Tree stage hold after repair (resizer's limit both times)
     - -81.3
     - -46.2

Partition tree and hold buffers
-------------------------------

The partition's tree builder balanced the register gates against the RAM
gates, which looked slowest behind their ICGx1, with five to six delay
buffers at the root. Run part-18 makes the RAM gates ICGx4 before the tree
and turns the balancing off, then hangs each channel's monitor gate one
tree buffer early. Variants were judged after the tree stage on run
part-15's placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Register mean (ps)
     - Hold cells
     - On ``mon_data``
     - On ``ctl_cmd``
     - On other ports
   * - part-15 (balanced)
     - 418
     - 8,609
     - 5,887
     - 417
     - 525
   * - No balancing
     - 284
     - 8,637
     - 4,515
     - 201
     - 530
   * - No balancing, monitor gates one buffer early (part-18)
     - 284
     - 7,407
     - 1,518
     - 341
     - 606
   * - No balancing, monitor and checker gates early
     - 284
     - 11,823
     - 2,919
     - 527
     - 766

Without balancing but with the RAM gates still ICGx1, hold repair reached
the resizer's limit on the RAMs' write data (-5.9 ps left), since the RAMs'
clock then came late. Hanging the checker gates early too moved the hold
buffers onto the scan paths between the two groups of registers. The
monitor registers sit 50 to 66 ps ahead of the mean, past the 50 ps that
sign-off allows port registers, and are listed as clocked apart for pin
timing.

The partition's router had run M4 wires across its south pin margin, where
the top found no access point to ``u_part0/mon_data[176]`` against the
routed partition's abstract (DRT-0073 in run top-16's first global route).
A keep-out on M4 in that margin leaves the partition's global route
without overflow after 10 extra iterations, as before. Keep-outs on M2 to
M6 in every margin left 16 overflowing gcells at the RAMs' pin edges after
30.

Run part-18 routed
------------------

Run part-18 was routed and finished without the repair stage and signed
off on its own (not recorded):

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner unless named
     - part-15
     - part-17 (part-15 repaired)
     - part-18
   * - Register mean, skew (ps)
     - 418 (tree stage)
     - 391, 78
     - 257, 94
   * - Setup (ps)
     - -126.7
     - +2.6
     - -49.0, 103 endpoints on ``ctl_cmd`` to the command register
   * - Hold at SS, at FF (ps)
     - -12.0, -7.9
     - -25.7, -17.3
     - +5.1 at every corner
   * - Slew
     - 629 ps on the RAM clock pins
     - met
     - 34 pins up to 333 ps against 320 ps
   * - Cells, cell area (um2)
     - 43,849
     - 43,712, 5,534
     - 42,629, 5,449
   * - Router violations, LVS shorts
     - 43, 8
     - 21, 3
     - 35, 5
   * - IR drop
     - 0.78%
     - 0.77%
     - 0.77%

The repair stage of run part-17 applied to run part-18 is the next step,
for the command path and the slews.

Run top-16 routed and signed off
--------------------------------

The detailed router left 149 violations after its sixth iteration, all at
the DQ state RAMs' pin edge between the two RAMs (311 in run top-15), and
the M6 bends over the partitions' south edge are gone. Sign-off (recorded
run, commit 0dcd57e):

.. code-block:: text

   setup/func/SS -0.38663 ns, viol_q[15]$_SDFF_PN0_/QN to u_regs.viol_sum[3]$_SDFF_PN0_/D; 703 of 12879 endpoints miss
   output_setup/func/SS -0.14123 ns, u_wdb.wdb_out[237]$_DFF_P_/QN to wdb_out[237]; 369 of 1707 endpoints miss
   hold/func/SS -0.072298 ns, ctl_cmd[360] to u_part1/ctl_cmd[168]; 490 of 12881 endpoints miss
   hold/func/FF -0.074652 ns, u_part2/res_edges[7] to res_edges_q[47]$_DFF_P_/D; 721 of 12881 endpoints miss
   port_skew/func/SS/phy_clk 0.11819 ns (at most 0.05), u_wdb.wdb_out[470]$_DFF_P_/CLK at 0.8207, mean 0.7025
   drop/VDD 1.53 %

.. list-table::
   :header-rows: 1

   * - Slow corner unless named
     - top-15
     - top-16
   * - Setup, worst (ps)
     - -445.4, through-bus
     - -386.6, links from the partitions' channels into the top region
   * - Through-bus, worst (ps)
     - -445.4
     - -265.4
   * - Setup TNS (ns), endpoints
     - -84.1, 824
     - -79.7, 703
   * - Hold at SS, at FF (ps)
     - -43.7, -82.3
     - -72.3, -74.7
   * - Mean clock latency (ps), port-register skew (ps)
     - 953, 57 to 69
     - 702, 118
   * - Slew, pins over 320 ps
     - 1,393
     - 1,423
   * - Router violations, DRC markers, LVS shorts
     - 313, 114, 218
     - 149, 105, 255
   * - IR drop, top share
     - 1.31% and 1.81% with twice the bumps
     - 1.53%
   * - Flat timing, setup and hold at SS (ps)
     - -465.5, -88.8
     - -386.6, -54.1
   * - Idle and partial power ratios
     - 49.2%, 62.5%
     - 23.5%, 44.6%

The slowest paths moved from the through-bus to the links between the far
partitions and the top region, and the worst slews are now on the cloned
always-on gates' enables, which one tie cell drives across the die. The
power ratios also changed with the bench: its power loads now hold the
monitor data between returns and drive zeros in empty slot parts, and the
controller's traffic is the same in all three.

Sign-off of run top-16 took three runs on the same layout: the first two
ended in SIGNOFF FAIL on pending rows that no longer applied (the IR drop,
which passed with the new bump array, and the record row, which the
second run wrote), and the third is SIGNOFF OPEN with 22 checks passing.

Power loads
-----------

The bench's power loads now follow the interface in every input: the PHY
model holds each channel's ``mon_data`` between returns, empty slot parts
carry zeros, and the controller's traffic is the same in all three loads.
``make report-classes`` splits the power by class (standard cells, TT,
through-bus left out of the top's rows as in the ratios):

.. list-table::
   :header-rows: 1

   * - Idle, mW
     - Runs part-15 and top-15, random inputs
     - Runs part-17 and top-16
   * - Partition, hold buffers
     - 2.94
     - 0.01
   * - Partition, port buffers
     - 0.86
     - 0.00
   * - Partition, all standard cells
     - 8.25
     - 3.54
   * - Top, port buffers
     - 6.09
     - 0.96
   * - Top, clock tree
     - 3.35
     - 3.04
   * - Top, repair buffers
     - 2.64
     - 2.44
   * - Top, hold buffers
     - 1.31
     - 1.36
   * - Idle ratio, partial ratio (cells)
     - 49.2%, 62.5%
     - 23.5%, 44.6%

What remains at idle is the clock: the partition's tree draws 1.8 mW and
its registers 1.6 mW with nothing probing, the top's tree 3.0 mW, and
the top's repair and hold buffers 3.8 mW, whose nets are not yet
broken down.

Not done
--------

The top of run top-16 is built against the layout view after the
partition's tree, not the routed one, and against the timing views of run
part-17, not part-18. ``make signoff`` has not run as one command.
