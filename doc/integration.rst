Integration
===========

``edb_top`` is one egress port group, delivered as a hard block 888.300 um wide and
169.290 um high. Its north edge takes the cell bus from the egress pipeline, its south edge
carries the eight lanes' words to the MAC and takes the MAC's credits, and its west edge
joins the register ring and the test controller. Inside it, eight copies of the hardened
lane ``edb_lane`` stand in one row along the south edge, lane 0 at the west. The chip holds
64 of these blocks. The port budgets are in Specification, section Budgets, and the behaviour
at the ports in the Interface document.

Clocks
------

Pin positions in this document are those of run top-25-mend2, the current RTL's final database.

==============  =================================  ==============================================
Pin             Where                              Connect to
==============  =================================  ==============================================
``core_clk``    north edge, x = 445.653 um, M3     core clock of the port group, 1.125 GHz, and
                                                   the 100 MHz scan clock in shift mode
``ring_clk``    west edge, y = 124.092 um, M4      register ring clock, 250 MHz, asynchronous to
                                                   ``core_clk``, and the scan clock in shift mode
==============  =================================  ==============================================

Each clock pin is the root of its own tree. The ``core_clk`` tree drives the top's registers
and the clock pin of each lane, which sits at the middle of the lane's north edge (50.508 um
from the lane's west edge, on M5) and is the root of the lane's own tree. A BUFx12f beside
each lane's pin drives it, with delay buffers ahead of it, so that the pin is clocked ahead of
the top's registers by the lane's insertion delay with the 5% late derate, 271.2 ps. Lane 1's
pin has one BUFx4 more between that buffer and the pin, which brings its port registers within
the spread that Specification, section Budgets, allows over both levels. The
insertion delay is 258.3 ps at SS in the lane's slow view of run lane-7, the mean of its
shortest and longest clock paths (190.8 and 325.9 ps). The read enable registers above each
lane and the credit capture registers below it are clocked from that lane's branch. A register
more than 30 um from the lane's clock buffer is reached through a chain of repeaters, one each
30 um, down the channel beside the lane on the side of its pins (for lane 0, the strip at the
core's west edge), so that its clock path is made of cells like the rest of the tree and keeps
its place against the other registers at every corner; over plain wire, a register balanced at
SS would be clocked early at SS and late at FF against the others. The ``ring_clk`` tree is balanced to the core's arrival, because both pins carry the
scan clock in shift mode and paths from the shadow configuration into the core are then timed
within one clock.

In run top-25-mend2 the top's registers are clocked at a mean of 663.6 ps after the
``core_clk`` pin and 617.9 ps after the ``ring_clk`` pin at SS (its sign-off's clock arrivals).
Both clocks must run while their reset is asserted.

Resets
------

================  =================================  ===========================================
Pin               Where                              Requirement
================  =================================  ===========================================
``core_rst_n``    north edge, x = 445.788 um, M5     low for at least 4 ``core_clk`` cycles
``ring_rst_n``    west edge, y = 123.792 um, M6      low for at least 4 ``ring_clk`` cycles
================  =================================  ===========================================

Both resets are active low and may change at any time, because each is synchronized inside
the block in its own clock domain. You can assert either one alone. The full statement of
what each does is in Specification, section Clocks, resets and modes, and the cycle-level
behaviour in Interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Keeps
     - What you must do afterwards
   * - ``core_rst_n``
     - every staging buffer and FIFO, the occupancy counts, the credits (back to 16), the
       bucket levels, the active configuration and the ECC counters
     - the shadow configuration and the whole ring domain
     - reset the MAC's lane buffers and credit logic with the same pin, and request a swap
       unless one was pending, since ``cell_ready`` stays low until a swap loads a lane map
   * - ``ring_rst_n``
     - the ring node, the swap request and the ring side of the handshakes
     - the shadow configuration, the active configuration and all traffic
     - request again any swap that was pending, since it may have been cancelled

No port accepts a transfer while the logic behind it is in reset.

MAC and credits
---------------

The block sends up to one 136-bit word per lane per cycle, and all lanes of a port carry the
words of one row in the same cycle. Lane l's word is ``mac_word[136l+135:136l]``, and its
credit input is ``mac_credit[l]``. The MAC must:

* take a word with a byte count of 0 and the error bit at 0 as no data on that lane in that
  cycle (a filler word of this kind can carry non-zero data bits, which must be ignored),
* return one ``mac_credit`` pulse for every word with a byte count above 0 or the error bit
  set, and none for any other word,
* take a word with the error bit set as valid whatever its byte count, and abort the packet
  it belongs to,
* hold 16 words per lane, which is the block's credit count after a core reset,
* reset its lane buffers and credit logic with ``core_rst_n``.

Each pulse returns one credit, so a bit of ``mac_credit`` held high for k cycles returns k
credits. The reset rule matters because a core reset sets every lane's credit count to 16,
which is right only if the MAC's buffer for that lane is emptied at the same time. If the MAC
kept up to 16 words of a lane across the reset, the block would send 16 more, and 32 words
would go into 16 entries (Design review, DR5).

The MAC encodes a word in the cycle it receives it, so the block gives ``mac_word`` an output
delay of 580 ps and ``mac_credit`` an input delay of 580 ps. The MAC's own paths to and from
these pins must fit in those 580 ps.

Configuration and swaps
-----------------------

The shadow registers are undefined after power-up, so you must write every one of them
(``CAL``, ``PACE``, ``MAP`` and ``INJECT``) before the first swap. To change the
configuration:

#. Write the shadow registers that change. A write while a swap is pending gets an error
   response and changes nothing.
#. Write 1 to ``SWAP[0]``.
#. Poll ``SWAP`` until both bits read 0. The core loads the shadow at the next end of slot 63
   and the new configuration applies from the following slot 0.

Ports that keep their lanes go on sending through a swap and lose no byte. Before a swap that
moves a lane from one port to another, stop sending cells to the ports involved, wait until
the ``EMPTY`` bits of all their lanes are set, and only then request the swap.

As an example, a single-lane 100G port has a rate of 0.736 words a cycle, which is
0.736 x 4096 = 3015 (``0x0BC7``) in the 4.12 format. With a burst limit of 8 words its
``PACE`` value is ``0x00080BC7``.

Error injection arms only through a swap. Write the lane mask and the two bit positions to
``INJECT`` and request a swap. The next cell that each chosen lane takes then carries the
flips in its first entry. Every swap loads the mask from the shadow, so write 0 to
``INJECT[7:0]`` before the next swap unless you want to inject again.

A swap that is pending at a core reset completes on its own at the next slot 63. A ring
reset clears the request, and you cannot tell from ``SWAP`` whether a swap pending at that
moment was loaded. Request the swap again after a ring reset. The shadow is unchanged, so a
second load changes nothing except to re-arm a non-zero ``INJECT`` mask.

Register ring
-------------

The register ring runs through the 64 port groups in a chain, each group's ``ring_out_valid``
and ``ring_out_data`` driving the next group's ``ring_in_valid`` and ``ring_in_data``. Number
the groups from 0 in chain order, starting at the group that the ring controller drives. A
request for group g leaves the controller with hop count g. Each node passes it on with the
hop count decreased by one, and the node that receives it at 0 executes it and sends the
response on. Responses pass every later node unchanged and return to the controller. Every
node adds one ring cycle, so a frame goes round the chain in 64 ring cycles (256 ns).

The ring ports are timed to ``ring_clk`` with 2.0 ns in and out, half the ring period. The
two halves meet with no time left for the wire between groups, so that wire and any skew of
the ring clock between the groups are paid from the slack at both ends. In run top-25-mend2
that is 1,544.7 ps at ``ring_out`` and 597.3 ps at ``ring_in``, at SS.

A node loses the frames that reach it in ring reset and until it takes frames again, six or
seven ring cycles after its pin rises. It needs ``core_clk`` running to leave its reset. The
rule by which the ring controller recovers from that loss is given in Interface, section
Register ring.

Scan and test pins
------------------

Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. For k below 32, chain k is
chain ``k mod 4`` of lane ``k div 4``. Chains 32 to 35 are the top's, and chain 35 holds the
ring domain. Lengths and polarity are those that the scan shift simulation measured on run
top-25-mend2's routed netlist with the lane's netlist of run lane-11 in each lane (``make
scan-sim``):

============  =========  ===========  =================================
Chains        Clock      Flops each   Value at ``scan_out``
============  =========  ===========  =================================
0 to 31       core       803          inverted from ``scan_in``
32 to 34      core       1,106        as shifted in
35            ring       1,136        as shifted in
============  =========  ===========  =================================

During shift, hold ``test_mode`` and ``scan_en`` at 1 and drive the 100 MHz scan clock on both
``core_clk`` and ``ring_clk``. During capture, hold ``test_mode`` at 1 and ``scan_en`` at 0. With
``test_mode`` at 1 the block's resets follow ``core_rst_n`` and ``ring_rst_n`` directly, so
hold both pins high unless the pattern tests a reset. ``scan_en`` also enables every clock
gate, so all flops shift. In functional mode both ``test_mode`` and ``scan_en`` are 0. Every
port has 5.0 ns in and out in shift mode.

Power and bumps
---------------

The block takes one supply, VDD at 0.7 V (0.63 V at SS), and ground, VSS. Both are pins on
M9. The top carries them on M9 straps 4.0 um wide, each net every 10 um, over M8 straps
2.0 um wide, each net every 6 um, and M7 straps that are twice as dense over the lanes. Each
lane takes its supply from M7 onto its own M6 straps (0.288 um wide, 5.4 um apart).

The sign-off's drop analysis feeds the top from flip-chip bumps on a 40 um square grid, 22
by 3 over the die, with VDD and VSS alternating as on a checkerboard, so that the nearest bumps
of one rail stand 56.6 um apart. Each bump has a 16 um pad that lands on the M9 straps of its
own net beneath it, 264 feed points in all (``signoff/edb_top.bumps.toml``, written by ``make
top-bumps``). The package must provide at least these bumps at this pitch.

The drops of the two levels add, so the specification's 3% static drop per rail is shared as
1% inside a lane and 2% in the top. Every drop figure counts 1.5 mW per RAM, an estimate.

===============================  ==========  =========================================
Drop                             Share       Reached (estimate)
===============================  ==========  =========================================
inside a lane                    1%          VDD 0.54%, VSS 0.52% (run lane-7)
top alone                        2%          1.23% worst rail (run top-25-mend2)
at each lane's pins, combined    3%          1.75% worst (run top-25-mend2 with
                                             lane-11, ``make targets``)
===============================  ==========  =========================================

Pin orders
----------

The tables in ``doc/pins/`` give every pin of the wide edges with its layer and x position,
west to east. ``make pin-order`` writes them from the final databases of both levels with
``scripts/pin_order.tcl``, and each table names the database and run it was read from. The
figures below are from runs top-25-mend2 and lane-11.

================================  ============================================================
Table                             Edge
================================  ============================================================
``doc/pins/edb_top_north.csv``    north edge of ``edb_top``, cell bus and ``cell_ready``
``doc/pins/edb_top_south.csv``    south edge of ``edb_top``, ``mac_word`` and ``mac_credit``
                                  with the lane of each pin
``doc/pins/edb_lane_north.csv``   north edge of ``edb_lane``
``doc/pins/edb_lane_south.csv``   south edge of ``edb_lane``
================================  ============================================================

**Top, north edge.** The 1,048 pins lie between x = 368.757 and 519.516 um, centred on the
die's centre line at 444.150 um. They alternate between M3 and M5, starting with M3 at the
west end, one every 0.144 um on average. Each pin is moved to the nearest track of its own
layer, so neighbours stand 0.135 to 0.153 um apart. From west to east come ``cell_data[0]`` to
``cell_data[511]`` in bit order, then the other 24 pins in name order (``cell_bytes[7:0]``,
``cell_end``, ``cell_port[2:0]``, ``cell_ready[7:0]``, ``cell_start``, ``cell_valid``,
``core_clk``, ``core_rst_n``, each bus from bit 0), then ``cell_data[512]`` to
``cell_data[1023]``.

**Top, south edge.** The lanes stand at x = 5.184 + 111.024l um (101.088 um wide, with 9.936 um
channels), and each lane's group of 137 pins lies below it. The group of lane l starts with
``mac_credit[l]`` on M3 at x = 6.201 + 111.024l um, followed 0.36 um further east by
``mac_word[136l]``. The words follow in bit order up to ``mac_word[136l+135]`` at
x = 104.892 + 111.024l um. Each ``mac_word`` pin lies exactly below the lane's own pin of the
same bit and on the same layer, M3 for even bits and M5 for odd bits, about 0.73 um apart.

**Top, west edge.** From north to south: ``ring_in_valid``, ``ring_in_data[0]`` to ``[47]``,
``ring_out_valid``, ``ring_out_data[0]`` to ``[47]``, ``ring_clk``, ``ring_rst_n``,
``test_mode``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 35. They
alternate between M4 and M6 about 0.29 um apart, from y = 152.3 um down to 102.5 um.

**Lane, north edge.** The 1,072 pins lie between x = 1.053 and 100.044 um of the lane,
alternating between M3 and M5 from M3 at the west end, 0.092 um apart on average. The west
end holds the 47 control, status and scan pins in name order, from ``bus_bytes[0]`` to
``scan_out[3]`` at 5.301 um. ``bus_data[0]`` follows at 5.388 um and the bus runs in bit order to
``bus_data[1023]``, with ``core_clk`` on M5 at 50.508 um, between ``bus_data[487]`` and
``bus_data[488]``. Every lane has its pins at the same offsets, so the top's broadcast trunk
drops each bit at the same place in every lane.

**Lane, south edge.** ``mac_word[0]`` to ``mac_word[135]`` in bit order from x = 1.377 to
99.708 um, M3 for even bits and M5 for odd bits, 0.687 to 0.765 um apart.

The top's ``mac_word`` pins copy the lane's south pins, and its broadcast trunk is built to the
lane's north pins, so any change of the lane's pins moves the top's. Write all four tables
again after either level is rebuilt.

Hand-off views
--------------

``make handoff`` writes the hand-off views of both levels into ``build/handoff/edb_lane/`` and
``build/handoff/edb_top/``. They are build outputs and are not kept in the repository. The
target needs both levels routed, and the SPEF comes from each level's last whole sign-off run
(``build/signoff/<level>``), so ``make signoff`` must have run first on the same databases.
``make handoff`` ran on the final databases, run top-25-mend2 with lane-11, after top-25-mend2's
whole sign-off run (2 minutes 3 seconds, twelve views a level; runs/top_mend25.rst).
It has not run from a fresh checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Made from
   * - GDS
     - ``<level>.gds``
     - none
     - The routed database. The lane's comes from its ECO, and the top's has the eight lanes
       merged in.
   * - LEF
     - ``<level>.lef``
     - none
     - The routed database, in the session that writes the slow Liberty. It holds the outline,
       pins and routing obstructions.
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - The routed database with the flow's extraction and the functional SDC, its
       ``set_driving_cell`` commands left out, one corner per session. The top's views read
       the lane's views of the same corner.
   * - Netlist
     - ``<level>.v``
     - none
     - The final netlist. The top's instantiates ``edb_lane`` eight times.
   * - SPEF
     - ``<level>.SS.spef``, ``<level>.TT.spef``, ``<level>.FF.spef``
     - SS, TT, FF
     - The sign-off's extraction. The kit has one set of RC rules, so the three files hold
       the same parasitics.
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``edb_common.sdc``
     - every corner
     - ``constraints/`` of the commit you build.

The lane's views, its SPEF included, come from the lane's final routed database and its
whole sign-off run, run lane-11's, which passed it. The top's come from its final routed
database and its whole sign-off run, run top-25-mend2's, which passed it.

Read the SDC files from the root of a checkout. Each sources ``constraints/edb_common.sdc`` by
that path, and the port budgets call the sign-off's ``at_mean_arrival`` procedure, so that
they count from the mean clock arrival at the registers as the sign-off does.

The RAM, ``fakeregfile_128x64``, has a typical timing view only, which every corner reads
with twice the common derate. These figures therefore rest on it and are estimates:

* the timing of every path into or out of a RAM, in the lane's sign-off and in flat timing
  (the read stages at t+3 and t+4, and the RAM write),
* the power of each lane (34.72 mW at TT in the workload, run lane-11) and of the top with its
  lanes (322.6 mW, run top-25-mend2),
* every static drop figure above, which counts 1.5 mW per RAM.

No lane port reaches a RAM without a register between, so the port arcs of the lane's
Liberty views do not pass through the RAM's model.

Known limits
------------

* Flat timing over both levels misses hold at SS by 12.1 ps in functional and 11.2 ps in shift
  mode on five cell bus inputs into the top's occupancy counters, which the top's own sign-off
  times with 1.4 ps and more; flat timing counts their input budgets from the mean clock arrival
  over both levels' registers (``runs/excerpts/top25mend2_flat_timing.txt``, Specification,
  section Budgets). Setup at SS and all of FF pass flat, and both levels sign off.
* A single-lane port accepts a second full cell only ``16 - STAGE_DEPTH`` cycles after the
  first, 4 cycles at the built depth of 12. ``cell_ready`` enforces the spacing, so a source
  that follows ``cell_ready`` loses no cell.
* A node in ring reset, and for six or seven ring cycles after its pin rises, loses the
  frames that reach it (see Register ring).
* The ECC counters stop at 65535 and are cleared only by a core reset.
* The shadow registers are undefined after power-up until written.
* The three SPEF files of a level are the same extraction, so corner-specific wire
  parasitics are not modelled.
