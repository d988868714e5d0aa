Lane: the injection queue and its cost on the take enable
=========================================================

A mutant-hunting test in the bench's ``ecc`` run armed every lane, took the armed cell in the
cycle of a swap load that armed the lanes again, and sent a second cell right behind it. The
lane held one pair of injection positions, so the second take overwrote the first cell's
positions before its row 0 drained. With the new mask set to 0xff the run reported 16 word
mismatches (double errors expected, single corrections seen).

Fix
---

Commit f5a1a53 queued the positions two deep in the input register and took them in the
same order at the encoder. That put the queue's enables on ``lane_take``, which already
drives the eight word gates, and run ``lane-4`` at first placed at -23 ps with the word
gates' enables as the worst endpoints::

  u_input.g_word\[6\].u_gate.u_gate/ENA     -13.1 ps during repair after the tree

Commit 139b26b captures the positions every cycle and loads the queue one cycle after the
take, from the registered take and injection flag, so ``lane_take`` drives only the gates.
The bench passes with the queue, and the ``ecc`` run covers the re-armed case.

.. list-table::
   :header-rows: 1

   * - Stage, run ``lane-4``
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Note
   * - detailed placement
     - -24.4
     - -32.6
     - not timed
     - ``mac_word[135]`` with ideal clocks, output register placed 9 um further from its pin
   * - clock tree
     - +0.56
     - 0
     - +9.95
     - 412 hold buffers
   * - global route
     - -0.48
     - -0.48
     - +10.0
     - no overflow on M2 to M6 (35% of the resources used)

The worst placed path is the same ``mac_word[135]`` output as in ``lane-2``, whose slack
moves by about 20 ps between placements because the error-bit register also feeds the flag
logic. After the tree it meets with the clock's mean arrival as its reference.
