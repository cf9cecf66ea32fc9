Idle power by unit and gating
=============================

The idle load (``CTRL.ENABLE`` 1, ``LOAD`` 0, no lease and no retrainer
read) must draw at most 15% of the full load's standard-cell power, with the
through-bus left out of both. Runs part-23 and top-23 give 18.29 mW at idle
against 76.46 mW at full load (23.9%), and 34.54 mW with one channel
probing per partition (45.2% against 40%). This record splits those figures
by unit and register group, derives the power that must run while nothing
probes, and estimates the gating changes that follow from it. None of the
changes has been through synthesis or layout yet, so every figure after a
change is an estimate until the layout is rebuilt and the power runs are
repeated.

How the figures were found
--------------------------

The figures come from the six power runs of runs part-23 and top-23
(``make power-runs``, one folder per level and load). Each run holds the
per-instance power (``power/instances.tsv``), the routed netlist
(``layout/final.v``) and the activity of every pin (``activity/activity.tcl``).
Each flop's clock pin was followed back through buffers and inverters to
its clock gate or clock port, which gives every flop its gate and every
clock buffer the gate that it serves. A flop counts as clocked at idle when
its clock pin toggles in the idle run. The through-bus cells are those of
the ratio check's own walk (4,932 cells), so the totals below agree with
``make check-power-ratios``. Power is summed per instance, with the RAM
macros left out.

At idle every always-on flop draws 1.26 uW of its own. The tree of an
always-on gate draws about 1.3 uW per flop in a channel (0.26 mW for 203
flops), 1.2 uW at partition level (0.50 mW for 422 flops) and 0.6 to
1.6 uW at the top. The gated trees draw about the same per flop while they
run, so a tree's power follows the number of flops it clocks, and this
record charges each flop its gate's tree power divided by the gate's flops.

Partition
---------

One partition of run part-23, four channels summed. The figures in
parentheses are flops per channel or per partition.

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Cells
     - Idle, mW
     - Full, mW
   * - Injector, command register (48 a channel)
     - 192
     - 0.241
     - 0.274
   * - Injector, bank open bits (32)
     - 128
     - 0.161
     - 0.159
   * - Injector, lease entries and acknowledgements (58)
     - 232
     - 0.291
     - 0.285
   * - Injector, lease bound (24)
     - 96
     - 0.121
     - 0.121
   * - Injector, fill flags and candidates (25)
     - 100
     - 0.126
     - 0.134
   * - Injector, gate state (3)
     - 12
     - 0.015
     - 0.015
   * - Injector, timers and columns (channel gate)
     - 488
     - 0.001
     - 0.695
   * - Channel, reset, read count and link outputs (13)
     - 52
     - 0.068
     - 0.086
   * - Channel, return line and flags (channel gate)
     - 288
     - 0.001
     - 0.379
   * - Channel, monitor register
     - 1,048
     - 0.003
     - 1.980
   * - Channel, checker and accumulators
     - 1,568
     - 0.005
     - 2.240
   * - Channel, edge finder
     - 464
     - 0.001
     - 0.275
   * - Channel logic (injector, checker, accumulators, edge finder)
     - 24,565
     - 0.101
     - 1.738
   * - Partition, point queue (160)
     - 160
     - 0.201
     - 0.197
   * - Partition, latency line (64)
     - 64
     - 0.080
     - 0.095
   * - Partition, configuration (62)
     - 62
     - 0.078
     - 0.078
   * - Partition, window address and data (43)
     - 43
     - 0.054
     - 0.054
   * - Partition, result beat (27)
     - 27
     - 0.034
     - 0.034
   * - Partition, sequencer link, point tracking, resets, link controls (66)
     - 66
     - 0.084
     - 0.084
   * - Partition logic
     - 1,951
     - 0.084
     - 0.280
   * - Always-on clock trees (partition and four channels)
     - 143
     - 1.557
     - 1.557
   * - Gated clock trees and gates
     - 458
     - 0.010
     - 4.324
   * - Clock root to the gates
     - 3
     - 0.078
     - 0.078
   * - Port, hold and repair buffers
     - 10,612
     - 0.017
     - 1.635
   * - Standard cells
     - 42,822
     - 3.411
     - 16.796

