Read-eye retrainer specification
================================

The retrainer sits in the PHY of one HBM3E stack and keeps the read sampling
point of all 1,024 DQ centred while traffic runs. It watches the memory
controller's DFI command slots, fills slot parts that the controller grants
with reads of a reserved pattern row, compares the PHY's monitor-sampler data
for those reads against the regenerated pattern, and moves each DQ's main
delay code one tap toward the centre of its eye once two sweeps agree.

The block has two levels. ``brt_top`` holds the AHB-Lite port, the sequencer,
the DQ state memory, the delay-code bus and the write-data through-bus.
Four copies of ``brt_part`` each serve four of the stack's sixteen channels.
Every channel in a partition has an injector, a pattern generator, a checker,
accumulators, an error-count memory and an edge finder. The ports, the
registers and the rules that a controller, a PHY or firmware must follow are
given in the "Retrainer interface". This document describes how the design
meets them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``phy_clk``
     - 1.0 GHz (one eighth of the 8.0 Gb/s pin rate)
     - Command path, probe logic, delay-code bus, through-bus
   * - ``ahb_clk``
     - 400 MHz, asynchronous to ``phy_clk``
     - AHB-Lite slave and the AHB side of the crossing
   * - Scan shift
     - 100 MHz on both clock ports
     - ``scan_en`` high, ``test_mode`` high

``phy_rst_n`` resets the ``phy_clk`` domain and ``ahb_rst_n`` the ``ahb_clk``
domain. Each is taken into its domain by a synchroniser whose two
asynchronously cleared flops are followed by two plain flops, so the domain
sees a reset that both asserts and releases on a clock edge, and leaves reset
on the fourth rising edge after its port rises. No other flop has an
asynchronous reset. Each partition passes the reset through one flop of its
own, and each channel through one more, so a channel's injector sees a reset
two cycles after the top.

Every register that the PHY domain uses lives in the PHY domain and is
written through the crossing, so an AHB reset never touches the
configuration. The crossing's request is cleared only by a PHY-domain reset,
so a write that the crossing accepted completes whole even if the AHB domain
is reset meanwhile. The AHB side sees every PHY-domain reset: ``PHY_READY``
falls with it and rises only once the PHY side has seen the request low, so
no request from before the reset is taken afterwards.

The command registers are not reset. The DQ state memory and the error-count
memories are not reset and keep their contents through a reset, except that
the DQ state memory takes back every main-code step that a reset kept from
the PHY (see DQ state memory). What each
port does in and after a reset is given in "Retrainer interface", Resets.

Clock gating
------------

Gating follows the data flow, and every gate is an ASAP7 ICG behind the
``brt_clkgate`` wrapper. Every gate hangs directly on its domain's root clock
(the clock port at the top, the ``clk`` pin in a partition), and the
hierarchy is carried by the enables: a unit's enable includes its channel's.
Every flop therefore sits behind exactly one gate. This keeps the tree's
sinks at one depth, and RTL simulation free of races between gate levels.
Groups that never stop sit behind a gate whose functional enable is 1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled while
   * - Partition always-on (one per partition)
     - Always. Holds the reset flops, the sequencer link, the point
       tracking, the link controls and the configuration compare.
   * - Partition configuration
     - The compare saw the configuration pins differ from the registers in
       the cycle before
   * - Point queue
     - An announcement is written (``seq_end`` registered)
   * - Latency line
     - A point change is entering or travelling in the line
   * - Window registers
     - A window request is held at the pins (``win_req`` registered)
   * - Result registers
     - A beat is shown on the pins or offered by a channel
   * - Channel always-on (one per channel)
     - Always. Holds the command register, the fill flags, the lease
       entries' valid bits and violation report, and the gate's own state.
   * - Bank shadow (one per channel)
     - The slot in C1 carries a row command
   * - Channel
     - The channel probes, leases ahead, holds or requests a lease, has
       reads in flight or counts to write, or its edge finder runs. Holds
       the lease entries' banks and state, the lease bound, the bank timers,
       the fill candidates and the read counter as well.
   * - Monitor register
     - A read of the channel returns in this cycle
   * - Checker and accumulators
     - A burst is in flight through them, or a point ends
   * - Edge finder
     - It starts or runs
   * - Error-count RAM
     - The RAM is accessed (on the root clock, beside the channel gate), so
       a window read of an idle channel completes
   * - Top always-on group
     - Always (register access control, sequencer idle state, link
       controls from the partitions, the register write mark)
   * - Register update
     - A register access runs, a window access is held, or a violation is
       on its way to the count
   * - Sequencer events
     - A result, a short pulse, a sweep end or a clear of ``EVENTS.SHORT``
       reaches the owed flags or the short count
   * - Result data from the partitions
     - The probe path runs
   * - Window data from the partitions
     - A window request is held
   * - Top link (one per partition)
     - Always. Holds the sequencer and window link registers towards the
       partition, in the channel at its pins. Each copy has its own gate,
       because synthesis would merge the four copies into one.
   * - Top configuration copies (one per partition)
     - The cycle after a register write
   * - Sequencer slots, DQ state path, delay-code serialiser
     - Probing runs, results are pending, frames are queued or the records
       are restored after a reset. The sequencer slots hold the sweep count.
   * - Code step store (one per channel and DQ pair)
     - The pair's result is written
   * - DQ state RAMs
     - The RAM is accessed

Every enable is forced to 1 while its domain's synchronised reset is
asserted, so every flop sees the synchronous reset. The code step stores are
the exception: their flops have no reset and their gates stay shut in reset,
so the steps of a code frame that a reset cut off are kept. Every gate's test
enable is ``scan_en``.

