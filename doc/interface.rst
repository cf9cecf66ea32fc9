Retrainer interface
===================

This document describes ``brt_top`` as you see it from its ports and its
registers. The architecture behind it is in the "Read-eye retrainer
specification". Cycle ``t`` is the ``phy_clk`` cycle between two rising
edges, and slot ``t`` is the command slot that the controller presents on
``ctl_cmd`` in cycle ``t``. Every timing rule below is stated at the ports of
``brt_top``.

Ports
-----

External drivers are ``BUFx4_ASAP7_75t_L`` and loads are 5 fF. Channel ``c``
(0 to 15) uses bits ``[48c +: 48]`` of ``ctl_cmd`` and ``phy_cmd``,
``[24c +: 24]`` of ``ctl_lease`` and ``[256c +: 256]`` of ``mon_data``.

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
     - south, in the channel between partitions 0 and 1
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

``phy_clk`` runs at 1.0 GHz and ``ahb_clk`` at 400 MHz, asynchronous to each
other. The fabric decodes the upper address bits into ``ahb_hsel``, and the
block decodes ``ahb_haddr[15:0]``. ``ahb_hburst`` and ``ahb_hprot`` carry
nothing the block uses and are not ports.

Command slot
------------

Every cycle the controller presents one 48-bit slot per channel. A slot has a
row part for row commands and a column part for column commands, so a
retrainer ACT or PRE never takes the place of a read.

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

Slot ``t`` leaves on ``phy_cmd`` in cycle ``t + 1`` with every bit unchanged,
except that a granted part (grant bit 1, valid bit 0) may carry a retrainer
command instead. A granted part that the retrainer does not use leaves
unchanged. The block ignores the payload bits of an empty part (valid bit 0),
so the controller may drive any value there. A part whose valid bit is 1 is
never replaced, whatever its grant bit, so a controller command is never
delayed. Bits [47:40] and [26:24] always leave unchanged. The passage does not
depend on reset, so slots keep flowing while the PHY domain is in reset.

Retrainer commands go only to banks that the channel leases (below). An ACT
carries ``DRAM.RSV_ROW`` in its row field, and so does a PRE. A RD carries the
next column of the channel: the columns of the channel's retrainer reads
advance by one per read, modulo 64, starting at 0 after a PHY-domain reset.

Bank lease
----------

Each channel has four lease entries on ``ctl_lease``. Entry ``i`` of channel
``c`` is ``ctl_lease[24c + 6i +: 6]``.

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

Entries 0 and 1 form one pair and entries 2 and 3 the other. A pair takes the
pseudo-channel of its first request, made while both of its entries are clear,
and both of its entries serve that pseudo-channel until they are clear again.
The two pairs never serve the same pseudo-channel at once, and which pair
serves which can change from sweep to sweep. While an entry is invalid its
bank and pseudo-channel bits read 0. While it is valid they stay fixed. The
two entries of a pair never name banks of the same bank group.

An entry is a request until the controller acknowledges it. The handshake:

1. The injector sets entry ``i`` valid for a bank that it has seen closed (a
   PRE, PREab or REFab on ``phy_cmd`` since the last ACT) and that no other
   entry names. It makes at most one request per cycle and never while the
   channel's ``release`` is set. A request made in the cycle of the first
   slot with ``release`` can still show on ``ctl_lease`` in the next cycle,
   for that cycle only, and no command follows it.
2. The controller sets ``lease_ack[i]`` in slot ``s`` once it has no command
   of its own to that bank in flight. From slot ``s`` on it sends no command
   to the bank while ``ctl_lease`` shows the entry valid. The injector's first
   command to the bank is in slot ``s + 3`` at the earliest, and its first
   ACT comes at least tRP after the last PRE, PREab or REFab to the bank and
   at least 13 cycles after the entry became valid (its tRP count starts as
   if a PRE had gone in the slot before the request).
3. The injector clears the entry, normally after its own PRE to the bank.
4. If ``ctl_lease`` shows entry ``i`` invalid in cycle ``t``, the controller
   holds ``lease_ack[i]`` at 0 in slot ``t + 2`` and after, until it
   acknowledges a new request of that entry. The injector requests an entry
   again only after ``lease_ack[i]`` has been 0 in at least four consecutive
   slots.

