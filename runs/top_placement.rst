Top: placement against the lane abstract, and the RTL changes it asked for
==========================================================================

The top was placed at 889 ps at SS against the lane's abstract (LEF and Liberty written from
the lane after its clock tree, one corner a session). Five runs decided the RTL and the
constraints. The die is 888.678 x 154.170 um with the eight lanes in one row, 9.99 um channels,
a 60 um north strip and a 6 um south strip.

First runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at global placement (ps)
     - WNS at detailed placement (ps)
     - TNS at detailed placement (ps)
   * - top-1
     - first RTL, the platform's adder map
     - -692
     - -615
     - -35,642
   * - top-2
     - adders mapped through ABC (``ADDER_MAP_FILE`` empty)
     - -303
     - -298
     - -36,034
   * - top-3
     - a renewed lane abstract
     - -335
     - -324
     - -24,690

By area, run top-2 at detailed placement:

.. list-table::
   :header-rows: 1

   * - Area
     - Slack (ps)
   * - cell bus pins to ``cell_ready``
     - -298
   * - occupancy counts
     - -277
   * - shadow registers to ``cell_ready``, bounded at one core period
     - -229
   * - read decision to the read enable register above lane 7
     - -85
   * - credit counts
     - -67
   * - bucket loop
     - -22
   * - broadcast to the lanes
     - +123

The worst path ran from ``cell_bytes[1]`` (400 ps input delay) through the word count decode
and a fanout-15 buffer into ``u_occupancy.cell_ready[2]`` at 1,138 ps against 840 ps. The
first cycle after a swap load took its lane map from the shadow registers, so a ring-domain
path ran through all the fit logic. The arbiter was pulled 170 to 330 um west of the centre,
toward the shadow registers.

RTL changes (commit ff774fc)
----------------------------

- ``cell_ready`` is low in the cycle after a swap load, so the fit logic reads only the active
  copy. The interface, the model and the bench's cycle model follow the new rule.
- The fit tests are precomputed for every cell size and registered with the size and port of
  the cell at the pins, and ``cell_ready`` is selected after those registers. The word count
  is decoded from ``cell_bytes[7:4]`` and the OR of ``cell_bytes[3:0]``.
- The slot-63 compare is made a slot early and registered as the load decision.
- Per-lane readable and credit flags are registers, so the read decision is an AND-OR of
  registered flags, the registered calendar mask and the bucket sign.
- The bucket stays one cycle, with parallel-prefix adders and tree compares, and the shadow
  decode of the bucket constants uses parallel-prefix subtractions.
- The decision and ``cell_ready`` flops are anchored in a 40 um block under the control pins
  during global placement and released before repair.

Run top-4 took these changes to +28 ps on every functional path, but still read -248 ps: the
scan data ports held to the 400 ps functional budget across 880 um (``scan_in[28]`` to lane 7),
and the shadow-to-active paths bounded at 889 ps.

Constraints (commit e6829c4)
----------------------------

Ring-to-core crossings are bounded at one ring period, because shadow writes end a ring cycle
before the request rises and the core loads at least two cycles after it sees the request.
Scan data ports lose their setup check in functional mode, where ``scan_en`` is held at 0 and
no flop takes its SI pin; their hold stays checked, and shift mode times them.

Result, run top-5
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst slack (ps)
   * - global placement
     - 0
     - 0
     - +11.8
   * - detailed placement
     - 0
     - 0
     - +47.7

Synthesis gives 20,669 standard cells (4,457 flops), 22% over the 17,000 estimate; after
placement the top holds 27,402 cells, 4.4% of them SLVT. The worst path is now the bucket loop
(``u_arbiter.g_port[2].u_bucket.level[2]`` to ``level[1]``, 787 ps of 835 ps). Hold with
ideal clocks shows small misses at the ``mac_word`` outputs before the clock tree, which
placement does not repair. The clock tree, routing and extraction are not done at the top.
