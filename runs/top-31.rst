Top on the repaired RTL, first route (run top-31)
=================================================

Run top-31 is the first layout of the top on the repaired RTL (commit
4074477: the RTL repairs of commit 8fc0c4b and the probe byte spacing of
the delay-code serialiser), against the partition views of run part-31.
It was built by ``make signoff`` in a clean clone of commit 4074477 from
synthesis, with the partition stages taken by their content stamps. The
partition's pin via stage (commit 8ddfd90) was laid out after the clone
was made; its views are byte for byte those of run part-30 that the top
was built against, and the top's final stage read run part-31's GDS.

``make signoff`` was stopped when the top's first route was finished,
before the repair stage, because the repair stage and the second detailed
route could not end within the session. Two ``signoff run --only`` then
ran on the first route's final database: slack, electrical and clocks
(the clocks check was stopped unfinished after 40 min), and routing. No
full ``signoff run`` of the top was made.

.. list-table::
   :header-rows: 1

   * - Stage (run top-31)
     - Result
   * - Synthesis to the tree
     - 20:54 to 21:44 (placement 36 min, tree 13 min, 4 threads)
   * - Global route
     - 0 overflow after the extra iterations (26 min); wire length
       1,115,928 um; M6 26.9% used. The route stage's own report at SS
       with the always-on gates open: setup -20.2 ps
       (``u_dcb.code_channel[0]`` into ``u_dqstate.read_dir[0][6]``),
       TNS -140.3 ps; hold -1.4 ps (``wdb_in[484]`` into through-bus
       stage 1)
   * - Detailed route (12 threads, 2 h 44 min, peak 28.7 GB)
     - 14,748 violations after the first pass, then 2,936, 2,183, 231,
       131 and 116 after the 6th iteration. The report's 106 markers all
       lie at the four partitions' west pins (x 333, 525, 716 and 908 um,
       y 30.8 to 61.4 um) on M4, V4 and M5 between configuration and link
       wires: 48 end-of-line keep-out, 40 cut spacing, 10 shorts, 10 metal
       spacing and 8 end-of-line spacing. None lies at the DQ state RAMs'
       pin edge (85 in run top-27)

``signoff run --only slack,electrical`` on the first route's final
database (before the repair stage):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - -204.1 ps (122 endpoints, 5.84 ns in all), through-bus stage 1
       into ``wdb_out[138]`` (the middle hop)
     - -90.6 ps (9 endpoints)
     - -8.6 ps (1 endpoint)
   * - Hold, ``func``
     - -39.6 ps (88 endpoints), ``wdb_in[410]`` into through-bus stage 1
     - -25.1 ps (25 endpoints)
     - -22.1 ps (82 endpoints)
   * - Setup, ``shift``
     - -0.8 ps (``u_cdc.phy_addr[1]`` into ``win_addr_q[34]``, max delay)
     - 
     - 
   * - Slew
     - 738 pins over, worst 0.705 ns at through-bus stage 1's data pins
     - 560 pins over
     - 554 pins over

These are figures before the repair stage. In run top-24 that stage's own
view went from -167.2 to -131.3 ps setup and from -54.6 to -9.1 ps hold
at SS, and sign-off of its second route (run top-24e) read -132.5 ps.
The repair stage and the second route of run top-31 have not run.

``signoff run --only routing`` on the same database (32 min): 116 rule
markers and 8 shorts, wire length 1,066,800 um. By rule: 48 end-of-line
keep-out on M4, 40 cut spacing on V4, 8 metal spacing and 8 end-of-line
spacing on M4, 3 shorts on M4 (two of them to partition 3's obstruction)
and 7 on M5, all at the partitions' west pins between configuration and
window wires (``cfg_lease_max_q``, ``cfg_bursts_q``, ``part_win_rdata``,
``win_addr_q``), and 2 M3 spacing markers between VSS and two nets at
x 250.5 um, y 76.7 to 77.8 um in the top's own region.
