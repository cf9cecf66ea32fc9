Partition clock tree
====================

Run part-4 built the partition's first clock tree on the placement of run
part-3, with a BUFx12 tree on M5-like wires and the constraints read again
after the tree so that the port budgets count from the registers' mean
clock arrival. Repair started from a setup miss of 314 ps on 321 endpoints,
every one of them a register of an injector's command path or a link
endpoint, all behind the always-on clock gates.

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
      0 | ... | -313.802 |   -25970.1 |   -43941.4 |  321 | g_chan[1].u_chan/u_inj/last_second/D
   [WARNING CTS-0179] No paths found for pin g_chan[3].u_chan/u_inj/phy_cmd[43]$_DFF_P_/CLK.
   [INFO CTS-0036]  inserted 42 delay buffers

The tree builder balances the gated branches against each other with delay
buffers, and finds each branch's latency with the timer. OpenSTA passes no
clock edge through an ICG whose enable is tied high, so the builder saw no
latency below the five always-on gates (1,001 CTS-0179 warnings) and left
them unbalanced. The other branches were delayed to a mean of 416 ps, while
the always-on registers sat at 90 to 150 ps. Their input paths, which count
from the mean arrival, lost the difference.

Three findings shaped the fix, each from a session on the placed database:

- An enable left open passes no clock either. An enable driven from any
  live net does.
- A pin that the timer once held constant keeps its arcs disabled after it
  is connected elsewhere in the same session, so the always-on gates are
  found in the database by their TIEHI driver, not by the timer.
- ``delete_generated_clock`` leaves the clock's pin blocked and the clock in
  ``write_sdc``. The stand-in clocks that time the always-on registers up to
  placement are therefore taken out of the tree stage's constraint file by
  the Makefile, before that stage loads it.

The tree stage now drives each always-on gate's enable from a gated
branch's enable while the tree is built and while timing is repaired,
measures every always-on branch against the mean of the gated ones and adds
BUFx12 buffers ahead of a gate that is early, and ties the enables again
before the database is written. A first version (run part-5) tied the gates
before repair and gave each always-on gate a generated clock with the
source latency its registers had with the gate open. OpenSTA takes one
latency for setup and one for hold, not one per corner, and hold repair
then chased misses of 144 ps that were not there. That run was stopped.

.. list-table::
   :header-rows: 1

   * -
     - part-4
     - part-5
     - part-6
   * - CTS-0179 warnings
     - 1,001
     - 0
     - 0
   * - Delay buffers from the tree builder
     - 42
     - 14
     - 14
   * - Always-on branches against the gated mean
     - 270 to 330 ps early
     - within 20 ps (3 buffers added)
     - within 20 ps (3 buffers added)
   * - Setup WNS at the start of repair
     - -313.8 ps, 321 endpoints
     - -125.1 ps, 174 endpoints
     - -40.7 ps, 117 endpoints
   * - After setup repair
     - stopped
     - -2.6 ps, 53 endpoints
     - +10.3 ps (10 ps margin met)
   * - Hold repair
     - stopped
     - 3,336 endpoints, 136 buffers, -143.9 ps left
     - 2,504 endpoints, 274 buffers, -13.3 ps left against a 15 ps margin
   * - Repair time
     - 
     - 1,709 s
     - 175 s
   * - The written database, timed afresh with the gates open
     - 
     - 
     - setup -24.3 ps (TNS -0.73 ns), hold -33.3 ps on scan inputs

The worst hold misses were on scan inputs, where a flop's output feeds the
next flop's scan input directly. Hold repair and the legalisation after it
cost the setup margin that repair had left, so the written database misses
setup by 24.3 ps. The registers of the always-on gates are not timed by the
stages after the tree. Not checked at this stage: slack after routing and
extraction, and skew at the port registers.
