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
an error-count memory and an edge finder.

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

Both resets are active low and asserted asynchronously at the ports.
``phy_rst_n`` resets the ``phy_clk`` domain and ``ahb_rst_n`` the ``ahb_clk``
domain. Each is taken into its domain by a synchroniser whose two
asynchronously cleared flops are followed by two plain flops, so the domain
sees a reset that both asserts and releases on a clock edge. No flop other
than those synchronisers has an asynchronous reset. A domain leaves reset on
the fourth rising edge of its clock after its reset port rises.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``phy_rst_n`` alone
     - Every PHY-domain register returns to its reset value, including all
       configuration registers, so probing stops. ``ctl_lease`` goes to zero
       at once. The command register is not reset, so controller commands
       keep passing from ``ctl_cmd`` to ``phy_cmd``, but no granted part is
       filled. ``dcb_valid`` is low. The DQ state memory and the error-count
       memories keep their contents. Every bank shadow shows every bank open.
       AHB accesses to PHY-domain addresses receive an ERROR response until
       the AHB side sees the PHY domain out of reset (``STATUS.PHY_READY``).
       The through-bus stages are not reset.
   * - ``ahb_rst_n`` alone
     - The AHB slave returns to idle with ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY. The PHY domain and its configuration are not
       affected. A PHY-domain write that was accepted before the reset
       completes in the PHY domain exactly once and whole. A read in flight
       is discarded.

No port accepts a transfer while the logic behind it is in reset: the AHB
slave answers nothing while ``ahb_rst_n`` is low, and the injector fills no
granted part and requests no lease while the PHY domain is in reset.

Clock gating
------------

Gating follows the data flow, and every gate is an ASAP7 ICG behind the
``brt_clkgate`` wrapper. Every gate hangs directly on its domain's root clock
(the clock port at the top, the ``clk`` pin in a partition), and the
hierarchy is carried by the enables: a unit's enable includes its channel's,
and a channel's includes the partition's. Every flop therefore sits behind
exactly one gate. This keeps the tree's sinks at one depth, and RTL
simulation free of races between gate levels. Groups that never stop sit
behind a gate whose functional enable is 1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled while
   * - Partition always-on group
     - Always. Holds the command registers, the lease entries and
       acknowledgements, the bank open bits and the link endpoints.
   * - Channel
     - The channel probes, holds or requests a lease, has reads returning
       or counts to write, or its edge finder runs
   * - Monitor register
     - A read of the channel returns in this cycle
   * - Checker and accumulators
     - A burst is in flight through them, or a buffer is being written
   * - Edge finder
     - It runs
   * - Error-count RAM
     - The RAM is accessed (on the free-running clock, beside the channel
       gate), so a window read of an idle channel completes
   * - Top always-on group
     - Always (registers, sequencer idle state, link endpoints)
   * - Sequencer slots, DQ state path, delay-code serialiser
     - Probing runs, results are pending or frames are queued
   * - DQ state RAMs
     - The RAM is accessed

Every enable is forced to 1 while its domain's synchronised reset is
asserted, so every flop sees the synchronous reset. Every gate's test enable
is ``scan_en``.

Top-level ports
---------------

External drivers are ``BUFx4_ASAP7_75t_L`` and loads are 5 fF. Channel ``c``
uses bits ``[48c +: 48]`` of the command buses, ``[256c +: 256]`` of
``mon_data`` and ``[24c +: 24]`` of ``ctl_lease``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Budget
   * - ``phy_clk``
     - 1
     - in
     - 
     - north
     - 
   * - ``phy_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - 
   * - ``ahb_clk``
     - 1
     - in
     - 
     - north, top region
     - 
   * - ``ahb_rst_n``
     - 1
     - in
     - asynchronous
     - north, top region
     - 
   * - ``ctl_cmd``
     - 768 (16 x 48)
     - in
     - ``phy_clk``
     - north
     - 500 ps input delay
   * - ``ctl_lease``
     - 384 (16 x 4 x 6)
     - out
     - ``phy_clk``
     - north
     - 500 ps output delay
   * - ``phy_cmd``
     - 768 (16 x 48)
     - out
     - ``phy_clk``
     - south
     - 450 ps output delay
   * - ``mon_data``
     - 4,096 (16 x 256)
     - in
     - ``phy_clk``
     - south
     - 400 ps input delay
   * - ``dcb_valid``, ``dcb_data``
     - 1, 8
     - out
     - ``phy_clk``
     - south, top region
     - 400 ps output delay
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - 56
     - in
     - ``ahb_clk``
     - north, top region
     - 1.25 ns input delay
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - 34
     - out
     - ``ahb_clk``
     - north, top region
     - 1.1 ns output delay
   * - ``wdb_in``
     - 512
     - in
     - ``phy_clk``
     - west
     - 550 ps input delay
   * - ``wdb_out``
     - 512
     - out
     - ``phy_clk``
     - east
     - 550 ps output delay
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - 
     - north
     - 3 ns in shift mode
   * - ``scan_in``, ``scan_out``
     - 18, 18
     - in, out
     - shift
     - north
     - 3 ns in shift mode