Of the partition's 3.41 mW at idle, 1.56 mW is the always-on clock tree and
another 1.56 mW the 1,234 flops that still see a clock: 203 in each channel,
all on the channel's always-on gate, and 422 on the partition's always-on
gate. The rest is the clock root (0.08 mW), logic and buffers (0.20 mW) and
the clock gates. Every gated unit (monitor, checker, accumulators, edge
finder, RAMs) is already off at idle.

Top
---

The top's own cells of run top-23, outside the through-bus. Each unit's
clock row holds the trees of its own gates.

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Cells
     - Idle, mW
     - Full, mW
   * - u_seq, flops
     - 157
     - 0.155
     - 0.201
   * - u_seq, clock
     - 24
     - 0.192
     - 0.239
   * - u_regs, flops
     - 145
     - 0.183
     - 0.183
   * - u_regs, clock
     - 18
     - 0.194
     - 0.194
   * - g_link and link from the partitions, flops
     - 660
     - 0.826
     - 0.836
   * - g_link and link from the partitions, clock
     - 57
     - 0.596
     - 0.596
   * - u_cdc, flops
     - 57
     - 0.033
     - 0.033
   * - u_cdc, clock
     - 10
     - 0.052
     - 0.052
   * - u_dqstate, flops
     - 1,526
     - 0.004
     - 0.689
   * - u_dqstate, clock
     - 1,047
     - 0.099
     - 0.468
   * - u_dcb, flops
     - 323
     - 0.001
     - 0.407
   * - u_dcb, clock
     - 15
     - 0.000
     - 0.205
   * - u_ahb and reset synchronisers, flops
     - 61
     - 0.034
     - 0.034
   * - u_ahb, clock
     - 6
     - 0.022
     - 0.022
   * - u_phy_rst_sync, clock
     - 4
     - 0.023
     - 0.023
   * - u_ahb_rst_sync, clock
     - 4
     - 0.009
     - 0.009
   * - Top clock root, balancing stages and leaf buffers to the gates
     - 92
     - 1.231
     - 1.231
   * - Clock trunk to the partitions
     - 22
     - 0.218
     - 0.218
   * - Through-bus clock tree (outside the ratio check's bus cells)
     - 43
     - 0.608
     - 0.608
   * - Top logic
     - 8,914
     - 0.127
     - 0.404
   * - Port buffers
     - 6,150
     - 0.020
     - 2.196
   * - Repair, hold buffers and repeaters
     - 3,753
     - 0.019
     - 0.428
   * - Standard cells
     - 23,088
     - 4.646
     - 9.277

The top's 4.65 mW at idle is mostly clock: 1.23 mW at the root, in the
balancing stages ahead of the top's tree and in the leaf buffers that
drive the clock gates, 0.22 mW in the trunk to the partitions, and 0.61 mW
in the through-bus's own clock tree. That tree is counted here because the
ratio check's walk takes the bus's flops, repeaters and port buffers but
not the buffers below the bus's clock gate and its clone. The port buffers
draw 0.02 mW at idle, since the controller's slots are constant then.

The floor
---------

With nothing probing, these must still work: the command register and the
fill logic on the C1 path, each channel's lease entries, acknowledgements
and bank open bits, the link registers at both ends, the sequencer's idle
state, the register access path, and the clock to all of them, including
the trunk to the partitions. The table charges each group its own flops
and its share of its tree.

.. list-table::
   :header-rows: 1

   * - Floor item, all four partitions or the top
     - Flops
     - Own, mW
     - Tree, mW
   * - Command register (48 a channel)
     - 768
     - 0.965
     - 0.995
   * - Fill flags of the C1 path
     - 80
     - 0.100
     - 0.104
   * - Lease entry valid bits, violation report, gate state
     - 176
     - 0.221
     - 0.228
   * - Lease entry banks, flags, rest counts and pair pseudo-channels
     - 800
     - 1.005
     - 1.036
   * - Bank open bits
     - 512
     - 0.643
     - 0.663
   * - Channel resets and link outputs
     - 80
     - 0.109
     - 0.104
   * - Partition resets, sequencer link, point tracking, link controls
     - 256
     - 0.324
     - 0.301
   * - Top link registers from the partitions (controls)
     - 56
     - 0.071
     - 0.036
   * - Top link registers towards the partitions (sequencer, window)
     - 116
     - 0.147
     - 0.126
   * - Sequencer idle state
     - 17
     - 0.021
     - 0.026
   * - Register access control
     - 6
     - 0.008
     - 0.008
   * - Crossing and AHB slave
     - 110
     - 0.060
     - 0.071
   * - Reset synchronisers
     - 8
     - 0.007
     - 0.029

The cells that are not flops add 3.52 mW: the top's clock root and
balancing stages (1.213 mW), the trunk to the partitions (0.218 mW), the
four partitions' clock roots (0.311 mW), the through-bus clock tree that
the check counts (0.606 mW), the clock gates themselves (0.182 mW, of which
0.098 mW are the 256 code step gates), the ``ahb_clk`` root (0.017 mW),
and the logic and buffers at idle (0.972 mW).

With every register of the list clocked in every cycle, the floor is
10.93 mW, 14.3% of the full load of run 23. It is below the limit, but only
just, and the gating below also lowers the full load, to an estimated
71.2 mW, against which the same floor would be 15.3%. Two groups of the
list need not be clocked while nothing probes. The open bits change only
with a row command in C1, and the lease entry state changes only with a
request or while an entry is valid. Clocked only then, they leave a floor
of 7.58 mW, 9.9% of 76.46 mW and 10.6% of 71.2 mW.

Gating changes
--------------

Each change below puts registers behind a gate of their own or behind an
existing gate whose enable already covers every cycle in which the
registers can change or are read. Every new gate is a ``brt_clkgate`` on its
domain's root clock, its enable includes the inverted synchronised reset,
and its test enable is ``scan_en``, which the scan script connects as it
does for every ICG. No port of ``brt_top`` or ``brt_part`` changes.
``brt_inj`` takes one more clock, and ``brt_regs`` one more output.

.. list-table:: Estimated power of the registers each change moves, mW
   :header-rows: 1

   * - Change
     - Flops
     - Idle before
     - Idle after
     - Full before
     - Full after
   * - P1 Point queue on a gate of its own
     - 640
     - 1.557
     - 0.003
     - 1.542
     - 0.094
   * - P2 Latency line on a gate of its own
     - 256
     - 0.623
     - 0.003
     - 0.683
     - 0.691
   * - P3 Partition configuration on a compare-driven gate
     - 248
     - 0.603
     - 0.013
     - 0.603
     - 0.013
   * - P4 Window address and data on a request gate
     - 172
     - 0.419
     - 0.003
     - 0.418
     - 0.003
   * - P5 Result beat registers on a beat gate
     - 108
     - 0.263
     - 0.003
     - 0.262
     - 0.137
   * - C1 Bank open bits on a row-command gate
     - 512
     - 1.307
     - 0.010
     - 1.300
     - 0.024
   * - C2 Entry state, lease bound, fill candidates and read count on the
       channel gate
     - 1,568
     - 4.001
     - 0.000
     - 4.053
     - 4.053
   * - T1 Window data from the partitions on a request gate
     - 128
     - 0.242
     - 0.001
     - 0.242
     - 0.001
   * - T2 Result data from the partitions on a probe-path gate
     - 108
     - 0.205
     - 0.001
     - 0.206
     - 0.208
   * - T3 Configuration copies on a gate per partition
     - 248
     - 0.582
     - 0.005
     - 0.582
     - 0.005
   * - T4 Registers, read data and violation count on an access gate
     - 139
     - 0.360
     - 0.001
     - 0.360
     - 0.001
   * - T5 Sweep count on the sweep gate
     - 32
     - 0.090
     - 0.000
     - 0.089
     - 0.089
   * - T6 Owed frames and short count on an event gate
     - 73
     - 0.204
     - 0.001
     - 0.201
     - 0.005
   * - All changes
     - 4,232
     - 10.456
     - 0.042
     - 10.541
     - 5.322

The before figures are each flop's own power in the run plus its share of
its tree. The after figures scale both by the new gate's share of open
cycles in the same run, taken from the activity of the signal that drives
the enable (``end_q``, ``win_req``, ``res_valid``, ``phy_cmd`` bit 23 of the
channel, the channel gate's clock, the probe path's gate), and add 0.35 uW
for a closed new gate, 1.7 uW for an open one, and 0.3 uW for the root's
extra clock pin. The new compares and enable terms are static at idle, and
their leakage is left out.

P1. The 16 entries of the point queue are written only in a cycle with
``end_q``, so their gate opens with ``end_q``. The read pointer, the
write pointer and the entry taken for the accumulators stay always-on.

P2. The latency line shifts ``point_start`` through 64 stages. While no
stage holds a 1 and ``point_start`` is low, a shift leaves it unchanged, so
its gate opens while ``point_start`` or any stage is high.

P3. The configuration pins change only after a register write at the top.
An always-on flop records in every cycle whether the pins differ from the
registers, and the registers' gate opens in the cycle after. A new value
reaches the partition's registers two cycles after the pins instead of
one. This keeps the pins registered on the partition side as every link
is, rather than taking a 62-bit compare from the pins into a gate enable.
``BURSTS`` 0 and ``MON_LAT`` below 8, which the top never sends, would only
hold the gate open. This is the one change that moves a cycle (see
Function).

P4. The window address is read only from the cycle after ``win_req_q``
rises until the data are fetched, and the request stays high at the pins
until the acknowledgement has crossed both link registers, so the address
and data registers are clocked while ``win_req_q`` is high.

P5. The result channel, pair, pseudo-channel and edges load with
``res_load``, and matter only while ``res_valid`` is high. They are clocked
while ``res_valid`` or any channel's beat is valid. While ``res_valid`` is
low the pins now hold the last beat, where before they followed channel 3's
edge finder.

C1. The bank open bits change only when the slot in C1 carries a row
command, so their gate is enabled by bit 23 of ``phy_cmd``. The gate then
stands in for that bit in the decode.

C2. These registers move from the channel's always-on gate to its channel
gate: the entries' banks and pair pseudo-channels, the owned, closing,
expire, slot-valid and bank-open flags, the rest counts, the lease bound,
the fill candidates (row and column banks, entry, pseudo-channel, last
bank used) and the read count. An entry is set only by a request, which
needs the gate open, and the gate is open in the cycle after any entry is
valid, because ``busy`` holds it open from a request on. Every one of
these registers therefore holds the value it would have had whenever a
valid entry, a fill flag or a probing channel reads it. Two of them drift
while the gate is shut, the bank-open flag of an invalid entry and the rest
count, and neither is read before the next request, which comes at least
``LEASE.OPEN_WAIT`` (at least 14) cycles after the gate opens. The read
count is read only while the channel probes, and a probe starts two cycles
before the point start that clears it, with ``part_done`` held low between.

T1. The top reads ``win_rdata_q`` in the cycle in which ``win_ack_q`` meets
the window request, and the request has been held since the access began,
so the data are clocked while any window request is held.

T2. The DQ state path takes the result data in the cycle after
``res_ready`` leaves for the partition, and ``res_ready`` at the link keeps
the probe path active, so the result data are clocked while the probe path
runs.

T3. The registers change only in a cycle with a register write. A flop on
the link gate marks the cycle after it, in which each partition's copies
are clocked by a gate of their own. The copies take the value in the same
cycle as before, so the partition pins change in the same cycle too.

T4. The configuration registers, the read data and the violation count
change only with an access, a held DQ state or window access, or a
violation pulse on its way to the count. The access controls (``done``,
``dq_req``, ``win_req``) stay always-on.

T5. A sweep ends only while the sequencer runs, which keeps the sweep gate
open, so the sweep count moves there.

T6. The owed-frame flags, the early short flags, the latest pseudo-channel,
the short sum and the short count change only with a result, a short pulse,
a sweep end, a clear of ``EVENTS.SHORT``, or a short sum still to add.

Estimate against the limit
--------------------------

The changes take an estimated 10.41 mW off the idle load, 5.22 mW off the
full load and 8.13 mW off the partial load. That gives 7.88 mW at idle
against 71.24 mW at full load, 11.1%, and 26.42 mW for one channel a
partition, 37.1% of standard-cell power. The estimate assumes that each
always-on tree shrinks with the flops it loses. If the trees stayed as
they are and only the flops' own power went, the saving would be 5.28 mW
at idle, 2.65 mW at full load and 4.10 mW at partial load, which gives
17.6% at idle and 41.3% for one channel a partition, both over their
limits. The rebuilt layout will tell which holds. The through-bus's own
clock tree (0.61 mW at both loads) stays in the figures either way.

Function
--------

The bench, its mutants and coverage ran at both levels with ``signoff run
... --only lock,design,bench,mutants,coverage -j 2`` on the changed sources,
outside the project's folder, so the lock reads N/A.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Bench, 12 runs
     - pass
     - pass
   * - Lines
     - 100% (436 of 436)
     - 99.6% (982 of 986)
   * - Branches
     - 100% (163 of 163)
     - 99.4% (353 of 355)
   * - Mutants, all (bar 26 of 30)
     - 27 of 30, 1 proved equivalent
     - 30 of 30
   * - Mutants, control (bar 14 of 20)
     - 18 of 20
     - 18 of 20
   * - Reset structure check, and its bad input
     - pass, bad input fails
     -
   * - Four-state check (``make check-xprop``)
     - pass, no clock gate with an unknown enable
     -

The partition's five survivors are those of run 23, and no input within
the interface reaches them. At the top, mutant 8 (channel 6's owed flag
never set) survived the first run, because the 8-cycle points of the
``load_change`` run made only channels 14 and 0 wait for their own code
frames. That run now does the same for channel 6, and catches it. Mutant
97 survives as before. Mutant 100 is new: it holds the enable of one
configuration copy gate at 1, which only adds clock edges, so no test can
see it. The top's two uncovered branches are the saturation of the event
counts, as before.

Each of the bench's 12 runs, with the bench as it was before the channel 6
scenario, was also simulated on the sources of commit ee34d22 and on the
changed sources. Both wrote every top port and every partition's link pins
(result and window data only where valid) in every cycle, and the traces
were compared. Eleven runs give the same trace. In ``load_change`` the
traces part from cycle 125 of the run, where a lease request comes one
cycle later. The run writes ``LEASE.OPEN_WAIT`` after it enables probing,
when the wait has already run past the new value, so the request follows
the write, which the partition now takes one cycle later (change P3). With
P3's compare taken unregistered in a copy of the sources, all 12 traces
are the same. The comparison fails, as it should, on a copy whose open-bit
gate follows the column part instead of the row part.

What was not run
----------------

No synthesis, floorplan, placement, tree, route or power run was made
after the changes, so the figures after a change are estimates and the
changes' timing is untested. The paths to watch when you rebuild are the
new gates' enables: the configuration compare and the latency line's
64-bit OR in the partition, and the access gate's enable at the top. Gate
level simulation, the scan checks, the floorplan check, the layout targets,
the power runs and the ratio check need a layout and were not run.
