Partition outline
=================

Run part-1 placed the real partition (four channels, four RAMs, scan flops)
in the first-estimate core of 187.38 x 124.20 um. Synthesis gave 32,732
cells where the plan estimated 26,000: the checker, pattern generator and
accumulators of each channel came out larger than the estimate, and every
flop of the command register and lease logic is a scan flop.

.. code-block:: text

   Design area 10840 um^2 50% utilization.

Utilisation (cells, taps and RAMs over the core) read 47.0%. The target is
54% after routing, and the kit grows cell area by 8 to 24% from the scan
netlist to routing, the more the further timing is missed. Since the
partition met timing at placement, 15% growth was taken, and the core was set
to 180.90 x 119.88 um for run part-2. The height was chosen so that the
north edge, and with it the RAM pins, lies on the M4 track grid. The RAM
row's shared columns narrowed from 27 to 23.95 um.

.. list-table::
   :header-rows: 1

   * - 
     - part-1
     - part-2
   * - Core (um)
     - 187.38 x 124.20
     - 180.90 x 119.88
   * - Utilisation
     - 47.0%
     - 50.4%
   * - Setup WNS after global placement
     - not recorded
     - 0 (worst slack +30.6 ps)
   * - Setup WNS after detailed placement
     - 
     - 0 (worst slack +0.4 ps)
   * - SLVT share of cells
     - 
     - 19.7%

The placement picture (``part_placed.png``, from run part-3) shows the cells packed along the
south edge, where the monitor data enter, and in the two columns beside the
RAM pins, with a sparse band between them at the placement density of 0.60.
The 0.4 ps left after detailed placement means that the clock tree and
routing will need repair. Not checked yet: routing, hold after the clock
tree, and the growth assumed to reach 54%.
