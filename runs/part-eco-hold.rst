Run part-21: command hold and slews in the repair stage
=======================================================

Run part-21 is the partition of the clean rebuild, taken through a changed
repair stage (``make part-eco``), routed again by the flow's own stages and
signed off with ``signoff run`` into a folder of its own, without
``--record``. The reference is run part-19.

Cause
-----

The committed stage takes all 211 hold buffers off the ``ctl_cmd`` inputs
and lets ``repair_timing -hold`` put hold back. Run on the same tree
database as run part-21, it reported hold +5.6 ps and setup +1.5 ps and
changed 47 cells, and run part-19 then read -19.8 ps at SS and -18.6 ps
at FF after the second route. Three things stood behind that figure.

The ORFS ``run`` target applies no don't-use list, so that repair put in
45 HB4xp67 delay cells, which the project's list excludes.

The hold repair also delays the wrong branch. ``report_checks -path_delay
min`` from the ports shows short paths such as ``ctl_cmd[44]`` through
``input202`` and one hold buffer straight to the command register's D pin,
or through the register's AO21 input multiplexer. ``report_checks
-path_delay max`` from the same ports ends at the same D pins through the
injector's fill logic, -56.1 ps at SS on ``ctl_cmd[177]`` with its two
hold buffers (79 ps) ahead of ``input157``. A trial repair with a 30 ps
margin on placement estimates put its buffers on those D pins, for
example on ``g_chan[3].u_chan/u_inj/phy_cmd[38]``, and left setup at
0.0 ps. With the
D nets held by ``set_dont_touch``, it moved them onto the port nets ahead
of the input buffers' fanout instead, which the long path shares as well,
and setup fell to +1.7 ps. The repair has no way to keep to one branch.

Finally, of the 160 hold buffer chains on the ports, only 30 lead paths
with less than 50 ps of setup slack. The other 130 feed bits that pass
straight to the register and had at least 150 ps, so removing them gained
nothing and lost their routed wires.

Fix
---

The repair stage now sets the project's don't-use list first. It removes
a chain only where its output has less than 100 ps of setup slack, which
took off 35 buffers and kept the other 176 with their extracted wires.
After setup repair it delays the short branches in rounds. Each round
takes the ``ctl_cmd`` hold paths under 30 ps and puts a BUFx2 ahead of the
first pin on each path that still has 100 ps of setup slack, which is
where the path has left the long one. Hold elsewhere is repaired with the
former 5 ps margin. Then ``repair_design`` runs with a 10% slew margin,
followed by setup and hold repair, which found nothing more to do.

The 30 ps target is about what the second route took off the stage's own
hold figure in runs part-17 and part-19. In run part-21 it took about
8 ps (the worst ``ctl_cmd`` path, +24.3 ps in the stage, is +16.5 ps at FF
in sign-off). The stage's log:

.. code-block:: text

   ECO: keeping 176 hold buffers on the ctl_cmd inputs' short branches
   ECO: removing 35 hold buffers from the ctl_cmd inputs
   Before the repair: worst slack max -33.1, worst slack min -18.1
   ECO: round 1, 141 short paths under 30 ps, 133 branches to delay, 3 without room
   ECO: round 6, 8 short paths under 30 ps, 0 branches to delay, 8 without room
   ECO: 225 delay buffers on the ctl_cmd short branches
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   After the repair:  worst slack max 2.1, worst slack min 8.5
   ECO: 229 new or resized cells

The eight paths without room end at ``rd_valid``, ``row_own`` and
``last_second`` and at a few command bits whose short path runs through
the fill logic itself. They were left at 24 ps or more.

Sign-off
--------

The second route ended with 27 violations after its 10th iteration. The
sign-off verdict is SIGNOFF FAIL. Its ``slack`` check fails only because
nothing fails under the pending row ``brt_part:slack`` any more, and
``record`` fails because hold moved from the recorded figure. Routing,
ir, lvs and electrical are open on their pending rows.

