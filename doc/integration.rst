Integration notes
=================

The retrainer is delivered as ``brt_top``, a strip that holds its own logic
at the west end and four hardened copies of ``brt_part`` side by side. You
place it with its south edge toward the PHY of its stack and its north edge
toward the memory controller. The write-data through-bus enters on the west
edge and leaves on the east edge for the neighbouring block. The ports,
registers and protocol rules are given in the "Retrainer interface", and the
architecture in the "Read-eye retrainer specification".

Each figure below names the run that produced it. Runs top-24e and
part-23, from the second ``make signoff``, are the last complete routed
runs, and the outline and pin spans below are theirs, with through-bus
stage 2 in the east strip. Figures that name earlier runs
(top-15 and top-16 with their partitions) were not measured again, and the
block is not signed off (see the README).

Outline and pins
----------------

The outline below is that of run top-15 (floorplan log and final database).
The partitions are placed unrotated, and each is 183.06 x 122.04 um (run
part-15).

.. list-table::
   :header-rows: 1

   * - Region
     - Position (um)
     - Size (um)
     - Contents
   * - Die
     - (0, 0) to (1107.108, 165.240)
     - 1107.108 x 165.240 (6.70:1)
     - Core inset by 1.080 on each side (1104.948 x 163.080)
   * - Top region
     - x 0 to 333.504
     - 333.504 wide
     - AHB slave, crossing, registers, sequencer, the two DQ state RAMs
       stacked in its middle, delay-code serialiser, through-bus stage 1
       east of the RAMs (x 255.7 to 270.0, y 85.0 to 127.7), and the link
       registers of partition 0 in its east 8.3 um
   * - Partitions 0 to 3
     - x 333.504, 524.880, 716.256 and 907.632, y 10.800
     - 183.06 x 122.04 each
     - Partition ``i`` serves channels ``4i`` to ``4i + 3``
   * - Channels
     - West of partitions 1, 2 and 3 (x from 516.564, 707.940 and 899.316)
     - 8.316 wide
     - Link registers and clock branches of the partition to the east, and
       the through-bus's repeaters at band height
   * - East strip
     - x 1090.692 to 1107.108
     - 16.416 wide
     - Through-bus stage 2 at band height (x 1091.772 to 1100.628), and the
       ``wdb_out`` buffers in a column along the east edge
   * - South strip
     - y 0 to 10.800
     - 10.800 tall
     - Port buffers of the south edge, the partitions' clock tree
   * - North strip
     - y 132.840 to 165.240
     - 32.400 tall
     - Port buffers of the north edge, and the west-to-east nets other
       than the through-bus with their repeaters

All ports are buffered in the strips, and no port meets a partition pin
directly. Pins are assigned to edge spans by the flow and placed on the M4
and M5 tracks by the pin placer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Layer
     - Ports
   * - North, over each partition
     - The partition's x span
     - M5
     - ``ctl_cmd`` and ``ctl_lease`` of its four channels
   * - North, over the top region
     - 0 to 339.12 (182.7 to 339.0 in run top-15)
     - M5
     - ``ahb_clk``, ``ahb_rst_n``, ``phy_rst_n``, the AHB-Lite port,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - South, under each partition
     - The partition's x span
     - M5
     - ``mon_data`` and ``phy_cmd`` of its four channels
   * - South, channel between partitions 0 and 1
     - 522.180 to 530.496
     - M5
     - ``phy_clk``
   * - South, under the top region
     - 0 to 339.12 (296.2 to 299.7 in run top-15)
     - M5
     - ``dcb_valid``, ``dcb_data``
   * - West, at the height of the partitions' RAM row
     - 80.96 to 132.76
     - M4
     - ``wdb_in``
   * - East, at the same height
     - 80.96 to 132.76
     - M4
     - ``wdb_out``

The pin placer chooses the order within a span, so the order below is that
of run top-15, and the abstract LEF of the hand-off gives the exact places
of the run you receive.

* North edge. From west to east, each channel ``c`` has
  ``ctl_cmd[48c]`` to ``ctl_cmd[48c + 47]`` followed by ``ctl_lease[24c]``
  to ``ctl_lease[24c + 23]``, channels 0 to 15 in order. ``ctl_lease`` is in
  strict bit order. In ``ctl_cmd`` a few neighbouring bits are swapped, by
  at most three places.
