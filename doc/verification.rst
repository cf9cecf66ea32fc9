Verification
============

The retrainer is verified at the top level by one self-checking testbench,
written from the specification and the interface document, with the
partitions simulated as their RTL. The same bench serves the partition's
sign-off, which tests ``dut.u_part0`` to ``dut.u_part3`` where they stand.
The bench's models and checks are:

.. list-table::
   :header-rows: 1

   * - Part of the bench
     - What it does and checks
   * - Controller model, one per channel
     - Drives ``ctl_cmd`` with its own traffic to the banks it owns, grants
       empty parts, acknowledges and releases leases under the controller's
       obligations of the interface document, refreshes at tREFI, withholds
       column parts to starve a channel, and breaks the contract on request
   * - PHY and DRAM model, one per channel
     - Checks every command on ``phy_cmd`` against the DRAM timing set and
       the bank states, every controller part passed one cycle later with
       every bit unchanged, retrainer commands only to acknowledged banks,
       the lowest eligible bank in each request, and that an entry reaching
       its lease bound with its bank open had no granted row part for its PRE
       in the last 40 cycles. It returns ``mon_data`` ``MON_LAT`` cycles after
       every retrainer read from the pattern row and an eye model per DQ
       (off-centre and partial eyes)
   * - Delay-code bus receiver
     - Checks the frame formats, consecutive bytes, that consecutive probe
       bytes are 8 cycles apart at least after any register write, the mask
       frame before every sweep and the ``PROBE_BASE`` it carries, the probe frame's cycle
       against the returning reads, and that no sweep of a channel and
       pseudo-channel starts before the code frame of its previous sweep is
       out. It applies probe offsets and code steps to the PHY model
   * - AHB-Lite master
     - Word accesses at 400 MHz, OKAY and two-cycle ERROR responses, ERROR for
       PHY-domain accesses that meet a PHY reset, and the two windows
   * - Reference model
     - From the bench's own tally of errors per channel, point and DQ,
       predicts the error-count words, the edges, votes, moves and ages, the
       DQ records and every code frame, and compares them with what the
       design reports
   * - Through-bus checker
     - Random ``wdb_in`` toggling 50%, ``wdb_out`` compared two cycles later
       in the neighbour's bit order

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
   * - ``workload``
     - All 16 channels at LOAD 4, every slot part granted, every DQ record
       written first, four sweeps. Prints ``FIGURE burst_rate_pct``, the
       least over the 16 checkers of bursts checked per 100 cycles over a
       window of at least 1,000 cycles that spans point and sweep (lease)
       boundaries. Every code frame is compared.
   * - ``idle``
     - ENABLE 1, LOAD 0, the same controller traffic: no lease, no read
   * - ``partial``
     - LOAD 1 in two phases. The power phase has no controller traffic of
       its own and no AHB access until channel 0 of each partition has swept
       both pseudo-channels, and it fails the run if it ends less than 1,060
       cycles after the first return. The functional phase then brings 10%
       controller traffic and window reads while leaving channels' edge
       finders run, and the records, counts and events are compared
   * - ``phy_reset``
     - PHY-domain reset alone in mid-traffic and mid-lease, falling while a
       PHY-domain read waits and held until ``PHY_READY`` reads 0, with a
       write refused in between and controller ACTs in its last cycles. Then
       an access in the first cycle after it ends, the controller precharging
       banks whose lease ended without a PRE, and acknowledgements held to
       the allowed limit before and after the reset. Then three resets while
       the code frames of a sweep that moves four channels' records (0, 7,
       11 and 15, two on each DQ state RAM) go out: 1 to 5 cycles into
       channel 0's frame, 1 to 5 cycles into the second frame, and 10 to 13
       cycles after the second frame starts, once it is out. Each leaves
       steps unsent that the records must give back, and the run fails if
       the number of frames completed before the reset is not the planned
       0, 1 or 2. After each reset every such record must equal the PHY
       model's code
   * - ``ahb_reset``
     - AHB-domain reset alone in each phase of a PHY-register write, an
       access in the first cycle after it ends, a walk of every writable
       register bit, and the reset bypass in test mode
   * - ``refresh``
     - Refresh at tREFI during probing, release requests and their bound.
       Then leases at ``LEASE.MAX`` 100 with row parts withheld while an
       entry is 45 to 94 cycles old, so that PREs come near the bound
   * - ``contract``
     - A controller command to an acknowledged leased bank, and an ACT to a
       bank that was just requested (a withdrawal, not a violation). Then
       PREab to a held pair in two consecutive slots, alone and with a RD to
       each bank of the other pair, where ``EVENTS.VIOLATIONS`` must count
       every entry hit in each slot
   * - ``gate_open``
     - Probing starts after the channel gates have closed: the first lease
       request comes no earlier than ``OPEN_WAIT`` after the CTRL write.
       Then LOAD 1 with ``DWELL`` 32 bursts and a timeout of 100: from the
       second sweep on, every joining channel must check a burst in every
       cycle of points 0 to 30 and no sweep may be discarded
   * - ``window``
     - Window reads of every channel's error counts with no probing, and in
       the first cycle after each reset. PHY-domain reads started 0 to 12
       cycles after the PHY reset port falls, all answered with ERROR
   * - ``load_change``
     - Probing right after reset, then a LOAD change in mid-lease. Then
       points of 8 cycles, where a code frame fits only between sweeps:
       sweeps shaped by starving channels so that a pseudo-channel 1 sweep
       waits for the code frame of one channel alone (channel 14, then
       channel 6, then channel 0, then channel 1 at ``MON_LAT`` 8 with the
       pseudo-channel 0 sweep also measured by it alone), and a
       ``PROBE_BASE`` change in mid-sweep.
       Then ``DRAM.MON_LAT`` written 5 to 10 cycles after a stop has taken
       effect, after which every error-count word must match its point, and
       written at point 6 of a running sweep, first from 40 to a value
       from 8 to 19 and then to a longer one, after which only the points
       that reads in flight can reach are left out. Then, with points of 8
       reads 17 cycles apart, ``DRAM.MON_LAT`` lowered at point 10 of a
       pseudo-channel 1 sweep, from 33 to 12, 63 to 40, 45 to 21, 30 to 21
       and 20 to 8. Then ``DRAM.MON_LAT`` lowered from 30 to 8 with points
       of exactly 20 cycles (``DWELL.TIMEOUT`` 20, ``BURSTS`` 32), the write
       posted so that it applies 3 cycles after the probe byte of point 7.
       Point 8's frame is then behind its cycle with no frame queued after
       it, and its probe byte must come exactly 8 cycles after point 7's.
       The run fails if the gaps show that the write missed that window.
       Last, ``DRAM.MON_LAT`` lowered to 8 from 58 after the probe byte of
       edge 1, k 7 of a pseudo-channel 1 sweep with points of 8 reads 17
       cycles apart, and from 59 in a pseudo-channel 0 sweep whose points all last
       8 cycles (``DWELL.TIMEOUT`` 8, ``BURSTS`` 32). In each write only the
       reads sent up to its OKAY are in flight; every later read must return
       after its point's probe byte and within its own sweep, and every
       point that begins more than the old latency and 8 cycles after the
       OKAY must have its own counts and length
   * - ``limits``
     - Closed eyes (counts of 255), probe offsets clamped at 0 and 255, moves
       refused at both ends of the code range, and ages at and next to 4,095
   * - ``short``
     - Channels starved fully and partly: points end by time-out, sweeps are
       discarded and counted, and the other channels keep their rate. Then
       points of 8 cycles with moves on pseudo-channel 0 in channels 3, 4, 12
       and 14, and a pseudo-channel 1 sweep that every channel loses, so that
       short pulses arrive while both sweeps of a channel are owed. Probing
       must go on afterwards

