Mutant checks of the top and the lane
=====================================

The sign-off mutant check draws 30 mutants over all modules of a level and 20 more in its
control logic, and runs the bench's eleven runs against each one. A mutant counts as caught
when a run fails. The bars are 85% of the first draw and 70% of the second. The lane level
uses the same bench, with the lanes tested through the top.

The lane check passed at 29 of 30 and 20 of 20. The top check passed at 27 of 30 (two
more proved equivalent) and 19 of 20, with three survivors in the first draw and one in the
second. Survivor 27 was new after the occupancy counters were restructured for 889 ps.

Survivor 27
-----------

The mutant holds one term of the comparison tree at 0 in lane 3's count. The test for
``total + 4 + 4 <= 129`` in a two-lane port then always passes. When lane 3 stands at 122 to
124 words and takes a cell of three rows with no read, ``cell_ready`` is wrongly high in the
next cycle.

Every run missed it because lanes 2 and 3 of a two-lane port always hold the same count,
and lane 2's correct test clears the port's bit. Filling the pair to every count near the
FIFO limit changes nothing for that reason. The mutant only shows when lane 3 holds more
words than lane 2. That happens when a lane joins a port with words left from its
previous port, which software must avoid (interface specification, section Swap). The swap
still keeps each lane's counts, and the Cell bus rule tests every lane of the port on its
own count, so ``cell_ready`` is still fully specified in that state.

The ``swap`` run now ends with four fills. Lane 3 first takes one full cell as a
single-lane port. It is then joined with lane 2 into a two-lane port with no calendar
slots, and the pair is filled with cells of one to four rows until the port stops. A core
reset clears both lanes before the next size, so no word is read. The cells are eight
cycles apart, so staging is empty at each take. With cells back to back, the staging test
refused the next cell before the FIFO test was reached, and the mutant still survived. On
the mutated netlist the run stops at the first wrong cycle::

  ERROR core cycle 8806 ring cycle 1956: cell_ready[0] is 1 in cycle 8800, the rule gives 0
  (slot 17 mask 00 level 65536/4096, lane 2 S 3 R 114 credits 16, lane 3 S 3 R 122 credits 16)
  BENCH FAIL swap: 1 errors

Without a mutant, every run of the top's and the lane's bench passes, and the ``swap`` run
reports ``cells of 3 rows stopped with lane 2 at 117 words and lane 3 at 125``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
   * - top, all modules
     - 27 of 30 (90%)
     - 28 of 30 (93%)
   * - top, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lane, all modules
     - 29 of 30 (97%)
     - not run again, same draw
   * - lane, control logic
     - 20 of 20 (100%)
     - not run again, same draw

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Status
     - Test, or why no test at the ports can catch it
   * - top 27
     - ``rtl/edb_top_lane_count.sv:44``, one ``equal`` merge stuck at 0 in lane 3's
       ``total_room``
     - caught
     - ``swap``, the fills of lane 3 beside lane 2 with eight words between them
   * - top 15
     - ``rtl/edb_lane_column.sv:58``, a ``width`` compare inverted in lane 1's ``choose``
     - survives
     - Lane 1 always has index 1 in a port of two or more lanes, and index 0 in a
       single-lane port. With the width masking the index, the altered term never
       selects a word.
   * - top 25
     - ``rtl/lib/edb_sync.sv:16``, ``ecc_ack`` inverted into the ring's first synchronizer
       flop
     - survives
     - The snapshot handshake still runs and the ring side still copies whole counts. Only
       the margin between the core's snapshot and the ring's copy is lost, which a
       simulation without crossing delays cannot show.
   * - top 92
     - ``rtl/edb_top_ecc.sv:37``, bit 15 of the corrected count stuck at 0 in its increment
     - survives
     - The count must pass 32,767 corrected words on one lane. Each injection needs its
       own swap, so that takes over two million cycles, far beyond the bench's 40 s.
   * - lane 11
     - ``rtl/lib/edb_ram_128x64.sv:23``, ``wclk`` inverted at RAM 1
     - survives
     - The RAM writes half a cycle early. An entry is never read in the cycle it is
       written, so nothing changes at the ports.

The lane check was not repeated after this change. Its draw does not depend on the bench,
and the new fills only add failures. The verdicts on survivors 15, 25 and 92 come from
reading the RTL. No proof was run beyond the check's own, which left them undecided.

After the ring node change
--------------------------

The ring node now stays in reset until its first ECC status copy (commit 5ce5efc, found by the
bench's new ``ecc_reset`` test, which runs with ``ring_reset`` in one entry of the design file).
The change alters the top's RTL, so the top's draw changed, and ``make mutants-top`` ran again
on that commit. It passed at 29 of 30 (two more proved equivalent) and 19 of 20.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Status
     - Test, or why no test at the ports can catch it
   * - top 25
     - ``rtl/lib/edb_sync.sv:16``, ``ecc_ack`` inverted into the ring's first synchronizer
       flop
     - caught
     - ``ecc_reset``: the ring side's first copy after a reset now lets the node take frames,
       and with the acknowledge inverted the first answered reads are wrong
   * - top 15
     - ``rtl/edb_lane_column.sv:58``, a ``width`` compare inverted in lane 1's ``choose``
     - survives
     - as above
   * - top 93
     - ``rtl/edb_top_ecc.sv:37``, bit 15 of the corrected count stuck at 0 in its increment
     - survives
     - the former survivor 92, renumbered by the new draw; as above

The lane's whole sign-off after the change (lane-11, ``runs/excerpts/lane11_signoff.txt``) ran
the lane's check again: it passed, with lane survivor 11 as before.

