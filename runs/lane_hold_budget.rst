Lane: hold budget of the north inputs
=====================================

Run ``lane-2`` built the lane's clock tree with every input at ``-min 0``, as a port with no
hold budget. Hold repair then had to delay all 1,043 north inputs against the tree's
insertion delay, and the padding cost setup on the same inputs.

What the tool reported
----------------------

The flow prints the hold misses by kind before repair::

  Hold before repair:  1043 endpoints from a port  worst -38.1 ps
  Hold before repair:   178 endpoints RAM input    worst -50.8 ps
  Hold before repair:    10 endpoints scan shift   worst -40.4 ps

About 1,535 hold cells went in, and the first attempt stopped at ``RSZ-0060`` (maximum
buffer count) until the hold cells were freed for this stage alone and buffers were capped at
15%. Setup after the tree then read -12.3 ps (TNS -89 ps), on paths such as ``bus_data[89]``
through two HB4 cells (184 ps at SS) into ``u_input.g_word[0].data[89]``.

Cause and fix
-------------

Every north input is launched by a register in the top, whose clock-to-output and wire across
the north strip keep the pin stable for well over 60 ps after the clock at the fast corner.
The lane's budget now states that: inputs other than scan carry ``-min 60`` in the lane's
functional SDC, and the lane's sign-off configuration gives the input window as 0.06 to
0.6 ns. The top must hold its outputs to the lanes for those 60 ps, and the flat timing run
of both levels checks it.

Run ``lane-3`` (commit 5e5d302) repeated the tree with that budget.

.. list-table::
   :header-rows: 1

   * - Run
     - Input ``-min``
     - Hold endpoints before repair
     - Hold buffers
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``lane-2``
     - 0
     - 1,231
     - about 1,535
     - -12.3
     - -89
     - +2.6
   * - ``lane-3``
     - 60 ps
     - 190 (178 RAM inputs, 10 shift, 2 ports)
     - 365
     - -0.46
     - -0.46
     - +8.85

The figures after the tree are the flow's own, from its post-tree report with propagated
clocks and estimated wires at SS (setup) and FF (hold). They are not yet extracted.

Still open
----------

The 178 RAM inputs need about 50 ps of hold each, because the RAM's Liberty gives every input
a 50 ps hold time. Flat timing across both levels has not been run, so the top's side
of the 60 ps budget is not yet checked.
