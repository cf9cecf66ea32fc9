Partition power by load
=======================

The partition's routed database of run part-15 was run through
``signoff``'s power check once for each load, with the bench's run and
window of that load (``signoff/brt_part_power.toml -D load=...``, ``--only
power``). The check adds 2 mW for every RAM to the instances' sum, enabled
or not, so the standard-cell figures below come from its instance list
(``power/instances.tsv``), with the RAMs taken out.

.. list-table::
   :header-rows: 1

   * - Load
     - Bench run and window
     - Check's figure
     - Instances
     - RAMs in the instances
     - Standard cells
   * - Full
     - ``workload``, 20,900 to 22,300 ns
     - 30.40 mW
     - 22.39 mW
     - 3.14 mW
     - 19.25 mW
   * - Idle
     - ``idle``, 300 to 1,600 ns
     - 16.77 mW
     - 8.77 mW
     - 0.52 mW (leakage)
     - 8.25 mW (43% of full)
   * - Partial
     - ``partial``, 4,150 to 5,620 ns
     - 19.65 mW
     - 
     - 
     - 

The idle standard-cell power, grouped by cell (full and idle in mW):

.. code-block:: text

   class        count  full mW  idle mW
   logic        27996     7.97     1.64
   flop          5090     7.36     2.04
   holdbuf       8609     2.25     2.93
   clocktree      465     0.92     0.76
   portbuf       1664     0.70     0.86

The largest idle share is the 8,609 hold buffers, 8,326 of them at the
partition's own level on its input ports (about seven for each of the
1,216 ``mon_data`` and ``ctl_cmd`` bits). They toggle with the monitor data
and the commands whatever the gates do, and draw more when idle than at
full load. The idle target is judged on the top, with the through-bus
excluded, but at the partition's own share of 43% it cannot be met while
these buffers stay. The next pass should meet the inputs' hold at their
capture registers' clock (the plan's way for the RAMs) rather than with
buffers. The partial-load split has not been worked out.