* South edge. From west to east, each channel ``c`` has
  ``mon_data[256c]`` to ``mon_data[256c + 255]`` followed by
  ``phy_cmd[48c]`` to ``phy_cmd[48c + 47]``, channels 0 to 15 in order,
  with neighbouring bits swapped in places. At the east end of each
  partition's last channel (channels 3, 7, 11 and 15) the last
  ``mon_data`` bits and the first ``phy_cmd`` bits of that channel
  interleave over about 2 um.
* West and east edges. ``wdb_out`` carries ``wdb_in`` in the neighbour's
  bit order, which reverses the 64 bytes (the "Retrainer interface",
  section "Through-bus"). Neither edge is in numeric order. In run top-15,
  where both buses used the full height, each ``wdb_out[8(63 - j) + b]``
  lay within 5.1 um in y of the ``wdb_in[8j + b]`` that it carries. Both
  buses now share one span of 51.8 um at the height of the partitions' RAM
  row, and the LEF gives the order.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The
supply pins are the M9 straps.

Clocks
------

``phy_clk`` runs at 1.0 GHz and ``ahb_clk`` at 400 MHz, asynchronous to
each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Distribution
   * - ``phy_clk``
     - South edge, in the channel between partitions 0 and 1
     - A tree over the top's registers, and a separate balanced tree to the
       four partitions' clock pins
   * - ``ahb_clk``
     - North edge, over the top region (x 268.9 um in run top-15)
     - A tree over the top's ``ahb_clk`` registers

The top's ``phy_clk`` tree is built from BUFx12 buffers at most 60 um
apart, with leaf clusters of at most 25 um. The partitions' clock pins are
driven from a tree of BUFx12 stages along the middle of the south strip.
It runs from the port to the middle of the partition row (x = 616 um) and
splits there into two halves, each of which splits again into two arms,
with a branch up to each partition's west clock pin, so that every pin
sees nine stages and the same wire (412.0 to 414.3 ps at SS in run
top-21b). BUFx12 stages are then added at the root of the top's tree until no
partition's registers come later than the mean of the top's registers at
the slow corner, and ahead of each partition's clock pin until its
registers meet that mean. In run top-15 the clock entered on the north
edge and the trunk ran east along the north strip, so partition 3 came last
on it. Flat timing of runs part-15 and top-15 found -465.5 ps of setup at
SS from the top's configuration and link registers into partition 3.

Port delays count from the clock's arrival at one reference register, the
one nearest the mean arrival over the level's own registers at all
corners. The budgets assume that your flops at the other end of a port are
clocked at that time, so your tree must deliver the clock to them with the
insertion delay below.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``phy_clk``, mean over the top's registers
     - ``phy_clk``, mean over each partition's registers
     - ``phy_clk``, skew over all registers
     - ``phy_clk``, skew at the port registers
     - ``ahb_clk``, mean over its registers
     - ``ahb_clk``, skew at the port registers
   * - SS (0.63 V, 100 C)
     - 817.3 ps
     - 818.5 to 825.9 ps
     - 403.0 ps
     - 41.0 ps
     - 195.2 ps
     - 6.2 ps
   * - TT (0.70 V, 25 C)
     - 643.3 ps
     - not measured
     - not measured
     - 33.6 ps
     - 143.1 ps
     - 5.1 ps
   * - FF (0.77 V, 0 C)
     - 545.6 ps
     - 494.0 to 500.3 ps
     - 320.0 ps
     - 27.8 ps
     - 113.9 ps
     - 4.4 ps

The figures are from runs top-24e and part-23: the port-register skew and
the TT means from ``signoff run``, the rest from ``make
check-clock-latency``. The partitions' clock pins see 587.7 to 595.1 ps at
SS (357.3 to 363.6 ps at FF), and each partition's own tree adds 230.7 to
231.0 ps (136.6 to 136.8 ps at FF) with 93.9 ps of skew (63.9 ps). Every
port register lies within 50 ps of the mean. The insertion delay is about
230 ps longer than in run top-23 (584.4 ps at SS), because the tree was
balanced against stage 2's gate at the far end of the east strip. The
record of the second ``make signoff`` derives a shorter tree, which is not
yet built.

For comparison, the records of run top-15 give these figures for the
north-edge clock.

