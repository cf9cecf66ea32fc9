Bank lease models
=================

The bank lease between the memory controller and the injector is checked
with two Murphi models, run by Rumur. ``make -C model`` generates the
verifiers into ``build/model``, compiles them and runs each one with four
threads and a limit of 300 seconds. The run fails if Rumur or the C compiler
is missing, if a model reports an error or a deadlock, or if a model does
not finish.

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

Pipeline model
--------------

``model/injector_pipeline.m`` steps one ``phy_clk`` cycle per rule. The
controller picks the row part, the column part, the lease field and an event
for slot ``t``. The injector forms its row and read candidates from state
through slot ``t-2``, sends C1 (slot ``t-1``) to the DRAM monitor and fills
the granted parts of slot ``t``, checking the candidates against C1. It has
one pseudo-channel, four banks in two bank groups and two entries that lease
banks 0 and 2, one in each group. The timings are scaled as below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Cycles
   * - tRCD, tRP, tCCDL, tRRD
     - 2
   * - tRTP
     - 2 (above the one slot that the candidate does not see)
   * - tRAS
     - 3
   * - tFAW
     - 9 (the least that binds beyond 4 x tRRD)

The monitor checks every command on ``phy_cmd`` against the timing set and
the bank states. The model also checks that a controller part is never
replaced or changed and that the injector commands only acknowledged banks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - Message model
     - 432,666
     - 4,608,658
     - 48 s
     - no error
   * - Pipeline model
     - not finished
     -
     - over 300 s
     - run cut short, see below

The pipeline model as first written found an error within 15,592 states, but
it was a fault of the model (the controller sent PRE and RD to one bank in one
slot). After that fix it did not finish within the limit, so ``make -C model``
fails on it until the state space is cut (fewer controller choices per slot,
tFAW left to a separate run, or one entry).

Decisions
---------

* The controller is told of a PHY-domain reset. It cannot tell from
  ``ctl_lease`` alone whether a lease ended with the injector's PRE.
* The injector requests an entry only while its acknowledgement is low, so a
  stale acknowledgement after a reset is never taken for a new one.
* The injector requests no entry while ``release`` is high, and the
  controller holds ``release`` until its REFab is sent.
* The candidate sees every slot up to ``t-2``. The fill decision sees C1 and
  slot ``t``.

Findings
--------

Acknowledgement of a bank the controller has opened. The controller
precharges bank 1, the injector requests it in entry 1, the controller sends
ACT to bank 1 (the injector withdraws the entry), the controller then
acknowledges entry 1, the entry clears without a PRE, and the controller
takes bank 1 back as closed and sends ACT to an open bank. The controller must
acknowledge an entry only while its own commands have left the bank closed
(``ACK_CLOSED_ONLY``).

Two acknowledgements for one bank. Entry 0 for bank 0 is acknowledged and
withdrawn. Before the controller clears acknowledgement 0, the injector
requests bank 0 again in entry 1, which is acknowledged and then ended by a
contract violation. The controller clears acknowledgement 1 (bank 0 unknown)
and then acknowledgement 0, which marks bank 0 closed, and its next ACT goes to
an open bank. The controller must not acknowledge an entry whose bank another
of its held acknowledgements still names (``ACK_ONE_PER_BANK``). The rule also
covers a PHY-domain reset, after which the injector cannot know which bank a
stale acknowledgement named.