A register may sit behind a gate that is closed in cycles where its value
would change, as long as nothing reads it there. Three rules of the design
make this hold. A lease entry is set only while the channel gate is open,
and the gate is open in the cycle after any entry is valid, so the entry
state, the lease bound and the fill candidates are current whenever a valid
entry or flag reads them. A probe starts two cycles ahead of the point
start that clears the read counter, and ``part_done`` is held low in
between. A request follows at least 14 cycles after the channel gate opens,
which leaves time for the four-slot rest count of each entry and the tFAW
history to catch up.

Injector
--------

The injector of a probing channel leases two banks of the probed
pseudo-channel in different bank groups, activates the reserved row in each,
and then reads it in every granted column part. Reads alternate between the
two banks. When one bank is blocked in a slot the other is used. It leases
the next pair ahead of a pseudo-channel change, so that the next pair is
activated while the current pair is still read. Its order in one slot is:

1. PRE of a leased bank that must close (release, bound, sweep change).
2. ACT of a leased, acknowledged, closed bank once tRP and tRC allow.
3. RD in the column part, to the pair's bank whose tRCD and tCCDL allow.

Row and column parts are filled independently in the same slot. The command
register C1 holds the slot in flight. The candidate for slot ``t + 1`` is
formed in cycle ``t`` from the state through slot ``t - 2`` and from C1, and
the bank timers count so that the DRAM gaps hold with this pipeline. The fill
in cycle ``t + 1`` checks C1 (tRRD, tFAW, tRTP, and tCCDL against any read)
and the incoming slot only for its grant and valid bits and for a bank
compare against the slot's other part.

Leases. The injector requests for pseudo-channel 0 first, the lowest bank
that its shadow shows closed, leaving out the bank group of the partner
entry. It requests only while its channel gate is enabled and
``LEASE.OPEN_WAIT`` has elapsed since the gate opened, or 14 cycles when the
gate opened for the lease ahead of a sweep that the channel joins. A bank's
timer starts at the request as if a PRE had been sent in the slot before.
The lease bound and the release are kept as given in "Retrainer interface",
Bank lease.

The injectors see the next point two cycles before it takes effect on the
command path, which covers their pipeline, so a read for the next sweep's
pseudo-channel leaves on ``phy_cmd`` in cycle ``A + 5`` at the earliest (see
Probe cycle). No read therefore returns for a pseudo-channel that the monitor
no longer samples.

Bank shadow
-----------

Each channel keeps one open bit per bank of each pseudo-channel (32 bits),
decoded from every slot that leaves on ``phy_cmd``, controller's and
retrainer's alike. ACT sets the bit. PRE clears it. PREab and REFab clear all
bits of their pseudo-channel. The bits reset to open, so a bank counts as
closed only after a PRE, PREab or REFab has been seen. Their gate opens only
for a slot in C1 whose row part carries a command, since no other slot can
change them.

The timers of the leased banks, which check the DRAM timing of the
retrainer's own commands, stop while the channel's gate is closed. The wait
of ``LEASE.OPEN_WAIT`` cycles (covering tRP, tRFC and tFAW) restarts every
time the channel gate opens again after it was closed. A channel that joins
the probing set opens its gate only when the last eight points of the
current sweep begin, which at the default dwell is shorter than the default
wait, so its lease ahead waits 14 cycles instead. That covers the tFAW
history and the rest counts, while tRP is counted from the request and tRFC
is met by the controller's acknowledgement. A channel's gate stays
open while any entry is valid or requested, reads are in flight or counts are
waiting to be written.

Probe cycle
-----------

A probe point is one monitor-sampler offset for one edge, and a sweep is the
32 points of one pseudo-channel with every probing channel at the same point.
The error-count word of a point is ``{pc, edge, k}``.

The sequencer announces the end of every point to the partitions in a cycle
``A`` (``seq_end`` at the partition pins). The probe frame of the next point
is on ``dcb_data`` in cycle ``A + MON_LAT + 4``, so reads that leave on
``phy_cmd`` up to cycle ``A + 4`` belong to the ending point and the next
point needs no gap. With every slot part granted, each checker checks one
burst every cycle (every second cycle at ``CHECK_UIS`` 4) across point,
sweep and lease boundaries. The one exception
is a sweep that must wait for the code frames of the previous sweep of its
pseudo-channel, which happens only when points are shorter than a code
frame's share of the bus.

A channel is done with a point once it has sent ``DWELL.BURSTS`` reads that
belong to the point. The sequencer ends a point when every probing channel is
done or when ``DWELL.TIMEOUT`` runs out, counted from the point's
announcement. A point never lasts less than 8 cycles, whatever the timeout,
because the done read-back and the mask frames need that time.

The column of a returning read comes from a counter of returned reads, which
relies on the injector's columns advancing by one per read from 0 after
reset. The partition tracks point boundaries once for its four channels, in
a 64-stage delay line set by ``MON_LAT`` and a 16-entry queue of announced
points. Monitor data reach the accumulators 2 cycles after ``mon_data``.
An event leaves a delay line where it is counted, so a longer ``MON_LAT``
never counts it twice. After a shorter ``MON_LAT``, events past the new tap
are counted at the next of every seventh stage, within six cycles, without
being checked, and their point changes close one point per cycle.

Error counts are 8 bits per DQ and point, the number of UIs in error,
saturating at 255. There is no second accumulator buffer: the counts of the
ending point go to the error-count memory in the cycle in which the next
point's first burst enters the accumulators, and the memory write has first
priority there. This behaves as double buffering.

