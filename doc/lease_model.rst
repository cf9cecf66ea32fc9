Bank lease models
=================

The bank lease between the memory controller and the injector is checked
with three Murphi models, run by Rumur: a message model without timing and
two cycle-level models of the injector pipeline. ``make -C model`` generates
the verifiers into ``build/model``, compiles them and runs each one with four
threads and a limit of 300 seconds. The run fails if Rumur or the C compiler
is missing, if a model reports an error or a deadlock, if a model does not
finish, or if a run with rules turned off does not end in its counterexample.

Message model
-------------

``model/lease_messages.m`` has one controller and one injector, four banks
and the four lease entries of one channel. Every step of either side is one
message or one command, so the model has no timing. Banks and entries are
scalarsets and the symmetry reduction is on.

The controller sends its own ACT, RD and PRE, acknowledges and takes back
entries, requests a release for refresh, precharges its banks and sends
REFab. With ``CONTROLLER_BREAKS`` it may also send a command to an
acknowledged leased bank, and the sticky ``broken`` flag records it. The
injector requests closed banks, reads and activates its acknowledged banks,
and closes them on a release or on a nondeterministic lease bound or sweep
change. A PHY-domain reset may happen in any state. It clears the entries
without a PRE and sets the shadow to all open.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - ACT only to a closed bank, RD only to an open bank, injector PRE only
       to an open bank, REFab only with every bank closed
     - assertion at the DRAM
   * - The injector commands only banks of acknowledged entries, and sends no
       ACT or RD while a release is requested
     - assertion
   * - The controller commands no acknowledged leased bank unless it breaks
       the contract
     - assertion
   * - An acknowledgement drops only after its entry clears and names the
       entry's bank, no two entries name one bank
     - invariant
   * - A refresh completes from every state, every entry can be requested
       again
     - liveness

The controller's command rules depend on no injector state, so no controller
command is delayed at this level.

Pipeline models
---------------

Two models step one ``phy_clk`` cycle per rule, as the injector does. In
cycle ``t`` the command register C1 holds slot ``t-1``, which leaves on
``phy_cmd`` and reaches a DRAM monitor, and the controller presents slot
``t`` with its row part, column part and lease field. The injector fills
the granted parts of slot ``t`` from candidates that it formed in cycle
``t-1`` from its shadow through slot ``t-2``, and its fill checks the
candidates against C1 and against the other part of slot ``t`` only, as the
"Read-eye retrainer specification" (Injector) describes. At most one
retrainer row command goes out in three slots, the first command goes three
slots after the acknowledging slot, a controller ACT withdraws an
unacknowledged request, and the controller keeps the obligations of the
"Retrainer interface" (Bank lease).

``model/injector_rows.m`` covers the row path. It has one lease entry and
two banks of the controller, which sends ACT, PRE and REFab, grants row
parts and counts every granted row part as an ACT. Its ACT and PRE may also
go to the leased bank while the entry is not acknowledged, so requests are
withdrawn and their tRP count restarts. The monitor checks tRP, tRAS, tRRD,
tFAW and tRFC, and the controller keeps its own view of the leased bank
(closed only after its own PRE).

``model/injector_reads.m`` covers the column path. It has the two entries
of a probe pair, one bank in each bank group, and one bank of the controller
in each group that stays open. The controller reads its banks, grants row
and column parts, and counts a granted column part as a read. The injector
activates, reads alternately and precharges the leased banks. The monitor
checks tRCD, tRAS, tRP, tRTP and tCCDL.

Entries and banks are scalarsets with symmetry reduction. Fields that carry
nothing in a cycle (the bank of an empty part, the entry of no candidate) are
undefined. Ties that the RTL breaks by entry number are left to the model,
which covers the RTL's order.

.. list-table:: Scaled timings (cycles)
   :header-rows: 1

   * - Parameter
     - Row model
     - Column model
     - Reason
   * - tRP, tRCD
     - 2
     - 2
     - One slot beyond C1
   * - tRAS
     - 3
     - 3
     - Longer than tRP
   * - tRRD
     - 2
     - 
     - As the design
   * - tFAW
     - 9
     - 
     - Least value that binds beyond four tRRD
   * - tRFC
     - 5
     - 
     - Longer than the acknowledgement to the first ACT
   * - tRTP
     - 
     - 4
     - As the design, so the timer, the candidate and the fill all count
   * - tCCDL
     - 
     - 2
     - As the design

Both models check these properties:

