Through-bus on the band and the far links
=========================================

Run top-16 missed setup at SS by 386.6 ps on the far partitions' returns
into the top region's clock-gate enables, by 265.4 ps from through-bus
stage 1 to stage 2, and by 141.2 ps from stage 2 to ``wdb_out``. Flat timing
added -370.8 ps from the top's configuration registers into partition 3.
Runs top-18a, top-18 and top-19 change the top in four ways:

- The partition's abstract obstructs M5 only below the band and leaves its
  own M5 shapes in the band out, and the top blocks M5 over each band.
- The through-bus's repeaters (BUFx8) and stage 2 sit at band height, in
  the channels and in the east strip, and stage 1's inverters are fenced
  with it.
- Each partition gets its own link and configuration registers in its
  channel behind a gate of its own, and the registers of the partitions'
  outputs move to the top region.
- Every cloned always-on gate gets a tie cell of its own.

Runs top-18 and top-19 are built against the repaired partition of run
part-19 (run part-18 after its repair stage). Run top-18a was a probe
against run part-18's views before that stage.

Synthesis merged the four copies
--------------------------------

The first placement fenced only 2 cells a channel instead of about 90.
Synthesis had merged the four identical copies of every register towards
the partitions (same data, same clock) into one, which sat in the top
region. Each copy now has its own always-on gate, and 180 cells go to each
channel (90 flops and their inverters).

Global route
------------

Timing below comes from a fresh session on each run's tree database, with
the always-on gates opened before anything is timed, a global route of its
own and the extracted global-route parasitics. The flow's own report after
global routing cannot show these paths: the gates are tied there, and
opening them in that session left the registers behind them untimed
(``Through-bus second stage: 512 data pins``, ``No paths found``, run
top-18a). Paths through a tied gate's enable are left out of the table.
The layer share counts the global-route guides of the 512 nets between
each pair of repeaters over the partitions.

.. list-table::
   :header-rows: 1

   * - 
     - top-16
     - top-18a
     - top-18
     - top-19
   * - Change
     - (north strip)
     - band, repeaters in every band row
     - repeaters in the band's lower 60%, 80% of the strip's M2 held back
     - repeaters clear of the band's top 4 um
   * - Extra global-route iterations, wirelength
     - 5
     - 9, 1.125 m
     - 23, 1.286 m
     - 5, 1.127 m
   * - Bus length on M6 over the partitions
     - none (186 mm of the bus on M2, routed)
     - 82 to 86%
     - 57 to 65%
     - 85 to 90%
   * - Link nets' length by layer
     - 
     - M2 67%, M4 28%, M6 5%
     - M2 12%, M4 79%, M6 10%
     - M2 17%, M4 76%, M6 7%
   * - Stage 1 to stage 2, worst
     - -328.8 ps
     - -312.7 ps
     - -1,252 ps (congested route)
     - -237.7 ps (96 endpoints)
   * - Partition 3 returns into the top region
     - -386.6 ps (sign-off)
     - -257.7 ps
     - -196.2 ps
     - -122.2 ps
   * - Top region to the channel registers
     - -370.8 ps (flat, straight into partition 3)
     - -271.9 ps
     - -180.2 ps
     - -174.6 ps
   * - Channel register to a partition's ``res_ready`` pin
     - 
     - -285.9 ps
     - -170.3 ps
     - -177.7 ps