The PHY model also checks in every run that no retrainer command to a
leased bank leaves on ``phy_cmd`` in cycles ``MAX`` - 3 to ``MAX`` of its
entry. It accepts a delay-code frame that ends up to edge 2 of a PHY-domain
reset, drops one still open at edge 3, and takes a probe frame sent as the
reset falls as the end of the sweep that the reset stops.

A second bench (``make check-uis4``, run by CI) builds one partition with
``CHECK_UIS`` 4 and drives its ports as the top does: every slot part
granted, prompt acknowledgements, a PHY model that returns the pattern row
``MON_LAT`` cycles after each read with known errors, and four sweeps of all
four channels. It fails on a ``part_short`` pulse, on a point with fewer
than ``DWELL.BURSTS`` bursts checked (read through the error-count window),
and on a wrong result beat. A second case grants column parts every second
cycle. It needs its own bench because the signoff bench may not override
parameters.

The two counterexamples of the lease protocol model (an acknowledgement of a
bank the controller opened itself, and two acknowledgements naming one bank)
are directed cases inside ``contract`` and ``phy_reset``.

The ``workload`` and ``idle`` runs and the power phase of ``partial`` also
give the activity of the full, idle and partial power loads. There the PHY
model holds each channel's ``mon_data`` between returning reads, as the
"Retrainer interface" (Monitor data) requires of a PHY, and the controller
model drives zeros in the payload bits of every empty slot part, as an idle
controller holds its bus. The power figures then count no toggling on
``mon_data`` or ``ctl_cmd`` that a real PHY or controller would not cause.
The other runs and the functional phase of ``partial`` drive random data on
``mon_data`` in every cycle without a return and random payload in every
empty part. This checks that the block ignores both, because monitor data
taken in any other cycle would change error counts that the reference model
predicts, and the PHY model checks that every payload bit passes unchanged.
The first line of each run's log says which it drives on both, and the
``partial`` log prints the cycle at which its power phase ends. The random
words are drawn while the buses are held as well, so the other random
choices of a run, and the cycles at which its sweeps fall, are the same
either way.

