Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner (SS, 0.63 V, 100 C) in ``func`` mode with 5% derates, before the
clock tree (ideal clocks, placement parasitics). Area is standard-cell area
without the RAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-1
     - brt_part
     - Global placement, core 187.38 x 124.20 um
     - not recorded
     - not recorded
     - not recorded
     - under 0.1
     - not routed
     - about 4,700
     - Partition outline
   * - part-2
     - brt_part
     - Detailed placement, core 180.90 x 119.88 um
     - 0.000 (+0.4 ps)
     - 0.000
     - +0.011
     - under 0.1
     - not routed
     - 4,716
     - Partition outline
   * - top-1
     - brt_top
     - Global placement, stopped at overflow 0.645
     - not timed
     - not timed
     - not timed
     - 0.645
     - not routed
     - 2,845
     - Top placement
   * - top-2
     - brt_top
     - Global placement with fences
     - not repaired
     - not repaired
     - not repaired
     - 0.023
     - not routed
     - 2,845
     - Top placement

Cell counts at the first synthesis are in the cell count record.