Holding the repeaters to the band's lower 60% (run top-18) left the 512
nets about 440 straight M6 tracks, and the router spent 23 extra
iterations moving the rest around the M6 strap pair at the band's top
(``capacity:0 usage:1`` at y = 130.5 to 131.7 um over every partition in
the 15th iteration's report). Run top-19 uses the band's full height except
its top 4 um.

Why the bus still misses
------------------------

On M6 a BUFx8 segment of 190 um still takes about 160 ps at SS, not the
85 ps that the specification's estimate gave, because the buffer's own
delay and the slew it hands on dominate at 0.63 V. A path of run top-19,
global route:

.. code-block:: text

   70.1  910.6 ^ u_wdb.stage1[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   79.3  990.0 v _13939_/Y (INVx1_ASAP7_75t_SL)
  201.9 1191.9 v u_wdb.stage1_17_repeater_0/Y (BUFx8_ASAP7_75t_L)
  159.6 1351.5 v u_wdb.stage1_17_repeater_0_out_repeater_0/Y (BUFx8_ASAP7_75t_L)
  160.5 1512.0 v u_wdb.stage1_17_repeater_0_out_repeater_0_out_repeater_1/Y (BUFx8_ASAP7_75t_L)
  156.8 1668.8 v ..._out_repeater_2/Y (BUFx8_ASAP7_75t_L)
  171.2 1840.1 v ..._out_repeater_3/Y (BUFx8_ASAP7_75t_L)

At about 1.2 ps/um a hop of one cycle reaches about 660 um after the
flops' own delays, and stage 1 to stage 2 spans about 1,080 um. The first
two segments, in the top region, run on M2 and M4 (the top region's M6
carries 26 of 153 mm). The bus crosses 1,107 um in three hops, so the
stages must split the distance: stage 1 about 250 um from the west edge
and stage 2 about 250 um from the east edge leave about 610 um for the
middle hop, which the 420 ps input and output budgets can carry at that
speed. A probe of that placement (run top-20: stage 1 fenced at x = 205 to 250 um
above the DQ state RAMs, stage 2 in the north strip just west of partition
3's channel, band repeaters at the top region's east edge and in the first
two channels) read worse on its global route: -665.6 ps from stage 1 to
stage 2 (59 endpoints), -70.3 ps into ``wdb_out`` and -52.0 ps from
``wdb_in``. Its middle hop still ran from the band up into the north
strip, and it was not analysed further.
The placement of the two stages stays open.

Routed result
-------------

Run top-19 was routed (214 router violations after the 6th iteration),
finished and signed off with ``--record``. Against run top-16:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - top-16
     - top-19
   * - Setup at SS, worst and endpoints
     - -386.6 ps, 703 (far returns)
     - -488.2 ps, 605 (stage 1 to stage 2)
   * - Setup at TT, FF
     - -193.3, -82.5 ps
     - -328.7, -219.9 ps
   * - Hold at SS, FF (endpoints)
     - -72.3 (490), -74.7 ps (721)
     - -20.7 (22), -22.8 ps (54)
   * - Flat setup across a partition boundary at SS
     - -370.8 ps
     - -312.7 ps (``res_ready_q[3]`` into partition 3)
   * - Port registers against the mean
     - 118 ps off (fails)
     - within the 50 ps
   * - Slew over 320 ps at SS
     - 1,423 pins, worst 2.08 ns
     - 1,095 pins, worst 803 ps
   * - LVS shorts
     - 255
     - 22
   * - Cells at the top
     - 34,290
     - 32,157
   * - Through-bus length on M6, on M2
     - 0%, 186 mm
     - 63%, 99 mm (``make check-bus-layers``)

The far returns and the configuration copies no longer lead the setup
report. What leads is the through-bus, whose routed hop is slower than on
its global route, and the ready copy that the DQ state memory shares with
partition 3's pin (see below).

The ready copy. In run top-19 each channel holds 90 of its 91 link
registers. The one for ``res_ready`` stayed in the top region, because the
DQ state memory reads it too, and the path to partition 3's pin, which
carries 207 ps of setup into the partition, misses by 312.7 ps in flat
timing. A separate copy for the DQ state memory was written and passed the
bench, and was taken back until the next layout run, so that the commit of
run top-19's figures holds the RTL that was laid out.

Not done
--------

Run top-18 was stopped in detailed routing once run top-19's global route
was read. Runs top-18a and top-20 were probes and were not routed.
