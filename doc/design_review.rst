Design review
=============

The plan was checked by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the area, timing and power
budgets. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Rows DR-1 to
DR-13 come from the first review of the plan. Rows SR-1 to SR-6 come from a
second reading of the plan and the requirements. Rows TR-1 to TR-4 come from
a review of the change that moved the top's west-to-east nets from the RAM
band to a taller north strip, given the requirements, the plan, the
specification, the flow scripts and the run records, without the reasoning
behind the change. Rows CR-1 to CR-3 come from a review of the revised clock
structure and through-bus plan (the specification's floorplan, layers,
power grid, clock tree and clock insertion delay), given only the
requirements and those sections. Rows CR-4 to CR-6 come from a review of
the through-bus on the band and the link registers (the specification's
floorplan and layers), given only the requirements and those sections.

"Bench" names a run of the top-level testbench (``+test=NAME``), and the
models are the lease protocol models run by ``make model``. Every bench run
and model named below passes on the commit named in the README. A row whose
covering run needs the routed layout says "not run yet".

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ASAP7's M7 is vertical only, so a west-to-east through-bus on M7 breaks
       M7.W.2 and M7.AUX.3.
     - High
     - West-to-east top nets use M6 in a band over each partition's macro
       row, which the partition keeps free and shows free in its abstract.
       Since run top-13 they run in a north strip instead (32.4 um since
       run top-14), because the top's global router counts only 3 of the
       band's 8 M6 tracks a gcell (rows TR-1 to TR-4).
     - Top global route with no overflow, and sign-off routing and DRC at
       the top (run top-15).
   * - DR-2
     - One leased bank allows a read only every tCCDL, so a checker gets at
       most 50 bursts per 100 cycles.
     - High
     - A channel reads from a pair of leased banks in different bank groups,
       alternating, and each slot has separate row and column parts.
     - Bench ``workload`` (``burst_rate_pct``) and the pipeline model.
   * - DR-3
     - A channel whose gate opens while its pseudo-channel is idle never sees
       a PRE, so no bank becomes eligible.
     - High
     - Always-on open bits per bank, decoded from every slot, and a
       register-set wait after the gate opens.
     - Bench ``gate_open``.
   * - DR-4
     - A held lease blocks refresh.
     - High
     - Every lease is bounded below tREFI, and the controller can ask for a
       release, answered within a stated bound.
     - Message model (refresh and release) and bench ``refresh``.
   * - DR-5
     - Per-channel probe frames and a send, wait and dwell sequence starve the
       checkers.
     - High
     - One broadcast probe frame per point with a staged channel mask,
       scheduled ahead so that reads in flight still count, and
       double-buffered accumulators.
     - Bench ``workload`` over a window that spans point and sweep
       boundaries.
   * - DR-6
     - A window read of an idle channel's error counts hangs the bus,
       because the RAM sits under the closed channel gate.
     - High
     - Each RAM's gate hangs on the partition's free-running clock and opens
       only while the RAM is accessed.
     - Bench ``window``.
   * - DR-7
     - Gated flops miss the synchronous reset and start from random state.
     - High
     - Every gate's enable is forced to 1 while its domain's reset is
       asserted, except the code step stores' gates, whose flops have no
       reset.
     - Sign-off gate-level simulation from random starts, and bench
       ``load_change`` (probing right after reset).
   * - DR-8
     - A lease outlives its injector after a PHY-domain reset or a gate
       closing.
     - High
     - The controller precharges a bank whose lease ended without a PRE
       before its own use. The channel gate stays open while a lease is
       held, reads return or counts wait. Leaving channels end their leases
       with PREs.
     - Message model (reset in mid-lease), bench ``phy_reset`` and
       ``load_change``.
   * - DR-9
     - An AHB-domain reset clears or tears the PHY domain's configuration.
     - High
     - Every register the PHY domain uses lives in the PHY domain, and an AHB
       reset never tears a transfer in flight.
     - Bench ``ahb_reset``.
   * - DR-10
     - Clock gates with a tied test pin block scan shift.
     - Medium
     - Every gate's test enable is driven by ``scan_en``, and the floorplan
       check fails on a tied or open test pin.
     - Floorplan and scan check in CI, and the scan-shift simulation.
   * - DR-11
     - Point sources at the bumps read about 4% IR drop against the top's
       share.
     - High
     - Sources spread over each bump's pad, M8 and M9 straps under every bump,
       split 1.9% top and 0.5% partition, revisited after the first IR run.
     - Sign-off ``ir`` at both levels (not run yet).
   * - DR-12
     - The macro row's M5 straps are fed from one end only.
     - Medium
     - An M6 strap pair along the partition's north edge.
     - Sign-off ``ir`` at the partition (not run yet).
   * - DR-13
     - An outline sized from the scan netlist has no room for growth.
     - Medium
     - The core is sized from the routed estimate and set again from the
       first placement. RAM clock pins hang early on the register tree
       instead of hold buffers.
     - Floorplan check of utilisation on the placed partition.
   * - SR-1
     - A channel with no granted read slots either stores zero errors, read
       as an open eye, or stalls every other channel.
     - High
     - Bursts are counted per channel and point. A point ends when every
       probing channel is done or at a timeout, and a channel with a short
       point has its sweep discarded and counted.
     - Bench ``short``.
   * - SR-2
     - A reset that asserts asynchronously reaches synchronous-reset flops
       at different edges and can send a torn command.
     - High
     - Each reset synchroniser ends in two plain flops, so the domain's reset
       asserts and releases on a clock edge.
     - Reset structure check in CI (the sources and the elaborated
       synchroniser), bench ``phy_reset``.
   * - SR-3
     - After a PHY-domain reset, banks that are open appear closed and are
       activated again.
     - High
     - Open bits reset to open, and a bank counts as closed only after a PRE,
       PREab or REFab is seen.
     - Bench ``phy_reset`` and the message model.
   * - SR-4
     - A lease takes effect before the controller can have seen it, so a
       controller ACT already in its pipeline meets a retrainer ACT.
     - High
     - A lease entry is a request until the controller acknowledges it in the
       slot.
     - Message and pipeline models, bench ``contract``.
   * - SR-5
     - Two lease entries cannot keep one burst per cycle across a
       pseudo-channel change.
     - High
     - Four entries per channel, so the next pair is activated while the
       current pair is read. ``ctl_lease`` is 16 x 4 x 6 bits.
     - Bench ``workload`` over a window that spans sweep boundaries.
   * - SR-6
     - Moves after a sweep that shifts every DQ cannot all be sent before the
       same DQs are probed again.
     - High
     - A code frame carries 2-bit steps for all 32 DQs of a channel and
       pseudo-channel (9 bytes), and a sweep starts only once its
       pseudo-channel's earlier moves are sent.
     - Bench ``workload`` (frames checked against the reference model).
   * - TR-1
     - Timing before routing estimates every wire on M6, but the north
       strip's global route runs a third of its length on M2 and half on
       M4 (about 27 ohm/um against 11.9). By hand, from run top-13's global
       route and the kit's Liberty, the longest ``wdb_out`` hop, about 320
       um from one repeater, is estimated at 194 ps and would take about
       370 ps routed, against about 255 ps left of the output budget,
       with a far-end slew near 470 ps against 320.
     - High
     - Signal wires are estimated on M4 from placement on (run top-14),
       and the second stage now counts in the last segment, so every
       ``wdb_out`` bit gets its east-strip repeater (row TR-2).
     - Sign-off slack and electrical at the top (run top-15): the detailed
       router put the through-bus's stage-1 nets on M4 (178 mm) and M2
       (86 mm) rather than M6 (22 mm), and stage 2 misses by 445.4 ps with
       slews up to 1.75 ns, where the global route's parasitics read
       -51.4 ps. What changed between the two is not yet found.
   * - TR-2
     - Stage 2's stretch (837.7 to 897.8 um) straddles partition 2's east
       edge (878.58 um). The repeater script counts 352 of the 512 flops in
       partition 2's segment, drops their repeater there and drives them
       from x = 500 um, 338 to 378 um away, and those bits also lose their
       east-strip repeater (160 instead of 512).
     - Medium
     - The stretch lies over partition 3 from 913.2 to 973.3 um, east of
       partition 2's edge (run top-14).
     - The repeater log of run top-14 counts 512 in the east-strip segment.
       Sign-off at the top (run top-15) finds the through-bus's misses on
       the wires from stage 1 to stage 2, not on the east-strip hop.
   * - TR-3
     - The top holds 33,116 standard cells after global routing, taps and
       fill aside (``make check-targets-top`` on run top-13), with 2,558
       repeaters, 3,094 repair buffers and 5,678 hold buffers among them,
       against 24,000.
     - Medium
     - None yet. Hold at the through-bus's first stage (-124.9 ps on its
       512 inputs before repair) should be met at its clock rather than
       with buffers. Run top-14 holds 31,269 cells at global route, with
       243 hold buffers, but its hold repair stopped at -119.0 ps; run
       top-15, with the partitions' clock trunk, holds 33,964 with 5,954
       hold buffers at the resizer's limit.
     - Sign-off size and the ``top_cells`` row.
   * - TR-4
     - Each repeater column now shares 73 rows instead of 166, about seven
       through-bus repeaters a row instead of three, which about doubles
       the current in those rails.
     - Low
     - The 32.4 um strip of run top-14 gives each column 120 rows.
     - Sign-off IR drop at the top: 1.31% on VDD and 1.81% on VSS, worst at
       the through-bus repeaters in the north strip, within the 1.9% share
       (run top-15).
   * - CR-1
     - A through-bus hop of 191 um between BUFx4 repeaters takes about
       132 ps on M4 and 198 ps on M2 at the slow corner. With stage 1 at
       the west edge, a 315 um top-region span and the 5% derates on the
       645 ps of tree that stage 1 and stage 2 do not share, the hop from
       stage 1 to stage 2 has +143 ps on M4 and -167 ps on M2, and the
       placement estimate (M4) never sees the M2 case.
     - High
     - The repeaters are kept through every repair (run top-15 lost 124 of
       them to the tree stage's repair). The global router's cause for the
       band's lost M6 tracks is found: for every layer that a block
       obstructs it halves the tracks of the layer above, and the abstract
       obstructs M5 over the whole core. With M5 obstructed only below the
       band and a top-level M5 blockage over it, the band offers 625 free
       M6 tracks a column instead of 237, enough for the 512 bits on M6.
       That change, or repeaters at half the spacing, is open.
     - Sign-off slack at the top and ``make check-bus-layers`` (run top-16).
   * - CR-2
     - By the plan's own premise the registers behind an always-on gate,
       whose enable is tied, have no clock at placement, after routing
       and in the partition's timing view, so the command path's 768
       registers would go untimed.
     - High
     - None needed as built. Up to placement each always-on gate's output
       carries a stand-in generated clock, the tree stage opens the gates
       while it builds and repairs, the timing views are written with the
       gates opened, and sign-off times the registers through the tied
       gates.
     - Sign-off ``constrained`` and ``slack`` at both levels (runs part-17
       and top-16).
   * - CR-3
     - The requirements ask for bumps on a 50 um pitch with VDD and VSS
       alternating. The sign-off sources put each rail on a 50 um pitch of
       its own, 88 VDD and 66 VSS bumps instead of 44 and 44, so each VDD
       bump served 2,500 instead of 5,000 um2 and the IR drop read low.
     - Medium
     - The bump list is one 50 um array, VDD and VSS alternating in both
       directions, each bump on an M9 strap of its rail under its pad.
     - Sign-off IR drop at the top (run top-16).
   * - CR-4
     - With stage 1 at the west edge the hop to stage 2 is about 1,080 um,
       not 950 um, and its first segment about 320 um. With 5% OCV on the
       data and on the unshared clock the hop keeps about 37 ps at SS, and
       the global router put 58 of 512 bus nets off the band in the probe.
       A bit on M2 or M4 misses by 140 to 470 ps, and the bus's nets are
       kept from repair.
     - High
     - The inverters after stage 1 are fenced with it, a repeater is added
       east of the DQ state RAMs, and the bus's repeaters are BUFx8. The
       nets are not pre-routed. The finding holds in a worse form: on the
       global route a BUFx8 segment takes about 160 ps at SS even on M6,
       and the hop misses by about 240 ps (run top-19). Open: the stages
       must split the die's width (see the specification, Floorplan).
     - ``make check-bus-layers`` and sign-off slack at the top (run
       top-19).
   * - CR-5
     - The revised text named only M1 to M4 and M5 below the band as
       obstructed, so the partition's own M6 below the band would be hidden
       from the top, and a top net crossing a partition on M6 would short it.
     - High
     - None needed as built. The abstract obstructs M6 below the band out
       to the die's edges, as it did since run top-15. The specification
       now says so.
     - Sign-off routing and LVS at the top (not run yet).
   * - CR-6
     - Read from the clock port, the 550 ps output delay leaves stage 2,
       clocked about 700 ps after the port, at about -470 ps, and wdb_in
       hold at stage 1 misses by about 130 ps; phy_cmd likewise.
     - High if budgets counted from the port
     - None needed. Port budgets count from the registers' mean clock
       arrival at each corner, as the constraints state and the integration
       notes give to the PHY, and sign-off checks the port registers'
       distance from that mean.
     - Sign-off ``clocks`` and ``slack`` at the top (not run yet).

Results
-------

The result of the test or run behind each review item, as of the commit
named in the README. Bench runs are the 12 runs of
``signoff run --only bench`` at both levels, which all pass at the RTL
freeze, and the models are ``make model``, which finds no error in the
checked models and the expected counterexamples in the two that must fail.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Item
     - Test or run
     - Result
   * - DR-1
     - Top global route, sign-off routing and DRC at the top
     - The band did not serve: the top's global route left over 20,000
       congested gcells (run top-11) and 12,419 with the band left to the
       through-bus (run top-12). With the nets in a 21.6 um north strip it
       converged without overflow (run top-13), and again in a 32.4 um
       strip with half of M2 held back (run top-14). Run top-15 routed in
       detail with 311 violations, all at DQ state RAM B's pin edge, and
       sign-off DRC at the top finds 114 markers, most of them there.
   * - DR-2
     - Bench ``workload``, pipeline models
     - ``burst_rate_pct`` 100; models pass.
   * - DR-3
     - Bench ``gate_open``
     - Passes.
   * - DR-4
     - Message model with refresh and release, bench ``refresh``
     - Both pass.
   * - DR-5
     - Bench ``workload`` over point and sweep boundaries
     - ``burst_rate_pct`` 100.
   * - DR-6
     - Bench ``window``
     - Passes, including reads in the first cycles after a PHY-domain reset.
   * - DR-7
     - Sign-off gate-level simulation, bench ``load_change``
     - Bench passes. Sign-off's gate-level simulation passes at the
       partition on its synthesised and final netlists, from three random
       starts and from all ones (runs part-14 and part-15), and at the top
       on both netlists (run top-15).
   * - DR-8
     - Message model with a reset in mid-lease, benches ``phy_reset`` and
       ``load_change``
     - All pass.
   * - DR-9
     - Bench ``ahb_reset``
     - Passes.
   * - DR-10
     - CI floorplan and scan check, scan-shift simulation
     - The CI check finds every clock gate's test pin in the partition on
       ``scan_en``. The scan-shift simulation passes on the routed
       partition's four chains (1,272 and 1,273 flops, runs part-14 and
       part-15), on the top's 18 chains with the final netlists of both
       levels (run top-15), and fails on its four bad inputs.
   * - DR-11
     - Sign-off ``ir`` at both levels
     - Partition: 0.78% on each rail at channel 1's RAM against its 0.5%
       share (runs part-14 and part-15). Top: 1.31% on VDD and 1.81% on
       VSS against its 1.9% share (run top-15). Combined at 1.25 times full
       load: 2.27% at the top's own cells and 1.04% at a partition's worst
       cell, against 3% (``make check-ir``).
   * - DR-12
     - Sign-off ``ir`` at the partition
     - Fails at 0.78% against 0.5%, the worst at a RAM, within the macro
       row that the M5 straps feed from both ends (run part-14).
   * - DR-13
     - Utilisation on the routed partition
     - 54.5% on the routed partition (run part-15), against 54%.
