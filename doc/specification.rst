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
traffic untouched. A swap that the core has not yet loaded is cancelled, because the core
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
under them, so that the broadcast runs at most half the die width each way. The broadcast
trunk runs east and west in the north strip on M4 and M6 and drops into each lane's north
pins on M3 and M5. The arbiter (calendar, buckets, credits and occupancy counters) sits at the
centre of the strip. The per-lane read enable registers sit above their lanes, so that every
lane is the same number of register stages from the arbiter. The ring node, the shadow
configuration and the ring and scan pins are at the west end. The top's clock tree is
balanced to the eight lanes' clock pins, because the port registers of all lanes must meet
the skew bound at the ports.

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

======================================  ================================================
Path or item                            Budget
======================================  ================================================
cell bus pin to landing register        889 - 400 = 489 ps, 464 ps after uncertainty
``cell_ready`` register to pin          489 ps, 464 ps after uncertainty
top launch to lane input register       one cycle, lane input delay 0.60 ns, so the
                                        lane takes 264 ps (``core_rst`` included)
hold at the lane's north inputs         the top keeps each north input stable for 60 ps
                                        after the clock (lane input delay -min 0.06 ns)
lane output register to ``mac_word``    lane output delay 0.70 ns, so the lane takes
                                        164 ps
lane flags to the lane's north pins     lane output delay 0.60 ns, so the lane takes
                                        264 ps
lane pin to ``mac_word`` pin            120 ps
``mac_credit`` pin to capture flop      889 - 580 = 309 ps, 284 ps after uncertainty
ring ports                              2.0 ns in and out (half the ring period)
every port in shift mode                5.0 ns in and out (half the shift period)
read latency, slot to MAC pins          6 cycles, limit 7, equal on all lanes
static IR drop per rail                 1% in the lane, 2% in the top, with 1.5 mW per
                                        RAM (estimate)
Vt mix                                  SLVT at most 35% of cells
standard cells                          21,000 per lane and 17,000 in the top (estimates)
======================================  ================================================

Port budgets count from the mean clock arrival at the port registers, as the sign-off times
them, so clock insertion delay is not part of them. The clock arrivals of the port registers
must then lie within the skew bound at the ports. One lane budget holds in all eight
placements, so the budgets are set by the farthest lane.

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
height is a 60 um north strip + 77 um of lanes + a 6 um south strip = 143 um. Both are
estimates that rest on the lane area. The broadcast trunk carries about 1,130 wires each way
(1,050 bus and injection wires shared by all lanes, and the controls, flags and scan of four
lanes). Split between M4 (48 nm pitch) and M6 (64 nm pitch) so that both fill the same
height, it needs 1,130 / (1 / 0.048 + 1 / 0.064) = 31 um of the north strip at full track use
(estimate).

The first placements measured these outlines. The lane's synthesized cells (20,979 at
``STAGE_DEPTH`` 12) with its RAMs give a core of 100.008 x 83.700 um (8,371 um2) at 46%, and
a lane die of 101.088 x 88.020 um (run lane-4). The top die is 888.678 x 154.170 um
(137,007 um2), with 9.99 um channels, a 60 um north strip and a 6 um south strip (run top-5).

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
simulation-only checks in ``rtl/`` follow the same rule.
