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

Run top-12: the band's capacity
-------------------------------

Run top-11 sent about 700 nets through the M6 band over partition 0, which
the plan sized at about 675 free tracks. Run top-12 (commit 66a0d43) left
the band to the through-bus: the repeaters of the configuration, sequencer
and link nets moved to the north strip, the second stage was fenced from
15 um below the band up, and the repeater in the last segment of a net
whose loads are standard cells was dropped (512 fewer cells). At its
placement 514 nets crossed each partition in the band and 190 crossed
partition 0 in the north strip. The tree stage repaired setup to within
its 10 ps margin and stopped hold repair at the resizer's limit again
(5,278 buffers, -70.7 ps left on a scan input).

Global routing still did not converge. After five extra iterations:

.. code-block:: text

   12419 congested gcells
   Horizontal  part0 logic   3026   (capacity 0)
   Horizontal  part0 band    1626   (capacity 3)
   Horizontal  north strip   1471
   Horizontal  part1 logic   1529

Every congested gcell of the band has a horizontal capacity of 3, where
M6's 0.064 um pitch puts 8 tracks in a 0.57 um gcell; the strips show 32 to
33 (M2, M4 and M6). Probes on the tree database, with every other net
removed, showed the router's view:

- The 512 first-hop through-bus nets alone routed without overflow, but
  only 56 of them crossed partition 0 on the band's M6; 418 went through
  the north strip.
- With M2 and M4 reserved, so that M6 was the only horizontal layer, the
  same 512 nets overflowed. With the power grid removed as well they
  still did, so the grid is not the cause.
- One net from the south strip to the north strip at the same x took a
  90 um detour through the channel west of partition 0 rather than cross
  the partition on M7, though the abstract obstructs nothing above M6.

The band therefore holds about 250 wires in the router's view, not 512,
and the wires that do not fit there were run through the partitions'
logic regions, where the top has no capacity at all. The run was stopped
after the fifth extra iteration. The next run makes the north strip 21.6
um tall (about 1,100 tracks at partition 0, for about 870 nets) and puts
every repeater and the second stage in it, with the band left as a
reserve.
