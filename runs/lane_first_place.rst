Lane: first synthesis and placement, and the staging depth
==========================================================

Runs ``lane-1`` and ``lane-2`` took the full-size lane through synthesis and placement at
889 ps at SS. ``lane-1`` used the first version of the lane RTL and ``lane-2`` the current one
(commit 0eab853, flow of commit 5e5d302). The staging depth was then chosen from synthesis
runs at three depths, made on copies of the shared package outside the source tree.

Staging depth
-------------

The lane's cell count follows ``STAGE_DEPTH`` at about 1,200 cells per entry (each entry is
136 bits behind its own clock gate, with its 8-to-1 word select). The counts below are from
the flow's synthesis (``SYNTH_ARGS = -noabc``), RAMs included, on the current RTL.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - Flops
     - Cells
     - Area (um2, RAMs included)
   * - 8
     - 2,622
     - 16,332
     - 3,113
   * - 12
     - 3,178
     - 20,979
     - 3,818
   * - 16
     - 3,734
     - 25,849
     - 4,483

Depth 12 comes nearest the 21,000-cell estimate (0.1% under) and stays at 12. A single-lane
port then takes a second full cell 4 cycles after the first.

Placement
---------

Both runs met the 46% starting utilization with a core of 100.008 x 83.430 um
(die 101.088 x 87.750 um). Placement lost little to wire load, so no RTL change was needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - ``lane-1``
     - detailed placement
     - -4.0
     - -4.0
     - RAM ``wdata_in`` hold at the fast corner shows -14.8 ps with ideal clocks
   * - ``lane-2``
     - global placement
     - -6.5
     - -14.2
     - ``mac_word[135]``
   * - ``lane-2``
     - detailed placement
     - -6.0
     - -9.0
     - ``mac_word[135]``

The worst path is the lane's own share of the MAC budget (164 ps of the cycle)::

  u_output.ecc_uncorrectable$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   59.07
  _19005_/Y (INVx1_ASAP7_75t_L)                                   98.20
  place4408/Y (BUFx24_ASAP7_75t_L)                               140.63
  mac_word[135] (out)                                             170.04
  output external delay                                         -700.00
  slack (VIOLATED)                                                 -6.04

The scan flop has only an inverted output, so every output register pays an inverter before
its port buffer. With ideal clocks the path counts the full clock-to-output, and the tree
then moved it to -0.5 ps (see the record of the hold budget). Register-to-register paths had
+105 ps of slack and input paths +62 ps.
