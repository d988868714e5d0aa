Specification
=============

The egress data buffer and pacer (``edb_top``) buffers the egress traffic of one eight-lane
port group of the switch and paces it out to the MAC. The egress pipeline delivers up to one
128-byte cell a cycle on a 1024-bit valid/ready bus. The block cuts each cell into 16-byte
words, stripes them across the lanes of the cell's port, stores them in a FIFO per lane under
SEC-DED protection, and reads them out under a 64-slot calendar and a token bucket per port.
All lanes of a port leave in the same cycle. The block runs at 1.125 GHz in ASAP7 and is
built as a top level that holds eight placements of one hardened lane partition
(``edb_lane``). The chip holds 64 of these groups.

The eight 100G lanes form up to eight ports, from one 800G port to eight 50G ports. A port
owns 1, 2, 4 or 8 lanes, aligned to a multiple of its width, and its bucket rate sets its
speed. The write side and the read side both peak at eight words a cycle. A lane can send a
word in every cycle, which is more than its line rate needs, so the pacing and not the
datapath limits a port (see Sizes and margins).

What you see at the ports and registers, cycle by cycle, is specified in the Interface
document. Where this specification describes the same behaviour, the Interface document is
the contract.

Calendar and pacing
-------------------

The calendar has 64 slots and steps one slot a cycle. Each slot holds a mask of the ports
that may be read in it. Ports own disjoint lanes, so several ports can be read in one cycle,
and a port can be named in consecutive slots. A port named in the current slot is read when
its bucket level is not negative, every one of its lanes holds a readable word, and every one
of its lanes holds a MAC credit. A read takes one word from every lane of the port.

The bucket of a port of n lanes is charged n words for a read, refilled by the port's rate,
and limited to its burst, all in the cycle of the decision. A port's slot can recur in the
next cycle, so this loop has no pipeline register. It is the longest path in the top
(about 710 ps, an estimate made before synthesis). A burst limit below one row (n words) is
raised to one row, because a smaller limit clips the refill and cuts the port's rate.

Each lane has a credit count for its buffer in the MAC, 16 after a core reset. A read takes
one credit. The MAC returns one credit for each word that carries data or the error bit. A
filler word carries neither, so the lane reports each filler word it reads on ``rd_filler``
and the top returns that credit itself.

The lanes return no occupancy status. The top keeps an exact copy of each lane's
staging and FIFO counts from the cells it accepts and the reads it makes, and derives both
``cell_ready`` and the read decision from them. A cell is counted in the cycle it is accepted
at the pins. The fit tests are computed ahead from the counts for every cell size, and they are
registered together with the size and port of the cell now at the pins. ``cell_ready`` is
then a short selection among those registers, so it depends on no input in its own cycle and
the pins only drive registers. A cell that comes early therefore waits at the
pins and is never lost.

The calendar masks, lane map, rates, bursts and injection mask are written over the register
ring into a shadow copy in the ring clock domain. When software requests a swap, the core
loads the active copy from the shadow at the end of slot 63. Shadow writes are refused while
a swap is pending, so the shadow is stable whenever the core can load it. A swap keeps the
FIFO contents, the counts and the bucket levels, so ports that keep their lanes lose and
reorder no byte.

Pipelines
---------

The write side is counted from cycle c, the cycle in which a cell is accepted at the pins.

=====  =====  ======================  ====================================================
Stage  Cycle  Place                   Work
=====  =====  ======================  ====================================================
W0     c      top, under north pins   Landing register captures the cell. Each lane's take,
                                      width, index and injection enable are computed from
                                      ``cell_port`` and the lane map and registered beside it.
W1     c+1    top to lane             Broadcast of data and lane controls together. The
                                      lane input register captures both.
W2     c+2    lane, north edge        Crossbar column picks the lane's words. Rows are
                                      written into staging.
W3     c+3    lane                    Oldest staging entry drained, Hsiao encode, injected
                                      bit flips, into the RAM write register.
W4     c+4    lane, middle band       RAM write. The word can be read from c+5.
=====  =====  ======================  ====================================================

The read side is counted from cycle t, the cycle in which the calendar slot is used.

