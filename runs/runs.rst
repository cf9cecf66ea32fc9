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
   * - part-3
     - brt_part
     - Detailed placement on the RTL with role-based lease pairs, supplies
       joined after placement
     - 0.000 (worst slack +14.3 ps)
     - 0.000
     - +0.011
     - under 0.1
     - not routed
     - 4,719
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

   * - top-3
     - brt_top
     - Detailed placement with scan, repeaters and repair
     - -0.611 (top's own phy_clk paths)
     - -144.8
     - not run
     - under 0.1
     - not routed
     - not recorded
     - Top placement
   * - top-4
     - brt_top
     - Detailed placement, link registers fenced, M6 wire estimate
     - -0.066 (top's own phy_clk paths)
     - -5.3
     - not run
     - 0.099
     - not routed
     - not recorded
     - Top placement

Cell counts at the first synthesis are in the cell count record.