Short points. A sweep is discarded if any of its points was short (fewer
than ``DWELL.BURSTS`` bursts checked) or if the channel missed the sweep's
point 0. The channel then gives one ``part_short`` pulse when the sweep's
last point ends, the edge finder sends no results, and ``EVENTS.SHORT``
counts it.

Checker width. The partition parameter ``CHECK_UIS`` is 8 by default and
checks a burst in one cycle. At ``CHECK_UIS`` 4 the checker takes two passes
per burst and the monitor data reach the accumulators one cycle later. The
injector then fills a column part only if it sent no read in the cycle
before, so every read is checked.

Sequencing
----------

With load ``L`` (``CTRL.LOAD``, at most 4) the probing set of each partition
is the local channels ``(start + i) mod 4`` for ``i`` < ``L``. A set sweeps
pseudo-channel 0 and then pseudo-channel 1, and then ``start`` advances by
the ``L`` of the set's pseudo-channel 1 sweep, modulo 4. With load 4 every
channel probes and sweeps alternate between the pseudo-channels. ``CTRL`` is
sampled at the start of every sweep, so a new ``LOAD`` can take effect
between the two sweeps of a set. A stop (``ENABLE`` 0 or load 0) ends
probing after the current sweep, and the leaving channels end their leases
before their gates close. A later start continues the rotation (``pc`` and
``start``) instead of restarting it. A PHY-domain reset restarts it at
pseudo-channel 0 with ``start`` 0.

A sweep of a channel's pseudo-channel starts only once the code frames of the
channel's previous sweep of that pseudo-channel have been sent, so that a
sweep is never measured from codes that change during it. The sequencer keeps
one owed flag per channel and pseudo-channel, set when a sweep ends and
cleared when its code frame is sent, when its results hold no move, or when
the channel's short pulse settles it. When the next sweep must wait, the
sequencer announces the end of the current one with no channel probing and
announces the start later.

The sequencer tells the partitions which channels and pseudo-channel the
following sweep uses, predicted from the live ``CTRL`` value, so that the
injectors lease ahead once the last eight points of a sweep have begun.

Edge finder and agreement
-------------------------

After a sweep that is not discarded, a channel's edge finder reads the 32
words of the swept pseudo-channel from its error-count memory, in four passes
of 32 reads with eight DQs per pass (128 RAM reads per sweep). It holds one
further sweep that ends while it runs. For each DQ the left edge ``L`` is the
least ``k`` whose left count is at least ``EDGE.THRESH``, or 16 if none is.
The right edge ``R`` is found the same way from the right counts. The results
go to the top, two DQs per beat.

At the top each result updates the DQ's record:

1. The direction is +1 if ``R - L`` is 2 or more, -1 if ``L - R`` is 2 or
   more, else 0.
2. If the direction is not 0 and equals the stored vote, the code moves one
   tap in that direction, the vote is cleared and the age returns to 0. A
   move that would take the code below 0 or above 255 is not made, but the
   vote is still cleared and the age increments.
3. Otherwise the vote takes the direction and the age increments,
   saturating.
4. ``L`` and ``R`` are stored.

The step of every DQ is kept per channel. When the last pair of a channel's
sweep has been written and at least one DQ moved, the channel's code frame is
ready. Each channel has one frame buffer, so a channel's next results wait at
the top while its frame is still unsent.

DQ state memory
---------------

The records are held two per word in two 256x64 RAMs. RAM A holds channels 0
to 7 and RAM B channels 8 to 15. Record ``n`` is in RAM ``n / 512``, word
``(n mod 512) / 2``, bits ``[32 (n mod 2) +: 32]``. Each RAM runs one
read-modify-write at a time in three cycles (read, update, write) and takes
no other access between its read and its write. Each partition's result beat
waits in a one-beat buffer at the top.

A PHY-domain reset can fall after a result has moved a main code and before
the last byte of the channel's code frame has gone out, so the PHY never
applies that step. For each channel, registers without reset hold the last
pair whose steps the PHY has not received. They follow every RAM write, and
a code frame clears them once its last byte leaves outside reset. After
every PHY-domain reset each RAM reads and writes back its 128 words once,
from pair 15 down in each channel, and subtracts the unsent steps from the
main codes. The scan takes about 260 cycles. Result beats wait until both
scans end, and a window access waits for the scan of its RAM. A reset during
the scan starts it again, which is safe because a written pair no longer
counts as unsent.

Error-count memory
------------------

Each channel has one 64x256 RAM, word ``{pc, edge, k}``, DQ ``d`` in bits
``[8d +: 8]``. The RAM's clock gate opens only while the RAM is accessed.
The edge finder and window reads share the quarter select of the read data.
The edge finder never has a read returning in the cycle after a window read,
because it was not granted in that cycle.

Delay-code bus
--------------

The serialiser queues the probe frame of each announced point with its
announcement cycle ``A``, and sends it in cycle ``A + MON_LAT + 4`` with the
``MON_LAT`` in force then, so that a ``DRAM.MON_LAT`` write moves the queued
frames with the reads. It sends the mask frame in the three cycles before
the first probe frame of every sweep, and the probe byte right after the
mask frame. Probe frames have priority, and a code frame starts only where
its 9 bytes end before the next queued mask or probe frame. A frame that a
shorter ``MON_LAT`` leaves behind its cycle goes out as soon as the bus is
free and the probe byte before it is 8 cycles back, after its mask frame
where it has one, so the frames keep their order. Such a frame is dropped
instead where its probe byte would come less than 8 cycles before the next
queued frame's cycle (11 with its own mask frame still to send), and hands
its mask frame on to that frame; every read of its point left before the
write. While a queued frame is behind its cycle, the sequencer ends no
point and starts no sweep, so the next point's probe frame keeps its own
cycle. A mask frame starts only where the probe byte after it keeps that
spacing, so the probe bytes are at least 8 cycles apart after any write.