=====  =========================  =========================================================
Cycle  Place                      Work
=====  =========================  =========================================================
t      top, centre                Slot mask, bucket, credit and occupancy tests, decision
                                  per port.
t+1    top, above each lane       Per-lane read enable register drives ``rd_en``.
t+2    lane, north edge           Lane read enable register. Read address computed.
t+3    lane, middle band          Read address and enable at the RAMs.
t+4    lane, middle band          RAM read data into the read data register.
t+5    lane, south edge           Syndrome and correction into the output register.
t+6    lane to pins               Output register drives ``mac_word`` and the three flags.
=====  =========================  =========================================================

The top's staging count runs two cycles ahead of the lane's staging. A word's drain is
counted in the top in cycle c+1, so the earliest decision that can read it is in c+2, and
its read address reaches the RAMs in c+5, one cycle after its RAM write. For the same reason
a FIFO write and read of one lane in one cycle never meet on one entry.

Lane partition
--------------

Each lane holds its column of the crossbar, the staging buffer, the FIFO and its read
pipeline. The staging buffer holds ``STAGE_DEPTH`` words (12 planned, 8 to 16 accepted) and
drains one word a cycle. The FIFO has 128 entries of 144 bits in three
``fakeregfile_128x64`` two-port RAMs, using 48 bits of each. An entry holds the data, byte
count, start and end marks, and 9 check bits of a Hsiao SEC-DED code. Single errors are
corrected and double errors are flagged on the MAC word, and each kind is reported to the
top for counting. The top can invert one or two chosen bits of the next entry written on
chosen lanes, so that you can test the decoder from the ports.

The partition has one clock port and no configuration. The top sends it, every cycle, the
broadcast cell, its lane controls (take, port width, index in the port) and its read enable.
Every data and control input goes into a register at the lane's north edge, and ``mac_word``
and the flags come from the output register at its south edge. One lane netlist, one set of
budgets and one SDC hold in all eight placements.

Top
---

The top holds the landing register and lane lookup, the broadcast, the occupancy counters
and ``cell_ready``, the calendar, buckets and credits, the register ring node with the shadow
configuration, the ECC counters, the MAC credit capture, the reset synchronizers, and the
eight lane instances ``u_lane0`` to ``u_lane7``.

The ring node executes a request whose hop count is 0 and turns it into the matching
response. It decrements the hop count of any other request and passes responses unchanged.
Every frame leaves one ring cycle after it arrives.

The core and ring domains meet at four crossings:

* the swap request and its acknowledge, a four-phase handshake with a two-flop synchronizer
  each way,
* the shadow configuration, held stable while the request is high and captured by the core
  on the synchronized request,
* the lane-empty flags, one two-flop synchronizer each,
* the ECC counter snapshot, under its own four-phase handshake.

A four-phase handshake recovers from a reset of either side alone.

Clocks, resets and modes
------------------------

============  =============================  =========  =========  =====
Clock         Port                           Period     Frequency  Mode
============  =============================  =========  =========  =====
``core_clk``  ``core_clk``                   0.889 ns   1.125 GHz  func
``ring_clk``  ``ring_clk``                   4.0 ns     250 MHz    func
``scan_clk``  ``core_clk`` and ``ring_clk``  10.0 ns    100 MHz    shift
============  =============================  =========  =========  =====

The two functional clocks are asynchronous to each other. In shift mode the chip's clock
controller drives the scan clock on both clock ports, so the block has no clock multiplexer.
Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. Timing must close at SS
(0.63 V, 100 C) with 5% OCV, and hold must also close at FF.

``core_rst_n`` and ``ring_rst_n`` are active low. Each passes through a two-flop synchronizer
of plain flops in its own clock domain, which synchronizes both edges. Every other register
that is reset uses a synchronous reset (no ASAP7 scan flop has an asynchronous one), so every
register resets on a clock edge with its reset settled. Both the assertion and the release
reach the logic two to three cycles after the pin changes. The clock must run during reset,
and each pin must stay low for at least four cycles of its clock.

