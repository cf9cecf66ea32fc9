Top on the delay-code serialiser repair, first route (run top-32)
=================================================================

Run top-32 is the top of commit 8ba26ba (the RTL of run top-31 with the
delay-code serialiser and sequencer repair of that commit) against the
partition views of run part-31. It was built by ``make top-final`` in a
clean clone of commit 8ba26ba from synthesis, in a build folder holding
run part-31's partition stages, which stood by their content stamps. The
make stopped, as asked, at the first route's final stage. The second
route and a full sign-off have not run. The picture of
the routed top is ``runs/top32_routed.png``.

.. list-table::
   :header-rows: 1

   * - Stage (run top-32)
     - Result
   * - Synthesis to the tree
     - 03:04 to 03:44 UTC (placement 20 min, tree 16 min, 4 threads);
       50,527.7 um2 of synthesised area against 50,467.5 in run top-31
   * - Global route (16 min)
     - 0 overflow after 10 extra iterations; wire length 1,122,575 um;
       M6 25.6% used. The route stage's own report at SS with the
       always-on gates open: setup -29.3 ps (from a serialiser register,
       ``_25653_`` on the serialiser's clock, into the sequencer's
       ``sweeps`` counter), TNS -489.6 ps; hold -1.7 ps; the middle hop
       +50.0 ps
   * - Detailed route (12 threads, 2 h 4 min, peak 28.8 GB)
     - 15,032 violations after the first pass, then 2,864, 1,918, 318,
       167, 159 and 142 after the 6th iteration. 141 of the 142 markers
       lie at the four partitions' west pins (35, 30, 34 and 42, on M4,
       V4 and M5), the cause read in ``runs/top-west-pins.rst``; the
       other is M3 spacing to VSS at x 164.2 um. Wire length 1,070,640 um

``signoff run --only slack,electrical`` on the first route's final
database, before the repair stage (223 s):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - -226.8 ps (140 endpoints, 9.84 ns in all), through-bus stage 1
       into ``wdb_out[504]`` (the middle hop)
     - -85.4 ps (17 endpoints)
     - pass
   * - Hold, ``func``
     - -36.2 ps (77 endpoints), ``wdb_in[240]`` into through-bus stage 1
     - -20.0 ps (34 endpoints)
     - -17.0 ps (39 endpoints)
   * - Setup, ``shift``
     - -30.4 ps (``u_cdc.phy_addr[1]`` into ``win_addr_q[34]``, max delay)
     -
     -
   * - Slew
     - 662 pins over, worst 0.787 ns at DQ state RAM 1's clock gate output
     - 545 pins over
     - 524 pins over
   * - Capacitance
     - 1 pin over: DQ state RAM 1's clock gate output, 49.03 fF against
       46.08
     - the same
     - the same

``signoff run --only routing`` on the same database (36 min): 142 rule
markers and 4 shorts, no open, wire length 1,070,600 um. By rule: 59
end-of-line keep-out on M4, 36 cut spacing on V4, 15 metal spacing and 15
end-of-line spacing on M4, 6 end-of-line keep-out on M5, 3 shorts each on
M4 and M5 (one of them to partition 3's obstruction), one short on M6 to
partition 1's obstruction, one V4 cut short, and single M5 spacing
markers, all at the partitions' west pins between configuration, window
and link wires, and one M3 spacing marker between VSS and a net at
x 164.2 um, y 71.3 um in the top's own region.

The paths that the repair of commit 8ba26ba added, from the serialiser
into the sequencer, meet setup at SS on the routed extraction: +6.8 ps
from ``_25653_`` and +58.1 ps from the serialiser's cycle count into
``u_seq.sweeps[25]`` (``report_checks`` in a copy of the slack check's own
STA session). In run top-24 the repair stage took the middle hop from
-167.2 to -131.3 ps at SS, and in run top-27 from -241.3 to -45.2 ps.

Repair stage
------------

The repair stage's own step (``flow/top/eco.tcl``) then ran on run top-32
by ``make top-eco`` in the same build folder, in 8 min: setup -226.8 ps before it,
-113.7 ps after the setup repair and -99.3 ps at its end, hold -22.6 ps
before and +10.0 ps after it, 1,580 new or resized cells, each figure the
stage's own view with the changed nets on placement estimates. Its slew
list still leads with DQ state RAM 1's clock gate output (786.7 ps on
49 fF from an ``ICGx1``), input buffers of ``wdb_in`` (up to 621 ps) and
stage 2's data pins (579 ps). The second route was stopped in its pin
access, because it could not end within the session.

The DQ state RAMs' clock gates are ``ICGx1`` cells that the placer put
about 20 um from the RAMs' clock pins; the pin's 25 fF and the wire's
24 fF exceed the gate's 46 fF limit. The partition's RAM gates have been
``ICGx4`` since run part-15 for the same reason. Commit 3ff3a20 gives the
repair stage the same swap for the top's two RAM gates, ahead of its
timing set-up, because a swap after the parasitics are read stops the
repair with EST-0104. Its own step on run top-32 (a second ``make
top-eco`` with that stage script in the clone, again stopped before the
second route) then lists neither RAM gate among the slew violators,
with the same setup (-99.3 ps) and hold (+10.0 ps) and 1,640 new or
resized cells. The repair stage runs again in full, with that change,
when ``make top-eco`` next runs.