Floorplan
---------

The partition is a 3:2 rectangle, long side south on the PHY edge. The four
error-count RAMs form a row along the north edge, one per channel slice from
west to east, mirrored in pairs (channel 0 MY, channel 1 R0, channel 2 MY,
channel 3 R0) so that the pin edges of each pair face a shared column of
23.95 um. That column holds both channels' accumulators, RAM interface and
edge finders beside the RAM pins. Each pin edge is moved into its column
until a line of the global router's 0.57 um gcell grid lies 0.04 um inside
it, which puts the RAMs at x = 1.56, 58.10, 91.62 and 148.73 um. Where the
gcell that holds the pins lay mostly over the RAM, the router came down M5
over the RAM and ran M4 through its obstruction and supply shapes to the
pins (25 M4 shorts at channels 0 and 2 in run part-23). The lower 74 um holds the injectors,
pattern generators and checkers. Pins are placed by script and fixed:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - South, under each channel's slice
     - M5, 0.144 um pitch
     - ``mon_data`` then ``phy_cmd``
   * - North, above each channel's slice
     - M5, 0.48 um pitch
     - ``ctl_cmd`` then ``ctl_lease``
   * - West, below the RAM row
     - M4, 0.192 um pitch
     - clock, reset, configuration, link and scan pins

Commands enter on the north edge, cross the RAM row on M5, which the RAMs
leave free, to the command register placed midway, and leave on the south
edge.

The top is a strip of 1107.11 x 165.24 um (6.7:1) along the south die edge.
From west to east it holds the top's own region (333.5 um wide: AHB slave,
crossing, registers, sequencer, the two DQ state RAMs stacked in its middle
with pins facing west, the delay-code serialiser and through-bus stage 1
east of the RAMs),
the four partitions with 8.3 um channels between them, and a 16.4 um east
strip for through-bus stage 2 and the ``wdb_out`` buffers. A 10.8 um strip
along the south edge and a 32.4 um strip along the north edge hold a BUFx4
for every top port (7,176 in all), since no top port may meet a partition
pin directly.

The north strip carries the configuration, sequencer and link nets that
run past a partition (about 360 at partition 0). Each such net gets a
BUFx8 repeater in the north strip above each channel, one partition width
apart, and drops down a channel to the pins it serves. Only the
through-bus drives a last segment that holds nothing but standard cells
from the previous repeater, which for the bus stands at band height. No
later repair may remove a repeater, because on placement estimates the tree
stage's repair took out 124 of them, and the routed hops then ran twice the
partition width (run top-15).

The through-bus crosses the partitions on M6 in the band over each
partition's RAM row (see Layers), in three hops of one cycle each. The
``wdb_in`` pins enter the west edge at band height, and each drives a BUFx8
in SLVT at the pin. Stage 1 and its inverters sit in a fence of 600 um2 at
band height that ends 270 um from the west edge, east of the DQ state
RAMs. Stage 2 sits in the west part of the east strip, in a grid of four
columns of flop and inverter pairs at band height, clear of the band's top
4 um, and its inverters drive the short last hop to the ``wdb_out``
buffers, which stand in a 4.32 um column along the east edge. Each stage
inverter is an INVx4 in SLVT. Between the stages each of the 512 nets gets
a BUFx8 repeater in SLVT at the top region's east edge and in the three
channels, at band height but clear of its top 4 um, which lie within 3 um
of the north strip. The bus's nets are kept from every later repair, whose buffers
would land on a partition and be moved into a strip.

The hop lengths follow from the segment delay. On the global route, a
190 um segment driven by an LVT BUFx8 took 137 ps on M6 and 265 to 272 ps
on M2 at SS (run top-21a). Segments that the global router sends round the
north strip run on its M2 at 46 ohm/um, where the wire alone takes about
150 to 170 ps, against about 40 ps on M6 at 11.9 ohm/um. In SLVT the M6
segment takes about 100 ps (run top-21b). With both stages at the die's
ends the middle hop was about 1,080 um and missed by 390 ps on the global
route (run top-21a). Stage 1 at 270 um and stage 2 at 900 um left about
630 um for it, which met with 207.6 ps to spare on the global route even
through segments on M2 (run top-21b), while the output hop of about 200 um
over partition 3 missed by 119.0 ps once routed (run top-22) and by
331.5 ps in run top-23. With stage 2 in the east strip the middle hop takes
four segments, about 830 um, and met with 153.9 ps to spare on the global
route, and the output hop with 197.1 ps (probe top-23b, not yet routed).
The input hop has about 420 ps left of its budget after the 550 ps delay
and the uncertainty, for about 270 um. Port budgets count from the
registers' mean clock arrival (see Clock tree).

Each partition's input link registers, and a copy of the configuration
registers for each partition, sit in the channel at its west pins, those
of partition 0 in the east 8.3 um of the top region. They take the top
region's values one cycle later, which the partitions never see: the
configuration is static while probing. The registers that take each
partition's outputs sit in the top region. In the channel they were
clocked with the partition, about 400 ps after the top region's clock
gates, and the far partitions' returns into those gates' enables missed
by 387 ps (run top-16). From the top region the only long path is the
partition's own output register to its capture register. Standard cells
are never placed over a partition, and repair buffers that land on one are
moved off before timing repair. Before routing, signal wires are estimated
on M4, because the north strip's long nets run on M2, M4 and M6, and M6
alone would read them too fast. Partition corners sit on a 0.432 um grid in
x and 2.16 um in y so that their pins land on the top's M4 and M5 tracks.

