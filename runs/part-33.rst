Partition with the whole-die metal spacing deck (run part-33)
=============================================================

Run part-33 is ``make part-views`` in a clean clone of commit aa24771 on
a new machine with an empty build folder, from synthesis to the three
timing views, with the flow's own 8 threads (21:41 to 23:07 UTC, 1 h
25 min). The partition's RTL and flow inputs are those of runs part-31
and part-32. The sign-off configuration of commit d095431 then adds the
metal spacing deck (``signoff/decks/metal_spacing.drc``) to the flow's
deck.

``signoff run signoff/brt_part.toml -j 4 --record`` (19 min, beside the
top's synthesis): SIGNOFF PASS, 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record. It wrote the same 14 figures
into ``runs/signoff.csv`` as runs part-31 and part-32, so that file is
unchanged.

.. list-table::
   :header-rows: 1

   * - DRC item (run part-33)
     - Result
   * - ``own/metal_spacing``
     - 11 rules ran on the whole GDS (968,000 M1 polygons, 79 s on one
       thread), no marker
   * - ``deck``
     - the flow's deck on 50 of the die's 247 windows, no marker in a
       judged rule; 18,952 markers in 15 rules that stock blocks break
       too, not judged
   * - ``gds/wires``, ``gds/cells``
     - the GDS holds the database's wires, vias, pins and cells

The first final stage's GDS, before the repair stage, gave no marker
either under the spacing deck alone (``klayout -b``, 86 s). Setup, hold,
IR drop, power and cell counts are those of run part-32.