A core reset alone empties every staging buffer and FIFO, sets the counts, credits and
bucket levels to their start values, clears the active configuration and the ECC counters,
and holds ``cell_ready`` low. The shadow configuration survives, and ``cell_ready`` stays low
until the next swap loads a lane map. A swap that was pending completes at the next slot 63.

A ring reset alone clears the ring node, the swap request and the ring side of the
handshakes. It keeps the shadow configuration and leaves the active configuration and the
traffic untouched. The ring node stays in reset after the synchronized ring reset ends, until
the ring side has copied its first ECC snapshot, so that every ECC read that it answers returns
a snapshot taken since the reset (Interface, section Resets). A swap that the core has not yet loaded is cancelled, because the core
loads only while the synchronized request is still high at the end of slot 63.

No port accepts a transfer while the logic behind it is in reset. ``cell_ready`` is low, a
``mac_credit`` pulse changes no count, and the ring node ignores ``ring_in_valid`` and holds
``ring_out_valid`` low. Between the fall of a pin and the synchronized reset there is a
window of two to three cycles in which the logic still runs. What happens to a cell or frame
taken in that window is given in Interface, sections Resets and Simultaneous requests.

``test_mode`` is held at 1 through scan shift and capture. It makes each synchronized reset
follow its pin directly, so that the tester controls the resets.

Scan and clock gating
---------------------

Every flop is a scan flop except those of the reset synchronizers. There are 36 chains.
Each lane has four (chain ``4l + c`` is chain c of lane l), and the top has chains 32 to 35,
of which chain 35 holds the ring domain. Shift runs at 100 MHz.

Clock gates (the ASAP7 integrated clock gate behind the ``edb_clock_gate`` wrapper) sit on
the landing register, the lane input register, each staging entry and the configuration
registers. ``scan_en`` drives their test enable, so that every gated flop shifts.

Floorplan
---------

The eight lanes stand in one row along the south edge, lane 0 at the west, with 10 um
channels between them (the limit is 12 um). The top logic fills a strip along the north edge
over the full width. A thin strip along the south edge holds the MAC port buffers and the
credit capture flops, and each lane's ``mac_word`` and ``mac_credit`` pins lie directly below
the lane.

The cell bus pins are centred on the north edge in bit order, with the landing register right
under them, so that the broadcast runs at most half the die width each way. The landing
register is placed by script in 18 rows under the pins, three rows below the north edge, each
flop under the pin that feeds it. The arbiter's and ``cell_ready``'s registers are placed under
it, at half the row area, around the cell bus controls. A band of 2.16 um above every lane's north edge holds no
cells, so that the lanes' pin drops and their vias have it to themselves. Every broadcast bit
(1,050 in all) has a repeater above each lane, directly over that lane's pin, and the eight
repeaters of a bit stand in one row, so that the bit runs straight east and west from lane to
lane and drops straight south into each lane. Each landing flop drives a root repeater
straight below it in its bit's row, and the root drives two chains, one toward lane 0 and one
toward lane 7, one lane pitch (111 um) a stage. The bits
take the rows between the band and the landing register in the lanes' pin order, so each lane's
repeaters form a diagonal across the strip. The trunk is planned on M4 and M6, with M2 and M3
left to the cells' own wiring (see Sizes and margins). The global router does not keep to that
plan: in run top-20 it put 437 mm of the trunk on M2, 275 mm on M4 and 110 mm on M6. Its
``set_routing_layers`` sets one range for signal nets and one for clock nets, and none for
chosen nets. The
arbiter (calendar, buckets, credits and occupancy counters) sits at the
centre of the strip. The per-lane read enable registers sit above their lanes, so that every
lane is the same number of register stages from the arbiter. The ring and scan pins are at
the west end. The shadow configuration sits in the middle of the north strip, beside the
active configuration that it loads, from x = 327 to 445 um against a die centre of 444 um
(run top-11). No script places it. Each of its 808 configuration bits drives the active copy,
which the decision logic at the centre reads, while the ring node writes it through 28 data
bits and 81 write enables and reads it back through a multiplexer, so the global placer draws
it to the centre. The ring node's cells spread from the west pins toward it, from x = 1.5 to
389 um. The top's clock tree is balanced to the eight lanes' clock pins, because the port
registers of all lanes must meet the skew bound at the ports.

