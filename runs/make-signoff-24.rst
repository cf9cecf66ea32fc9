Second make signoff: runs top-24 and top-24e
============================================

``make signoff`` ran again in the same clean checkout, from commit
0579fd4 (started 03:57). The partition's stages had the same inputs as
run part-23 and were taken by their content stamps, so the partition's
figures are run part-23's, signed off again (SIGNOFF OPEN, 24 pass; open:
routing, ir, lvs). The top was built from floorplan to GDS (run top-24),
then repaired and routed again by its repair stage, which is now in the
default chain (run top-24e). The checkout was moved to commit f61a0a9
before the repair stage began; only the repair stage's own inputs
(``flow/top/eco.tcl``, ``flow/top/eco.mk``) and documents differ between
the two commits.

The changes behind these runs:

- Through-bus stage 2 in the east strip at band height (commit c9d6588).
- Layer assignment by resistance for the worst 10% of nets by slack at the
  top's global route (commit 0579fd4, probe top-23d).
- The repair stage in the default chain, with setup repair on the routed
  extraction before hold, placement estimates under the extraction, and
  slew repair with a 20% margin (commits bdd5949 to f61a0a9).

Clock tree
----------

Moving stage 2 to the east strip put its clock gate (``clone_1_u_wdb``)
at x = 1095 um, at the end of an unbuffered wire of about 290 um from
the tree's branch at x = 903 um. The tree builder balanced every other
branch against that one, with chains of delay buffers, and the
partitions' clock pins then needed 11 BUFx12 stages each to meet the top's
later mean. By the tree stage's own report at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree stage, slow corner, ps
     - top-23
     - top-24
   * - Top registers' mean
     - 608.8
     - 891.9
   * - Partition clock pins
     - 375.5 to 377.8
     - 414.4 to 416.7, then 11 stages each
   * - Stage 2 (``clone_1_u_wdb``), mean
     - 610.4
     - 937.0
   * - Link copies (``clone_1_g_link``), mean
     - 660.6
     - 1,030.4

The longer insertion delay costs clock power and OCV margin on every path
between the levels. A buffered run to stage 2's gate along the south
strip, as the partitions' own trunk is built, would let the tree keep
run top-23's depth. It is derived here but not built.

Global and detailed route
-------------------------

The global route closed without overflow (M6 25.4%, M2 12.4% of their
resources) in 10 min 55 s on 4 threads. The detailed route left 128
violations after its 6th iteration (run top-23: 289), in 74.6 min on 12
threads with 28.3 GB at its peak, beside the other work on the machine.

Before the repair stage, timed on its own extraction with the gates open,
run top-24 read setup -167.2 ps at SS (``win_rdata_q[97]``, a link from
partition 3 whose north-strip segments lie on M2 and M4, see the
through-bus split record) and hold -54.6 ps. The repair stage then read:

.. code-block:: text

   ECO: before the repair
   worst slack min -54.6
   tns min -1870.7
   worst slack max -167.2
   [INFO RSZ-0051] Resized 116 instances: 48 up, 0 up match, 0 down, 68 VT
   ECO: after the setup repair
   worst slack max -135.6
   [INFO RSZ-0032] Inserted 108 hold buffers.
   [INFO RSZ-0038] Inserted 342 buffers in 428 nets.
   [INFO RSZ-0032] Inserted 204 hold buffers.
   ECO: after the repair
   worst slack min -9.1
   worst slack max -131.3
   ECO: 997 new or resized cells

The second route left 119 violations after its 6th iteration (70.5 min on
12 threads, 28.2 GB at its peak), and the final stage wrote run top-24e.

Sign-off of run top-24e
-----------------------