.. list-table::
   :header-rows: 1

   * - Figure, run top-15
     - Value
   * - Mean ``phy_clk`` latency over the top's registers at SS, tree stage
       on placement parasitics
     - 960.3 ps
   * - Clock path inside a partition at SS, from its post-tree view
     - 416.4 ps
   * - Partition clock pins at SS before their delay buffers
     - 112.4, 257.9, 403.4 and 539.3 ps (partitions 0 to 3)
   * - Skew at the ``phy_clk`` port registers at FF, sign-off
     - 68.7 ps against 50 ps (``u_wdb.stage1[104]`` at 695.1 ps, mean
       626.4 ps), 57 to 69 ps on the through-bus and delay-code bus
       registers
   * - Clock slew at TT, sign-off
     - 79 ps against 60 ps on 41 pins

Port budgets
------------

Both levels' constraints serve the ``func`` and ``shift`` modes. Each input
is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 5 fF. The
minimum input and output delay is 0 on all ports. The maximum delays in
``func`` mode are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ctl_cmd``
     - ``phy_clk``
     - 500 ps
     -
   * - ``ctl_lease``
     - ``phy_clk``
     -
     - 500 ps
   * - ``phy_cmd``
     - ``phy_clk``
     -
     - 450 ps
   * - ``mon_data``
     - ``phy_clk``
     - 400 ps
     -
   * - ``dcb_valid``, ``dcb_data``
     - ``phy_clk``
     -
     - 400 ps
   * - ``wdb_in``
     - ``phy_clk``
     - 550 ps
     -
   * - ``wdb_out``
     - ``phy_clk``
     -
     - 550 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``ahb_clk``
     - 1.25 ns
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``ahb_clk``
     -
     - 1.1 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``phy_clk``
     - 3 ns
     - 3 ns
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``ahb_clk``
     - 3 ns
     - 3 ns

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and the scan
inputs and outputs are timed for hold only. In ``shift`` mode both are held
at 1, both clocks run at 100 MHz and all ports have 3 ns. The resets are
bounded to 1 ns from their ports in ``func`` (7 ns in ``shift``), and paths
between the two clock domains to 1 ns regardless of clock latency, without
a hold check. The clock uncertainty is 30 ps for
setup and 8 ps for hold on ``phy_clk``, and 75 ps and 8 ps on ``ahb_clk``.
Delays are derated by 0.95 (early) and 1.05 (late), and the RAMs' cell
delays by 0.90 and 1.10.

A partition pin gets the top's budget plus an estimated 60 ps for the strip
buffer and the wire to it, as the specification's "Sizes and margins"
section derives. The link and configuration pins are registered at both
levels. The partition's timing views are written without a driving cell.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Budget
   * - ``ctl_cmd``
     - 560 ps in
   * - ``ctl_lease``
     - 560 ps out
   * - ``phy_cmd``
     - 510 ps out
   * - ``mon_data``
     - 460 ps in
   * - Link and configuration pins, ``rst_n``
     - 450 ps in and out
   * - Scan pins
     - 3 ns in and out

Supply
------

The block has one domain with the rails VDD and VSS. The bumps form one
array on a 50 um pitch, VDD and VSS alternating in both directions, with
the first site at (9.33, 9.33) um. A VDD bump lands on the M9 VDD strap
under its site, and a VSS bump on the M9 VSS strap 6.25 um west of its
site. The list that top sign-off reads is generated for the 1107.108 x
165.240 um outline, where the M9 straps are 1.6 um wide on a 12.5 um
pitch, starting with a VSS strap centred at x = 3.08 um and a VDD strap
6.25 um east of each VSS strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
     - Array
     - Bumps
   * - VDD
     - i + j even, first at (9.33, 9.33) um
     - 22 columns x 4 rows, alternate sites
     - 44
   * - VSS
     - i + j odd, first at (53.08, 9.33) um
     - 22 columns x 4 rows, alternate sites
     - 44

Sign-off spreads each bump over a 16 um pad along its strap, as five feed
points. If the outline changes, the bump list must be generated again,
because bumps placed for an earlier outline land on straps of the other
rail (run top-15).

The IR budget is 3% of the supply at 1.25 times full load, so 2.4% at full
load, split as 1.9% at the top and 0.5% in the partition (the
specification's "Sizes and margins" section). The drops below rest on the
assumed RAM power and are estimates (see "Estimates from the RAM models").
The static drops are:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - Measured
     - Run
   * - Top (estimate)
     - 1.9%
     - 1.64% on VDD (11.5 mV) at the clock tree's delay buffers by
       partition 3, 1.73% on VSS (12.1 mV) at a through-bus repeater
     - top-24e
   * - Partition (estimate)
     - 0.5%
     - 0.77% on each rail (5.39 mV) at channel 1's RAM, over its share
     - part-23
   * - Both levels at 1.25 times full load, against 3% (estimate)
     -
     - 2.83% on VDD and 2.78% on VSS at a partition's worst cell (top at
       its pins plus the partition), 2.17% on VSS at the top's own cells
     - part-23 and top-24e