Inside a lane the data flows from north to south. The input register lies along the north
edge, the crossbar and staging below it, the RAMs in the middle band, and the decoder and
output register along the south edge. Each RAM has all its pins on its west edge (M4), so
the three RAMs stand upright with their pin edges facing a vertical channel that holds the
RAM write and read registers. The north pins alternate between M3 and M5 in a band along the
north edge that the supply straps stop short of.

A lane routes on M1 to M6 and carries its supply straps up to M6. The top routes signals up
to M7 and carries its supply on M8 and M9 over the lanes.

Budgets
-------

Port budgets count from the mean clock arrival at the port registers, as the sign-off times
them, so clock insertion delay is not part of them. The clock arrivals of the port registers
must then lie within 5% of the period of their mean (44.45 ps). They lie within 39.6 ps in the
lane (run lane-7) and in the top within the limit at SS, TT and FF (run top-25-mend2, the
sign-off's clocks check). Over both levels they lie within 40.1 ps (run top-25-mend2 with
lane-11, ``make target-clock``). In shift mode every port of both levels has
5.0 ns in and out, half the shift period.

The figures below are the worst slack, in ps, of the paths that start or end at each port,
from the sign-off's timing reports. Setup is given at SS. Hold is given at the worse of SS and
FF, with the corner named where it is FF. The lane's figures are from run lane-7, which signed
off. The top's, at its ports and at the lane pins, are from the whole sign-off of run
top-25-mend2, the current RTL's final database, which signed off, read by ``make port-slack``
(excerpt in ``runs/excerpts/top25mend2_port_slack.txt``).

Lane ports
~~~~~~~~~~

