Top probe top-25a: stage 2's clock, the links' gate enables and M2
====================================================================

Probe top-25a builds the top from synthesis to its tree stage and times
global routes of the tree database with the always-on gates open
(``make top-grt-timing`` and variants of its script). It is built against
run part-23's partition views, since the partition was being rebuilt
beside it (run part-25), and with the top RTL of the idle clock gates
(commit a2956d9). It was not routed in detail. Every figure is at the slow
corner in ``func`` mode, with global-route parasitics unless named
otherwise.

Stage 2's clock
---------------

Run top-24's tree clocked through-bus stage 2 through a gate that the tree
builder cloned to the flops' middle at x = 1095 um and reached over about
290 um of unbuffered wire, and it delayed every other branch to that one
(see the second make signoff record). In this probe stage 2 has a gate of
its own from before the tree, off the tree builder's net, driven after the
tree by six BUFx12 stages from the partitions' trunk (four along the south
strip, two up the east strip), with one buffer and 16 leaves below it
(commit bb45b7b). A second call of the tree builder for the gate's own
tree stopped in its characterisation (CTS-0065), so that tree is placed by
the script.

.. list-table::
   :header-rows: 1

   * - Tree stage, ps
     - top-24
     - top-25a, first tree
     - top-25a, second tree
   * - Top registers' mean
     - 891.9
     - 688.5
     - 671.2
   * - Stage 2's registers (mean)
     - 937.0
     - 31.7 early, one delay stage
     - 654.8 (7.2 early, no stage)
   * - Partition clock pins
     - 414.4 to 416.7, then 11 stages each
     - 380.7 to 388.0, then 3 stages each
     - 380.0 to 387.2, then 2 or 3 stages
   * - Hold buffers at the tree stage
     - 1,480
     - 1,623
     - 2,447

The second tree is the one after the RTL change below. Why its hold
buffers rose by 824 was not looked into.

The links' gate enables
-----------------------

On the first tree the global route read -175.6 ps (TNS -785.0 ps), worst
at ``g_link[3].u_config_gate.u_icg/ENA``, a gate that the idle clock
gating added. Its enable was ``cfg_load | ~phy_reset_n`` from the top
region. At placement the reset term ran from the reset synchroniser
through 13 BUFx6f stages of the reset tree (565 ps) into channel 3 and
missed the gate's setup (63 ps, at the gate's own clock pin, about 110 ps
before its registers' clock) by 152.2 ps; ``cfg_load`` missed there by
1.0 ps. The same reset reaches the link registers' D pins beside the gate
in time. Each link now takes the enable from a register of its own beside
its gate, ``config_load <= cfg_write | ~phy_reset_n`` (commit f146f30): a
write marks the same cycle as before, and a reset opens the gate one
cycle later and for one cycle longer. The top's bench (16 of 16),
coverage, mutants and the X check pass on it.

M2 at global route
------------------

On the first tree the middle hop read -35.9 ps. Its first two segments
ran on M4 (70.9 and 80.4 ps of wire), the last two about 194 um on M2
(156.8 and 151.4 ps). The partition's layout view obstructs M2 over its
core only, so its pin margins outside the core are free M2, and the
global route used the north margin as a corridor over partitions 2 and 3.
The partitions' pins are on M4 and M5. Probes of the same tree:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - WNS (ps)
     - TNS (ps)
     - Middle hop (ps)
   * - base
     - as committed before (M2 80% held back over the north strip)
     - -175.6
     - -785.0
     - -35.9
   * - a
     - critical nets 25% instead of 10%
     - -175.8
     - -793.8
     - -36.6
   * - b
     - M2 95% held back over the north strip
     - -176.8
     - -672.2
     - -71.1
   * - c
     - b, and M2 95% held back over the partitions
     - -177.1
     - -518.8
     - +24.2
   * - d
     - c, and M3 50% held back in the channels
     - stopped: the router dropped clock NDRs for congestion and ran far
       longer; not judged
     -
     -

Probe a gave the same layer lengths on the bus as the base, so a larger
share of critical nets changes nothing here. Probe c went into the flow
(commit 041d2d6). With it the input hop read -41.2 ps: its 260 um nets
from the west edge's port buffers to stage 1 ran on M2 through the top
region.

Second tree
-----------

The second tree has the RTL change and probe c's adjustments. Probe e
adds M2 held back 90% over the input hop's stretch of the top region at
band height (commit d80bb5e). Neither route overflowed.

.. list-table::
   :header-rows: 1

   * - Global route, second tree
     - c
     - e
   * - Setup WNS (ps)
     - -24.8
     - -24.8
   * - Setup TNS (ps)
     - -91.3
     - -46.5
   * - Hold WNS (ps)
     - +1.2
     - +1.1
   * - Input hop (ps)
     - +27.5
     - +61.7
   * - Middle hop (ps)
     - -24.8
     - +16.0
   * - Output hop (ps)
     - +281.2
     - +279.4
   * - Worst endpoint
     - ``u_wdb.wdb_out[463]`` and ``u_dqstate.g_ram[1]``'s RAM gate enable
     - ``u_dqstate.g_ram[1]``'s RAM gate enable

For comparison, run top-24 read -167.2 ps on its routed extraction before
its repair stage. Probe e's middle hop is 40.8 ps better than c's on the same tree; part of that may
be the router's own variation between two routes, which was not measured.
The DQ state RAM's gate enable (-24.8 ps) is open.

Third tree
----------

The third ``make signoff`` (commit d80bb5e) built the top through its
tree stage against run part-25's views before its global route stopped
on the partition's pin access. Probe f routed that tree globally with the
current route settings, with the 12 pin wires that stop the pin access
drawn up to the core in the session's copy of the partition view (see
the partition IR and pin-edge record), and timed it at SS against run
part-23's timing views, with the always-on gates open. The route did not
overflow.

.. list-table::
   :header-rows: 1

   * - Global route, third tree
     - f
   * - Setup WNS (ps)
     - -26.3 (``u_part0/ctl_cmd[16]``)
   * - Setup TNS (ps)
     - -623.2
   * - Hold WNS (ps)
     - +7.9
   * - Input hop (ps)
     - +3.2
   * - Middle hop (ps)
     - +84.9
   * - Output hop (ps)
     - +285.9
   * - DQ state RAM gate enable (ps)
     - -11.8
   * - Through-bus on M6
     - 77.5% of 476.8 mm of guides

The worst endpoints are now the partitions' ``ctl_cmd`` pins, whose
setup arcs in the timing view carry the partition's own input path to
the injector's ``phy_cmd`` registers. That path misses by 32.3 ps inside
run part-25, so the top's figure here, read against run part-23's views,
is not the one the next build will give. The DQ state RAM gate enable
comes from the PHY reset synchroniser's ``assert_stage[1]`` through a
chain of ten fanout buffers of about 25 ps each and an ``OR3x1`` (arrival
1,223.6 ps), against the gate's clock at 263.5 ps.