The block decodes ``ahb_haddr[15:0]``. The fabric decodes the upper address
bits into ``ahb_hsel``. ``ahb_hburst`` and ``ahb_hprot`` carry nothing the
block uses and are not ports.

Command slot
------------

Every ``phy_clk`` cycle the controller presents one 48-bit slot per channel
on ``ctl_cmd``. A slot has a row part, for row commands, and a column part,
for column commands, so a retrainer ACT or PRE never takes the place of a
read. The lease field carries the controller's side of the bank lease.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``row``
     - Row address of an ACT
   * - [19:16]
     - ``row_bank``
     - Bank of the row command (bank group in [19:18])
   * - [20]
     - ``row_pc``
     - Pseudo-channel of the row command
   * - [22:21]
     - ``row_op``
     - 0 ACT, 1 PRE (one bank), 2 PREab (all banks of ``row_pc``),
       3 REFab (all banks of ``row_pc``)
   * - [23]
     - ``row_valid``
     - The row part carries a command
   * - [26:24]
     - reserved
     - Passed unchanged
   * - [32:27]
     - ``column``
     - Column address of a RD or WR (one 32-byte burst per column)
   * - [36:33]
     - ``col_bank``
     - Bank of the column command (bank group in [36:35])
   * - [37]
     - ``col_pc``
     - Pseudo-channel of the column command
   * - [38]
     - ``col_op``
     - 0 RD, 1 WR
   * - [39]
     - ``col_valid``
     - The column part carries a command
   * - [40]
     - reserved
     - Passed unchanged
   * - [44:41]
     - ``lease_ack[3:0]``
     - The controller acknowledges lease entry 0 to 3
   * - [45]
     - ``release``
     - The controller asks for every lease of the channel to end
   * - [46]
     - ``col_grant``
     - The column part is empty and offered to the retrainer
   * - [47]
     - ``row_grant``
     - The row part is empty and offered to the retrainer

The command register (C1) holds one slot per channel. The slot on ``ctl_cmd``
in cycle ``t`` leaves on ``phy_cmd`` in cycle ``t+1``, every bit unchanged,
except that a granted part (grant bit 1 and valid bit 0) may be replaced by a
retrainer command. A granted part that the retrainer does not use leaves
unchanged. A part whose valid bit is 1 is never replaced, whatever its grant
bit. The lease field and the reserved bits always leave unchanged. The
command register is not reset.

Bank lease
----------

Each channel has four lease entries on ``ctl_lease``. Entry ``i`` of channel
``c`` is ``ctl_lease[24c + 6i +: 6]`` with the layout below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - Bank
   * - [4]
     - Pseudo-channel
   * - [5]
     - Valid

A lease entry is a request until the controller acknowledges it. The
handshake has four phases:

1. The injector sets entry ``i`` valid for a bank that its shadow shows
   closed and that no other entry names. Pseudo-channel and bank stay fixed
   while the entry is valid.
2. The controller sets ``lease_ack[i]`` in a slot once it has no command of
   its own to that bank in flight. From that slot on it sends no command to
   the bank while the entry stays valid. The injector sends its first
   command to the bank in the slot after the first slot that carries the
   acknowledgement.
3. The injector clears the entry only with the bank precharged by its own
   PRE (or with the lease given up after a contract violation, below).
4. The controller clears ``lease_ack[i]``. The entry can be requested again
   once the injector sees the acknowledgement low.