One SDC per mode serves all eight lane placements, so each budget is set by the farthest lane.
The functional budgets and what each level reached:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (functional)
     - Lane's part, top's part
     - Lane, setup and hold (run lane-7)
     - Top at the lane pins, setup at SS and hold (run top-25-mend2)
   * - ``bus_data``, ``bus_start``, ``bus_end``, ``bus_bytes``
     - input delay 600 ps, 60 ps for hold
     - 264 ps, 600 ps
     - +36.2, +31.6
     - +31.0 (lane 7), +64.2 at FF (lane 4)
   * - ``lane_take``, ``lane_width``, ``lane_index``, ``rd_en``
     - input delay 600 ps, 60 ps for hold
     - 264 ps, 600 ps
     - +4.6 (``lane_take`` into a word clock gate), +19.9 at FF
     - +95.2 (lane 0), +34.2 at FF (lane 4)
   * - ``inj_en``, ``inj_pos_a``, ``inj_pos_b``
     - input delay 600 ps, 60 ps for hold
     - 264 ps, 600 ps
     - +148.9, +14.7 at FF
     - +51.5 (lane 0), +54.7 at FF (lane 4)
   * - ``core_rst``
     - input delay 600 ps, 60 ps for hold
     - 264 ps, 600 ps
     - +179.7, +15.0 at FF
     - +168.2 (lane 7), +74.0 at FF (lane 3)
   * - ``ecc_corrected``, ``ecc_uncorrectable``, ``rd_filler``
     - output delay 600 ps
     - 264 ps, 600 ps
     - +50.4, +84.3 at FF
     - +149.6, +24.7 at FF
   * - ``mac_word``
     - output delay 700 ps
     - 164 ps, 120 ps
     - +11.7, +47.1 at FF
     - +113.2, +42.9 at FF (at the top's ``mac_word`` pins)
   * - ``scan_in``
     - input delay 600 ps
     - 264 ps, none
     - +33.1, +3.9 at FF
     - setup not timed, +35.6 at FF (lane 0)
   * - ``scan_out``
     - output delay 600 ps
     - 264 ps, none
     - +54.9, +44.2 at FF
     - setup not timed, +56.3 at FF
   * - ``scan_en``
     - none, held by case analysis in both modes
     - none
     - not timed
     - not timed
   * - ``core_clk``
     - none, the clock port
     - none
     - none
     - none

The north inputs give the top 600 ps from the landing register to the farthest lane's pins,
at most 440 um away, where the broadcast was estimated at about 425 ps (see Sizes and
margins). The lane keeps 889 - 600 - 25 = 264 ps from its pin to its input register. The top
launches every north input from a register and holds it for 60 ps after the clock, so the
lane's hold budget is 60 ps and none of its 1,059 north inputs needs a hold buffer in the lane.
The top pads its own side. The flags leave the lane with the same split, 264 ps in the lane
and 600 ps in the top up to its counters and its filler credit register. The MAC word takes
the 284 ps that the MAC's 580 ps leave and gives 164 ps to the lane and 120 ps to the top,
whose part is the route straight down from the lane's south pins through the south strip.

The lane's scan ports take the north budget in functional mode. The top drives
``scan_in`` and takes ``scan_out`` straight from its own pins and sets no setup budget on
them there, because ``scan_en`` is 0, no flop takes its scan input, and shift mode times their
setup. Their hold stays checked. ``scan_en`` has no budget at either level, since case
analysis holds it at 0 in functional mode and at 1 in shift mode. The flow alone leaves it
free, with an input delay of 889 - 5000 ps that gives it the shift budget, so that it is
buffered and repaired. In shift mode the lane reached +4,715.6 setup and +3.9 hold at FF
(run lane-7). The top's shift paths have hold +1.4 ps at SS and +0.3 ps at FF at worst, and at
the lane pins +41.9 ps at SS and +24.7 ps at FF (lane 1's ``rd_filler`` into its filler credit
register); every path's setup has over 3.5 ns (run top-25-mend2).

One constraint set for eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is closed once against these budgets, in its own sign-off. That they hold at all
eight placements is shown at the top. The top's sign-off times the paths to and from every
lane instance's pins by the lane's Liberty view. ``make flat-timing`` links eight copies of
the lane's netlist into the top, reads the lane's extracted parasitics once for each instance,
and reports the broadcast, the read path and the hold of every lane instance separately.

In run top-25-mend2 with lane-11 (flat timing, ``runs/excerpts/top25mend2_flat_timing.txt``)
the broadcast at SS meets into every lane, lane 0 the latest at +10.6 ps and lane 7 at +13.6 ps,
and every lane's read path and hold inside the lane meet. FF passes in both modes (setup
+117.5 ps, hold +4.1 ps in functional and +0.3 ps in shift mode). At SS flat timing misses hold
by 12.1 ps in functional and 11.2 ps in shift mode on five endpoints of the top, the cell bus
inputs into the occupancy counters, whose input budgets flat timing counts from the mean clock
arrival over both levels' registers, earlier than the top's own; the top's sign-off times the
same paths with 1.4 ps and more. No hold miss lies inside a lane. Flat timing that closes at
both corners is what shows the one constraint set to hold in all eight placements, and run
top-25-mend2 shows it except for those five hold paths at SS.

Top ports
~~~~~~~~~

The figures are from the whole sign-off of run top-25-mend2, the current RTL's final database,
read by ``make port-slack`` (``scripts/port_slack.tcl``), which folds a bus's bits into one
row, so chain 35's scan ports are counted in the ``scan_in`` and ``scan_out`` rows. The
tightest are the cell bus into the occupancy counters (setup +4.6 ps at SS) and ``mac_credit``
into lane 2's credit register (setup +2.0 ps at SS).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - ``cell_valid``, ``cell_data``, ``cell_port``, ``cell_start``, ``cell_end``,
       ``cell_bytes``
     - input delay 400 ps
     - +4.6
     - +170.9
     - +9.4
     - +16.9
   * - ``cell_ready``
     - output delay 400 ps
     - +92.0
     - +276.1
     - +146.9
     - +40.0
   * - ``mac_word``
     - output delay 580 ps
     - +113.2
     - +149.7
     - +75.5
     - +42.9
   * - ``mac_credit``
     - input delay 580 ps
     - +2.0
     - +118.1
     - +37.7
     - +11.3
   * - ``ring_in_valid``, ``ring_in_data``
     - input delay 2.0 ns
     - +597.3
     - +1,094.3
     - +120.5
     - +84.7
   * - ``ring_out_valid``, ``ring_out_data``
     - output delay 2.0 ns
     - +1,544.7
     - +1,689.7
     - +220.9
     - +123.1
   * - ``core_rst_n``
     - input delay 400 ps
     - +102.1
     - +251.4
     - +115.5
     - +57.9
   * - ``ring_rst_n``
     - input delay 2.0 ns
     - +1,627.3
     - +1,726.1
     - +121.2
     - +89.6
   * - ``scan_in[35:0]``
     - input delay 400 ps (chain 35: 2.0 ns), setup not timed
     - none
     - none
     - +103.3
     - +35.6
   * - ``scan_out[35:0]``
     - output delay 400 ps (chain 35: 2.0 ns), setup not timed
     - none
     - none
     - +111.8
     - +56.3
   * - ``scan_in[35]``, ``scan_out[35]``
     - 2.0 ns in and out (ring domain), setup not timed
     - in the rows above
     - in the rows above
     - in the rows above
     - in the rows above
   * - ``test_mode``, ``scan_en``
     - none, held by case analysis in both modes
     - not timed
     - not timed
     - not timed
     - not timed
   * - every port in shift mode
     - 5.0 ns in and out
     - +3,563.4
     - +4,065.8
     - +1.4
     - +2.0

