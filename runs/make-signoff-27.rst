Fourth make signoff: runs part-27 and top-27
============================================

``make signoff`` ran at commit bd141f8 in the third ``make signoff``'s
build folder (a clone of commit d80bb5e, moved on), not in a clean
checkout. The partition's synthesis, floorplan, placement and tree stages
had the same inputs as run part-25 and stood by their content stamps, so
the partition started at its global route (run part-27, see the partition
IR and pin-edge record). Its views were written at 18:09, and the
top's pin access completed on them (3,952 pins).

Top route stage
---------------

The top was built against run part-27's views from its floorplan. Its
global route left no overflow after the extra iterations (10 min), and
its own report on the global route, with the always-on gates open, read
setup -27.8 ps (``u_part3/win_rdata[4]`` into ``win_rdata_q[100]``), TNS
-73.2 ps, hold +3.4 ps and the through-bus middle hop -7.7 ps at SS. The
detailed route then stopped at once::

   Error: detail_route.tcl, 8 Global routing failed, run `make gui_grt` ...

The global route had routed every net, but the route stage ties the 17
always-on gates again after its report, and reconnecting their enables
dropped the global routes of the 17 enable nets (36,669 of 36,691 nets
had routes, against 35,347 of 35,351 in run top-24e, and the router's
``grt::have_routes`` read 0 on the database). Run top-24e had no opened
gates at the route stage, and probe top-25a used sessions of its own, so
this was the first time the flow's route stage ran with them. The stage
now routes those nets again incrementally around the reconnection
(commit 2fe0bf5). That commit was taken onto the same folder, ``make
signoff`` was started again at 18:47, and its top's detailed route began
at 19:06 (run top-27).

First route
-----------

The detailed route ended its 6 iterations with 202 violations (119 in
run top-24): 117 at the partitions' west pins in the channels and 85 in
the top region at the DQ state RAMs' pin edge, most of them metal
spacing (69), end-of-line keep-out (48), cut spacing (42) and shorts
(32). The repair stage's own report on that route's extraction, with the
always-on gates open, at SS:

.. list-table::
   :header-rows: 1

   * - Repair stage of run top-27
     - Before
     - After setup repair
     - After the repair
   * - Setup WNS (ps)
     - -241.3 (``u_wdb.wdb_out[402]``, middle hop)
     - -45.2 (``u_part0/ctl_cmd[180]``)
     - -45.2
   * - Setup TNS (ns)
     - -13.33 (315 endpoints)
     - -0.70 (92 endpoints)
     -
   * - Hold WNS (ps)
     - -9.9 (609 endpoints, ``u_wdb.stage1``)
     - -9.9
     - +10.0

The setup repair resized 600 cells (473 up, 127 to a faster threshold
voltage), the hold repair put in 654 buffers, the slew repair 220, and
1,788 cells changed in all. The middle hop read -7.7 ps on the global
route of the same stage and -241.3 ps on the routed extraction, so the
two still disagree far beyond the 10% that the bus's layer check asks
for; what the detailed router did with the bus's segments was not yet
looked at. The partitions' ``ctl_cmd`` pins are now the worst endpoints,
as in probe f at global route: their timing view carries run part-27's
own input path to the injector (-31.4 ps inside the partition).

The repair stage's second route was running when this was written; the
top's sign-off, the power runs and the project's checks follow it in the
same ``make signoff``.