.. code-block:: text

   OPEN  slack        38 of 42 items passed, 401 s
         fail setup/func/SS: -0.13247 ns (at least 0), u_wdb.stage1[286]$_DFF_P_/QN to u_wdb.wdb_out[286]$_DFF_P_/D; 49 of 13537 endpoints miss, by 1.406 ns in all
         fail setup/func/TT: -0.0337 ns (at least 0), ...; 2 of 13537 endpoints miss
         fail hold/func/FF: -0.001149 ns (at least 0), u_dqstate.read_dir[0][1]$_DFFE_PP_/QN to u_dqstate.g_channel[12].g_pair[3].steps[0]$_DFF_P_/SI; 2 of 13506 endpoints miss
   OPEN  electrical   7 of 13 items passed, 401 s
         fail slew/func/SS: 671 pins over; worst u_wdb.wdb_out[479]$_DFF_P_/D 0.6697 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed, 780 s
         fail shorts: 10 shorts
   FAIL  ir           2 of 3 items passed, 854 s
         fail pending/*: nothing fails under the pending row brt_top:ir: remove the row
   FAIL  clocks       16 of 17 items passed, 1725 s
         fail pending/*: nothing fails under the pending row brt_top:clocks: remove the row
   SIGNOFF FAIL brt_top (not signed off): 20 passed; failed: ir, clocks; open: routing, drc, lvs, slack, electrical, levels

The verdict is FAIL only because the IR drop and the port registers' skew
now pass while their rows still stood in ``signoff/pending``. The rows were
removed, and ``signoff run`` was repeated on the same databases in its own
folder (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-23
     - top-24e
   * - Setup at SS, worst and TNS
     - -331.5 ps, -13.73 ns
     - -132.5 ps (49 endpoints), -1.41 ns
   * - Setup at TT, FF
     - -268.4 ps, -220.8 ps
     - -33.7 ps (2), +36.8 ps
   * - Outputs at SS (``wdb_out`` and the rest)
     - -331.5 ps
     - +30.1 ps (``ctl_lease[92]``)
   * - Hold at SS, TT, FF
     - -35.6, -51.3, -61.5 ps
     - +4.8, +9.5, -1.1 ps (2)
   * - Shift setup at SS
     - +14.2 ps
     - +0.8 ps
   * - Slew over the limit at SS
     - 1,204 pins, worst 1.154 ns
     - 671 pins, worst 0.670 ns
   * - Top registers' mean clock at SS, port-register skew
     - 584.4 ps, 69.5 ps (fails)
     - 817.3 ps, 41.0 ps (passes)
   * - IR drop, VDD and VSS
     - 2.32% (fails), VSS passes
     - 1.64% and 1.73% (pass)
   * - Router violations, LVS shorts, DRC markers
     - 289, 24, 36
     - 119 (115 markers), 10, 18
   * - Power at full load (the command's figure)
     - 85.2 mW
     - 87.2 mW

The setup misses at SS by group: the through-bus middle hop -132.5 ps (11
endpoints), ``u_part3/res_ready`` -104.7 ps, the links back from partition
3 (``win_rdata_q`` -86.1 ps, ``short_q``, ``done_q``, ``res_edges_q``,
``res_channel_q``, ``viol_q``), one configuration copy (``cfg_mon_lat_q``
-79.7 ps) and the input hop (-48.2 ps, 20 endpoints). The middle hop's
segments are taken apart in the through-bus split record. The routing
markers lie at the partitions' west pins in the channels (82 of 115, on
M4 and V4) and at the DQ state RAMs' pin edge (the rest).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``check-scan-part``, ``check-scan-top``)
     - pass: 4 chains in the partition, 18 at the top (136 s)
   * - Four-state simulation (``check-xprop``)
     - pass
   * - Layout targets (``check-targets-part``, ``check-targets-top``)
     - pass: 7 and 6 targets
   * - Flat timing (``check-flat-timing``)
     - fails: ``func`` setup -191.0 ps at SS (TNS -13.29 ns, ``res_ready_q[3]``
       into partition 3), +36.8 ps at FF; hold -160.6 ps at SS and
       -172.6 ps at FF (TNS -4.73 ns) on paths inside one level, which the
       check does not print, and -0.5 and -5.0 ps across a boundary;
       ``shift`` setup +0.8 ps at SS
   * - Clock latency (``check-clock-latency``)
     - pass: top registers 736.0 to 1,139.1 ps at SS (mean 817.3 ps),
       partitions' registers 818.5 to 825.9 ps on average, pins 587.7 to
       595.1 ps
   * - Through-bus layers (``check-bus-layers``)
     - fails: 513 of 2,560 nets more than 10% off M4 and M6, 34.36 mm on
       M2, the last segments into stage 2 (up to 194.4 um, all on M2)
   * - Power ratios (``check-power-ratios``)
     - fails: idle 24.4% (18.76 against 76.92 mW), one channel a
       partition 45.5% on cells and 41.1% in all; no RAM enabled while idle
   * - Cells and power by class (``report-classes``)
     - failed on one top cell without a class (a repair buffer named
       ``split``, from the repair stage's setup repair); with the rule
       widened it passes on the same runs, 29,279 top cells
   * - Combined IR drop (``check-ir``)
     - pass: 2.83% on VDD and 2.78% on VSS at a partition's worst cell,
       2.17% at the top's own cells, at 1.25 times full load

The flat hold figure was not traced in this session: each level alone
meets hold at SS (+4.8 ps at the top, +30.0 ps in the partition), and the
worst boundary path reads -0.5 ps, so the -160.6 ps lies on a path inside
one level as the flat netlist times it.

Verdict with the stale rows removed
-----------------------------------

``signoff run signoff/brt_top.toml`` ran again on run top-24e's databases
in a checkout of commit f61a0a9 with the repository's updated
``signoff/pending`` (no ``--record``, own output folder, 80 min beside the
hand-off):

.. code-block:: text

   FAIL  record       12 of 17 items passed, 0 s
         fail setup_slack_ns: -0.13247, recorded as -0.33154 (within 0.02)
   SIGNOFF FAIL brt_top (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, electrical, levels

Every check gave the figures of the first run, and IR and clocks pass. The
``record`` check compared with that checkout's ``runs/signoff.csv``, which
still held run top-23's figures. The repository's copy holds run
top-24e's, as ``--record`` wrote them in ``make signoff``.

``make handoff`` then built every view from run top-24e's and run
part-23's databases in 504 s. Its read-back of the top's views in
``func`` mode reports a worst slack of 4.2 ps for setup and 7.0 ps for
hold at the slow corner.
