Interface
=========

This document gives what you see at the ports and registers of ``edb_top`` and of the lane
partition ``edb_lane``. Cycle numbers count ``core_clk`` cycles unless a ring cycle is named.
A signal "in cycle c" is the value that the receiving register captures at the end of cycle c.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz. Scan clock in shift mode.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``cell_valid``
     - in
     - 1
     - core
     - A cell is offered in this cycle.
   * - ``cell_data``
     - in
     - 1024
     - core
     - Cell payload. Byte b of the cell is ``cell_data[8b+7:8b]``.
   * - ``cell_port``
     - in
     - 3
     - core
     - Destination port of the cell.
   * - ``cell_start``
     - in
     - 1
     - core
     - The cell starts a packet.
   * - ``cell_end``
     - in
     - 1
     - core
     - The cell ends a packet.
   * - ``cell_bytes``
     - in
     - 8
     - core
     - Bytes in the cell, 1 to 128. A value of 0 or above 128 is taken as 128.
   * - ``cell_ready``
     - out
     - 8
     - core
     - Bit p: a cell for port p is accepted in this cycle if offered.
   * - ``mac_word``
     - out
     - 1088
     - core
     - Lane l in bits 136l+135 to 136l, as ``{error, end, start, bytes[4:0], data[127:0]}``.
   * - ``mac_credit``
     - in
     - 8
     - core
     - Bit l high for one cycle returns one credit to lane l.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 250 MHz, asynchronous to ``core_clk``. Scan clock in shift mode.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring
     - Frame from the previous node.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring
     - Frame to the next node. ``ring_out_data`` is zero while ``ring_out_valid`` is low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 through scan shift and capture, 0 in functional mode.
   * - ``scan_en``
     - in
     - 1
     - scan
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - scan
     - Chain 4l+c is chain c of lane l. Chains 32 to 35 are the top's own, chain 35 in the
       ring domain.

Cell bus
--------

A cell for port p is transferred in every cycle in which ``cell_valid`` is high and
``cell_ready[p]`` is high, with ``p = cell_port``. ``cell_ready`` is formed from registers alone and
does not depend on any input in the same cycle. A cell offered to a
port whose ready bit is low is not taken, and the source may hold it or offer another cell
to another port in the next cycle.

The cell is cut into eight 16-byte words. Word k holds bytes 16k to 16k+15. A cell of B
bytes has ``ceil(B/16)`` data words. Word k carries ``min(16, max(0, B - 16k))`` bytes.
The start mark goes on word 0 of a cell with ``cell_start`` set, and the end mark on its
last data word, word ``ceil(B/16) - 1``, of a cell with ``cell_end`` set. The block does not
check that a cell without ``cell_end`` holds 128 bytes.

For a port of n lanes with base lane b, word k goes to lane ``b + (k mod n)`` in row
``k div n``. A cell writes ``ceil(ceil(B/16) / n)`` rows, and every row holds exactly one
word in each lane of the port. The positions of a row past the cell's last data word are
filled with filler words (byte count 0, no marks), so all lanes of a port always hold the
same number of words. Every word, filler words included, carries the ``cell_data`` bits of
its word position unchanged, whatever its byte count.

``cell_ready[p]`` is high in cycle y only when all of the following hold:

* no core reset is in force,
* the previous cycle did not end with a swap load,
* port p owns lanes in the active lane map,
* for every lane l of port p, ``S(l) - min(S(l), 1) + 8/n <= STAGE_DEPTH`` and
  ``T(l) + 8/n <= 128``,

where ``S(l)`` and ``T(l)`` are the lane's staging and total counts at the end of cycle y-1,
defined in the section on occupancy. The test assumes a full cell, because the size of
the next cell is not known. It is exact: ``cell_ready[p]`` is high whenever the three
conditions hold. With ``STAGE_DEPTH`` at 12, a single-lane port accepts a second full cell
four cycles after the first.

Occupancy
---------

The top keeps two counts per lane and uses them both for ``cell_ready`` and for the read
decision. They are exact copies of the lane's state, shifted in time by the write pipeline.

* The staging count S is increased by the rows of a cell in the cycle the cell is accepted
  at the pins, and is decreased by one in every cycle that starts with S above zero.
* The readable count R is increased by one in every cycle in which S is decreased, and is
  decreased by one for each read of the lane.
* The total count T is ``S + R``.

A word therefore becomes readable in the cycle after its row's staging drain step is
counted. The first word of a cell accepted in cycle c can be read by a decision in cycle
c + 2. A lane is empty when its T is zero. The lane-empty status bit of lane l is that
condition, registered once in the core domain and carried to the ring clock domain through a
two-flop synchronizer that no reset clears.

Calendar and read decision
--------------------------