The full-load IR maps of both levels are written by ``make check-ir`` and
handed off with the views.

PHY and controller
------------------

The PHY
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - The PHY must
   * - Monitor data
     - Return the monitor-sampler data of each retrainer read on the
       channel's ``mon_data`` ``MON_LAT`` cycles after the read leaves on
       ``phy_cmd``. The monitor of a channel is enabled by the probe mask
       and strobed by returning reads. It holds its output between returns
       and on the channels that the mask leaves out (the "Retrainer
       interface", section "Monitor data").
   * - Mask frame
     - Store the mask and ``PROBE_BASE``, and apply them with the probe
       frame that follows.
   * - Probe frame
     - Apply the new monitor codes from the cycle after the probe byte, so
       that ``mon_data`` up to the byte's cycle belongs to the earlier point
       and from the next cycle to the new one. Monitor codes are clamped to
       0 and 255.
   * - Code frame
     - Apply the steps after the frame's last byte.

A held ``mon_data`` also keeps power down. The 4,096 ``mon_data`` bits feed
the top's input port buffers and the partitions' input hold buffers,
which toggle with each change. The power figures of runs part-15 and
top-15 were measured with a testbench that changes ``mon_data`` in every
cycle, and so overstate the idle power by an amount not yet measured.

The reserved row ``DRAM.RSV_ROW`` must hold the pattern of the "Retrainer
interface", section "Pattern row", in every bank of both pseudo-channels.
The controller or firmware writes it before probing starts, and it must
keep that content while probing runs. Before firmware sets ``CTRL.ENABLE``,
it sets ``DRAM.MON_LAT`` and writes the DQ record of each channel that
probes, with the PHY's main code, vote 0 and age 0.

The controller
~~~~~~~~~~~~~~

The controller's obligations are given in the "Retrainer interface",
section "Bank lease". Two acknowledgement rules come from counterexamples
of the lease protocol model ("Bank lease models", section "Findings"),
which otherwise end in an ACT to an open bank:

* Acknowledge an entry only while the controller's commands have left its
  bank closed, and only where its own ACT to that bank would be legal in
  the acknowledging slot (tRP and tRFC met).
* Never acknowledge an entry whose bank is named by another acknowledgement
  that the controller still holds.

The other obligations, in short:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - The controller must
   * - Acknowledgement
     - Send no command to an acknowledged bank while its entry is valid, and
       drop the acknowledgement within two slots of seeing the entry clear.
   * - Granted parts
     - Count each granted row part as an ACT (tRRD, tFAW) and each granted
       column part as a read, and grant a column part only where tCCDS and
       the read-write turnaround allow a read.
   * - End of a lease
     - Treat the bank as open and precharge it before its own next use.
       Count tRP from the cycle it sees the entry clear, and wait tRAS
       before its own PRE when the entry cleared without a retrainer PRE.
   * - Release
     - Hold ``release`` until all four entries of the channel are clear.
   * - PHY-domain reset
     - Be told of it, because ``ctl_lease`` alone does not show whether a
       lease ended with the retrainer's PRE.

A controller command to an acknowledged leased bank still passes unchanged,
ends the lease and is counted in ``EVENTS.VIOLATIONS``.

Resets
------

Both resets are active low, asserted asynchronously and taken into their
domain on the domain's clock. Hold each reset port low for at least four
rising edges of its domain's clock. The edges in the table count rising
edges of the domain's clock after the reset port changes, so the clock must
run while a reset is applied. ``test_mode`` bypasses the reset synchronisers
and must be held low in functional use. The full table of port behaviour
is in the "Retrainer interface", section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset alone
     - What the neighbours see
     - What you must do
   * - ``phy_rst_n``
     - Slots keep passing from ``ctl_cmd`` to ``phy_cmd``, and none carries
       a retrainer command after edge 5. ``ctl_lease`` reads 0 from edge 5,
       all entries having cleared without a PRE. ``dcb_valid`` is low from
       edge 3 and ``mon_data`` is ignored. The through-bus keeps running.
       ``STATUS.PHY_READY`` falls, and PHY-domain accesses get ERROR,
       including one that was waiting.
     - The controller treats each bank that was leased as open, waits tRAS
       before its own PRE and holds its acknowledgements low. After
       ``phy_rst_n`` rises the PHY domain leaves reset on edge 4 with its
       registers at their reset values, so firmware waits for ``PHY_READY``
       and writes again each register it had set, ``CTRL`` among them. The
       DQ state records and error counts keep their contents, and the block
       sets back any main code whose step the reset kept from the PHY, so
       you do not rewrite the records.
   * - ``ahb_rst_n``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from edge 3, and
       transfers are ignored. The PHY domain runs on, and a write that the
       crossing accepted before the reset completes once and whole. A read
       in flight is discarded.
     - Nothing on the PHY side. The slave takes the next transfer after
       edge 4, and the configuration is kept, because it lives in the PHY
       domain.

After a PHY-domain reset a channel requests a lease only once its timers
have run for ``LEASE.OPEN_WAIT`` cycles and it has seen a PRE, PREab or
REFab to the bank on ``phy_cmd``.

Scan
----

Every flop except those of the reset synchronisers is a scan flop. The
flops have an inverted output only, so the chains invert.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - ``4i`` to ``4i + 3``
     - ``phy_clk``
     - Partition ``i``, four chains of 1,272 and 1,273 flops (run part-15)
   * - 16
     - ``phy_clk``
     - The top's ``phy_clk`` flops
   * - 17
     - ``ahb_clk``
     - The top's ``ahb_clk`` flops

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. To shift, hold
``scan_en`` and ``test_mode`` high and run both clock ports at 100 MHz
(the "Retrainer interface", section "Scan"). ``scan_en`` opens every
clock gate, and ``test_mode`` lets each reset port drive its domain's reset
directly.
In run top-15 the shift mode met setup at SS with 237 ps of slack, while
hold missed as in ``func`` mode, and the scan-shift simulation passed on
all 18 chains with the final netlists of both levels.

Estimates from the RAM models
-----------------------------

The error-count RAMs (``fakeram7_64x256``, 16 in all) and the DQ state RAMs
(``fakeram_256x64``, two) are abstract models with a typical timing view
only. Every corner uses that view, with derates of 0.90 and 1.10 on the
RAMs' cell delays. These figures rest on the models and are estimates:

* The timing of paths into or out of a RAM at both levels and all corners,
  the RAM write-data hold of the partition among them (-12.0 ps at SS on
  104 inputs, run part-15).
* The slew at the RAMs' clock pins.
* The RAM power, which sign-off counts as 2.0 mW for each 64x256 RAM and
  1.5 mW for each 256x64 RAM whether it is enabled or not, and the power
  ratios count it for each enabled RAM. Of the 111.9 mW at full load in
  runs part-23 and top-24e (through-bus excluded), 35.0 mW are RAMs.
* The IR drops at both levels, since the RAM power is part of the load.
  The partition's worst point is at channel 1's RAM.
* The partition's outline, which is set around the model's footprint of
  33.25 x 46.8 um.

Hand-off views
--------------

``make handoff`` builds both levels and writes these views:

.. list-table::
   :header-rows: 1

   * - Folder
     - View
     - Notes
   * - ``build/handoff/brt_part``
     - GDS
     - The repaired, routed partition
   * -
     - Abstract LEF (``brt_part.lef``)
     - Written with exact obstructions, so that the M6 band over the RAM
       row shows free
   * -
     - Liberty at SS, TT and FF (``brt_part_slow.lib``,
       ``brt_part_typical.lib``, ``brt_part_fast.lib``)
     - From the routed database and its extracted parasitics, one session
       per corner, without a driving cell. They carry the partition's
       clock tree latency.
   * -
     - Netlist, SPEF
     -
   * - ``build/handoff/brt_top``
     - GDS
     - With the four partitions merged
   * -
     - Abstract LEF
     - Of ``brt_top`` as one block
   * -
     - Liberty at SS, TT and FF
     - Of ``brt_top`` as one block
   * -
     - Netlist, SPEF
     - The top's cells and nets, with the partitions as instances
   * - ``build/handoff/sdc``
     - SDC of both levels, ``func`` and ``shift``
     - Written by the timer
   * - ``build/handoff``
     - Power table, IR maps of VDD and VSS at full load
     - RAM power and IR drops are estimates

The top is built and signed off against the partition views in
``build/handoff/brt_part``, so the views you receive are those that the top
was closed against. Run top-15 was built against the views of the
partition after its clock tree, whose LEF differs from the routed
partition's in 11 places, and its figures come from that build. For a flat
check across the levels, read both netlists and the SPEF of each partition
copy, as ``make check-flat-timing`` does.
