Top clock tree
==============

Run top-6 ended the last pass with the top's ``phy_clk`` registers
reported at 654 to 1,336 ps after the tree, a skew of 682 ps, and setup
repair starting from -1.79 ns on ``clone_1_u_wdb.u_gate.u_icg/ENA``. Runs
top-7 to top-9 were built on the same placement (run top-6) and stopped
during repair once the cause of their worst miss was clear. Each
diagnosis below was made on the tree stage's log and on a session with the
database saved before repair (``CTS_SNAPSHOTS``).

Corners in the latency report
-----------------------------

``report_clock_latency`` with the slow and fast corners loaded takes its
minimum at the fast corner and its maximum at the slow one. The register
at the minimum shows it:

.. code-block:: text

   res_edges_q[21]$_DFF_P_/CLK phy_clk {slow 1.0073e-9 fast 6.4291e-10}

At the slow corner alone the registers of top-8 lie between 1,062 and
1,235 ps. The tree stage now prints the slow-corner latency of every group
of registers below one clock gate, which is the figure used from here on.

A cloned always-on gate
-----------------------

The tree builder cloned the through-bus's always-on gate, and the clone
took the enable that the flow borrows from a gated branch while the tree is
built (``u_dcb.u_gate.enable``). The flow tied only the gates it had
opened, so half of the through-bus would have been clocked only while the
delay-code serialiser ran. The clones are now found by name, balanced and
tied with their originals, and timing repair no longer works on the
borrowed enables, which were the -1.79 ns start of top-6.

Partitions early against the top
--------------------------------

Top-7 stopped at -102.4 ps on ``u_part0/ctl_cmd[113]`` after more than 900
repair moves. Commands pass from the top's ports through a strip buffer
straight to the partition's command register, and the port budget counts
from the top's mean latency. The partitions' registers, at the pin's
arrival plus the 416 ps that the view gives, sat 86 ps (``u_part0``) and
60 ps (``u_part1``) ahead of that mean. The tree stage now puts BUFx12
stages ahead of each partition's clock pin to close the gap.

Long leaf wires
---------------

Top-8 closed setup to -30 ps, but hold repair then started at -123 ps with
a hold TNS of -256 ns, mostly on scan inputs, and gained about 10 ps of TNS
per inserted buffer. The paths showed branches that ran 100 to 200 um
without a buffer:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time
       16  43.7  28.0  145.7  798.6 ^ clkbuf_leaf_14_link_clock/Y (BUFx12_ASAP7_75t_L)
                235.5   77.9  876.4 ^ win_rdata_q[86]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                       -180.4         slack (VIOLATED)

Wire-bound branches slow down less at the slow corner than buffer-bound
ones, so they drift apart between corners, and hold at the fast corner
suffers. The tree is now buffered every 60 um (``CTS_BUF_DISTANCE``) with
leaf clusters of at most 25 um.

The through-bus hop
-------------------

In top-9 the registers lie between 1,082 and 1,247 ps at the slow corner.
The clone of the through-bus gate, which clocks stage 2 at the east end,
was no longer 100 ps later than stage 1 as in top-8, and setup repair
started at -141 ps on stage 2's inputs: a single 1 mm hop from the west
edge does not fit in the cycle. Stage 2 moves to the channel west of
partition 3 (run top-10, from floorplan), which leaves about 810 um for the
first hop and 190 um ahead of the ``wdb_out`` budget.

Hold at the fast corner
-----------------------

Run top-10, from floorplan with stage 2 in the channel, put the top's
registers at 886 to 1,131 ps at the slow corner (mean 995 ps) and closed
setup to -69.2 ps on ``u_seq.short_total[3]``. Hold repair found 5,817
endpoints and stopped at the resizer's buffer limit after 7,300 buffers,
still at -116 ps. On the database saved before repair, the misses at the
fast corner were:

.. code-block:: text

   hold SI                     636 worst   -110.1 sum   -19202.9
   hold D                      587 worst    -71.5 sum   -19644.3
   hold part:ctl_cmd           739 worst    -58.9 sum   -21513.5
   hold part:mon_data         3504 worst    -55.1 sum   -79337.0

The partitions' clock pins are fed through long trunk wires, which the
fast corner speeds up less than buffers. Balanced at the slow corner
(registers within 4 to 47 ps of the top's mean), the partitions' registers
then sit 28 to 60 ps behind the top's mean at the fast corner, and every
``mon_data`` and ``ctl_cmd`` input misses hold. The top's own registers
below the 256 DQ state pair gates spread over 200 ps, and scan paths between
neighbouring pairs miss hold by up to 110 ps. Both need a trunk whose delay
scales with the corner as the registers' branches do, which this pass does
not build. Run top-11 repairs hold on the top's own registers only.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Registers at slow (ps)
     - Setup repair, start and end (ps)
     - Hold repair (ps)
   * - top-6
     - Tree against the post-tree partition views
     - not split by corner (654 to 1,336 mixed)
     - -1,795 on a borrowed enable, stopped
     - not reached
   * - top-7
     - Clones tied, borrowed enables kept out of repair
     - not split by corner
     - -1,203, stopped at -102 on ``ctl_cmd``
     - not reached
   * - top-8
     - Partition clock pins delayed (4 and 3 buffers)
     - 1,062 to 1,235
     - -1,189 on the DQ state gate's enable, -30 on the through-bus
     - -123 worst, TNS -256 ns, stopped
   * - top-9
     - Tree buffered every 60 um, 25 um leaf clusters
     - 1,082 to 1,247
     - -141 on through-bus stage 2, stopped
     - not reached
   * - top-10
     - Stage 2 in the channel west of partition 3, from floorplan
     - 886 to 1,131 (mean 995)
     - -69.2 on ``u_seq.short_total[3]``
     - -171 at the start, -116 after 7,300 buffers (RSZ-0060), stopped