The slot counter steps once a cycle from 0 to 63 and wraps. It is 0 in the first cycle
after a core reset ends. In the cycle in which the slot counter is s, port p is read when
all of the following hold:

* bit p of the active calendar mask of slot s is set,
* port p owns lanes in the active lane map,
* the bucket level of port p is not negative,
* every lane of port p has ``R > 0``,
* every lane of port p has a credit count above zero.

A read takes one word from every lane of the port. Its words appear on the ``mac_word``
pins of all the port's lanes in cycle t + 6, where t is the cycle of the decision. In every
cycle in which a lane's word is not read, its ``mac_word`` field is all zeros. The read
latency is the same on every lane.

Token buckets
-------------

Each port has a bucket level L, a signed fixed-point number with 12 fraction bits, 0 after a
core reset. In every cycle, whether or not the port is read:

``L' = min(L - n * read + rate, burst_eff)``

where n is the port's lane count, read is 1 when the port is read in this cycle, rate is the
port's rate in words per cycle (unsigned, 4 integer and 12 fraction bits) and
``burst_eff = max(burst, n)`` with the burst limit in whole words. The level is
charged, refilled and limited in the cycle of the read, and the next cycle's decision uses
L'. A port that owns no lanes has n = 0 and is never read. A rate of ``n`` words or more
never throttles the port.

Credits
-------

Each lane has a credit count of 0 to 16, set to 16 by a core reset. A read of the lane
takes one credit. A ``mac_credit[l]`` pulse in cycle x returns one credit, usable by the
decision in cycle x + 2. Each filler word that lane l reads is reported on its
``rd_filler`` output in cycle t + 6 and returns one credit, usable in cycle t + 8. A word
with the error bit set is not a filler word, whatever its byte count, because the MAC
returns a credit for it. Returns that would raise the count above 16 are lost.

The MAC must return one credit for every word that it receives with a byte count above zero
or with the error bit set, and none for other words. Its lane buffers and credit logic must be
reset by ``core_rst_n``.

MAC word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 135
     - error
     - The stored word had an uncorrectable error. The word is valid whatever its byte
       count, and the MAC must abort the packet.
   * - 134
     - end
     - Last data word of a packet.
   * - 133
     - start
     - First word of a packet.
   * - 132:128
     - bytes
     - Valid bytes, 0 to 16. 0 with error at 0 means no data on this lane in this cycle.
   * - 127:0
     - data
     - Byte i in bits 8i+7 to 8i.

The FIFO stores each word as a 144-bit entry: data in bits 127:0, bytes in 132:128, start
in 133, end in 134, and 9 check bits of a Hsiao SEC-DED code in 143:135. A single flipped
bit, in any of the 144 positions, is corrected and reported on ``ecc_corrected``. Two flipped
bits are reported on ``ecc_uncorrectable``, and the word leaves with the error bit set and
the other fields as stored, uncorrected.

Error injection
---------------

The active configuration holds an injection lane mask and two bit positions, A and B
(0 to 255). When lane l's bit is set, the next cell that lane l takes has the bits at
positions A and B of its row-0 entry inverted as the entry is written into the FIFO, and
the top then clears lane l's bit. A position of 144 or more inverts nothing, so one
injection inverts one bit when B is 144 or more, and none when A equals B. The mask arms
only through a swap, and a lane stays armed until it is used, a later swap loads the shadow's
mask in its place, or a core reset clears it. A lane that takes
its armed cell in the cycle of a swap load is armed again by that load, so two armed cells
can follow each other closely. Each keeps the positions that were active when it was taken.

Register ring
-------------

A frame is 48 bits, with a separate valid bit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:42
     - hop
   * - 41:40
     - op: 0 read request, 1 write request, 2 read response, 3 write response
   * - 39:32
     - addr
   * - 31:0
     - data

Every frame received in ring cycle r leaves on ``ring_out_*`` in ring cycle r + 1. A request
with hop above zero leaves with hop decreased by one and is not executed. A request with hop
0 is executed in this node and leaves as the matching response. Responses pass through
unchanged. A response carries the error flag in hop bit 0 (hop is 1 for an error, 0
otherwise) and the request's address. A read response carries the register's value, or 0
with an error. A write response carries the written data, whether the write was done or refused.

The ring has no flow control, and no node holds a frame for more than one ring cycle. A frame
that leaves the ring controller therefore comes back to it after exactly one ring cycle for
each group on the chain, whichever group it is for. That time is the round trip. The chain and the
numbering of its groups are described in the Integration notes, section Register ring.

A group whose ring reset is in force drops every frame that reaches it. This holds for
requests for later groups and responses from earlier groups as well as for its own requests.
It executes none of them and sends nothing in their place. A frame that it received in the ring
cycle before its synchronized reset arrived still leaves, in the first ring cycle of the reset.
After the synchronized reset ends, the group stays in this state until the ring side of the ECC
snapshot handshake has copied its first snapshot, four ring cycles later, so that a group takes
frames again from the sixth or seventh ring cycle after the one in which ``ring_rst_n`` rose.
The same holds after power-up.

