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
       obligations of the interface document, refreshes at tREFI, and breaks
       the contract on request
   * - PHY and DRAM model, one per channel
     - Checks every command on ``phy_cmd`` against the DRAM timing set and
       the bank states, every controller part passed one cycle later with
       every bit unchanged, retrainer commands only to acknowledged banks,
       the lowest eligible bank in each request, and returns ``mon_data``
       ``MON_LAT`` cycles after every retrainer read from the pattern row
       and an eye model per DQ (off-centre and partial eyes)
   * - Delay-code bus receiver
     - Checks the frame formats, consecutive bytes, the mask frame before
       every sweep, the probe frame's cycle against the returning reads, and
       applies probe offsets and code steps to the PHY model
   * - AHB-Lite master
     - Word accesses at 400 MHz, OKAY and two-cycle ERROR responses, and the
       two windows
   * - Reference model
     - From the bench's own tally of errors per channel, point and DQ,
       predicts the error-count words, the edges, votes and moves, the DQ
       records and every code frame, and compares them with what the design
       reports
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
     - LOAD 1, with window reads while leaving channels' edge finders run
   * - ``phy_reset``
     - PHY-domain reset alone in mid-traffic and mid-lease, an access in the
       first cycle after it ends, the controller precharging banks whose
       lease ended without a PRE, and acknowledgements held to the allowed
       limit before and after the reset
   * - ``ahb_reset``
     - AHB-domain reset alone in each phase of a PHY-register write, an
       access in the first cycle after it ends, a walk of every writable
       register bit, and the reset bypass in test mode
   * - ``refresh``
     - Refresh at tREFI during probing, release requests and their bound
   * - ``contract``
     - A controller command to an acknowledged leased bank, and an ACT to a
       bank that was just requested (a withdrawal, not a violation)
   * - ``gate_open``
     - Probing starts after the channel gates have closed: the first lease
       request comes no earlier than ``OPEN_WAIT`` after the CTRL write
   * - ``window``
     - Window reads of every channel's error counts with no probing, and in
       the first cycle after each reset
   * - ``load_change``
     - Probing right after reset, then a LOAD change in mid-lease
   * - ``limits``
     - Closed eyes (counts of 255), probe offsets clamped at 0 and 255, and
       moves refused at both ends of the code range
   * - ``short``
     - Channels starved fully and partly: points end by time-out, sweeps are
       discarded and counted, and the other channels keep their rate

The two counterexamples of the lease protocol model (an acknowledgement of a
bank the controller opened itself, and two acknowledgements naming one bank)
are directed cases inside ``contract`` and ``phy_reset``.

Results
-------

The figures below come from ``signoff run`` on the commit named in the
README.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench at the top (12 runs)
     - Pass, ``burst_rate_pct`` 100, about 25 s of simulation
   * - Bench at the partition (through the top's bench)
     - Pass
   * - Mutants at the top
     - 27 of 30 caught (bar 26), 17 of 20 in control logic (bar 14)
   * - Mutants at the partition
     - 27 of 30 caught (bar 26), 18 of 20 in control logic (bar 14)
   * - Lease protocol models (``make model``)
     - Pass: three models, and two runs that must find a counterexample do
   * - Reset structure check
     - Pass, and fails on a synchroniser with one plain stage
       (``tests/cases/reset_sync_one_stage.sv``)
   * - Floorplan and scan check
     - Pass on the placed partition, and fails on each of five damaged
       databases (``tests/cases/floorplan_*.tcl``)

Not run yet: coverage, gate-level simulation of the synthesised and final
netlists, the scan-shift simulation through every chain, and the four-state
simulation of control outputs after reset.

Known weaknesses
----------------

* The bench reads DQ records through the AHB window, which costs about 19
  PHY cycles per record, so only one record in eight is read back in the
  full-load run. The code frames of every channel are compared instead.
* The probe frame's timing is checked through the error counts of one lane
  that carries a forced error in every burst, so an error in the design's
  attribution of reads to points shows only through those counts.
* A change of ``EDGE.PROBE_BASE`` in mid-sweep is not exercised.
* The message model leaves out timing and the pseudo-channel change, and
  the two pipeline models leave out refresh, PHY reset and contract
  violations (see the lease protocol model document).