Layers
------

Signals use M1 to M6 in the partitions and M1 to M7 at the top. M8 and M9
carry power only. ASAP7's M7 is vertical only, so the top's west-to-east
nets run on M4 and M6 in the north strip, about 1,200 tracks, with 80% of
M2 held back there for the pins of its cells. With half of M2 offered, the
link nets ran 67% of their length on M2, where a 190 um hop takes about
195 ps at SS against about 115 ps on M4, and the far links missed by about
250 ps (run top-18a). The through-bus
runs on M6 in a band over each partition's RAM row, from 74.16 um above
the partition's south edge to the top of its core. The partition keeps M6
free there except a VDD and VSS strap pair along its north edge, and runs
its RAM straps and command wires on M5.

The global router keeps only half of the tracks of the layer above any
obstruction of a block, and none of the top routing layer. With the
partition's M5 over the band in its abstract, the band offered 3 of its 8
M6 tracks a gcell after the 5% reserve (237 a gcell column), and the
through-bus overflowed it (runs top-11 and top-12). The abstract therefore
obstructs M1 to M4 over the core, M5 over the core below the band and M6
below the band out to the die's edges, and the partition's own M5 shapes
in the band are clipped out of it. The top
blocks its own M5 over each band instead, so that no top wire can meet the
partition's M5 there. Probes with the 512 first-hop nets alone gave the
band 625 free M6 tracks a column this way, and with the bus's ends at band
height 454 of the 512 nets took the band's M6. With the ends in the north
strip, 494 of them stayed on the strip's M2 and M4, which is why the
repeaters and stage 2 sit at band height. At 21.6 um the strip's global
route put up to 516 long wires on M2 and the detailed router stalled there
(run top-13), so the strip is 32.4 um tall. Wires between the strips and a
partition's west pins run down the channels.

Power grid
----------

The partition's grid has M1 and M2 followpins, M5 vertical straps and M6
horizontal straps over the logic region, one M6 strap pair in a 0.96 um
band along the north edge and one in the RAM row's halo just below the
through-bus band. Over the RAM row only M5 straps run, fed from both pairs.
Each RAM draws about 3.1 mA through the six M5 straps that cross it, so the
straps are 0.216 um wide. With 0.12 um straps and no pair below the row the
drop at channel 1's RAM was 0.77% against the partition's 0.5% (run
part-23); with both changes the flow's IR analysis reads 0.37% on each rail
before routing (run part-24). The band keeps 717 of its 731 M6 tracks free
for the 512 bus bits. The top's grid has M7 vertical straps (0.288 um on a 5.4 um pitch, so
every channel gets both supplies), M8 horizontal and M9 vertical straps (1.6
um on a 12.5 um pitch) and the followpins of its own rows. It joins the
partitions' M6 straps from M7. The bumps form one array on a 50 um pitch
with VDD and VSS alternating in both directions. The sites lie at
(9.33 + 50i, 9.33 + 50j) um, VDD where i + j is even and VSS where it is
odd, so each rail has 44 bumps. A VDD bump lands on the M9 VDD strap under
its site and a VSS bump on the M9 VSS strap 6.25 um west of its site,
inside its pad. Runs up to top-15 modelled each rail on a 50 um pitch of
its own, which put twice as many bumps on the die. Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and
between M8 and M9 0.114 um, because the stock via arrays break the deck's
cut spacing there.

Clock tree
----------

Each level's tree is built by OpenROAD's tree builder from BUFx12 buffers,
with clock wires estimated as M5 rather than the platform's average layer,
which is more than twice as resistive. In the partition the builder does
not balance the gates' branches against each other. Its balancing saw the
RAM gates' branches as the slowest, because an ICGx1 drove each RAM's
clock pin, and put five to six delay buffers (about 130 ps) at the root
ahead of every register gate, for a register mean of 418 ps at the slow
corner (run part-15). Each RAM gate is now an ICGx4 before the tree is
built, and without the balancing the registers sit at a mean of 284 ps with
a spread of 64 ps (run part-18, after the tree). The timing views carry
that latency to the top.

The always-on gates need help, because OpenSTA passes no clock through an
ICG whose enable is tied high, or left open, and the builder finds their
latency with the timer. While the tree is built and the timing repaired,
the flow drives each always-on gate's enable from a gated branch's enable,
so that the timer passes the clock. It then adds BUFx12 buffers ahead of any
always-on gate whose registers are more than half a buffer early against
the gated branches' mean, and ties the enables again before the database is
written. The stages after the tree therefore do not see the registers of the
always-on gates. Sign-off times them through the tied gates unaided.

``phy_clk`` enters on the PHY edge in the channel between partitions 0
and 1 (x about 526 um), which the PHY can reach anywhere along that edge.
At the top the tree is buffered every 60 um, with leaf clusters of at most
25 um, because branches left to run 100 to 200 um unbuffered along the
strip drift apart between corners. The tree builder builds it for the
top's own registers only. The partitions' clock pins are taken off its net
and driven from a tree of their own along the middle of the south strip.
From the port a run of BUFx12 stages reaches the middle of the partition
row (x = 616 um), where the tree splits into a west and an east half. Each
half runs 191 um to the middle of its two partitions and splits again,
and each of the four arms runs 96 um to a channel, where a branch buffer
climbs to the partition's west clock pin. Stages stand at most 60 um
apart and evenly within each run, so every pin sees nine BUFx12 stages
and the same wire. The four pins agree within 2.3 ps at SS (run top-21b,
412.0 to 414.3 ps), where the chain of run top-16 gave 130 to 408 ps.

