Integration notes
=================

The retrainer is delivered as ``brt_top`` with four hardened copies of
``brt_part``. You place it along the south die edge under the PHY of its
stack, with the controller on its north side and the other PHY half to its
east.

Hand-off views
--------------

``make handoff`` builds every level from this repository and the installed
tools and collects the views for PHY integration in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - ``brt_part.gds``
     - ``brt_top.gds``, with the four partitions merged
   * - Netlist
     - ``brt_part.v``
     - ``brt_top.v``
   * - Extracted parasitics
     - ``brt_part.spef``
     - ``brt_top.spef``
   * - Abstract and timing views
     - ``brt_part.lef``, ``brt_part_slow.lib``, ``brt_part_typical.lib``,
       ``brt_part_fast.lib``
     -
   * - Constraints
     - ``brt_part.sdc``
     - ``brt_top.sdc``

The partition's LEF and timing views come from its routed database and
extracted parasitics, each corner written in a session of its own, without
a driving cell on the clock port. The top of the current pass was placed
and routed against the placed partition's views (``build/part/abstract``),
whose clock latency is not the routed block's. Sign-off and the hand-off
use the routed views. For a flat check across the levels, read both
netlists and each copy's parasitics, as ``make check-flat-timing`` does.

Constraints
-----------

Both SDC files serve the two sign-off modes through the Tcl variable
``SIGNOFF_MODE`` (``func`` or ``shift``, default ``func``). Port delays count
from the mean clock arrival at the port registers. In ``func`` mode
``scan_en`` and ``test_mode`` are held at 0, in ``shift`` mode at 1 with
every port budgeted at 3 ns. The two clock domains are asynchronous. Every
crossing is a request and acknowledge handshake with two-flop synchronisers
and is bounded with ``set_max_delay -ignore_clock_latency`` of 1 ns, with
hold removed.

Controller and PHY
------------------

The controller's obligations (lease acknowledgement, grants counted as
commands, the precharge of a bank whose lease ended) are listed in the
"Retrainer interface", section "Bank lease". The PHY must apply probe frames
from the cycle after their byte and code frames after their last byte, and
must hold the reserved pattern row's content in every bank as the interface
document's "Pattern row" section gives it. Software writes every DQ record
through the window, with the PHY's main code, before it sets
``CTRL.ENABLE``.

Physical
--------

The top's west-to-east nets run in its 32.4 um north strip on M2, M4 and M6,
and may use M6 in a band over each partition's RAM row, which the
partition's abstract shows free. Keep M8 and M9 for power. The bumps land on M9 on a 50 um pitch per rail
(the specification's "Power grid" section). The top's IR budget is 1.9% of
the supply at full load and the partition's 0.5%.