The ring controller must take a request as lost when its response has not come back one round
trip after the request left, counting the ring cycles of the controller's own registers, and
must then send the request again. No response can come back later than that, so a re-issued
request never meets the response of an earlier try. When a group drops frames for longer
than one round trip, from its synchronized reset until it takes frames again, the next try is
lost as well, and the controller sends the request again after every round trip until it gets
a response. Responses carry no group number, so a controller that keeps
several requests in flight matches each response to its request by the ring cycle in which it
returns.

A lost request may already have been executed, when the group in reset lies between its target
and the controller and only the response was lost. You can re-issue reads and shadow writes as
they are, because they read or write the same value again. A re-issued write of 1 to ``SWAP[0]``
gets an error response if the first write was taken and its swap is still pending. Otherwise it
requests a second swap of an unchanged shadow, which loads the same configuration again and arms
the lanes in ``INJECT`` once more. In both cases you then poll ``SWAP`` until both bits read 0,
as after any swap request.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00 to 0x3F
     - ``CAL[s]``
     - shadow
     - [7:0] port mask of calendar slot s
   * - 0x40 to 0x47
     - ``PACE[p]``
     - shadow
     - [15:0] rate of port p, words per cycle, 4.12 unsigned; [27:16] burst limit, words
   * - 0x48 to 0x4F
     - ``MAP[p]``
     - shadow
     - [0] enable; [2:1] log2 of the lane count; [5:3] base lane
   * - 0x50
     - ``INJECT``
     - shadow
     - [7:0] lane mask; [15:8] position A; [23:16] position B
   * - 0x60
     - ``SWAP``
     - read, write
     - [0] swap request (write 1 to set); [1] acknowledge, as seen in the ring domain
   * - 0x61
     - ``EMPTY``
     - read
     - [7:0] lane-empty status
   * - 0x70 to 0x77
     - ``ECC[l]``
     - read
     - [15:0] corrected count of lane l; [31:16] uncorrectable count of lane l

Bits not listed read as 0 and are ignored on write. Shadow registers read back their last
written value, and are undefined after power-up until written. An access to an address
not listed, or a write to a read-only register, gets an error response and changes nothing.

A write to a shadow register, or a write of 1 to ``SWAP[0]``, while the swap request or the
acknowledge as seen in the ring domain (``SWAP[1]``) is high, is refused with an error response and changes nothing. A write of 0 to
``SWAP[0]`` changes nothing and gets an ordinary response.

The ECC counters count to 65535 and stop. They are cleared by a core reset only. The ring
domain reads a snapshot of them, renewed by a free-running four-phase handshake, so a read
returns values at most 12 ring cycles old, the first read after a reset of either domain included.

Lane map
--------

``MAP[p]`` gives port p 2 to the power ``MAP[p][2:1]`` lanes from base lane
``MAP[p][5:3]``, rounded down to a multiple of the lane count. An enabled port owns its lanes
unless a lower-numbered port owns one of them, in which case it owns none. A port that owns
no lanes blocks no other port. Lane j of
a port (j from 0) is lane ``base + j``. A port that owns no lanes has ``cell_ready`` low and is
never read.

Swap
----

Software writes the shadow registers and then writes 1 to ``SWAP[0]``. The request crosses
to the core domain through a two-flop synchronizer. At the end of the cycle in which the
slot counter is 63, the core loads the active calendar, lane map, rates, bursts, injection
mask and injection positions from the shadow if the synchronized request is high and its acknowledge is low, and raises the
acknowledge. The new configuration applies from the next slot 0. The ring node clears the
request when it sees the acknowledge, and the core clears the acknowledge when it sees the
request low. Software can poll ``SWAP`` until both bits read 0.

A swap keeps every FIFO's contents, the occupancy and credit counts and the bucket levels.
Ports that keep their lanes therefore lose and reorder no byte. Before a swap that moves a
lane from one port to another, software must stop sending to the ports involved and wait
until the lane-empty status of their lanes is set.

A ring reset clears the swap request. If the core has not yet loaded, the swap is cancelled,
because the load requires the synchronized request to be high at the end of slot 63.

Resets
------

Each reset pin goes through a two-flop synchronizer of plain flops in its own clock domain,
so both its assertion and its release reach the top's logic two or three cycles after the pin
changes. Each lane registers the core reset once more, one cycle later. The clock must run during reset, and the pin must stay low for at least four cycles
of its clock. When ``test_mode`` is 1 the synchronized resets follow their pins directly.