The budget of the partitions' insertion delay at SS is then:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay
   * - Port to the middle of the row, 92 um, two stages
     - about 90 ps
   * - Middle to the four channels, 287 um, six stages
     - about 270 ps
   * - Branch up the channel to the pin
     - about 50 ps
   * - Partition's own tree, from its timing view
     - 257 ps, with 95 ps of skew inside (run part-19)
   * - Partition registers, mean
     - about 670 ps

The top's own registers sit at a mean of about 660 ps after the tree
builder and the always-on gates' balancing (run top-21b), so the
partitions come within a few ps of it before any balancing stage, and the
95 ps of skew inside a partition stays the main term of the skew between
a top register and a partition register. After the
tree, BUFx12 stages go ahead of the top's tree at its root until no
partition's registers (the pin's arrival plus the mean of the view's clock
tree path) come later than the top's mean at the slow corner, and then
ahead of each partition's clock pin until its registers meet that mean.
The tree's own buffers that legalisation leaves in the south strip under
a partition are moved into the nearer channel, since their nets would
otherwise cross the partition, where the top's global router finds no
vertical capacity.

With through-bus stage 2 in the east strip, its gate (``clone_1_u_wdb``)
stands at x = 1095 um, at the end of an unbuffered wire of about 290 um
from the tree's nearest branch at x = 903 um. The tree builder balanced
every other branch against that one, so the top's registers came to a
mean of 891.9 ps at the tree stage (608.8 ps in run top-23) and each
partition's clock pin took 11 BUFx12 stages to meet it (run top-24;
817.3 ps routed in run top-24e). Stage 2 therefore gets a clock gate of its own before the tree is built:
the through-bus gate's 512 stage-2 loads move to a second gate of the same
kind beside them, with a tie cell of its own on the enable, and its clock
pin is taken off the tree builder's net as the partitions' pins are. After
the tree, a run of BUFx12 stages at the trunk's 60 um pitch drives it from
the trunk's net in the channel west of partition 3: four stages east along
the south strip (about 180 um) and two up the east strip (about 100 um).
Below the gate, one buffer and 16 leaves, each at the middle of 32 flops,
replace the tree builder's own tree, since a second call of the tree
builder in the same session stops in its characterisation (CTS-0065). The
gate is then delayed to the mean as every always-on gate is. On the new
RTL at the tree stage (probe top-25a, against run part-23's views), stage
2 came 31.7 ps ahead of the mean before one delay stage, the top's
registers' mean fell to 688.5 ps (891.9 ps in run top-24) and each
partition's clock pin needed 3 BUFx12 stages (11 in run top-24).

Each RAM's clock comes from its own gate hung on the root of the tree, with
the RAM as the gate's only load, so it reaches the RAM about 150 ps before
the registers' clock. The RAM's 50 ps input hold is then met without hold
buffers, and the RAM's read data get that time in addition.

Each channel's monitor gate hangs one tree buffer nearer the root than the
builder put it, which clocks the 256 ``mon_data`` capture registers 50 to
66 ps ahead of the mean. ``mon_data`` has a minimum input delay of 0 at
the mean clock arrival, and against the late derate on the capture clock
its registers, clocked at the mean, needed about six hold buffers a bit
(5,887 in all, run part-15). Hung early they need 1,518 (run part-18, after
the tree). The offset is larger than the 50 ps that sign-off allows port
registers, so these registers are listed as clocked apart for pin timing.
Hanging the checker gates early as well moved the hold buffers onto the
scan and checker paths and added about 4,400.

Repair after routing
--------------------

The partition's tree stage repairs timing on estimated wires, and the
routed partition missed in three places (run part-15): the RAM clock gates'
outputs, the command path and the RAM write data's hold. ``make part-eco``
times the routed partition on its extracted wires, with the constraints
read against the built tree and the always-on gates open, and changes it
there. Each RAM clock gate becomes an ICGx4, because an ICGx1 drove the
RAM's clock pin with up to 629 ps of slew at the slow corner. The hold
buffers that the tree stage left on each ``ctl_cmd`` input ahead of its
fanout are removed, since they cost the one-cycle command path about
110 ps, and hold is then repaired at the registers that need it, with a
5 ps margin. New and resized cells are legalised with every other cell
held in place, and the partition is routed again from the start along
the global routes, because the detailed router reroutes every net of a
routed database in its first pass anyway.

The stage is part of the default flow: the partition's views, its
sign-off and the top's merged GDS take the repaired partition. Its first
form (run part-16) repaired the routed database and routed it again in the
same session, which left thousands of corner-spacing markers. It now edits
the tree database and runs the flow's own route stages on it (run
part-17: setup +2.6 ps, 21 router violations, 3 LVS shorts, hold -25.7 ps
at SS on 7 ``ctl_cmd`` inputs).