Before an entry is acknowledged, a controller ACT to its bank withdraws the
request (the entry clears as for a violation, below, and is not counted). A
controller PRE, PREab or REFab to that bank is allowed and restarts the
injector's tRP count for it.

The controller's obligations, in short:

* It acknowledges as above and clears the acknowledgement within two slots.
* It acknowledges only a bank that its own commands have left closed, where
  its own ACT to the bank would be legal in the acknowledging slot (tRP and
  tRFC met), and never an entry whose bank another acknowledgement it still
  holds names. Both rules come from the lease protocol model, whose
  counterexamples otherwise end in an ACT to an open bank.
* It counts tRP for its own next ACT to a bank from the cycle in which it
  sees the bank's entry clear. When the entry cleared without a retrainer
  PRE (PHY-domain reset, violation, bound), it also waits tRAS from that
  cycle before its own PRE to the bank, because the retrainer's last ACT or
  RD to it can be that recent.
* It counts every granted row part as an ACT for its own tRRD and tFAW, and
  every granted column part as a read for its own later commands.
* It grants a column part only where a read to any bank would meet tCCDS and
  the read-write turnaround against its own column commands.
* Whenever an entry clears, for whatever reason, it treats the entry's bank
  as open and precharges it before its own next use. A PRE to a closed bank
  is legal.
* It holds ``release`` until it sees all four entries of the channel clear.

Ending leases:

* Release. When slot ``r`` carries ``release``, no retrainer ACT or RD goes in
  slot ``r + 1`` or later, and each open leased bank gets a PRE in the first
  granted row part where the PRE is legal. An entry clears in the cycle after
  its PRE leaves on ``phy_cmd``, or at once when its bank is closed. With
  every row part granted, every entry clears within 40 cycles of slot ``r``.
* Lease bound. An entry is never valid for more than ``LEASE.MAX`` cycles.
  The injector starts to end it 48 cycles before the bound. No command to
  the bank leaves on ``phy_cmd`` in cycles ``MAX`` - 3 to ``MAX`` of the
  entry, cycle 1 being its first valid cycle on ``ctl_lease``. An entry
  whose PRE found no granted row part in time clears without a PRE, about
  2 cycles before the bound.
* Sweep change. An entry that the next sweep does not use is precharged and
  cleared after its last read.
* Unacknowledged request. The injector can clear a request that is not yet
  acknowledged at any time, for example when the predicted sweep changes.
* PHY-domain reset. All entries clear without a PRE (see Resets).

Contract violation. A controller command in a valid part of slot ``t`` that
names the bank of an entry that was valid on ``ctl_lease`` in cycle ``t`` and
acknowledged (in slot ``t`` or before) breaks the contract. PREab and REFab
name every bank of their pseudo-channel. The command still passes unchanged.
No retrainer command names that bank in slot ``t`` or later, the entry reads
invalid on ``ctl_lease`` from cycle ``t + 2``, and ``EVENTS.VIOLATIONS``
counts one per entry hit (a PREab that hits two entries counts two), and an
entry that both parts of one slot name counts once.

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
   * - tCCDL (RD to RD, same bank group of one pseudo-channel)
     - 2
     - injector, against every read on ``phy_cmd``
   * - tCCDS (RD to RD, other bank group)
     - 1
     - controller's grant
   * - tRRD (ACT to ACT, any bank)
     - 2
     - injector, against every ACT on ``phy_cmd``, of either pseudo-channel
   * - tFAW (four ACTs)
     - 16
     - injector, against every ACT on ``phy_cmd``, of either pseudo-channel
   * - tRFC (REFab to any row command)
     - 350
     - controller
   * - tREFI
     - 3,900
     - controller

The injector checks every bank timing of its leased banks, counting the
controller's commands on ``phy_cmd`` as well as its own. At most one
retrainer row command goes out in any three consecutive slots of a channel.

Pattern row
-----------

