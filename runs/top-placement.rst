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