You run the bench with ``signoff run signoff/brt_top.toml --only bench`` (or
``signoff/brt_part.toml``). The plusarg ``+latency_stress=N`` adds N rounds to
``load_change``, each with a random ``MON_LAT`` before and after a write at a
random moment of a sweep, and random ``BURSTS`` and ``TIMEOUT``; the later
sweeps' counts must match. No run of the bench sets it. On the RTL of
commit 8ba26ba, ``load_change`` passed with 16 rounds on seeds 1 to 6 and
with 24 rounds on seeds 7 to 22, 480 writes in all. Coverage and mutants use ``--only coverage`` and
``--only mutants``, each taking 2 to 10 minutes.

Results
-------

The figures come from ``signoff run --only lock,design,bench,mutants,coverage``
(signoff 1.6d) at both levels on the bench and RTL described here, and from
``make check-uis4``. On the bench of commit 25ca22b the 12 top runs
simulate 200,047 cycles in all (197,547 before it). Two runs of it took
19.3 and 23.3 s of simulation time, and two runs of the bench before it
19.2 and 22.8 s. The spread comes from other jobs on the machine. The coverage and mutant figures below come from the
bench of commit 25ca22b on the RTL of commit aa24771, at both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Partition
   * - Bench (12 runs)
     - Pass, ``burst_rate_pct`` 100
     - Pass, ``burst_rate_pct`` 100
   * - Lines
     - 99.6%
     - 100%
   * - Branches
     - 99.5%
     - 100%
   * - Mutants, all (bar 26 of 30)
     - 29 of 30
     - 26 of 30
   * - Mutants, control (bar 14 of 20)
     - 19 of 20
     - 18 of 20
   * - Partition bench at ``CHECK_UIS`` 4 (two cases)
     - 
     - Pass
   * - Planted faults (two)
     - Both caught
     - 