The top's tree stage repairs hold on placement estimates too, and the
routed clock wires then put up to 50 ps more skew between the top region's
registers and the late-clocked delay-code bus and link copies (run top-22:
hold -47.8 ps at SS and -49.9 ps at FF). ``make top-eco`` repairs hold on
the top's tree database with the routed extraction read onto it, after the
final stage's renaming, with the tree stage's 10 ps margin, and runs the
route and final stages again under ``build/top-eco``. On run top-22's
databases the repair read hold at -54.1 ps before and +10.0 ps after, with
463 hold buffers and setup unchanged at -279 ps. A route in the repair's
own session was tried first and stopped, with 345,000 violations and 25 GB
in its first pass over the old wires. On run top-23, routed again and
signed off (run top-23e), hold was met at SS and missed by 5.7 ps at FF on
one scan input of stage 2, against -35.6 and -61.5 ps before. The stage
now repairs setup on the routed wires before hold, with a 5 ps margin,
because nothing after the tree stage repairs it, and then slew with the
partition's 20% margin. On run top-23's databases its own timing went from
-353.1 ps to -112.2 ps on one endpoint (``u_part3/res_ready``), with 112
hold buffers and 404 slew buffers, but a net that the repair changes is
timed there on its placement estimate, so only the second route gives the
figure. The
stage is part of the default chain, and the top's sign-off, checks and
hand-off read its database.

Scan
----

Every flop except the reset synchronisers' is an SDFH scan flop, swapped and
stitched by the project's own script after floorplan and global placement,
because OpenROAD's scan insertion fails on this kit. A partition has four
chains of about 1,270 flops, in horizontal bands that run east and back west
so both ends lie near the west pins, ending on ``scan_in[3:0]`` and
``scan_out[3:0]``. The top stitches its ``phy_clk`` flops into chain 16 and
its ``ahb_clk`` flops into chain 17. SDFH has only an inverted output, so the
chains invert. Every clock gate's test enable is ``scan_en``.

Partition ports
---------------

The partition's clock, reset, link and scan pins sit on its west edge below
the macro row. Channel ``c`` of a partition uses bits ``[48c +: 48]`` of the
command buses, ``[24c +: 24]`` of ``ctl_lease`` and ``[256c +: 256]`` of
``mon_data``. Every link signal is registered on both sides. Cycle numbers
below are at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - ``phy_clk`` and the PHY domain's synchronous reset, active low
   * - ``ctl_cmd``, ``phy_cmd``
     - 192, 192
     - in, out
     - Command slots of the four channels
   * - ``ctl_lease``
     - 96
     - out
     - Lease entries of the four channels
   * - ``mon_data``
     - 1,024
     - in
     - Monitor data of the four channels
   * - ``cfg_bursts``, ``cfg_thresh``, ``cfg_rsv_row``, ``cfg_mon_lat``,
       ``cfg_lease_max``, ``cfg_open_wait``
     - 8, 8, 16, 6, 12, 12
     - in
     - Effective register values (``BURSTS`` 0 and ``MON_LAT`` below 8
       already replaced), static while probing. A new value reaches the
       partition's registers two cycles after it reaches the pins.
   * - ``seq_end``
     - 1
     - in
     - One-cycle announcement in cycle ``A`` that the current point ends.
       Consecutive announcements are at least 5 cycles apart (the top keeps
       8).
   * - ``seq_next_point``, ``seq_next_probe``
     - 6, 4
     - in
     - With ``seq_end``: the next point ``{pc, edge, k}`` and the channels
       that probe it (0 when probing stops)
   * - ``seq_sweep_probe``, ``seq_sweep_pc``
     - 4, 1
     - in
     - Channels and pseudo-channel of the sweep after the current one, 0
       channels while probing is disabled
   * - ``part_done``
     - 4
     - out
     - Channel done with the current point. Low from cycle ``A + 2`` until
       the channel is done with the next point. It rises in the cycle after
       the channel's ``DWELL.BURSTS``-th read of the point leaves on
       ``phy_cmd``. A channel that does not probe drives it high except in
       cycles ``A + 2`` to ``A + 5``. The top reads it from cycle ``A + 4``
       on.
   * - ``part_short``, ``part_viol``
     - 4, 4
     - out
     - One-cycle pulses: a discarded sweep, a contract violation (one pulse
       per entry hit). A short pulse belongs to the channel's latest sweep
       and can come before the results of its earlier sweep.
   * - ``res_valid``, ``res_channel``, ``res_pc``, ``res_pair``,
       ``res_edges``
     - 1, 2, 1, 4, 20
     - out
     - Edge results of DQ ``2 res_pair`` and ``2 res_pair + 1``:
       ``{R1, L1, R0, L0}`` at 5 bits each, valid only while ``res_valid``
       is high. A sweep sends pairs 0 to 15 in order.
   * - ``res_ready``
     - 1
     - in
     - One-cycle pulse, at most one every 3 cycles. A beat is taken in a
       cycle where ``res_valid`` and ``res_ready`` are both high at the pins.
   * - ``win_req``, ``win_addr``
     - 1, 11
     - in
     - Error-count window read, ``{channel, word, lane}``, held until
       ``win_ack``
   * - ``win_ack``, ``win_rdata``
     - 1, 32
     - out
     - One-cycle acknowledgement with the read data, 3 cycles after the RAM
       grants the read
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - The partition's four chains

Power loads
-----------

Power is measured under three loads. Each takes the activity of one
testbench run over a window in which probing is steady.

.. list-table::
   :header-rows: 1

   * - Load
     - Run
     - ``CTRL``
     - Channels that probe
   * - Full
     - ``workload``
     - ``ENABLE`` 1, ``LOAD`` 4
     - All 16
   * - Idle
     - ``idle``
     - ``ENABLE`` 1, ``LOAD`` 0
     - None, so there is no lease, no retrainer read and no byte on the
       delay-code bus
   * - Partial
     - ``partial``, its power phase
     - ``ENABLE`` 1, ``LOAD`` 1
     - One per partition

The controller's traffic is the same in the three loads, and it has none of
its own. Every row part and every column part of every slot is empty and
granted, except for the commands that the "Retrainer interface" asks of a
controller:

* After reset it sends a PREab to each pseudo-channel, since the injector
  requests only a bank that it has seen closed (Resets).
* Whenever a lease entry clears, it treats the entry's bank as open (Bank
  lease) and precharges it in a row part of its own some 40 cycles after
  the clear. This makes two PREs per probing channel and sweep.

The controller also acknowledges each lease request in ``lease_ack``. It never
sets ``release``, and no load issues a refresh. The idle load therefore has
no command after the two PREabs, and the full and partial loads add only
what the leases of their probing channels call for. Because every part is
granted, the full load's run also gives ``burst_rate_pct``.

The run ``partial`` has two phases. Its power phase lasts from reset until
channel 0 of each partition has swept both pseudo-channels, and the partial
load's window lies inside it. Its functional phase follows at once, with
the controller's own traffic, random payload and monitor data, and window
reads while the edge finders run.

In the three loads the payload bits of an empty part (addresses, bank,
pseudo-channel, operation and reserved bits) are 0 in every slot, as an idle
controller holds them. The block ignores them ("Retrainer interface",
Command slot), and the other runs of the bench and the functional phase of
``partial`` drive random bits there to check this. ``wdb_in`` toggles half
its bits in every cycle.

During the three loads the PHY model keeps to the PHY's obligations of the
"Retrainer interface" on every input that it drives, which is ``mon_data``
alone. As that document's Monitor data section asks, a channel's
``mon_data`` changes only in a cycle where a retrainer read returns and holds
its value otherwise, so ``mon_data`` stays at 0 through the idle load. The
functional phase of ``partial`` drives random ``mon_data`` between returns
instead.

Sizes and margins
-----------------

Partition outline. Synthesis estimates 26,000 cells for a partition, at
about 0.2 um2 each 5,200 um2. Buffering, hold repair and resizing in the
routed design add about 23%, which gives 6,400 um2 of cells. The four
error-count RAMs (33.25 x 46.8 um each) add 6,224 um2, so the partition holds
about 12,620 um2. At 54% utilisation after routing this needs 23,370 um2,
which at an aspect ratio of 3:2 is about 187 x 125 um. The final outline is
set from the first placement. That placement (core 187.38 x 124.20 um) held
47.0% with 32,700 cells, 26% over the estimate, so the core was set to
180.90 x 119.88 um (die 183.06 x 122.04 um), which reaches 54% after the
expected 15% growth from placement to routing. The core height puts the
north edge, and with it the RAM pins, on the M4 track grid.

Delay-code bus. A sweep sends 32 probe bytes and one 3-byte mask frame, 35
bytes in all. At the default dwell of 32 bursts a point lasts at least 32
cycles and a sweep at least 1,024, so probe and mask frames take at most 3.4%
of the bus, against a limit of 10%. The limit holds for ``DWELL.BURSTS`` of
11 or more (35 bytes in 352 cycles). A sweep produces at most one code frame
per probing channel, at most 16 x 9 = 144 bytes, which is 14% of a sweep at
the default dwell. A 32-cycle point leaves room for three code frames, so 16
frames fit into six points, and they have the whole of the next sweep before
their pseudo-channel is probed again.

IR drop. The budget is 3% of the supply at 1.25 times the full load. The
drop scales with the current, so at full load the budget is 3% / 1.25 =
2.4%, split 1.9% in the top and 0.5% in the partition.

Clock insertion delay. The partitions' clock pins sit 40.4 um above the
south strip at x = 339.2, 530.6, 721.9 and 913.3 um. From the port at about
526 um, the trunk reaches the channel of partition 1 at once, those of
partitions 0 and 2 after about 191 um and that of partition 3 after 383 um,
each followed by a branch of about 40 um. A BUFx12 stage with 60 um of wire
takes about 28 ps at the slow corner, so partition 3's pin sees about nine
stages and a branch, about 280 ps. Its registers then sit the partition's
own tree later, and every other partition and the top's own tree are
delayed to them, since a stage can only add delay. The part that a
top-to-partition path does not share is the trunk and the top's tree below
the port, so every picosecond of mean latency costs about 0.1 ps of the 5%
derates on such a path.

.. list-table::
   :header-rows: 1

   * - Slow corner, ps
     - Run top-15
     - Run top-16
   * - Clock port
     - top region, north edge, x = 336 um
     - PHY edge, x = 526 um
   * - Partition clock pins (partitions 0 to 3)
     - 112, 258, 403, 539
     - 230, 130, 273, 408
   * - Partition's own tree, from its timing view
     - 416
     - 293
   * - Stages ahead of the top's tree
     - 11
     - 3
   * - Mean at the top's registers
     - 960
     - 729

Run top-16 is built against the routed partition's timing views (run
part-17), whose tree reads 293 ps. The partition's tree without the
builder's balancing reads 284 ps at its registers' mean (run part-18,
after the tree), and with it partition 3's registers would sit near
690 ps.

Port budgets of the partition. The top buffers every port in its edge
strips, so a partition pin gets the top's budget plus the strip buffer and
the wire between them, estimated at 60 ps. Link pins are registered in both
levels and get 450 ps on each side.

.. list-table::
   :header-rows: 1

   * - Pins
     - Top budget
     - Partition budget
   * - ``ctl_cmd``
     - 500 ps in
     - 560 ps in
   * - ``ctl_lease``
     - 500 ps out
     - 560 ps out
   * - ``phy_cmd``
     - 450 ps out
     - 510 ps out
   * - ``mon_data``
     - 400 ps in
     - 460 ps in
   * - link and configuration
     -
     - 450 ps in and out
