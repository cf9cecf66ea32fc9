Through-bus stages at band height and the partitions' clock tree
================================================================

Run top-19 missed setup at SS by 488.2 ps on the through-bus's middle hop,
from stage 1 at the west edge to stage 2 in the east strip, about 1,080 um.
Runs top-21a to top-21d were judged at global route, each in a fresh
session on the tree database with the always-on gates opened
(``make top-grt-timing``), against the placed partition's views of a
clean rebuild (``make part-abstract PART_ABSTRACT_SOURCE=3_place``). Those
views carry 715.5 ps of clock insertion inside the partition, against 257
ps in the routed partition, so every path that crosses a partition
boundary reads several hundred ps worse than it will (worst slack about
-850 ps on ``res_edges`` and ``res_ready`` in every run of this table).
Only the through-bus, which stays at the top, is compared here.

Where a segment's delay goes
----------------------------

Run top-21a is the flow of commit 4494bfd, the layout of run top-19. Its
worst middle hop on the global route, with the length of each net's guides
by layer (``Worst middle hop by net``):

.. code-block:: text

   Delay  Time            net driven, guide length by layer (um)
    74.9  1319.3 ^ stage1[401]/QN
   128.6  1447.9 v INVx1          M6 172
   126.0  1573.8 v repeater       M2 145
   159.7  1733.5 v repeater       M2 196, M3 27
   272.5  2006.0 v repeater       M2 193, M3 24
   264.6  2270.6 v repeater       M6 189
   137.3  2408.0 v repeater       M2 191, M3 45
   169.0  2577.0 v wdb_out[401]/D                 slack -390.4

Each line holds the wire delay into the cell and the cell's own delay. A
segment of about 190 um behind an LVT BUFx8 takes 137 ps where its net
runs on M6 and 265 to 272 ps where it runs on M2, and the last wire alone
takes 169 ps on M2 (slew 510 ps at the flop). The nets on M2 leave the
band up a channel (the M3 length) and run in the north strip, whose M2 has
46 ohm/um against M6's 11.9. So the 55 to 70 ps by which the band record
found a segment slower than the estimate are not in the buffer or the
coupling: the M6 segment is about 35 ps over the estimate (input slew and
a ten-via stack at each end), and the slow segments are those that the
global router moved to the strip. Of the bus's guides, 61.4% of the length
is on M6 and 17.7% on M2.

The split
---------

The middle hop shortened to about 630 um. Stage 1 ends 270 um from the
west edge, at band height east of the DQ state RAMs, and stage 2 sits in
the channel west of partition 3 in 3 columns over 171 of its 227 rows
above the partition's west pins. Between them each bit gets three
repeaters, at the top region's east edge and in the first two channels.
The repeaters are BUFx8 in SLVT and the stages' inverters INVx4 in SLVT,
since an INVx1 took 128.6 ps into the first 172 um. The top used 4.0% SLVT
in run top-19, and the bus's repeaters, stage inverters and ``wdb_in``
buffers add 3,072 SLVT cells, about 9% of the top's cells, against the 25%
allowed.

.. list-table:: Through-bus on the global route, worst slack at SS
   :header-rows: 1

   * - Run
     - Change
     - Input hop
     - Middle hop
     - Output hop
   * - top-21a
     - flow of run top-19
     - +155.9 ps
     - -390.4 ps
     - +91.3 ps
   * - top-21b
     - split at band height, SLVT repeaters, INVx4 stage inverters
     - -183.3 ps
     - +207.6 ps
     - -236.8 ps
   * - top-21c
     - ``wdb_in`` buffers fenced at their pins as BUFx8 in SLVT
     - -11.8 ps
     - +14.7 ps
     - -213.8 ps
   * - top-21d
     - ``wdb_out`` pins and buffers at band height
     - -84.9 ps
     - +188.8 ps
     - -42.5 ps

In run top-21b the ``wdb_in`` buffers were free and sat beside stage 1,
so the port's own driver took 290 ps over the 250 um. At the pins (run
top-21c) the input hop is down to -11.8 ps, of which two hold buffers and
a repair buffer take about 200 ps. The middle hop of run top-21c reads
+14.7 ps with three of its four segments on M2 and stage 2 clocked 165 ps
before stage 1 (85 ps in run top-21b). The output hop's inverter drove
the last 190 um to a ``wdb_out`` buffer anywhere on the east edge, and
that wire took 463 ps. Run top-21d puts the ``wdb_out`` pins and their
buffers at band height too, and that wire fell to 329 ps.