.. code-block:: text

   slack max output setup  0.000196  ctl_lease[90]  from g_chan[3].u_chan/u_inj/valid[3]$_SDFF_PN0_/QN
   slack max setup         0.006021  g_chan[1].u_chan/u_inj/phy_cmd[8]$_DFF_P_/D  from ctl_cmd[84]
   slack min hold (SS)     0.029308  g_chan[1].u_chan/u_accum/bursts[7]$_SDFF_PP0_/SI
   slack min hold (FF)     0.008047  g_chan[1].u_chan/u_edge/right[10]$_SDFFE_PP0P_/SI
   slack min hold (FF)     0.016541  g_chan[0].u_chan/u_inj/rd_valid$_SDFF_PN0_/D  from ctl_cmd[20]
   fail slew/func/SS: 36 pins over; worst g_chan[0].u_chan/_2842_/B 0.3293 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - part-19
     - part-21
   * - Setup at SS, worst
     - +9.6 ps
     - +0.2 ps, output ``ctl_lease[90]``
   * - Setup at SS, registers
     - not kept apart
     - +6.0 ps, ``ctl_cmd[84]`` to ``g_chan[1]``'s ``phy_cmd[8]``
   * - Setup at TT, at FF
     - +120.6 ps, +180.8 ps
     - +109.8 ps, +166.6 ps
   * - Hold at SS
     - -19.8 ps on ``ctl_cmd``
     - +29.3 ps on a scan input, ``ctl_cmd`` +47.2 ps
   * - Hold at FF
     - -18.6 ps on ``ctl_cmd``
     - +8.0 ps on a scan input, ``ctl_cmd`` +16.5 ps
   * - Pins over the slew limit at SS
     - 39 in channel 0, worst 334 ps
     - 36 in channel 0, worst 329 ps
   * - Hold buffers taken off ``ctl_cmd``, delays put in
     - 211, 45 HB4xp67
     - 35, 225 BUFx2
   * - Cells, taps, fill and decap aside
     - 42,463
     - 42,825, counted in an OpenROAD session
   * - Cell area
     - 5,438.1 um2
     - 5,463.6 um2
   * - Router violations, LVS shorts
     - 32, 3
     - 27, 2

Hold is met at every corner, and no endpoint misses setup. Setup has
little left. The worst register path has +6.0 ps, and an output path that the stage did not change, ``valid[3]`` through a
NOR2x1 driving 18.8 fF to the output buffer of ``ctl_lease[90]``, now leads
at +0.2 ps. The stage itself read +2.1 ps at worst, so its setup repair,
which stalls at about +1.5 ps on the command paths, keeps no margin for
the second route.

Design repair did not clear the slews. It buffered the two nets that
carried the 34 pins over the limit after the rebuild's first route
(channels 1 and 2, up to 333 ps). The pins over after the second route are 36 loads
of one net in channel 0, ``g_chan[0].u_chan/net2677``, which a BUFx10
(``place2678``) drives to 128 loads. That net read 273 ps in the first
route and 329 ps after the second. A 20% slew margin buffers it as well
(3 nets instead of 2, with the same setup and hold in the stage), but that
was tried in the stage's session only and not routed.

Not done or not checked
-----------------------

- The slews in channel 0 are still open, as above.
- Setup at SS is +0.2 ps against run part-19's +9.6 ps.
- An OpenROAD session on the routed database, with the always-on gates
  opened as in the stage, read -2.0 ps of setup on the ``ctl_cmd[84]``
  path where sign-off reads +6.0 ps. The difference was not looked into.
- The second route's peak memory was 16.2 GB on 4 threads, and it took
  57 min.
- The pending rows for ``brt_part:slack`` and ``brt_part:electrical``
  were not changed, and the run was not recorded.
- The scan-shift simulation, ``make check-targets-part``, flat timing and
  the top against this partition were not run.
