Router markers at the partitions' west pins
===========================================

Every detailed route of the top so far has left about 100 to 120 markers
at the four partitions' west pins (116 in run top-31), on M4, V4 and M5
between configuration and window wires. They fail the top's routing, DRC
and LVS checks. This record reads their cause on run top-31's detailed
route (``5_2_route.odb``) and tries a local repair after the route.

Cause
-----

The west pins are M4 stubs 132 nm long on every fourth M4 track (192 nm
pitch). In the partition's abstract, 175 of the 177 pins have the
partition's own wire continuing inward from 108 nm as an M4 obstruction,
for example ``RECT 0.108 24.048 0.353 24.072`` on ``cfg_mon_lat[2]``. A top
wire that meets a pin straight along its track makes the pin part of a
longer line end with that obstruction in its keep-out, which is the
end-of-line keep-out marker against ``u_partN`` at 108 to 132 nm. M6 is
blocked over the whole pin area, so the router drops a VIA45 on the pin
(692 of the 704 west pin connections) and runs an M5 stub to another M4
track. Two V4 cuts one track apart leave 24 nm against the 34 nm rule, so
each stub must end on the middle track of the gap above or below its pin,
and each gap has one middle track. Where pins turning up meet pins turning
down, one pin is left without a track: ``cfg_mon_lat_q[7]`` and ``[8]``
turn up, ``[10]`` and ``[11]`` turn down, and ``[9]`` returns diagonal to
``[8]``'s vias, which gives the V4 markers at x 524.952 um. Top wires that
enter the partition's pin margin on M2 and M3, and partition M4 stubs on
some middle tracks (the two shorts with ``u_part3``), add the rest.

Local repair
------------

``flow/top/pin_repair.tcl`` (not in the flow) finds the markers with the
router's checker over each partition's west edge, groups the nets that
share markers, and tries for each net the other M5 column, another
arrival track, a jog west of the edge and a stub on M3 under the pin,
judging each try with the checker in a fresh session. On a copy of run
top-31's ``5_2_route.odb`` with 4 threads it took 20 min 24 s and 2.4 GB:

.. list-table::
   :header-rows: 1

   * - West edge
     - Markers before
     - Markers after
   * - ``u_part0``
     - 35
     - 0
   * - ``u_part1``
     - 30
     - 10
   * - ``u_part2``
     - 38
     - 25
   * - ``u_part3``
     - 20
     - 0
   * - All
     - 123
     - 35

It changed 36 nets in 24 clusters and left 7 clusters, where partition M3
wires run along the edge under the pins and both middle tracks are taken,
so it stops with FLW-0996. The checker was not run over the whole
database, which took more than 12 GB within a minute, and a detailed
route of the routed database started again from track assignment of
every wire, so neither stands in for the router's own report.

The cause points to a fix at the partition, not yet tried: a west pin
pitch of six M4 tracks (about 51 um for the 177 pins, within the 122 um
edge) would give every pin a middle track of its own, as would an
abstract without the obstruction on the pin's track. Either means new
partition pins and views, and a new layout of both levels.