Each case that the bench gained for the RTL repairs failed on the RTL
before them: the records after a PHY-domain reset (``phy_reset``), the
error counts after a ``DRAM.MON_LAT`` write with probing stopped and in
mid-sweep (``load_change``), the joining channels' burst rate and
discarded sweeps (``gate_open``), the commands in the last 4 cycles of a
lease (``refresh``), the violation count (``contract``), and the
``CHECK_UIS`` 4 bench under full grants. The cut from 40 to a value from 8
to 19 in ``load_change`` also fails on the delay-code serialiser before its
repair, whose late probe frames waited for its time count to wrap. The
probe byte spacing check fails in ``load_change`` on the serialiser that
sent late probe frames right after the one before (1 cycle apart after
the cut from 33 to 12). The cuts to 8 from 58 and 59 fail on the
serialiser that kept each queued frame at its cycle under the old latency:
a pseudo-channel 0 read returns while the monitor samples pseudo-channel 1
after the cut from 58, and a pseudo-channel 1 read while it samples
pseudo-channel 0 after the cut from 59.

Planted faults
--------------

The sign-off's faults check plants two faults in a copy of the project, each
a one-line patch in ``tests/faults`` listed as a ``[[fault]]`` of
``signoff/brt_top.toml``, and the bench must fail on each. Both passed every
run before the ``load_change`` and ``phy_reset`` cases that now catch them.
With ``signoff run signoff/brt_top.toml --only faults`` on commit d9b73b2 both
are caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Why no run caught it before
   * - ``dcb_spacing_up``: the serialiser counts its probe byte spacing up
       instead of down, so a late probe frame can follow the byte before it
       after 2 cycles
     - ``load_change``, the cut from 30 to 8 with 20-cycle points, at cycle
       63,666: ``probe frame 88 4 cycles after the probe byte before``
     - Only a frame that a shorter ``MON_LAT`` leaves behind its cycle waits
       for the spacing. Every other cut applies 8 or more cycles after the
       last probe byte, or, with the 8-cycle points of the cut from 59,
       drops its late frames, so no late frame ever waited
   * - ``restore_scan_idle``: the DQ state arbiter never issues the restore
       scan's reads, so no record gives back a step that a reset kept from
       the PHY
     - ``phy_reset``, the first reset into a code frame, at cycle 8,098:
       ``record of channel 0 pc 0 DQ 0 holds code 97 after a PHY-domain
       reset, the PHY holds 96``, and again after the second
     - The first reset fell 1 to 9 cycles into channel 0's frame, which is
       complete from 6 cycles on, and the other two came while the other
       movers' results were still about 170 cycles from the records, so
       those resets left no step unsent

Found by the bench
------------------

A short pulse settled the wrong owed sweep. The sequencer keeps an owed flag
per channel and pseudo-channel, and the "Read-eye retrainer specification"
(Partition ports) says that a short pulse belongs to the channel's latest
sweep and can come before the results of its earlier sweep. When both flags
of a channel were set, ``rtl/brt_seq.sv`` cleared the flag of the
sweep that ended first. A short pulse comes about ``MON_LAT`` + 10
cycles after its own sweep ends, and sweeps last at least 256 cycles, so it
always belongs to the sweep that ended last. The discarded sweep's flag was
then never cleared. This only happens when an earlier sweep's code frame or
results are still outstanding at the short pulse, which takes points short
enough to keep code frames out of the sweep.

.. list-table::
   :header-rows: 1

   * - Run
     - What it prints
   * - ``short``
     - ``channel 3 pc 0: sweep starts before the previous sweep's code frame
       was sent`` (also channel 14), then ``probing stalled after the
       discarded pc 1 sweep: 1 sweeps in 4000 cycles``. Probing stops for good
       while ``CTRL.ENABLE`` is 1.
   * - ``load_change``
     - The stale flags that the channel 14 part leaves behind hold back the
       channel 0 part: ``no sweep waited for the code frames of an earlier
       sweep`` and ``channel 0 sent 0 code frames``

Both runs pass since the RTL freeze commit, which makes the pulse settle
the later sweep.

Not reached
-----------

Coverage at the top leaves two branches, which are not excluded:
``EVENTS.VIOLATIONS`` and ``EVENTS.SHORT`` saturating at 0xFFFF
(``brt_regs.sv`` line 165, ``brt_seq.sv`` line 289). Each takes 65,535
events, far beyond the 40 s budget.

The partition's own replacement of ``DWELL.BURSTS`` 0 and ``DRAM.MON_LAT``
below 8 (``brt_part.sv`` lines 106 and 109) is excluded in both configurations,
because the top already replaces these values before the partition pins.

