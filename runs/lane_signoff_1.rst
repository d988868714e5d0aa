Lane: first whole sign-off run
==============================

``signoff run signoff/edb_lane.toml`` ran whole on the routed lane of run lane-5 (commit
9ca71b5), in both modes at SS, TT and FF, with parasitics extracted by the sign-off itself.
It ended SIGNOFF FAIL with 23 checks passed and five failed. The failures stand in
``signoff/pending`` with their figures.

Passed
------

lock, placement, grid, size, macros, structure, design, crossings, electrical, parasitics,
corners, equivalence, LVS (traced to the cells' pins, since the kit has no LVS deck), bench,
coverage, routing, mutants, DRC, rtl, power, exceptions, constrained and sdc. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +8.3 ps
   * - clock skew, latency
     - 48.8 ps, 232 ps
   * - port skew
     - 17.8 ps
   * - placed cells, utilization
     - 21,768, 52.6%
   * - core area, die area
     - 8,371 um2, 8,898 um2
   * - router violations
     - 0
   * - power (workload run, TT), of which RAMs
     - 34.3 mW, 23.1 mW

Failed
------

.. list-table::
   :header-rows: 1

   * - Check
     - The tool's line
     - Cause, and what follows
   * - gatesim
     - ``%Error: edb_top_lane_count.sv:137: Assertion failed in edb_tb.dut.u_occupancy.g_lane[0].u_count``
     - The top's RTL assertions on its counters fire from a random start before the reset
       has acted. They need a form that holds only once the state has been legal, such as
       an inductive check of the next state from a legal present state.
   * - ir
     - ``drop/VDD 1.393 % (at most 1), 9.75 mV at clkbuf_leaf_7_core_clk_regs``,
       ``drop/VSS 1.5341 %``
     - The lane's grid ends on M6 and is fed at its own pins. The 1% share needs a denser
       strap plan over the clock buffers in the middle band, or feed points that the top's
       M7 to M9 grid gives.
   * - slack
     - ``hold/shift/SS -0.046012 ns (at least 0), core_rst to reset$_DFF_P_/D; 888 of 6636
       endpoints miss``
     - The shift SDC left the north inputs at ``-min 0`` while the flow repaired hold with the
       functional 60 ps budget. The shift SDC now states the same budget, since the top's
       registers drive those pins in both modes, and a rerun of the slack check on the same
       layout passed 36 of 36 items (``build/signoff-lane-timing2``).
   * - clocks
     - ``slew/func/TT 96.74 ps (at most 60), u_encode.write_entry[46]$_DFF_P_/CLK; 10 of 3212
       pins over``
     - Ten flops on one leaf of the clock tree. The tree needs a slew target below the
       kit's limit at SS so that TT stays under 60 ps.
   * - record
     - ``runs/signoff.csv has no row for edb_lane``
     - Recorded once a whole run passes.
