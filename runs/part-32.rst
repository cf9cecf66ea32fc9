Partition rebuilt on a new machine (run part-32)
================================================

Run part-32 is ``make part-views`` in a clean clone of commit 21b3304 on a
new machine with an empty build folder, from synthesis through the
repair stage, the second route, the pin via stage, fill, final, GDS and
the three timing views, with the flow's own 8 threads. It took 1 h 28 min
(21:21 to 22:49 UTC). The partition's RTL and flow inputs are those of run
part-31.

.. list-table::
   :header-rows: 1

   * - Stage (run part-32)
     - Result
   * - First detailed route
     - 0 violations
   * - Repair stage, its own view
     - setup +25.2 ps and hold +5.2 ps after repair, as in run part-30
   * - Second route, pin via stage
     - 0 violations

``signoff run signoff/brt_part.toml`` on the result (8 min): SIGNOFF PASS,
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults. A
second run with ``--record`` (SIGNOFF PASS, 28 passed, the record check
not applicable) wrote the same 14 figures into ``runs/signoff.csv`` as
run part-31, so that file is unchanged. The figures read here:

.. list-table::
   :header-rows: 1

   * - brt_part
     - Run part-32
   * - Setup at SS, TT, FF
     - +6.0, +118.2, +178.1 ps; shift +6.56 ns
   * - Hold at SS, TT, FF
     - +22.2, +12.1, +4.4 ps
   * - Router violations, DRC markers
     - 0, 0
   * - IR drop
     - 0.372%
   * - Power
     - 11.271 mW
   * - Synthesised cells, placed cells
     - 34,054, 44,158

The partition flow thus rebuilds the signed-off partition from the
committed files.