Mutants that no run catches:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no run catches it
   * - Top 29
     - A constant bit of the restore scan's partition select inverted
     - Equivalent. The select differs only where a RAM issues the second
       partition's beat, and no beat is issued while either RAM is restored
   * - Top 97
     - Channel 0's ``latest_pc`` never updated
     - Channel 0's code frames always go first, so it never has both sweeps
       owed when its short pulse arrives
   * - Partition 2, 7, 8
     - Checker gate enable forced, error-count RAM gate enable forced, edge
       finder gate test enable inverted
     - Only extra clock edges, on registers whose updates are qualified. No
       output changes.
   * - Partition 28
     - Bit 2 of the channel gate's hold count after the last read stuck at
       0
     - It shortens the hold by a few cycles, after every read has returned
   * - Partition 105
     - Lease entry rest counters not reset
     - ``LEASE.OPEN_WAIT`` of at least 14 cycles lets every counter reach its
       end before the first request
   * - Partition 108
     - The request of channel 3's entry 3 does not clear its lease-bound
       stop chain
     - The first request of the entry after a lease that reached its bound
       (as in ``refresh``) clears two cycles after it shows, before any
       acknowledgement, and is made again after the four-slot rest, so the
       lease and the sweeps after it come later. The interface lets the
       injector clear an unacknowledged request at any time, and it sets no
       bound on that delay.

Known weaknesses
----------------

* The bench reads DQ records through the AHB window, which costs about 19
  PHY cycles per record, so only one record in eight is read back in the
  full-load run. The code frames of every channel are compared instead.
* The probe frame's timing is checked through the error counts of one lane
  that carries a forced error in every burst, so an error in the design's
  attribution of reads to points shows only through those counts.
* With points of 8 cycles the leases lapse while a sweep waits for code
  frames, so the sweep after every wait loses its first points in every
  channel and is discarded. The bench accepts this, because the error counts
  show the short points, but it halves the useful sweeps at such dwell
  settings.
* The scenarios with 8-cycle points depend on the order in which results
  reach the top. A change of the result path's timing can make them pass
  without reaching the state they aim at. Each prints what it shaped.
* The message model leaves out timing and the pseudo-channel change, and
  the two pipeline models leave out refresh, PHY reset and contract
  violations (see the lease protocol model document).
* The running ``DRAM.MON_LAT`` cases leave out the points that reads in
  flight can reach, up to the old latency and 8 cycles after the write's
  OKAY, and the PHY model drops a read sent before a shorter latency's
  write that would return with a later one. Inside that window the PHY
  model accepts probe frames that skip points, and stops predicting the
  results of the sweeps that lose them. It checks the reads sent after the
  write and the later sweeps, not what happens to the reads in flight.
* A shorter ``DRAM.MON_LAT`` of 8 to 10 written while a code frame is on
  the bus and the point in force is the first of its sweep, with its probe
  frame already behind its cycle, sends that frame's mask and probe byte up
  to 11 cycles after the write applies in the PHY domain. The OKAY comes at
  least 6 PHY cycles after that (one cycle to the acknowledgement, two
  ``ahb_clk`` flops and the ``HREADYOUT`` register), so a read that leaves
  after it returns 15 or more cycles after the write applies, and only
  reads in flight meet the late frame. This follows from the serialiser's
  and the crossing's rules; no run was shaped to reach it.
* After a PHY-domain reset the restore takes every unsent step out of the
  record, also where firmware wrote the record between the result and the
  reset. A written 0 or 255 can then wrap, and no run writes a record in
  that window.
* The cut from 30 to 8 in ``load_change`` is timed against the crossing.
  The write is posted 14 cycles after point 6's probe byte and applies 3
  cycles after point 7's. The run fails when the gaps show that it missed
  the 7 cycles after that byte, but a write that applies 7 cycles after it
  also passes that test, and there a spacing count that ends one cycle
  early would go unseen. A change of the crossing's latency calls for a new
  delay.
