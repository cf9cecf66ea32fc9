Top placement
=============

Run top-1 placed the top's own logic (14,256 cells after synthesis, 7,176
port buffers) around the four partition macros on the 1005.48 x 143.64 um
strip. Global placement stopped making progress:

.. code-block:: text

   overflow 0.645 at iteration 140

ORFS starts global placement with every cell at the core's centre, which here
lies inside ``u_part1``. The placer treats a fixed macro as already filled to
the target density, so it hardly pushes cells out of a macro's interior, and
nets that cross the die (the through-bus stages, the link registers of
partitions 1 to 3) have their best position over the partitions. Narrow
fences alone made the placement diverge (GPL-0307).

The fix in run top-2 fences every group where the plan puts it during global
placement: through-bus stage 1 with the ``wdb_in`` buffers at the west edge,
stage 2 with the ``wdb_out`` buffers in the east strip, the link registers of
each partition in the channel beside it, and the rest of the top's logic in
its own region. The fences are removed after global placement, because repair
and clock buffers join no fence. Timing-driven placement removed every port
buffer in a first try, so ``dont_touch`` is set on each port's own net rather
than on the buffer (on the buffer it stopped the placer with RSZ-3006).

.. list-table::
   :header-rows: 1

   * - 
     - top-1
     - top-2
   * - Final overflow
     - 0.645 (stalled)
     - 0.023
   * - Port buffers kept
     - 
     - 7,176
   * - Global placement time (4 threads)
     - 
     - 10.5 min

The top's slack after global placement is not meaningful yet, because no
repair has run and the partitions' timing views carry about 1.17 ns of clock
latency from a partition that has no clock tree.

Placed timing
-------------

Run top-3 added the top's scan chains (3,511 ``phy_clk`` and 105 ``ahb_clk``
flops), 3,333 repeaters in the channels for the nets that pass a partition,
timing repair and detailed placement. At the slow corner in ``func`` mode the
top's own ``phy_clk`` paths read:

.. code-block:: text

   phy_clk top   WNS -611.2 ps  TNS -144796 ps  545 of 7720 endpoints failing
   worst: u_phy_rst_sync.assert_stage[1] -> done_q[12]

Three causes were found in the paths and the picture. The channel fences
caught the reset AND gate on each partition output instead of the link
register behind it, so the far link registers sat in the top region, 770 um
from their partition. Placement estimated every wire at 32 ohm/um although
the long west-to-east nets run on M6 (11.9 ohm/um), so repair added 3,403
buffers for slew that the real wires will not have. And repair dropped its
buffers over the partitions, from where legalisation moved them up to 69 um.

Run top-4 fences the link registers themselves, estimates signal wires on M6
(passed to the flow as its layer parasitics file, which this ORFS version
reads in place of ``SET_RC_TCL``), blocks placement over the partitions and
moves repair buffers that land on a macro off it before timing repair.

.. list-table::
   :header-rows: 1

   * - Paths, ``func``, slow corner
     - top-3 WNS / TNS (ps)
     - top-4 WNS / TNS (ps)
   * - ``phy_clk``, top's own
     - -611.2 / -144,796
     - -65.7 / -5,325
   * - ``phy_clk``, into partition pins
     - -409.1 / -32,616
     - -133.8 / -15,435
   * - ``ahb_clk``
     - +691.9 / 0
     - +701.8 / 0

In ``shift`` mode every group passes (``phy_clk`` top +344.9 ps). The worst
path of top-4 is the through-bus (``u_wdb.stage1[97]`` to
``u_wdb.wdb_out[97]``). Paths into partition pins are distorted by the
partition's timing view, which carries 1.26 ns of clock latency from a
partition without a clock tree, so that group waits for views written from
the routed partition. Global placement took 20.5 min instead of 13.9 and
ended at overflow 0.099 instead of 0.023, which is not explained yet. Yosys
merges the per-partition copies of the registers that feed partition inputs
into one flop, so those cannot be fenced per partition. Hold and congestion
after placement were not run.