The reserved row ``DRAM.RSV_ROW`` holds the same data in every bank of both
pseudo-channels. The 256 bits of the burst at column ``col`` are bit
``8d + u`` for DQ ``d`` (0 to 31) and UI ``u`` (0 to 7). They are 256
successive outputs of the PRBS15 generator ``x^15 + x^14 + 1`` started from
the state ``{col[5:0], 9'h1A5}``:

.. code-block:: text

   for i in 0 .. 255:
       bit[i]  = s[14] xor s[13]
       s       = {s[13:0], bit[i]}

The controller or firmware writes the reserved row before probing starts.

Monitor data
------------

A read that leaves on ``phy_cmd`` in cycle ``t`` returns its data on
``mon_data`` in cycle ``t + MON_LAT``, where ``MON_LAT`` is the effective
value of ``DRAM.MON_LAT``. The block samples ``mon_data`` of a channel only in
the cycles where one of its own reads returns, and ignores it otherwise.

A channel's monitor sampler in the PHY is enabled while the channel's bit is
set in the probe mask in effect, which a mask frame loads and the probe frame
after it applies (see Delay-code bus). Each returning retrainer read strobes
the monitor, and its word appears on the channel's ``mon_data`` in the return
cycle. Between returns the PHY must hold the channel's ``mon_data`` at its
last value. A channel that the mask leaves out gets no strobe, and its
``mon_data`` holds as well.

If a PHY drives other data outside the return cycles, the block still works,
because it ignores ``mon_data`` there. Only power rises, since the toggling
reaches the monitor port buffers and the input paths up to the monitor
registers.

Delay-code bus
--------------

``dcb_valid`` marks a byte on ``dcb_data``. A frame's bytes go out on
consecutive cycles, frames never interleave, and ``dcb_valid`` is low between
frames.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes
     - Contents
   * - Mask
     - 3
     - Byte 0 = ``{4'hC, PROBE_BASE[3:0]}``, byte 1 = mask of channels 7 to 0,
       byte 2 = mask of channels 15 to 8 (channel ``c`` in bit ``c mod 8``).
       The PHY stores it, and it takes effect with the probe frame that
       follows.
   * - Probe
     - 1
     - ``{2'b10, pc, edge, k[3:0]}``. Sets the point of every masked channel.
       For the left edge (``edge`` 0) the monitor code of each DQ becomes
       ``main - (PROBE_BASE + k)``, for the right edge
       ``main + PROBE_BASE + k``, where ``main`` is the DQ's delay code. The
       PHY clamps monitor codes to 0 and 255.
   * - Code
     - 9
     - Byte 0 = ``{2'b01, pc, 1'b0, channel[3:0]}``. Bytes 1 to 8 hold a
       2-bit step per DQ, DQ ``4j + i`` in bits ``[2i +: 2]`` of byte
       ``j + 1``. Step 0 holds, 1 adds a tap, 3 subtracts a tap. The PHY
       applies the steps after the last byte.

Probe timing. If the probe byte of a point is on ``dcb_data`` in cycle ``P``,
the data on ``mon_data`` up to cycle ``P`` belong to the earlier point and the
data from cycle ``P + 1`` on belong to the new one. A read therefore belongs
to the new point if it leaves on ``phy_cmd`` in cycle ``P - MON_LAT + 1`` or
later. Consecutive probe bytes are at least 8 cycles apart. A channel's reads
return only while it is masked and the monitor samples the read's
pseudo-channel.

A sweep is 32 probe frames of one pseudo-channel, ``edge`` 0 with ``k`` = 0
to 15 and then ``edge`` 1 with ``k`` = 0 to 15. A mask frame goes out right
before the first probe frame of every sweep, in cycles ``P - 3`` to
``P - 1``. No probe frame follows the last point when probing stops, and a
sweep that must wait for earlier code frames leaves a gap in the probe
frames. After a shorter ``DRAM.MON_LAT`` written while a sweep runs, the
probe frames of points whose reads were all in flight can be
left out (see Requests that meet on one resource); the mask frame then goes
out before the next probe frame that is sent.

Code frames. After a sweep whose results move at least one DQ of a channel,
the channel gets one code frame for that pseudo-channel. A code frame starts
only where it ends before the next scheduled mask or probe frame, so probe
frames are never moved. Waiting code frames go lowest channel first. The
first probe frame of a sweep that probes channel ``c`` on pseudo-channel
``p`` comes after the last byte of every code frame of ``c`` and ``p`` that
an earlier sweep produced.

Registers
---------

The AHB-Lite slave accepts word accesses only (``ahb_hsize`` = 2 and
``ahb_haddr[1:0]`` = 0). Accesses complete one at a time, in order. ``ID`` and
``STATUS`` answer without wait states. Every other location lives in the PHY
domain and is reached through the crossing, which adds wait states.

These accesses receive the two-cycle ERROR response and change nothing:

* an unmapped address (0x0008, 0x000C, 0x002C to 0x0FFC, 0x2000 to 0x7FFC),
* a write to a read-only location,
* a size other than a word, or an unaligned address,
* a PHY-domain address while ``STATUS.PHY_READY`` is 0.

A PHY-domain access that is waiting when the PHY domain enters reset also
receives the ERROR response, and a write may already have taken effect.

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
     - [0] ``PHY_READY`` (0 while the PHY domain is in reset)
   * - 0x0010
     - ``CTRL``
     - RW
     - PHY
     - [0] ``ENABLE`` (0), [3:1] ``LOAD`` (0)
   * - 0x0014
     - ``DWELL``
     - RW
     - PHY
     - [7:0] ``BURSTS`` (32), [23:8] ``TIMEOUT`` (512)
   * - 0x0018
     - ``EDGE``
     - RW
     - PHY
     - [7:0] ``THRESH`` (16), [11:8] ``PROBE_BASE`` (4)
   * - 0x001C
     - ``DRAM``
     - RW
     - PHY
     - [15:0] ``RSV_ROW`` (0xFFFF), [21:16] ``MON_LAT`` (24)
   * - 0x0020
     - ``LEASE``
     - RW
     - PHY
     - [11:0] ``MAX`` (3,000), [27:16] ``OPEN_WAIT`` (400)
   * - 0x0024
     - ``EVENTS``
     - RO, write 1 clears
     - PHY
     - [15:0] ``VIOLATIONS`` (0), [31:16] ``SHORT`` (0)
   * - 0x0028
     - ``SWEEPS``
     - RO
     - PHY
     - [31:0] sweeps completed (0)
   * - 0x1000 to 0x1FFC
     - DQ state window
     - RW
     - PHY
     - Record ``n`` at 0x1000 + 4n (not reset)
   * - 0x8000 to 0xFFFC
     - Error-count window
     - RO
     - PHY
     - See below (not reset)

Field notes:

* Bits not listed read 0 and ignore writes. Every register reads back what
  was written.
* ``PHY_READY`` is 1 while the PHY domain is out of reset. After a PHY-domain
  reset it rises only once the crossing has no request left from before the
  reset. An AHB-domain reset alone does not clear it.
* ``LOAD`` is the number of channels of each partition that probe at once.
  Values above 4 act as 4. ``ENABLE`` 0 or ``LOAD`` 0 stops probing at the
  end of the sweep in force.
* ``BURSTS`` is the number of reads per channel and point. A written 0 acts
  as 1. A point that times out lasts exactly ``TIMEOUT`` cycles, so its probe
  byte and the next are ``TIMEOUT`` cycles apart, but never less than 8,
  while ``DRAM.MON_LAT`` is unchanged (for a write while a sweep runs, see
  Requests that meet on one resource).
* ``THRESH`` is the error count at which a point counts as outside the eye.
  ``PROBE_BASE`` is the offset of the first point from the main code.
* ``MON_LAT`` values below 8 act as 8, so the effective range is 8 to 63.
* ``MAX`` bounds every lease. It must be at least 2 and stay below tREFI.
  ``OPEN_WAIT`` is the wait after a channel's clock gate opens before its
  first lease request. When the gate opens to lease ahead for a sweep that
  the channel joins while other channels probe, the wait is 14 cycles
  instead, so that the lease is in place before that sweep starts.
  ``OPEN_WAIT`` must be at least 14.
* ``VIOLATIONS`` counts contract violations and ``SHORT`` counts discarded
  sweeps, one per channel and event. Both saturate at 0xFFFF. A write with
  any 1 in [15:0] clears ``VIOLATIONS``, and a write with any 1 in [31:16]
  clears ``SHORT``.
* ``SWEEPS`` counts every sweep that ends, discarded or not, and wraps.

Write ``DWELL``, ``EDGE``, ``DRAM`` and ``LEASE`` while probing is stopped,
and set ``DRAM.MON_LAT`` before the first ``CTRL.ENABLE``. A ``DRAM.MON_LAT``
write while probing is stopped changes nothing but the latency. "Requests
that meet on one resource" gives the outcome of a write while a sweep runs.

DQ state records
----------------

Each DQ has a 32-bit record, and record ``n = 64c + 32p + d`` (channel ``c``,
pseudo-channel ``p``, DQ ``d``) is at 0x1000 + 4n.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Main delay code
   * - [12:8]
     - Left edge ``L`` (0 to 16)
   * - [17:13]
     - Right edge ``R`` (0 to 16)
   * - [19:18]
     - Vote: 0 none, 1 up, 3 down
   * - [31:20]
     - Age in sweeps since the last move, saturating at 4,095

The records are not reset. Before you enable probing, write every record of
the channels you probe with the main code equal to the code in the PHY, vote
0 and age 0. A window write changes the record only, never the PHY's code.
After a PHY-domain reset the block takes back every step that the reset kept
from the PHY, so each record again holds the PHY's code without a rewrite.

Error-count window
------------------

Each channel keeps 64 words of 32 counts. Word ``w = {pc, edge, k}`` holds
the counts of the most recent measurement of that point. A point in which a
probing channel checked no burst stores zero counts. Lane ``j`` (0 to 7)
of word ``w`` of channel ``c`` is at 0x8000 + 0x800 x ``c`` + 0x20 x ``w`` +
4 x ``j``. It holds the counts of DQ ``4j`` to ``4j + 3``, DQ ``4j + i`` in
bits ``[8i +: 8]``. A count is the number of UIs in error summed over the
point's bursts, saturating at 255. The window reads an idle channel as well.

Through-bus
-----------

``wdb_out`` carries ``wdb_in`` two ``phy_clk`` cycles later in the
neighbour's bit order, which numbers the 64 bytes in reverse:
``wdb_out[8(63 - j) + b]`` in cycle ``t + 2`` is ``wdb_in[8j + b]`` in cycle
``t``. Neither stage is reset, so the bus runs through either reset.

Resets
------

Both resets are active low, asserted asynchronously and taken into their
domains on a clock edge. Hold each reset port low for at least four rising
edges of its domain's clock. In the table, edge ``n`` is the ``n``-th rising
edge of the domain's clock after the reset port changes.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``phy_rst_n`` is low
     - After ``phy_rst_n`` rises
   * - ``phy_cmd``
     - Slots keep passing. From the slot that leaves after edge 5 on, no
       part carries a retrainer command. Slots that leave up to edge 4 may
       still carry one.
     - No retrainer command until a lease is acknowledged again
   * - ``ctl_lease``
     - 0 from edge 5 on. Every entry has cleared without a PRE.
     - 0 until probing is enabled. The injector requests a lease only once
       its channel's timers have run for ``LEASE.OPEN_WAIT`` cycles without a
       stop (14 cycles for a lease ahead of a sweep that the channel joins),
       counted from the end of reset or from the last time the
       channel's gate opened, and it requests a bank only after it has seen
       a PRE, PREab or REFab to that bank on ``phy_cmd``. After reset the
       gate stays open for that count and then closes while nothing probes.
   * - ``dcb_valid``
     - 0 from edge 3 on
     - 0 until probing is enabled
   * - ``mon_data``
     - Ignored
     - Ignored until the channel's own reads return
   * - ``wdb_out``
     - Keeps carrying ``wdb_in``
     - Unchanged
   * - AHB
     - ``STATUS.PHY_READY`` falls. PHY-domain accesses get ERROR, including
       one that was waiting.
     - The PHY domain leaves reset on edge 4. ``PHY_READY`` rises once the
       crossing is clear, and every PHY-domain register holds its reset
       value. The error counts keep their contents. The DQ state records
       keep theirs, except that every main code whose step the reset kept
       from the PHY is set back by that step. This takes about 260 cycles
       from edge 4, and a DQ state window access waits until it is done.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``ahb_rst_n`` is low
     - After ``ahb_rst_n`` rises
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - High and OKAY from edge 3 on. Transfers are ignored and
       ``ahb_hrdata`` is undefined.
     - The slave leaves reset on edge 4, ignores a transfer sampled at
       edge 4 and accepts transfers from edge 5 on. A PHY-domain access
       waits until the crossing is clear.
   * - PHY-domain ports
     - Not affected. A PHY-domain write that the crossing accepted before
       the reset completes exactly once and whole. A read in flight is
       discarded.
     - Not affected

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are high and both clock ports run
at 100 MHz. ``test_mode`` bypasses the reset synchronisers, so each reset port
drives its domain's reset directly, and ``scan_en`` opens every clock gate.
Chains ``4i`` to ``4i + 3`` run through partition ``i``, chain 16 through the
top's ``phy_clk`` flops and chain 17 through its ``ahb_clk`` flops. Every flop
except the reset synchronisers' is on a chain.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Where requests meet
     - Outcome
   * - DQ state memory: result updates of the four partitions and the AHB
       window
     - Records of channels 0 to 7 share one RAM and channels 8 to 15 the
       other. At each RAM the lower-numbered partition goes first, then the
       other partition, then the window. Every access is a read and a write
       of one 64-bit word, and the RAM takes nothing else between them, so no
       access is torn or lost. A window access waits while results flow,
       and while the records are restored after a PHY-domain reset.
   * - An error-count RAM: accumulator writes, edge-finder reads and window
       reads
     - Accumulator writes first, then edge-finder reads, then window reads.
       A read that loses is retried in the next cycle, so none is lost. The
       accumulators never write a word that the edge finder has still to
       read, because a sweep of a pseudo-channel starts only after the
       earlier sweep's code frames are out.
   * - Delay-code bus: probe, mask and code frames
     - Probe frames go out at their cycle, ``MON_LAT`` + 4 cycles after the
       point's announcement with the ``MON_LAT`` in force, and each sweep's
       mask frame in the three cycles before its first probe frame. A code
       frame starts only where it ends before the next scheduled mask or
       probe frame. Frames never interleave.
   * - A slot part: controller and injector
     - A part with its valid bit 1 is the controller's and leaves unchanged.
       The injector fills only granted empty parts. A controller command to
       an acknowledged leased bank is a contract violation and still passes.
   * - An AHB write and a result update to the same DQ record
     - They take effect in arbitration order and neither is torn. If the
       update goes first, the written record stands, while the update's step
       still goes out in the code frame. If the write goes first, the update
       applies to the written record. If a PHY-domain reset falls before that
       code frame's last byte has gone out, the step is taken back out of the
       written record's main code.
   * - A window read of a word the accumulators write
     - The write goes first and the read returns the new counts. A lane is
       always read whole from one version of the word. Until a point ends, its
       word holds the counts of that point's previous measurement. Between
       the end of a point and the write of its counts, a read returns either
       version, and never the old after the new.
   * - A register write while a sweep runs
     - ``DWELL.BURSTS`` applies within a few cycles, to the point in force
       included. ``DWELL.TIMEOUT`` applies from the next point. ``EDGE.THRESH``
       applies to every count the edge finder reads after the write.
       ``EDGE.PROBE_BASE`` applies from the next mask frame. ``DRAM.RSV_ROW``
       applies to the next ACT. ``DRAM.MON_LAT`` applies at once, and only
       the reads in flight are affected: those that leave on ``phy_cmd``
       before the write's OKAY response. Their counts can go to the wrong
       point or column, and a read that a shorter latency leaves behind is
       counted without being checked, so its point can be short and the
       sweep discarded. Every read that leaves on ``phy_cmd`` after the
       write's OKAY response is counted for its own point and compared with
       its own column, and returns after its point's probe byte and while
       its sweep's mask frame is in force. Queued probe frames take the new
       latency. A frame that a shorter
       latency leaves behind its cycle goes out at least 8 cycles after the
       probe byte before it, or is left out where the next frame's cycle
       leaves no room for it: its point's reads were all in flight. The
       next point waits until no queued frame is behind its cycle. The
       points and sweeps that the reads in flight reach can have wrong
       counts, and a sweep that loses probe frames has wrong results.
       ``LEASE.MAX`` applies at once to held entries. A pulse that reaches
       ``EVENTS`` in the cycle of a clear is not counted.
   * - ``CTRL`` changes in mid-sweep
     - The sweep in force completes with its channels and pseudo-channel.
       ``ENABLE`` and ``LOAD`` are taken when the next sweep starts, including
       between the pseudo-channel 0 and 1 sweeps of a set. A stop ends the
       leases of the leaving channels. A later start continues the rotation
       where it stopped.