* The resets of ``phy_reset`` that leave steps unsent rely on channel 0's
  results reaching the records about 170 cycles ahead of those of channels
  7, 11 and 15, so that its frame goes out alone first. The run fails when
  the count of frames completed before a reset differs from the plan, and
  a change of the result path's timing calls for new reset points.
* With the lease ahead of a joining channel 14 cycles after its gate opens,
  the bank shadow has watched ``phy_cmd`` for only about 330 cycles before
  that sweep at the default dwell, so it may know fewer closed banks. No run
  measures how often that delays the first request.

The four-state simulation (``make check-xprop``, Icarus, its own bench in
``tests/xcheck_tb.sv``) passes on the RTL: no control output is unknown
through reset, about 460 idle cycles after it and an AHB read and write, in
a start with every flop unknown and a start with the reset pipeline at 0.
It fails on its two bad inputs (``tests/cases/xcheck_*.sv``). Icarus takes
the else arm of ``if (!rst_n)`` while ``rst_n`` is unknown, which is why the
second start exists. The scan-shift simulation (``make check-scan-part``)
passes on the routed partition's final netlist (run part-15, four chains
of 1,272 and 1,273 flops) and fails on its four bad inputs. At the top
(``make check-scan-top``) it passes on all 18 chains with both levels'
final netlists (run top-15). ``signoff run``'s gate-level simulation
passes at both levels on the synthesised and final netlists (three random
starts and all ones; runs part-15 and top-15).

Flat timing (``make check-flat-timing``) links both levels' final
netlists with each copy's extraction from the ``signoff run`` folders,
opens the always-on clock gates as sign-off does, and times both modes at
the slow and fast corners. It fails on a missing file, an unlinked cell,
a driver with a load but no parasitics, a mode without a timed setup or
hold path, and on negative slack. The power ratios
(``make check-power-ratios``) read the six power runs of
``make power-runs`` and fail on a run that is not the load's bench run or
that counts the whole run, on an unparsed table, and on a ratio over its
limit. The combined IR drop (``make check-ir``) reads both levels' IR
tables and fails on a missing or unparsed table and on a drop over 3% at
1.25 times full load. The clock report (``make check-clock-latency``) uses
the flat timing's loader and gives each clock's insertion delay and skew
at the top's own registers, at each partition's and flat, with each
partition's clock pin arrival, in both modes at the slow and fast corners.
It reports and judges nothing against a limit, and fails when a clock
reaches no register at some level or some register gets no clock. In
``shift`` both flat reports disconnect the clock gates' test enables
first, because with ``scan_en`` held at 1 the timer passes no rising clock
through an ICG (its CLK to GCLK rise arc is disabled by the constant on
the conditional fall arc). The through-bus check (``make
check-bus-layers``) finds the 512 chains from each stage-1 flop to its
stage-2 flop through inverters, buffers and repeaters, sums each net's
length along the bus by layer from the detailed routes or, before them,
from the global route's guides, and fails where a net runs more than 10%
of that length off M4 and M6. On run top-15 it fails: 2,689 of 4,130 nets,
M2 holding 43% of the bus's length. ``make check-analysis-selftest`` runs
these on the bad inputs in ``tests/cases/analysis_*`` and counts a case as found
only when its check fails for the stated reason and the real inputs do
not fail for that reason. On runs part-15 and top-15, 10 of the 12 cases
are found. Two cannot be told apart from the real inputs, because the
design itself fails the same way: ``analysis_flat_tight`` (setup) and
``analysis_power_idle_high`` (the idle ratio). ``analysis_flat_unclocked``
first deleted the PHY clock after reading the constraints, which crashed
the timer (signal 11), so the check failed without a reason. It now
defines the fabric clock alone and was found in a run of its own (no
setup or hold path crosses a partition boundary). On runs part-17 and
top-16 the whole selftest finds 12 of its 14 cases, among them the clock
report's ``analysis_latency_stopped`` (a clock stopped at partition 2's
root) and the through-bus check's ``analysis_bus_unrouted`` (a database
without routes or guides). ``analysis_flat_tight`` and
``analysis_power_idle_high`` still cannot be told apart, because the real
inputs fail setup and the idle ratio too.
