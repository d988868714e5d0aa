Integration
===========

The MAC's lane buffers and its credit logic must be reset by ``core_rst_n``, the same reset
as the block's core domain. A core reset sets every lane's credit count to 16, which is right
only if the MAC's buffer for that lane is emptied at the same time. If the MAC kept up to 16
words of a lane across the reset, the block would send 16 more, and 32 words would go into
16 entries (Design review, DR5).

Clocks and resets
-----------------

================  ==================================================  ===========================
Pin               Connect to                                          Requirement
================  ==================================================  ===========================
``core_clk``      core clock of the port group, 1.125 GHz, and the     runs during a core reset
                  scan clock in shift mode
``core_rst_n``    core reset, also wired to the MAC's lane buffers    low for at least 4 core
                  and credit logic                                    cycles
``ring_clk``      register ring clock, 250 MHz, asynchronous to the    runs during a ring reset
                  core clock, and the scan clock in shift mode
``ring_rst_n``    ring reset                                          low for at least 4 ring
                                                                      cycles
``test_mode``     0 in functional mode, 1 through shift and capture   static
``scan_en``       1 during shift, 0 otherwise
================  ==================================================  ===========================

Both resets are active low and may change at any time, because each is synchronized inside
the block. You can assert either one alone. What each does is given in Specification,
section Clocks, resets and modes. After a core reset ``cell_ready`` stays low until a swap
loads a lane map, so software must request a swap after every core reset.

MAC
---

The block sends up to one 136-bit word per lane per cycle, and all lanes of a port carry
the words of one row in the same cycle. The port budgets are in Specification, section Budgets. The
MAC must:

* take a word with a byte count of 0 and the error bit at 0 as no data on that lane in that
  cycle (a filler word of this kind can carry non-zero data bits, which must be ignored),
* return one ``mac_credit`` pulse for every word with a byte count above 0 or the error bit
  set, and none for any other word,
* take a word with the error bit set as valid whatever its byte count, and abort the packet
  it belongs to,
* hold 16 words per lane, which is the block's credit count after a core reset,
* reset its lane buffers and credit logic with ``core_rst_n``.

Each pulse returns one credit, so a bit of ``mac_credit`` held high for k cycles returns k
credits.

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
and ``ring_out_data`` driving the next group's ``ring_in_valid`` and ``ring_in_data``. Number the
groups from 0 in chain order, starting at the group that the ring controller drives. A
request for group g leaves the controller with hop count g. Each node passes it on with the
hop count decreased by one, and the node that receives it at 0 executes it and sends the
response on. Responses pass every later node unchanged and return to the controller. Every
node adds one ring cycle, so a frame goes round the chain in 64 ring cycles (256 ns).

A response has the error flag in hop bit 0 (1 for an error). A request gets an error for an
address that is not listed, a write to a read-only register, and a shadow write or a write of
1 to ``SWAP[0]`` while a swap is pending. A read response with an error carries data 0.

A node in ring reset ignores the frames it receives and sends none, so frames that reach it
are lost. The ring controller needs a time-out for its requests.

Scan
----

Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. For k below 32, chain k is
chain ``k mod 4`` of lane ``k div 4``. Chains 32 to 35 are the top's, and chain 35 holds the
ring domain.

During shift, hold ``test_mode`` and ``scan_en`` at 1 and drive the 100 MHz scan clock on both
``core_clk`` and ``ring_clk``. During capture, hold ``test_mode`` at 1 and ``scan_en`` at 0. With
``test_mode`` at 1 the block's resets follow ``core_rst_n`` and ``ring_rst_n`` directly, so
hold both pins high unless the pattern tests a reset. ``scan_en`` also enables every clock
gate, so all flops shift. In functional mode both ``test_mode`` and ``scan_en`` are 0.

Pin orders
----------

The cell bus and the MAC words are ordered as follows. Exact pin positions and layers are in
the LEF of the hand-off views.

=====  ======================================================================================
Edge   Order
=====  ======================================================================================
north  ``cell_data`` in bit order from west to east (bit 0 at the west end), centred on the
       edge. The other cell bus pins, ``core_clk`` and ``core_rst_n`` lie at the centre,
       between ``cell_data[511]`` and ``cell_data[512]``.
south  Lanes in order from west to east. The bits of lane l, ``mac_word[136l+135:136l]``,
       lie directly below lane l in bit order from west to east (bit 136l at the west end),
       and ``mac_credit[l]`` also lies below lane l.
west   Ring and test pins.
=====  ======================================================================================

Power and bumps
---------------

The block takes one supply, VDD at 0.7 V, and ground, VSS. The top carries both on M8 and M9
straps (1.6 um wide, 16.2 um apart) over the lanes, and each lane takes them from M7 onto its
own M6 straps. The sign-off's drop analysis feeds the top from flip-chip bumps on a 40 um
square grid, 22 by 3 over the die, with VDD and VSS alternating as on a checkerboard, so that
the nearest bumps of one rail stand 56.6 um apart. Each bump has a 16 um pad that lands on
the M9 straps of its own net beneath it. The package must provide at least these bumps at
this pitch. The 3% drop allowed on each rail is shared as 1% inside a lane and 2% in the top.

Clocks inside the block
-----------------------

Each lane's registers are clocked 231 ps (SS, the mean of the lane's shortest and longest
clock tree paths) after its ``core_clk`` pin, so the top drives each lane's pin that much ahead
of its own registers. A buffer beside each pin, with delay buffers ahead of it, sets the pin's
arrival, and the read enable and credit capture registers beside each lane are clocked from
that lane's branch. The figures are in the run records of the top's clock tree.

Hand-off views
--------------

``make handoff`` writes the hand-off views of both levels, ``edb_top`` and ``edb_lane``, from
their routed designs into ``build/handoff/<level>/``. They are build outputs and are not kept in
the repository. The lane's views come from its routed database after its timing ECO, and the
parasitics from the sign-off's own extraction (``build/signoff/<level>``), so ``make signoff``
must have run first.

=========  ===============================  ===========================================================
View       File                             Contents
=========  ===============================  ===========================================================
GDS        ``<level>.gds``                  Layout. The top's layout includes the eight lanes.
LEF        ``<level>.lef``                  Abstract with the outline, pins and routing obstructions.
Liberty    ``<level>_slow.lib``,            Timing model of the ports at SS (0.63 V, 100 C), TT and FF,
           ``_typical.lib``, ``_fast.lib``  each written in a session with that corner alone.
netlist    ``<level>.v``                    Gate-level netlist. The top's netlist instantiates
                                            ``edb_lane``.
SPEF       ``<level>.<corner>.spef``        Parasitics at SS, TT and FF from the sign-off's extraction.
SDC        ``<level>.func.sdc``,            Constraints of the functional and shift modes, and the
           ``.shift.sdc``,                  shared uncertainty and derates that both read from
           ``edb_common.sdc``               ``constraints/edb_common.sdc``.
=========  ===============================  ===========================================================
