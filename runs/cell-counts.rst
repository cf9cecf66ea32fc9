Cell counts at the first synthesis
==================================

Synthesis with the project's flow settings (LVT first, SLVT allowed, empty
adder map, DFFHQx4 barred) before the scan swap, counting the RAMs and clock
gates:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesised
     - Ceiling in the limits
   * - ``brt_part`` (one copy)
     - 26,000
     - 32,754 (10,257 um2 with four RAMs), 5,082 flops, 25 clock gates
     - 52,000
   * - ``brt_top`` own cells
     - 12,000
     - 14,256 (two RAMs), 3,624 flops, 270 clock gates
     - 24,000

The sizing parameter ``CHECK_UIS`` (UIs compared per checker cycle) was
tried at both ends of its accepted range on the same RTL:

.. list-table::
   :header-rows: 1

   * - ``CHECK_UIS``
     - Partition cells
     - Area (um2, with RAMs)
     - Checker throughput
   * - 8
     - 32,754
     - 10,257
     - one burst per cycle
   * - 4
     - 34,030
     - 10,439
     - one burst every two cycles

At 4 the checker needs a second half-burst register and the alignment of
returning reads to half bursts, which costs more than the half-width
comparator and popcount save, so the smaller setting is both larger and too
slow for the throughput target (``burst_rate_pct`` of at least 100).
``CHECK_UIS`` stays at 8. The partition is 26% over its estimate and well
inside its ceiling. Both counts are from ``make part-synth`` with
``VERILOG_TOP_PARAMS`` set for the trial, on commit 31cd2a1's RTL.