What is left in the port hops is where the global router puts their
wires and when the stage registers are clocked. In run top-21d the output
hop's wire runs 111 um down the channel on M3 and 183 um on M4 round the
south strip (18 layer changes), and the input hop's last 191 um lie on the
top region's M2 behind a hold buffer and a repair buffer. Stage 1 is
clocked 152 ps before the registers' mean, from which the port budgets
count, and the middle hop gains what the input hop loses. At the tree
stage both halves of the bus's gate were within 35 ps of the mean, on
clock wires estimated as M5.

Partition clock tree
--------------------

The partitions' clock pins hang on a tree of their own from the middle of
the partition row (x = 616 um), split into two halves of 191 um and then
into four arms of 96 um, nine BUFx12 stages to each pin. In run top-21b
the four pins see 412.0, 412.8, 413.5 and 414.3 ps at SS, where the
chain of run top-16 gave 130 to 408 ps. The balancing stages after it
are driven by the placed views' 715.5 ps inside the partition in these
runs and mean nothing until the routed views are read.

Run top-22: routed and signed off
---------------------------------

Run top-22 is the flow of commit e6b40cd (run top-21d's layout) built from
a clean checkout against the routed partition of the same checkout (run
part-22), routed (139 router violations after the 6th iteration),
finished and signed off with ``--record``. With the routed views the
partitions' registers sit 227.4 ps behind their clock pins, and the tree
stage gave each pin the same three balancing buffers (pins at 375.4 to
377.7 ps at SS, top mean 679.9 ps). On its own global route the bus read
+263.5 ps on the middle hop, -51.4 ps on the input hop and +6.5 ps on the
output hop.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - top-19
     - top-22
   * - Setup at SS, worst and endpoints
     - -488.2 ps, 605 (stage 1 to stage 2)
     - -279.9 ps, 69 (top region into the channels' configuration copies)
   * - ``wdb_out`` outputs at SS
     - 
     - -119.0 ps, 71 endpoints
   * - Setup at TT, FF
     - -328.7, -219.9 ps
     - -90.7, -17.9 ps
   * - Hold at SS, FF (endpoints)
     - -20.7 (22), -22.8 ps (54)
     - -47.8 (216), -49.9 ps (285)
   * - Port registers against the mean
     - within 50 ps
     - stage 2 83.4 ps late (fails)
   * - Slew over 320 ps at SS
     - 1,095 pins, worst 803 ps
     - 1,097 pins, worst 949 ps (stage 1's data pins)
   * - Router violations, LVS shorts
     - 214, 22
     - 139, 13
   * - IR drop on VDD, top share 1.9%
     - 1.49 to 1.56%
     - 2.08% at stage 2 in its channel
   * - Through-bus on M6, on M2 (``make check-bus-layers``)
     - 63%, 99 mm
     - 72.2%, 29.2 mm
   * - SLVT share
     - 4.0%
     - 12.9% (3,589 of 27,720 cells)

The middle hop no longer shows among the worst paths. What leads now:

- The channels' copies of the configuration and sequencer registers. The
  last hop of such a net runs from its repeater in the north strip down
  the channel to the register, and in run top-22 the worst of them
  (``cfg_mon_lat_q[19]``, in the channel west of partition 3, which stage
  2 now shares) ends with 175.6 ps of wire and 530 ps of slew behind a
  BUFx24 that the repair put in. The same copies take the hold misses
  (``u_regs.bursts[2]`` to ``cfg_bursts_q[2]``, -47.8 ps at SS), whose
  cause was not traced in this run.
- Stage 2 is clocked 83.4 ps after the registers' mean, which costs the
  output hop and fails the port registers' 50 ps bar. At the tree stage
  its gate's registers were within 35 ps of the gated branches' mean on
  clock wires estimated as M5.
- Stage 1's data pins see up to 949 ps of slew: the ``wdb_in`` buffer at
  the west edge drives 250 um, and the router put those wires on the top
  region's M2 (``make check-bus-layers``: 464 of the 2,048 bus nets run
  more than 10% of their length on M2).
- The top's VDD drop of 2.08% lies at stage 2, whose 512 flops and
  inverters stand in the 6 um channel.

Not done
--------

Runs top-21a to top-21d were not routed. The detour of about 10% of the
bus's segments into the north strip is not explained: the band offers
about 625 free M6 tracks a column for 512 nets.

Cause of the configuration copies' miss
---------------------------------------

The repeater script lets the previous repeater drive a net's last segment
directly when that segment holds only standard cells. That serves stage 2,
whose band repeater in channel 1|2 drives it across partition 2 on M6. It
also caught the configuration and sequencer copies in the channel west of
partition 3 (91 nets), whose previous repeater stands in the north strip.
The resizer then put a buffer low in channel 1|2 beside that channel's own
copy, and the copy west of partition 3 hung 190 um east of it
(``cfg_mon_lat_q[19]``: BUFx24 at 712.4, 34.8 um, register at 903.7,
34.8 um). Commit 80532a6 keeps the direct drive for the through-bus alone,
and segment 3 now gets 99 north-strip repeaters instead of 9 (run top-23).

Probes top-23b and top-23c: stage 2 in the east strip
-----------------------------------------------------

The output hop missed by 119.0 ps in run top-22 while the middle hop had
263.5 ps to spare at global route, so one segment can move from the output
hop to the middle hop. Probe top-23b puts stage 2 in the east strip at band
height (4 columns of 128 rows) and the ``wdb_out`` buffers in a 4.32 um
column along the east edge, and gives the last channel's link registers
the whole channel height again. It was taken to global route with the
gates open, against the views of run part-23 (``make top-grt-timing``).

.. list-table::
   :header-rows: 1

   * - Global route, slow corner, ps
     - top-22 (stage 2 in channel 2|3)
     - top-23b (stage 2 in the east strip)
   * - Input hop
     - -51.4
     - -70.2
   * - Middle hop
     - +263.5
     - +153.9
   * - Output hop
     - +6.5
     - +197.1
   * - Worst setup
     - -400.3 (``cfg_mon_lat_q[20]``)
     - -291.7 (``u_part3/res_ready``)

The worst paths at global route are now the links of partition 3, which
cross four north-strip segments: ``res_ready`` and ``rst_n`` into it
(-291.7 and -279.6 ps) and ``win_rdata`` out of it (-207.2 ps). Each
north-strip segment of about 190 um takes 130 to 250 ps with its BUFx8,
where a band segment on M4 takes about 150 ps. Probe top-23c held back
70% of M4 over the north strip, on the same tree database, to push those
nets up to M6. They went down to M2 instead: the segment after
``cfg_mon_lat_1_repeater_1`` went from 200.5 to 290.8 ps, and
``cfg_mon_lat_q[19]`` from -187.2 to -431.1 ps. Neither probe was routed,
and the change of top-23b is not in the repository yet.

Probe top-23d: layer assignment by resistance
---------------------------------------------

The north-strip segments of probe top-23b are slow because the global
router gives every net the same layer cost, so a 190 um repeater segment
lands on M2 or M4 as readily as on M6. At SS a 190 um segment on M6
(11.9 ohm/um, 0.176 fF/um in the platform's extraction rules) adds about
30 to 38 ps of wire to the BUFx8's own delay, where the M2 and M4 legs of
top-23b took 130 to 250 ps in all. OpenROAD's global router can assign
layers by resistance for the nets of worst slack (``-resistance_aware``
with ``-critical_nets_percentage``). Probe top-23d routed the tree
database of top-23b globally with it for the worst 10% of the nets by
slack (about 3,400 of its 33,949 signal nets), and timed the result at the
slow corner with the gates open. Which nets fell in that set was not
listed.

.. code-block:: text

   Probe: resistance-aware, critical nets 10%
   worst slack max -57.7
   tns max -2088.3
   worst slack min -19.0
   u_part3/res_ready by net: guide length by layer (um), layer changes
     res_ready_q_3_repeater_0_out               M1 1, M2 1, M3 1, M4 1, M5 1, M6 188, M7 14  12
     res_ready_q_3_repeater_0_out_repeater_1_out M1 1, M2 1, M3 1, M4 1, M5 1, M6 192, M7 20  12

.. list-table::
   :header-rows: 1

   * - Global route, slow corner, ps
     - top-23b
     - top-23d
   * - ``u_part3/res_ready``
     - -291.7
     - +11.4
   * - ``u_part3/rst_n``
     - -279.6
     - +209.4
   * - ``win_rdata_q[104]``
     - -207.2
     - +128.8
   * - ``cfg_mon_lat_q[19]``
     - -187.2
     - +109.4
   * - Worst setup
     - -291.7
     - -57.7 (``ctl_lease[186]``)
   * - TNS
     - -7,633.7
     - -2,088.3
   * - Worst hold at SS
     - -35.6
     - -19.0

Every north-strip segment of those paths now lies on M6 with its vertical
legs on M7, and each BUFx8 or BUFx16f segment takes 70 to 95 ps. The
worst paths are now the ``ctl_lease`` outputs of the partitions (-57.7 ps
at 16 bits) and ``u_part1/res_ready`` (-22.7 ps). The global route closed
without overflow (the route stops on overflow otherwise). The probe did
not print the through-bus hops, which ``make top-grt-timing`` reports.
The setting is in the top's route stage, and the top was routed with it in
the next ``make signoff``.

Run top-24: one routed segment taken apart
------------------------------------------

Run top-24 is the top of the second ``make signoff`` (stage 2 in the east
strip, layer assignment by resistance). Its routed middle hop takes 211 to
259 ps for each 190 um BUFx8 segment at SS, against 72 to 75 ps at global
route. The routed wires (decoded from the final database) and the
extraction (``6_final.spef``) of one bit's segments:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed length by layer, um
     - R, ohm
     - Ground C, fF
     - Coupling C, fF
     - Stage delay, ps
   * - ``u_wdb.stage1_102_repeater_0_out``
     - M6 184.0, M3 62.0, M5 4.6, M4 3.9
     - 4,696
     - 8.7
     - 41.2
     - 86.3
   * - ``..._repeater_1_out``
     - M6 181.8, M3 63.2, M2 10.0
     - 4,800
     - 8.6
     - 54.4
     - 211.3
   * - ``..._repeater_2_out``
     - M6 184.3, M5 68.8, M4 6.5
     - 3,840
     - 8.7
     - 57.0
     - 258.8

The segments do lie on M6, but each climbs about 62 um on M3 between the
repeater in the channel and its track in the band, and the M3 leg adds
about as much resistance as the 184 um on M6. Coupling to the neighbouring
bus bits is 86% of each net's capacitance, about 0.3 fF/um against the
platform's 0.176 fF/um for M6 in all, because the bits run side by side
at the minimum pitch. The estimate of the band record (90 to 105 ps a
segment) took M6's ground and coupling together at 0.176 fF/um and no
vertical leg, which is where the other 110 to 150 ps go.

The far links fare worse. The segments of ``win_rdata`` and
``part_short`` from partition 3 run 190 um on M2 or M4 (198 to 221 ps
each), where probe top-23d had them on M6. The flow's global route runs
with the always-on gates tied, so the timer passes no clock to the link
registers, they have no slack, and the layer assignment by resistance
never counts them critical. The route stage now opens the gates while it
routes, as the probe did, and ties them again before the database is
written.

.. code-block:: text

   Startpoint: u_part3 (rising edge-triggered flip-flop clocked by phy_clk)
   Endpoint: win_rdata_q[97]$_DFF_P_
    466.8 1080.4 v u_part3/win_rdata[1] (brt_part)
    221.4 1591.3 v part_win_rdata_1_repeater_2_out_repeater_1/Y (BUFx8_ASAP7_75t_L)
    198.6 1789.9 v part_win_rdata_1_repeater_2_out_repeater_1_out_repeater_0/Y (BUFx8_ASAP7_75t_L)
                 -167.2   slack (VIOLATED)

Left for the next run: vertical legs on M5 rather than M3 (the repeaters
stand at band height, but a bit's track may lie anywhere in the band's
height), and coupling, which a wider spacing on the bus's wires would cut
at the cost of band tracks (512 bus bits in about 730 tracks leave no room
for double spacing over the whole bus).
