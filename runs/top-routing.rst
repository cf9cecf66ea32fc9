Top global routing
==================

Run top-11 took the top from the floorplan of run top-10 through its clock
tree, with setup repaired to -69.2 ps (16 endpoints, on
``u_seq.short_total[3]``) and hold repaired on the top's own registers
only. Hold repair found 1,557 endpoints and stopped at the resizer's limit
after 5,478 buffers, at -53.1 ps and a TNS of -12.0 ns, the worst on
through-bus stage 1 (``u_wdb.stage1[418]/D``). The design then had about
33,500 instances, against the 24,000 cells planned for the top.

Global routing with the 5% reserve did not converge. After five extra
iterations its congestion report held its cap of 20,000 gcells, half of
them horizontal and half vertical:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_01273__repeater_1_out
           comment: capacity:0 usage:1 overflow:1
           bbox = (402.9900, 57.5700) - (403.5600, 58.1400) on Layer -

   14431 capacity:0
    3250 capacity:3
     360 capacity:28

Most of them (14,431) are gcells without capacity, spread over the four
partitions from y = 10 to 140 um, so the router found no legal path for
many nets and ran them over the partitions' blocked layers. The gcells
with a capacity of 28 lie in the north strip, along the through-bus and
the configuration repeaters. Over a partition the top has M6 only in the
band over the RAM row and M7 only upright, so every east-west net must pass
through the band or the strips, and the strips also carry the wiring of
7,176 port buffers. The run was stopped after the fifth extra iteration.

The top is therefore not routed, and has no GDS. The next pass must count
the east-west demand across each partition against the band's and the
strips' tracks, and reduce it or widen the strips, before the top is
placed again.

Sign-off of the unrouted top
----------------------------

``signoff run signoff/brt_top.toml`` on this state ends in SIGNOFF FAIL:
lock, size (14,177 cells synthesised), design, bench (16 items), coverage,
mutants and goals (``burst_rate_pct`` 100) pass, and every check that needs
the final database stops on its absence:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 212 s
           error final/build: files.odb: there is no file build/top/results/asap7/brt_top/base/6_final.odb

The gate-level simulation of the synthesised netlist passes in all 12 bench
runs from three random starts and from all ones. The early run on the tree
database (``--early`` on ``4_cts.odb``) passes placement (taps on all
33,463 cells), sdc, constrained and exceptions. The scan-shift simulation
passes on all 18 chains of the top's and the partition's post-tree
netlists.