The cell bus has 889 - 400 - 25 = 464 ps from its pins to the landing register, and the same
from the ``cell_ready`` registers to their pins. The MAC ports have 889 - 580 - 25 = 284 ps.
The ring ports take half the ring period on each side, and chain 35's scan ports the ring
budget, since that chain runs through the ring domain. Case analysis holds ``test_mode`` at 0
in functional mode and at 1 in shift mode, and ``scan_en`` likewise, so neither has a timed
path. The scan ports' setup is not timed in functional mode, for the reason given under Lane
ports.

Other budgets
~~~~~~~~~~~~~

==================================  ==============================  =============================================
Item                                Budget                          Reached
==================================  ==============================  =============================================
read latency, slot to MAC pins      at most 7 cycles, equal on all  6 cycles on every lane in all 12 bench runs
                                    lanes                           (commit bd79be4, ``make target-latency``)
static IR drop per rail             1% in the lane, 2% in the top,  lane 0.54% (run lane-7), top 1.23% (run
                                    3% combined, with 1.5 mW per    top-25-mend2), combined 1.75% (run
                                    RAM                             top-25-mend2 with lane-11), all estimates
Vt mix                              SLVT at most 35% of cells       lane 12.0% (run lane-11), top 4.8% (run
                                                                    top-25-mend2)
standard cells (estimates)          21,000 per lane, 17,000 in the  21,070 per lane (run lane-11), 20,857 in the
                                    top                             top (run top-25-mend2), after synthesis
==================================  ==============================  =============================================

Sizes and margins
-----------------

Figures that rest on the cell count estimates or on the RAM's typical-only timing model are
estimates, and are marked so. All others follow from the requirements and the Interface.

**Throughput.** The cell bus carries 1024 bits x 1.125 GHz = 1,152 Gb/s. A lane sends one
16-byte word a cycle, 128 bits x 1.125 GHz = 144 Gb/s, against a 106 Gb/s lane, so a fully
loaded lane sends a word in 106 / 144 = 73.6% of cycles. Eight lanes at 144 Gb/s give the
same 1,152 Gb/s as the cell bus. The rate of a 100G lane is 0.736 words a cycle.

**Staging spacing.** A single-lane port takes eight words at once, and staging drains one a
cycle. After a cell in cycle c the staging count is 8 - k at the end of cycle c + k. A second
full cell is accepted in cycle y only if ``S - 1 + 8 <= STAGE_DEPTH`` with S taken at the end
of y - 1, that is ``8 - (y - 1 - c) + 7 <= STAGE_DEPTH``, which gives
``y - c >= 16 - STAGE_DEPTH``. At the planned depth of 12 the spacing is 4 cycles, and at 8 it
is 8 cycles. Sustained input to one lane is limited to the drain of one word a cycle.

