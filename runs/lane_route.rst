Lane: detailed routing and the RAM pins off their tracks
========================================================

Run ``lane-4`` reached global route with no overflow, but detailed routing stopped at 70% of
its first pass with 6,312 violations and 54 errors of this kind, all at the RAMs' pin edges::

  [ERROR DRT-0255] Maze Route cannot find path of net u_fifo.g_ram\[0\].u_ram.macro_read_data\[4\]
    in worker of routeBox ( 43890 23940 ) ( 47880 27930 ).
  Failed to find a path between pin u_fifo.g_ram\[0\].u_ram.u_macro/wmask_in[8] and source aps

Cause
-----

The RAMs stood on the standard-cell row grid at y = 27.270 um. Their M4 pins sit 0.060 um into
the macro and the M4 tracks run at 0.012 + n x 0.048 um, so every pin of the three RAMs lay
6 nm off its track. The route log gave one warning for each of the 630 RAM pins
(``DRT-0419``, no routing track passes through the centre of the term), and the pin access
step found no planar M4 access point on any of them. Each pin could then only be entered by a
via from M5, with M3 below blocked by the RAM, and at a 0.144 um pin pitch those vias piled
onto one M5 track per pin edge beside the two RAMs that face each other. Moving the RAMs onto
the tracks in a copy of the database and repeating pin access alone raised the pins with
planar access from 0 to 630.

Channel congestion and the supply straps were looked at and ruled out. Global route showed no
overflow and no higher guide demand in the channels than elsewhere, and the M5 straps stand
about 3 um from the pin edges.

Fix
---

The RAM placement script now reads the pin layer's track grid and the RAM's pin offset from the
database, and places each RAM on the row nearest its centred position at which every pin lies
on an M4 track, stopping if no row qualifies. The RAMs moved up from y = 27.270 to 28.080 um;
their x positions, orientations, the channels and the strap plan are unchanged.

Run ``lane-5`` (commit of this record) from floorplan to GDS:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-4
     - lane-5
   * - Core outline (um)
     - 100.008 x 83.700
     - 100.008 x 83.700
   * - Setup / hold after the tree (ps)
     - +0.56 / +9.95
     - +0.41 / +10.02
   * - Global route overflow
     - 0
     - 0
   * - Global route setup WNS (ps)
     - -0.48
     - 0.00
   * - Detailed route violations by iteration
     - 6,312 at 70% of the first, stopped
     - 14,040, 3,356, 2,982, 229, 23, 0
   * - Final setup / hold, flow's report with its extraction (ps)
     - not routed
     - +7.76 / +3.19
   * - Wire length (um), vias
     - not routed
     - 214,734, 308,928

Detailed routing took 44.5 minutes at 8 threads. Sign-off's placement, macros, grid and
routing checks passed on the final database (``router_violations`` 0). The worst hold of
+3.19 ps at RAM0's ``wclk`` comes from the flow's report with both corners in one session
and rests on the RAM's typical-only model, so it is an estimate until sign-off times each
corner alone.