The injector keeps at most two entries acknowledged and in use for reading
and requests the next pair ahead of a pseudo-channel change, so that the
next pair is activated while the current pair is still read. The two banks
of a pair are in different bank groups, and reads alternate between them.

Ending leases:

* Release request. When a slot carries ``release``, the injector sends no
  further ACT or RD under any lease of that channel, sends a PRE to each open
  leased bank in the first granted row part in which the PRE is legal, and
  clears each entry in the cycle after its PRE, or at once when its bank is
  closed. With every row part granted, every entry clears within 40 cycles
  of the release request. The controller holds ``release`` until it sees all
  four entries clear.
* Lease bound. An entry is never valid for more than ``LEASE.MAX`` cycles
  (default 3,000, below the refresh interval of 3,900 cycles). The injector
  starts to end an entry 48 cycles before the bound.
* Sweep change. A pair that the next sweep does not use is precharged and
  cleared once its last read is sent.
* Gate close. A channel's clock gate stays open while any entry is valid,
  reads are returning or counts are waiting to be written.
* PHY-domain reset. ``ctl_lease`` goes to zero at once and the injector's
  PREs are not sent. The controller treats every bank whose lease ended
  without a PRE as open and precharges it before its own next use.

Contract violation. A controller command in a valid part that names a bank
of an acknowledged entry breaks the contract. The command still passes
unchanged. The injector stops all use of that bank in the same slot, clears
the entry in the next cycle without a PRE, and counts the event in
``EVENTS.VIOLATIONS``. A controller ACT to a bank whose entry is valid but
not yet acknowledged is not a violation: the entry is withdrawn the same way
but not counted.

Bank shadow
-----------

Each channel keeps one open bit per bank of each pseudo-channel (32 bits),
decoded from every slot that leaves on ``phy_cmd``, controller's and
retrainer's alike. ACT sets the bit. PRE clears it. PREab and REFab clear all
bits of their pseudo-channel. The bits reset to open, so a bank counts as
closed only after a PRE, PREab or REFab has been seen. The open bits, the
lease entries and the acknowledgements are always clocked.

The shadow's timers, which check the DRAM timing of the retrainer's own
commands, stop while the channel's gate is closed. After the gate opens the
injector waits ``LEASE.OPEN_WAIT`` cycles (default 400, covering tRP, tRFC
and tFAW) before it requests the first lease.

DRAM timing set
---------------

All values are in ``phy_clk`` cycles, one slot each.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Cycles
     - Checked by
   * - tRCD (ACT to RD, same bank)
     - 14
     - injector
   * - tRAS (ACT to PRE, same bank)
     - 33
     - injector
   * - tRP (PRE to ACT, same bank)
     - 14
     - injector
   * - tRC (ACT to ACT, same bank)
     - 47
     - injector
   * - tRTP (RD to PRE, same bank)
     - 4
     - injector
   * - tCCDL (RD to RD, same bank group)
     - 2
     - injector, own reads
   * - tCCDS (RD to RD, other bank group)
     - 1
     - controller's grant
   * - tRRD (ACT to ACT, any bank)
     - 2
     - injector against every ACT on ``phy_cmd``
   * - tFAW (four ACTs)
     - 16
     - injector against every ACT on ``phy_cmd``
   * - tRFC (REFab to any row command)
     - 350
     - controller
   * - tREFI
     - 3,900
     - controller

The controller grants a column part only where a read to any bank would meet
tCCDS and the read-write turnaround against its own column commands, and
counts a granted column part as a read for its own later commands. It counts
a granted row part as an ACT for its own tRRD and tFAW. The injector checks
tRRD and tFAW against every ACT that leaves on ``phy_cmd``, the controller's
included, and every bank timing of its leased banks.

Injector
--------

The injector of a probing channel leases two banks of the probed
pseudo-channel in different bank groups, activates the reserved row
(``DRAM.RSV_ROW``) in each, and then reads the reserved row in every granted
column part, alternating between the two banks. Columns advance by one for
every read, modulo 64, starting at 0 after reset. Its preference order in
one slot is:

1. PRE of a leased bank that must close (release, bound, sweep change).
2. ACT of a leased, acknowledged, closed bank once tRP and tRC allow.
3. RD in the column part, to the pair's bank whose tRCD and tCCDL allow.

Row and column parts are filled independently in the same slot. The
injector never delays a controller command: a part with its valid bit set is
never replaced, and its command leaves on ``phy_cmd`` in the next cycle.

