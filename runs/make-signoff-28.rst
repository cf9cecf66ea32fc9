Fifth make signoff: run part-28 on the repaired RTL
===================================================

``make part-views`` ran from synthesis on a new machine in a clone of
commit d40bca4 with the RTL of commit 8fc0c4b (the partition's sources
and flow inputs are those of commit 25bc273, content for content), from
06:05 to 09:10, 8 threads. The clone was then moved to commit 25bc273
without rewriting any unchanged file, and ``make signoff`` took the
partition by its content stamps (``part: the repaired partition is up to
date``) and started the top from synthesis at 09:11 (run top-28).

Partition (run part-28)
-----------------------

Placement moved the 192 ``ctl_cmd`` input buffers below the RAM row, and
the tree stage moved 301 hold and input buffers of the 165 pins over a RAM
under their pins after its repair. The global route had no overflow and
took 2 min. The first detailed route ended with 0 violations (157 in run
part-27). The repair stage on the routed extraction read setup -8.5 ps
(TNS -98.1 ps) and hold -32.0 ps before repair, and +0.1 ps and +5.2 ps
after it (-19.0 ps and +2.6 ps in run part-27). The second route also
ended with 0 violations.

Its ``signoff run --record`` in ``make signoff`` read SIGNOFF FAIL with 24
checks passed, failed on routing and lvs only because both now pass while
their rows still stood in ``signoff/pending``, and open on slack. The rows
are removed.

.. list-table::
   :header-rows: 1

   * - brt_part, SS unless named
     - Run part-27
     - Run part-28
   * - Setup
     - -31.4 ps (46 endpoints, TNS -0.64 ns)
     - -28.7 ps (44 endpoints, TNS -0.77 ns)
   * - Setup at TT and FF
     - +86.9 ps, +150.8 ps
     - +73.5 ps, +128.4 ps
   * - Hold at SS, TT and FF
     - +24.1 ps, +11.0 ps, +4.5 ps
     - +20.5 ps, +11.2 ps, +3.8 ps
   * - Router violations
     - 35
     - 0
   * - LVS
     - 6 shorts
     - pass
   * - DRC, slew, capacitance
     - pass
     - pass
   * - IR drop
     - 0.37%
     - 0.37% (VDD and VSS)
   * - Synthesised cells, cell area
     - 32,815, 5,465.4 um2
     - 34,054, 5,651.2 um2
   * - Power (workload, TT)
     - 11.222 mW
     - 11.271 mW

The worst path still runs from ``ctl_cmd`` into the injector's
``phy_cmd`` registers, now ``ctl_cmd[183]``::

   1    4.4506  0.0218  0.0093  0.8593 v ctl_cmd[183] (in)
   1   18.5018  0.0561  0.0277  0.8870 v input176/Y (BUFx3_ASAP7_75t_SL)
   2   20.6024  0.0893  0.0726  0.9596 ^ g_chan[3].u_chan/u_inj/_2078_/Y (INVx5_ASAP7_75t_SL)
   2    1.7184  0.0208  0.0872  1.0468 ^ g_chan[3].u_chan/u_inj/place3972/Y (BUFx2_ASAP7_75t_L)

The pin net is 4.5 fF (19.8 fF for ``ctl_cmd[180]`` in run part-27), and
the input buffer under the pin now drives 18.5 fF up to the injector's
logic. The input budget counts from the reference register
``g_chan[2].u_chan/in_flight[58]`` at 289.9 ps on the tree, while the
capture register on channel 3's always-on gate is clocked at 245.0 ps, so
the clock side costs 45 ps of the path. The project's own checks beside
the top: scan shift passes (4 chains), the layout targets pass (7), and
the four-state simulation passes.

A second ``signoff run`` on the same databases with those rows removed
gives SIGNOFF OPEN (27 passed; open: slack).

Top (run top-28)
----------------

The top's synthesis, floorplan, placement and tree stage ran against run
part-28's views. Its global route took the extra iterations and left no
overflow. The route stage's own report on it, with the always-on gates
open, at SS:

.. list-table::
   :header-rows: 1

   * - Run top-28, global route
     - Slack
   * - Setup WNS
     - -26.6 ps (``ctl_cmd[183]`` into ``u_part0``, the partition's own
       input arc)
   * - Setup TNS
     - -163.4 ps
   * - Hold WNS
     - +2.7 ps
   * - ``u_cdc.phy_addr[0]`` into ``win_addr_q[33]``
     - -6.9 ps
   * - ``u_wdb.stage1[323]`` into ``u_wdb.wdb_out[323]``
     - +78.2 ps

Its first detailed route had started at 10:25. The detailed routes,
repair stage, sign-off, power runs and the project's checks had not ended
when this was written.
