Top on the delay-code serialiser repair (run top-32)
====================================================

Run top-32 is the top of commit 8ba26ba (the RTL of run top-31 with the
delay-code serialiser and sequencer repair of that commit) against the
partition views of run part-31. It is built by ``make top-final`` in a
clean clone of commit 8ba26ba from synthesis, in a build folder that holds
run part-31's partition stages, which stand by their content stamps.

.. list-table::
   :header-rows: 1

   * - Stage (run top-32)
     - Result
   * - Synthesis to the tree
     - 03:04 to 03:44 UTC (placement 20 min, tree 16 min, 4 threads);
       50,527.7 um2 of synthesised area against 50,467.5 in run top-31
   * - Global route
     - running when this record was written