A core reset alone empties every staging buffer and FIFO, sets the occupancy counts to 0,
credits to 16 and bucket levels to 0, loads an all-zero active calendar, lane map, rate,
burst, injection mask and injection positions, clears the ECC counters and the core side of the swap handshake, and
holds ``cell_ready`` low. The status snapshot handshake runs on through a core reset, so that
the ring side never copies a snapshot while it changes. Because the active lane map is cleared, ``cell_ready`` stays low
after the reset until the next swap loads a map. The shadow registers are not touched, so
a new swap request restores service. A cell accepted in the cycles between the fall of
``core_rst_n`` and the arrival of the synchronized reset is discarded. Words on ``mac_word``
in those cycles, and in the first cycle of the reset while the lanes' own reset registers
follow, may be dropped by the MAC, which is reset by the same pin. From the second cycle of the
synchronized reset every ``mac_word`` field is zero, and words read before the reset that have
not yet left are discarded. A pending swap request is completed after the reset, at the next slot 63.

A ring reset alone clears the ring node, the swap request and the ring side of the
handshakes, ignores ``ring_in_valid`` while it lasts, and drives ``ring_out_valid`` low from its
second ring cycle. The node stays in reset until the first ECC snapshot copy after the reset, and
takes frames again from the sixth or seventh ring cycle after ``ring_rst_n`` rises (see Register
ring). That copy needs the core side of the handshake, so ``core_clk`` must run for the node to
leave its reset, with or without a core reset in force. The
shadow registers, the active configuration and all traffic are not touched. Frames that reach
the node meanwhile are lost, whichever group they are for (see Register ring).

Lane partition ports
--------------------

All lane ports are timed to ``core_clk``. Inputs other than ``scan_en`` and ``scan_in`` go into
a register in the lane, and outputs come from one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's synchronizer.
   * - ``bus_data``, ``bus_start``, ``bus_end``, ``bus_bytes``
     - in
     - 1024, 1, 1, 8
     - The cell of the landing register. ``bus_bytes`` is 1 to 128.
   * - ``lane_take``, ``lane_width``, ``lane_index``, ``inj_en``
     - in
     - 1, 2, 3, 1
     - The lane takes the cell (log2 lane count, index j in the port, inject into row 0).
   * - ``inj_pos_a``, ``inj_pos_b``
     - in
     - 8, 8
     - Injection bit positions, sampled when ``lane_take`` and ``inj_en`` are high.
   * - ``rd_en``
     - in
     - 1
     - Read one word.
   * - ``mac_word``
     - out
     - 136
     - MAC word, zero when no word is read.
   * - ``ecc_corrected``, ``ecc_uncorrectable``, ``rd_filler``
     - out
     - 1 each
     - One-cycle flags for the word on ``mac_word`` in the same cycle.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan enable and the lane's four chains.

Lane timing
-----------

For a cell accepted at the top's pins in cycle c, the lane's bus and lane controls are
driven by the landing register in cycle c + 1 and captured by the lane's input register.
The lane writes the cell's rows into staging in cycle c + 2. Staging drains one entry a cycle
from cycle c + 3, encodes it and writes it into the FIFO RAMs one cycle later.

For a read decided in cycle t, ``rd_en`` is driven by the top's per-lane register in cycle
t + 1 and captured by the lane. The read address reaches the RAMs in cycle t + 3, the read data
is captured in cycle t + 4, decoded and corrected in cycle t + 5, and driven from the lane's
output register in cycle t + 6, together with the three flags. The top only asks for
words that the occupancy counts show as readable, so the lane checks neither full nor empty.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - A cell accepted for port p and a read of port p
     - Both happen. The read takes a word counted as readable before this cycle, and the
       counts add both changes.
   * - A cell written into staging and a staging drain
     - Both happen. The drain takes the oldest entry present at the start of the cycle.
   * - A FIFO write and a FIFO read of one lane
     - Both happen, on different entries. A word is only read after the cycle of its RAM
       write, and the FIFO never holds more than 128 words, so the two pointers never meet
       on a write and a read in one cycle.
   * - A read of a lane and a ``mac_credit`` or ``rd_filler`` return
     - All are applied, so the count moves by the sum.
   * - Swap load at the end of slot 63 and a cell accepted or a read in that cycle
     - The cell is striped and the read decided under the old configuration. The new one
       applies from the next cycle.
   * - Swap load and an injection lane bit being cleared in the same cycle
     - The load wins, so the mask equals the shadow's.
   * - Two frames in one ring cycle
     - Not possible. A node takes one frame a ring cycle.
   * - A shadow write and a swap request pending
     - The write is refused with an error response.
   * - A core reset in mid-transfer
     - The transfer in progress is discarded, see Resets.
   * - A ring reset in mid-frame
     - The frame is discarded and no register changes.
   * - A ring reset of this group while frames for other groups pass through it
     - The frames are lost, and the ring controller sends the requests again, see Register ring.
