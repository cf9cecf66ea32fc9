Integration notes
=================

The retrainer is delivered as ``brt_top`` with four hardened copies of
``brt_part``. You place it along the south die edge under the PHY of its
stack, with the controller on its north side and the other PHY half to its
east.

Hand-off views
--------------

``make`` builds every level from this repository and the installed tools.
The views for PHY integration are written under ``build/``:

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - Netlist
     - ``build/part/results/asap7/brt_part/base/``
     - ``build/top/results/asap7/brt_top/base/``
   * - Abstract (LEF) and timing views (Liberty, slow, typical, fast)
     - ``build/part/abstract/``
     - not written yet
   * - GDS, SPEF
     - not written yet
     - not written yet
   * - Constraints
     - ``flow/constraints/brt_part.sdc``
     - ``flow/constraints/brt_top.sdc``

The partition's timing views are written from its placed database for now,
before its clock tree, so their clock latency (about 1.17 ns at the slow
corner) is not the routed block's. Rewrite them from the routed partition
before you balance a top-level tree against them.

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

The top's west-to-east nets use M6 in a band over each partition's RAM row.
Keep M8 and M9 for power. The bumps land on M9 on a 50 um pitch per rail
(the specification's "Power grid" section). The top's IR budget is 1.9% of
the supply at full load and the partition's 0.5%.