**FIFO entry and MAC word.** The payload is 128 data bits + 5 byte-count bits (0 to 16) +
start + end = 135 bits. A Hsiao code with r check bits has 2^(r-1) - r odd-weight columns of
weight 3 or more for data bits. At r = 8 that is 120, too few, and at r = 9 it is 247, so the
code uses 9 check bits and the entry is 135 + 9 = 144 bits, 48 bits in each of three 64-bit
RAMs. The MAC word is the 135 payload bits + the error bit = 136 bits, and the eight lanes
give 1,088 ``mac_word`` pins.

**Credits.** A credit is taken by the decision in cycle t. The word is on the pins in t + 6
and the MAC captures it at the end of that cycle. The earliest return is a pulse in t + 7,
usable two cycles later in t + 9, so the round trip is 9 cycles plus the time the MAC holds
the word. 16 credits let a lane send a word every cycle through the round trip with 7 cycles
left for the MAC, and they match the MAC's 16-entry buffer per lane.

**FIFO depth.** The depth is that of the RAM, 128 entries, or 2 KB per lane. It holds 16 full
cells of a single-lane port, and a full lane drains at 0.736 words a cycle in
128 / 0.736 = 174 cycles (155 ns). ``cell_ready`` admits a cell only when the total count
stays at or below 128, so the FIFO never overflows.

**Lane area.** 21,000 cells are about 2,700 um2 (estimate). The three RAMs take
3 x 8.36 x 33.6 = 843 um2. At 46% utilization the core needs (2,700 + 843) / 0.46 = 7,700 um2
(estimate), 100 um wide by 77 um high. The three RAMs upright are 3 x 8.36 = 25 um wide. Turned
with their pins north or south they would be 3 x 33.6 = 100.8 um, wider than the lane.

**Die outline.** The width is 8 x 100 + 7 x 10 = 870 um, about 880 um with the edges. The
height was first planned as a 60 um north strip + 77 um of lanes + a 6 um south strip =
143 um. Both were estimates that rest on the lane area, and the north strip was raised to
75 um for its routing (see North strip).

The first placements measured these outlines. The lane's synthesized cells (20,979 at
``STAGE_DEPTH`` 12) with its RAMs give a core of 100.008 x 83.700 um (8,371 um2) at 46%, and
a lane die of 101.088 x 88.020 um (run lane-4). The top die is 888.678 x 154.170 um
(137,007 um2), with 9.99 um channels, a 60 um north strip and a 6 um south strip (run top-5).

**North strip.** The strip is 75 um high, and the top die is 888.300 x 169.290 um
(150,380 um2, run top-20). The lanes' north edge lies at y = 94.23 um and the core ends at
168.21 um. The rows start 1.08 um above the lanes (the halo), and the band over each lane holds
no cells up to 2.16 um above its edge. The strip script cuts the rows under the band at the
band's edges and drops every piece that holds no tap, so that no fill cell stands there out of
reach of a tap (run top-20, which kept those rows and removed only their taps, left 189 fill
cells up to 224 um from a tap and two n-wells that reached none). The landing register takes 18 rows starting three rows
under the north edge, at about half their area, and the trunk takes the 244 rows between the
band and the landing register (96.39 to 162.27 um, 65.9 um). At every x between the repeaters
of lane 0 and lane 7 each of the 1,050 broadcast bits passes once, on its own row.

The trunk is not the only east-west traffic. The arbiter, occupancy, active and shadow
configuration logic sits at the centre of the strip, and its own wires cross the centre as
well. In run top-14, with a 60 um strip, the global routes crossed x = 440 um on 1,985 nets
(952 of the trunk, 1,033 of the logic) against 175 nets of logic at x = 200 um, and that
column overflowed at every height of the strip. The strip height is set by that column.

=====  ======  ================  =============  ===============  ==========  ==========
Layer  Pitch   Tracks at 75 um   Supply share   Global route     Usable at   Usable at
                                                reserve          75 um       60 um
=====  ======  ================  =============  ===============  ==========  ==========
M2     39 nm   1,689             14% (rails)    40%              871         673
M4     48 nm   1,372             none           25%              1,029       797
M6     64 nm   1,029             15% (straps)   15%              744         577
Total                                                            2,644       2,047
=====  ======  ================  =============  ===============  ==========  ==========