* Every command on ``phy_cmd`` meets the timing set and the bank states (the
  retrainer's PRE only to an open bank).
* A controller part is never replaced or changed, so no controller command
  is delayed.
* The retrainer commands only banks of valid, acknowledged entries that do
  not end in that cycle.
* The controller commands no acknowledged leased bank, and believes a leased
  bank closed only when it is.
* A release is answered from every state (liveness).

What the pipeline models leave out:

* The row model has one entry, so the request order between entries and the
  pair's bank groups are checked only in the column model.
* The column model has no tRRD or tFAW window and no controller row commands.
  Its controller knows whether a leased bank is closed instead of keeping its
  own view.
* The lease bound, PHY-domain reset and contract violation, which end an
  entry without a PRE, are left to the message model.
* The rest of four slots before a request is modelled as "the acknowledgement
  is low in C1 and at the controller".
* PREab, writes and the second pseudo-channel.

Results
-------

``make -C model`` runs every model below with four threads. The last two
runs turn rules off and must end in the counterexample shown, so the models
are seen to catch a bad design.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 432,666
     - 4,608,658
     - 47 s
     - no error
   * - Row model
     - 811,086
     - 6,883,563
     - 69 s
     - no error
   * - Column model
     - 52,262
     - 1,791,112
     - 18 s
     - no error
   * - Message model, ``ACK_CLOSED_ONLY`` and ``ACK_ONE_PER_BANK`` off
     - 416
     - 1,415
     - 0 s
     - ACT to an open bank (expected)
   * - Column model, ``FILL_CHECKS_CONTROLLER_READS`` off
     - 10,920
     - 305,128
     - 1 s
     - tCCDL (expected)

The rule switches have the design's values (all on). Turned off one at a
time they gave the results below.

.. list-table::
   :header-rows: 1

   * - Switch off
     - Result
   * - ``FILL_CHECKS_CONTROLLER_READS`` (column model)
     - tCCDL, after 10,920 states
   * - ``FILL_CHECKS_BANK_TIMING`` (column model)
     - tRTP, after a few states
   * - ``FILL_CHECKS_BANK_TIMING`` (row model)
     - no error, because C1 can name the leased bank only with the
       retrainer's own row command, which the one-in-three rule blocks
   * - ``ACK_WHEN_ACT_LEGAL`` (row model)
     - tRFC, after 56,198 states

A first pipeline model with both paths, four banks, two entries and 720
controller choices per cycle did not finish within 300 seconds. A first row
model with two entries reached 17 million states in 300 seconds without
finishing, so the row model keeps one entry.

Decisions
---------

* The controller is told of a PHY-domain reset. It cannot tell from
  ``ctl_lease`` alone whether a lease ended with the injector's PRE.
* The injector requests an entry only while its acknowledgement is low, so a
  stale acknowledgement after a reset is never taken for a new one.
* The injector requests no entry while ``release`` is high, and the
  controller holds ``release`` until it sees every entry clear.
* The candidate sees every slot up to ``t-2``. The fill decision sees C1 and
  slot ``t``.
* The injector uses the DRAM bank timing it decodes from ``phy_cmd``. Its
  real timers start at the request as if a PRE had gone one slot before,
  which only waits longer.
* The controller changes the lease field and one entry's acknowledgement,
  or raises ``release``, or the injector starts to close one entry, in any
  one cycle.

Findings
--------

Acknowledgement of a bank the controller has opened (message model). The
controller precharges bank 1, the injector requests it in entry 1, the
controller sends ACT to bank 1 (the injector withdraws the entry), the
controller then acknowledges entry 1, the entry clears without a PRE, and the
controller takes bank 1 back as closed and sends ACT to an open bank. The
controller must acknowledge an entry only while its own commands have left
the bank closed (``ACK_CLOSED_ONLY``).

Two acknowledgements for one bank (message model). Entry 0 for bank 0 is
acknowledged and withdrawn. Before the controller clears acknowledgement 0,
the injector requests bank 0 again in entry 1, which is acknowledged and then
ended by a contract violation. The controller clears acknowledgement 1 (bank 0
unknown) and then acknowledgement 0, which marks bank 0 closed, and its next
ACT goes to an open bank. The controller must not acknowledge an entry whose
bank another of its held acknowledgements still names (``ACK_ONE_PER_BANK``).
The rule also covers a PHY-domain reset, after which the injector cannot know
which bank a stale acknowledgement named. Both rules are among the
controller's obligations in the "Retrainer interface" (Bank lease).

tCCDL against controller reads. The controller reads its bank in group 0 in
slot ``t-1`` and grants the column part of slot ``t``, which its own rule
allows because tCCDS is met. A RD candidate to the leased bank of group 0
was formed before slot ``t-1`` was seen. The fill therefore checks tCCDL
against every read in C1, the controller's included, and the column model
finds this counterexample when the check covers only the injector's reads.

tRTP against the retrainer's own read in C1. The injector reads a bank in
slot ``t-1`` and its PRE candidate for slot ``t`` was formed without that
read. The fill blocks a PRE whose bank the column part of C1 names, and the
candidate blocks a PRE whose bank C1 reads when it is formed, so reads in
the three slots before a PRE are seen (tRTP is 4).

tRP and tRFC at the acknowledgement. The injector's timer does not count
tRFC, and a controller PRE or REFab may reach a bank after the request. The
injector restarts its tRP count on every PRE, PREab or REFab to a requested
bank, and the controller acknowledges only where its own ACT to the bank
would be legal in the acknowledging slot. Without that rule the row model
finds a REFab, an acknowledgement one slot later and the injector's ACT three
slots after it, inside tRFC.

tRP after an entry clears. The injector's PRE leaves a bank closed, and the
entry clears in the cycle after. The controller counts tRP for its next ACT
from the cycle in which it sees the entry clear, and treats the bank as open
until its own PRE, so its ACT follows tRP after the injector's PRE and its
own. The row model keeps this view and checks it with an invariant.

Requests on an out-of-date shadow. The shadow decodes ``phy_cmd``, so in
cycle ``t`` it knows slots up to ``t-2``. The injector leaves out the bank of
an ACT in C1 when it chooses a request. A controller ACT in slot ``t`` can
still reach a bank requested in cycle ``t``. The entry is not withdrawn,
because it was not valid when slot ``t`` was presented. The injector then
decodes the ACT into the entry's bank state, and the controller will not
acknowledge the bank until its own PRE closes it again.