A read that the injector sends on ``phy_cmd`` in cycle ``t`` returns its
data on ``mon_data`` in cycle ``t + DRAM.MON_LAT`` (default 24, range 8 to
63). The injector sends reads for the next pseudo-channel only from the
cycle in which the sequencer announces the sweep change, so that no read
returns for a pseudo-channel that the monitor no longer samples.

Pattern row
-----------

The reserved row holds the same data in every bank of both pseudo-channels.
The 256 bits of one burst are bit ``8d + u`` for DQ ``d`` (0 to 31) and UI
``u`` (0 to 7). They are 256 successive outputs of the PRBS15 generator
``x^15 + x^14 + 1`` started from the state ``{column[5:0], 9'h1A5}``:

.. code-block:: text

   for i in 0 .. 255:
       bit[i]  = s[14] xor s[13]
       s       = {s[13:0], bit[i]}

with ``s[14:9]`` the column and ``s[8:0]`` = 0x1A5 at the start. The
controller or firmware writes the reserved row before probing starts. The
testbench's DRAM model holds this content.

Probe cycle
-----------

A probe point is one monitor-sampler offset for one edge. For the left edge
and index ``k`` (0 to 15) the monitor code is ``main - (PROBE_BASE + k)``,
for the right edge ``main + PROBE_BASE + k``, where ``main`` is the DQ's
delay code and ``EDGE.PROBE_BASE`` defaults to 4. The PHY clamps monitor
codes to 0 and 255. A sweep is 32 points of one pseudo-channel, left edge
``k`` = 0 to 15, then right edge ``k`` = 0 to 15, with every probing channel
at the same point. The error-count memory word of a point is
``{pc, edge, k}`` (edge 0 left, 1 right).

Every burst whose data return while a point is in force is checked and its
errors are counted for that point. A read that the injector sends on
``phy_cmd`` belongs to the point in force when its data return. A channel is
done with a point once it has sent ``DWELL.BURSTS`` reads that belong to the
point. The sequencer ends a point when every probing channel is done or when
``DWELL.TIMEOUT`` cycles (default 512) have passed since the point began. It
announces the end to the partitions at once, and the probe frame of the next
point reaches ``dcb_data`` exactly ``DRAM.MON_LAT`` + 4 cycles after the
announcement reaches the partitions. Reads sent up to 4 cycles after the
announcement therefore still belong to the ending point, and the next point
needs no gap. With every slot part granted, each checker checks one burst
every cycle across point, sweep and lease boundaries. A read never returns
while the monitor samples the other pseudo-channel.

A channel whose point ends with fewer than ``DWELL.BURSTS`` bursts checked
has a short point. Its sweep is discarded: the edge finder sends no results
for it and ``EVENTS.SHORT`` counts it.

Error counts are 8 bits per DQ and point, the number of UIs in error,
saturating at 255. The accumulators are double-buffered: the counts of the
point that ended are written to the error-count memory while the next point
accumulates. Monitor data reach the accumulators within 4 cycles of
``mon_data``.

Sequencing. ``CTRL.LOAD`` sets how many channels of each partition probe at
once (0 to 4, larger values act as 4). With load ``L`` the probing set of
each partition is the local channels ``(start + i) mod 4`` for ``i`` < ``L``.
A set sweeps pseudo-channel 0, then pseudo-channel 1, and then ``start``
advances by ``L`` modulo 4. With load 4 every channel probes and sweeps
alternate between the pseudo-channels. ``CTRL`` is sampled at the start of
every sweep. ``CTRL.ENABLE`` 0 or load 0 stops probing at the end of the
current sweep, and the leaving channels end their leases before their gates
close.

A sweep of a pseudo-channel starts only once the code frames of the
channel's previous sweep of that pseudo-channel have been sent, so that a
sweep is never measured from codes that change during it.

Edge finder and agreement
-------------------------

After a sweep that is not discarded, a channel's edge finder reads the 32
words of the swept pseudo-channel from its error-count memory. For each DQ
the left edge ``L`` is the least ``k`` whose left count is at least
``EDGE.THRESH`` (default 16), or 16 if none is. The right edge ``R`` is found
the same way from the right counts. The results go to the top, two DQs per
beat.

At the top each result updates the DQ record:

1. The direction is +1 if ``R - L`` is 2 or more, -1 if ``L - R`` is 2 or
   more, else 0.
2. If the direction is not 0 and equals the stored vote, the code moves one
   tap in that direction, the vote is cleared and the age returns to 0. A
   move that would take the code below 0 or above 255 is not made, and the
   vote is cleared.
3. Otherwise the vote takes the direction and the age increments,
   saturating at 4,095.
4. ``L`` and ``R`` are stored.

When the results of a channel's sweep hold at least one move, the top sends
one code frame with the steps of all 32 DQs of that channel and
pseudo-channel.

DQ state memory
---------------

The DQ state memory holds one 32-bit record per DQ in two 256x64 RAMs. RAM A
holds channels 0 to 7 and RAM B channels 8 to 15. Record ``n = 64c + 32p +
d`` (channel ``c``, pseudo-channel ``p``, DQ ``d``) is in RAM ``c / 8``, word
``(n mod 512) / 2``, bits ``[32 (n mod 2) +: 32]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Main delay code
   * - [12:8]
     - Left edge ``L``
   * - [17:13]
     - Right edge ``R``
   * - [19:18]
     - Vote: 0 none, 1 up, 3 down
   * - [31:20]
     - Age in sweeps since the last move

The records are not reset and are written by software through the window
before probing starts, with each DQ's main code equal to the code in the
PHY. Arbitration at each RAM is fixed: result updates from partition 0, 1,
2, 3, then the AHB window. An update is a read and a write of one word, and
the RAM takes no other access between them, so an AHB write and an update of
the same record take effect in their arbitration order and neither is lost.

Delay-code bus
--------------

``dcb_valid`` marks a byte on ``dcb_data``. A frame's bytes are sent on
consecutive cycles, and frames never interleave.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes
     - Contents
   * - Mask
     - 3
     - byte 0 = ``{4'hC, PROBE_BASE[3:0]}``, byte 1 = channels 7 to 0,
       byte 2 = channels 15 to 8. Stored in the PHY. Takes effect with the
       next probe frame. Sent right before the first probe frame of every
       sweep.
   * - Probe
     - 1
     - ``{2'b10, pc, edge, k[3:0]}``. Sets the point of every masked
       channel. The monitor data on ``mon_data`` from the next cycle on are
       sampled at the new point.
   * - Code
     - 9
     - byte 0 = ``{2'b01, pc, 1'b0, channel[3:0]}``, bytes 1 to 8 = a 2-bit
       step per DQ, DQ ``4j + i`` in bits ``[2i +: 2]`` of byte ``j + 1``.
       Step 0 holds, 1 adds a tap, 3 subtracts a tap. The PHY applies the
       steps after the last byte.

Probe frames have priority. A code frame starts only where it ends before
the next scheduled probe frame. At a dwell of 32 bursts a point lasts at
least 32 cycles, so probe frames use at most 1 cycle in 32 (3%) and mask
frames 3 cycles in a sweep pair. A sweep's code frames need at most 16 x 9 =
144 cycles against a sweep of at least 1,024.

Error-count memory
------------------

Each channel has one 64x256 RAM. Word ``{pc, edge, k}`` holds 32 counts of 8
bits, DQ ``d`` in bits ``[8d +: 8]``. The memory is not reset. Arbitration:
accumulator writes, then edge-finder reads, then AHB window reads. The RAM's
clock gate hangs on the partition's free-running clock, enabled only while
the RAM is accessed, so a window read of an idle channel always completes.

Registers
---------

The AHB slave decodes ``ahb_haddr[15:0]``. Only word accesses
(``ahb_hsize`` = 2) are legal. An unmapped address, a write to a read-only
location, another size, or an access to a PHY-domain address while
``STATUS.PHY_READY`` is 0, receives a two-cycle ERROR response. Every
PHY-domain register lives in the PHY domain and is written through the
crossing. Accesses complete in order, one at a time.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - AHB
     - 0x4252_5401
   * - 0x0004
     - ``STATUS``
     - RO
     - AHB
     - [0] ``PHY_READY``: the PHY domain is out of reset
   * - 0x0010
     - ``CTRL``
     - RW
     - PHY
     - [0] ``ENABLE`` (0), [3:1] ``LOAD`` (0)
   * - 0x0014
     - ``DWELL``
     - RW
     - PHY
     - [7:0] ``BURSTS`` (32, 0 acts as 1), [23:8] ``TIMEOUT`` (512)
   * - 0x0018
     - ``EDGE``
     - RW
     - PHY
     - [7:0] ``THRESH`` (16), [11:8] ``PROBE_BASE`` (4)
   * - 0x001C
     - ``DRAM``
     - RW
     - PHY
     - [15:0] ``RSV_ROW`` (0xFFFF), [21:16] ``MON_LAT`` (24, values below 8
       act as 8)
   * - 0x0020
     - ``LEASE``
     - RW
     - PHY
     - [11:0] ``MAX`` (3,000), [27:16] ``OPEN_WAIT`` (400)
   * - 0x0024
     - ``EVENTS``
     - RO, write 1 clears
     - PHY
     - [15:0] ``VIOLATIONS``, [31:16] ``SHORT``, each saturating
   * - 0x0028
     - ``SWEEPS``
     - RO
     - PHY
     - Sweeps completed, wrapping
   * - 0x1000 to 0x1FFC
     - DQ state window
     - RW
     - PHY
     - Record ``n`` at 0x1000 + 4n
   * - 0x8000 to 0xFFFC
     - Error-count window
     - RO
     - PHY
     - Channel ``c``, word ``w``, lane ``j`` at 0x8000 + 0x800c + 0x20w + 4j,
       bits ``[32j +: 32]`` of the word

Through-bus
-----------

``wdb_out`` carries ``wdb_in`` two ``phy_clk`` cycles later in the
neighbour's bit order, which numbers the 64 bytes in reverse:
``wdb_out[8(63 - j) + b]`` is ``wdb_in[8j + b]`` two cycles earlier. Stage 1
sits in the top's own region and stage 2 in the channels between the
partitions. Neither stage is reset.

Scan
----

Every flop except the reset synchronisers is a scan flop. The synchronisers
are bypassed in test mode. The top has 18 chains: chains ``4i`` to ``4i+3``
run through partition ``i``, chain 16 through the top's ``phy_clk`` flops and
chain 17 through its ``ahb_clk`` flops. Every clock gate's test enable is
driven by ``scan_en``.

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
     - Register values, static while probing
   * - ``seq_end``
     - 1
     - in
     - One-cycle announcement in cycle ``A`` that the current point ends.
       The probe frame of the next point is on ``dcb_data`` in cycle
       ``A + MON_LAT + 4``. Reads on ``phy_cmd`` up to cycle ``A + 4``
       belong to the ending point.
   * - ``seq_next_point``, ``seq_next_probe``
     - 6, 4
     - in
     - With ``seq_end``: the next point ``{pc, edge, k}`` and the channels
       that probe it (0 when probing stops)
   * - ``seq_sweep_probe``, ``seq_sweep_pc``
     - 4, 1
     - in
     - Channels and pseudo-channel of the sweep after the current one, for
       leasing ahead
   * - ``part_done``
     - 4
     - out
     - Channel done with the current point. Low from cycle ``A + 2`` until
       the channel is done with the next point. The top reads it from
       cycle ``A + 4`` on.
   * - ``part_short``, ``part_viol``
     - 4, 4
     - out
     - One-cycle pulses: a discarded sweep, a contract violation
   * - ``res_valid``, ``res_channel``, ``res_pc``, ``res_pair``,
       ``res_edges``
     - 1, 2, 1, 4, 20
     - out
     - Edge results of DQ ``2 res_pair`` and ``2 res_pair + 1``:
       ``{R1, L1, R0, L0}`` at 5 bits each. A sweep sends pairs 0 to 15 in
       order.
   * - ``res_ready``
     - 1
     - in
     - The top takes the result beat in this cycle
   * - ``win_req``, ``win_addr``
     - 1, 11
     - in
     - Error-count window read, ``{channel, word, lane}``, held until
       ``win_ack``
   * - ``win_ack``, ``win_rdata``
     - 1, 32
     - out
     - One-cycle acknowledgement with the read data
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - The partition's four chains

Port budgets of the partition
-----------------------------

The top buffers every port in its edge strips, so a partition pin sees the
top's budget plus the wire and buffer between them, estimated at 60 ps. Link
pins are registered in both levels and get 450 ps on each side.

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