The rails take one M2 track in seven, and the M6 straps (two of 0.288 um every 5.4 um, with
their spacing) take 12.5 tracks in 84. At 60 um the centre column needed 97% of the usable
tracks, and the global router could not place them. At 75 um it needs 75%. The trunk alone
fills 61% of the usable M4 and M6 tracks (1,773), so it is planned there, with M2 and M3
left to the cells' own wiring.

**Band above the lanes.** A lane has 1,072 north pins on its 100 um edge, 536 on M3 and 536 on
M5, so the drops take 19% of the M3 tracks (2,778) and 26% of the M5 tracks (2,083) over the
lane. The five or six bits that share a row have neighbouring pins, so their repeaters stand
side by side, 0.79 um from their pins on average and 2.19 um at most (run top-13). A drop
therefore runs straight through the band and makes its short jog at the repeater. The band also
carries the east-west wires of the lane's own controls and flags (about 30 nets) on M4, and
the vias from M5 down to M4 and M3 of the drops whose repeaters sit in the first rows. The
2.16 um band gives 45 M4 tracks for these. It is four gcells of the global router
(0.57 um) high, so that the gcells at the pins hold no cell pins.

**Lane north pins.** The lane has 1,072 north pins:

=========================================================  =====
Group                                                      Pins
=========================================================  =====
``bus_data``, ``bus_start``, ``bus_end``, ``bus_bytes``    1,034
``lane_take``, ``lane_width``, ``lane_index``, ``rd_en``   7
``inj_en``, ``inj_pos_a``, ``inj_pos_b``                   17
``ecc_corrected``, ``ecc_uncorrectable``, ``rd_filler``    3
``core_clk``, ``core_rst``                                 2
``scan_en``, ``scan_in``, ``scan_out``                     9
=========================================================  =====

At two tracks a pin, the 100 um edge holds 100 / (2 x 0.036) = 1,389 pins on M3 and
100 / (2 x 0.048) = 1,042 on M5, about 2,430 in all. Alternating layers puts 536 pins on each,
which uses 39% of the M3 sites and 51% of the M5 sites. On M5 alone the pins would need
1,072 x 2 x 0.048 = 103 um.

**MAC budget.** The MAC encodes the word in the cycle it receives it, so the output delay is
580 ps and the path from the output register to the pin has 889 - 580 = 309 ps, or 284 ps
after the setup uncertainty. The lane's output delay of 0.70 ns gives the lane
889 - 700 - 25 = 164 ps, and the top keeps 284 - 164 = 120 ps for the route from the lane's
south pins to the die's pins directly below.

**Broadcast.** The lane input delay of 0.60 ns gives the lane 889 - 600 - 25 = 264 ps from
its pin to its input register, and the top 600 ps from the landing register to the farthest
lane's pins, at most 440 um away. The broadcast to the farthest lane is estimated at about
425 ps. Note that ``lane_take`` also enables the clock gates of the lane's input words, whose
clock pins stand at the root of each word's subtree, about 167 ps ahead of the registers that
the budget counts from. The 264 ps then leaves the gating check 39 ps for its 48 ps path, and
the lane misses setup there by 4.4 ps (run lane-6 after its ECO).

**Read latency.** From the decision in t, the word passes the top's read enable register, the
lane's read enable register, the address register, the RAM, the read data register and the
output register, and is on the pins in t + 6. That is one cycle inside the limit of seven,
and the same on every lane because every lane has the same registers.

**IR drop.** The drops of the two levels add, so the 3% per rail is shared out as 1% in the
lane and 2% in the top. The RAM power of 1.5 mW each (24 RAMs, 36 mW) is an estimate.

RTL freeze
----------

The RTL is frozen at commit 7764cf9, in which the landing clock gate opens on ``cell_valid``
alone. Every later change to ``rtl/`` must name the report line, review finding or failing test
that asks for it, in its commit message and in the run record that it affects. The
simulation-only checks in ``rtl/`` follow the same rule. One change has followed: at commit 5ce5efc the ring node stays in
reset until its first ECC status copy, for the bench's failing ``ecc_reset`` test (run record
top-23). Runs top-23 to top-25 are the layouts built from it.
