Frame builder specification
===========================

The frame builder is the shared transmit back end of an eight-port powerline
head-end. It takes 512-byte MAC segments for any port, turns each into a
520-byte PHY block (PB), turbo-encodes and channel-interleaves the block, and
loads the coded bits onto the symbols of the port's two MIMO streams by the
tone map of each symbol's interval. A capacity unit answers frame requests from
the MAC scheduler with the number of PBs that fit in a frame and the pad
length. The answered request becomes the frame's descriptor, which drives the
rest of the block.

The block is one flat level, ``frame_builder``, in ASAP7 on a seven-layer
stack (M1 to M7) at 1.0 GHz. Ports, fields and registers are specified in
``interface.rst``. This document gives the function behind them.

Units and data flow
-------------------

Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - segment stager
     - ``segment_stager``
     - segment ingest, two slots per port, PB assembly with header and CRC-32, PB dispatch
     - 2 x ``sram_256x128``
   * - capacity unit
     - ``capacity_unit``
     - capacity and interval tables, frame request loop, descriptors
     - none
   * - encoder lane (2)
     - ``encoder_lane``
     - block buffer, turbo encoder, puncturing, channel interleaver
     - ``sram_256x64`` and ``sram_256x128`` each
   * - bit loader
     - ``bit_loader``
     - tone-map slots, frame loading, pad, mapper credits
     - 2 x ``sram_256x256``
   * - register bridge
     - ``register_bridge``
     - APB slave in ``pclk``, four-phase handshake into ``clk``, register file
     - none

A PB of a port is dispatched to a lane only against a frame descriptor of
that port, and only when the bit loader opens the port: the PB belongs to the
frame that the loader is loading for that port, the port's mapper credits for
the whole PB are reserved, and the tone maps that the PB will meet are
loaded. The lanes encode PBs in the order they receive them, and the bit
loader takes PBs in exactly the dispatch order. A PB in a lane therefore never
waits for a credit or, but for the cases under `Late maps and dropped
frames`_, for a map, and a port that waits for either holds its PBs in its own
stager slots, not in a lane.

Segment stager
--------------

Ingest
~~~~~~

A segment is exactly 32 beats of 128 bits on ``seg_*``. The first beat after
reset, and the first beat after a beat with ``seg_tlast``, starts a segment.
The port and the MAC header field are taken from ``seg_tuser`` of the first
beat and ignored on later beats.

At its first beat a segment is given the lowest-numbered free slot of its
port. Slot 0 of port p is words 32p to 32p+31 of the first stager SRAM, and
slot 1 is the same words of the second. Beat b is written to word 32p+b. A
slot completes when ``seg_tlast`` comes with beat 31. A segment that ends
earlier, or whose beat 31 has no ``seg_tlast``, is discarded up to its
``seg_tlast``. Its slot is freed and the event ``seg_discard`` is counted. A
segment for a port with no free slot is discarded in the same way and counted
as ``seg_overrun``. Each discarded segment raises exactly one event: an
overrun at its first beat, a short segment at its ``seg_tlast`` and a long one
at its beat 31. The stager never lowers ``seg_tready`` for a full port.
A slot is taken from its segment's first beat until its PB is dispatched.
``seg_slot_free[p]`` is high while port p has a slot that is not taken.

PB format
~~~~~~~~~

A PB is 520 bytes: a 4-byte header, the 512 bytes of the segment and a 4-byte
CRC. Bytes are numbered from 0, and byte i of a 128-bit beat is bits
[8i+7:8i].

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 2
     - MAC header field, ``seg_tuser[7:0]``, ``[15:8]``, ``[23:16]``
   * - 3
     - PB sequence number of the port (8 bits, counts the port's dispatched PBs from 0 after reset)
   * - 4 to 515
     - segment byte 16b+i at byte 4+16b+i (b beat, i byte within the beat)
   * - 516 to 519
     - CRC-32 of bytes 0 to 515, least significant byte first

The CRC is the IEEE 802.3 CRC-32: polynomial 0x04C11DB7, reflected input and
output, initial value 0xFFFFFFFF and final exclusive-or 0xFFFFFFFF. The PB is
moved as 65 words of 64 bits, byte 8w+i in bits [8i+7:8i] of word w. PB bit n
(0 to 4159) is bit n mod 8 of byte n div 8.

Dispatch
~~~~~~~~

The stager keeps a queue of two descriptors per port, each with its code rate
and the number of PBs still to send. Descriptors with no PB are not queued.
Port p is eligible when its head descriptor has PBs to send, p has a
complete slot and the bit loader opens p (`Opening a port`_). Eligible ports are served round robin, starting after the last
port served, and port 0 is served first after reset. The PB goes to the
lowest-numbered lane that has a free block buffer slot, and is taken from the
port's older complete slot. The stager writes the 65 words into the lane in
order, frees the stager slot, counts the PB against the descriptor and reports
the dispatch (lane, port, rate) to the bit loader in the cycle of the first
word. A segment beat written to a stager SRAM wins over a read by the
assembler, so the words can reach the lane with gaps.

Capacity unit
-------------

Tables
~~~~~~

For each port the active table holds the length of the half mains cycle in
symbols (L, 1 to 255, 0 while the port is not set up), the number of intervals
(n, 1 to 6), the last symbol of each interval (end[0] to end[5]) and, for each
stream and interval, the bits per symbol (15 bits). Symbols of the half cycle
are numbered 0 to L-1. Symbol s belongs to the first interval j with
s <= end[j]. A symbol after end[n-1] belongs to interval n-1. The ends must
rise strictly, because the descriptor gives the bit loader only the interval of
a frame's first symbol and the symbols at which the next interval begins.

The ends may exceed L-1, and then the last intervals hold no symbol. The
intervals in use are 0 to m-1, where m is 1 plus the first j below n-1 with
end[j] >= L-1, or n if there is none. The next interval of j is j+1 while
j+1 < m, and 0 otherwise.

APB writes go to one shadow table in the register file. A write to ``COMMIT``
copies the shadow table into the active table of the named port. The copy
waits until no request is in the unit, so a request never sees half an update,
and the APB access completes after the copy.

Requests
~~~~~~~~

A request names the port, the start symbol, the symbol count (1 to 64), the
code rate and the demand in PBs (0 to 255). The coded PB length C is 8,320 bits
at rate 1/2, 5,460 at 16/21 and 4,680 at 16/18. The demand in bits is
min(demand x C, 2^21 - 1).

The loop visits the symbols s_i = (start + i) mod L, for i = 0 to count - 1,
one a cycle. Each symbol's capacity is the sum of both streams' bits per symbol
in its interval. The loop adds the capacity to the running fill and stops after
the first symbol at which the fill is at least the demand in bits, or after
the last symbol. The frame ends at the symbol where the loop stops, so the
number of frame symbols is that symbol's i plus 1. Then

* the PB count is the smaller of the demand and floor(fill / C),
* the pad is fill - PB count x C bits.

A demand of zero gives a frame of one symbol with no PB.

A port-stream holds two tone maps, so a PB may meet at most two intervals. PB
k (from 0) fills bits k x C to (k+1) x C - 1 of the frame. It meets the
interval of every symbol that the loop visits from the one where PB k-1 ends
(the first symbol for PB 0) to the one where PB k is filled, symbols with no
bits included. Where PB k-1 ends exactly at the end of a symbol, that symbol
counts for PB k only when its stream 1 has no bits, because the loader then
looks up the empty stream-symbol. Let K be the first PB that would meet a
third interval, and let symbol s_i be the one that would add it. If K is below
the PB count given above, the frame is cut before s_i: the PB count is K, the
number of frame symbols is i, and the pad is the bits of PB K filled before
s_i. With at most two intervals in use no frame is cut.

A request is rejected, with no descriptor, when its rate is 3 (``BAD_RATE``),
when the port's table is not set up or the start symbol is not below L
(``NO_TABLE``), when the port's start symbol lies in neither the port's
current interval nor the next one (``LATE``), or when the port already has two
frames that the bit loader has not finished (``QUEUE_FULL``), checked in that
order. A table with an interval count of 0 or 7 counts as not set up. The
current interval and the queue state are sampled at edge 2. The current
interval is that of ``ivl_*`` as captured at the accepting edge (edge 0). A rejected
request's response carries its status and zeros in the PB count, pad and
symbol fields.

Timing
~~~~~~

``req_ready`` is high only while the unit is empty, so no request waits
behind another. Counting the clock edge that accepts a request as edge 0, the
request is decoded at edges 1 and 2, the loop runs at edges 3 to 66, the PB
count and pad are formed at edges 67 and 68, and ``rsp_valid`` rises at edge
69 for every request, accepted or rejected. The descriptor is issued to the
stager and the bit loader at the same edge. The response is held until
``rsp_ready``, and ``req_ready`` rises again in the cycle after the response
is taken. ``req_ready`` is also low while a commit waits, so a commit is never
delayed by more than one request.

Encoder lane
------------

Each lane has a block buffer (``sram_256x64``) with two PB slots and an
interleaver SRAM (``sram_256x128``) with two coded-PB slots. A PB moves from
the stager into a free block-buffer slot, is encoded into a free interleaver
slot, and is read out to the bit loader. Each lane encodes one couple (two
information bits) a cycle. With the 65 writes, 65 reads in order and 2,080
permuted reads of the single-port block buffer, a lane takes 2,211 cycles a PB
in steady state, which is 1.88 Gb/s a lane.

Turbo encoder
~~~~~~~~~~~~~

Couple k (0 to 2079) of a PB is (A, B) = (PB bit 2k, PB bit 2k+1). Each
constituent encoder is an 8-state duobinary recursive systematic encoder with
state (s1, s2, s3). For an input couple (A, B):

* feedback f = A ^ B ^ s1 ^ s3
* parity y = f ^ s2 ^ s3
* next state s1 = f, s2 = s1 ^ B, s3 = s2 ^ B

The first encoder takes the couples in natural order. At step j the second
encoder takes couple pi(j), where

    pi(j) = (253 j + Q[j mod 4]) mod 2080, with Q = (0, 120, 1048, 512).

pi is a bijection: 253 is odd, so pi(j) = j (mod 4), and within each residue
class 1012 t mod 2080 takes 520 distinct values because gcd(253, 520) = 1.
The reference model checks all 2,080 values.

Termination is circular. Both encoders start at state 0 and end at state S
after 2,080 steps. With zero input the state follows s1 = s1 ^ s3, s2 = s1,
s3 = s2, a map G of period 7. Because 2,080 mod 7 = 1, the circulation state
is Sc = (I + G)^-1 S. Encoding from Sc changes each parity bit y_k by the
zero-input parity z_k = s1 ^ s2 of the state G^k Sc, which repeats with period
7. The lane stores uncorrected parity and applies z_k when the interleaver
reads it.

Mother code and puncturing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mother codeword has 8,320 bits c_0 to c_8319. c_n is PB bit n for
n < 4160. For n = 4160 + m, c_n is the corrected parity of encoder e + 1 at
step k, where k = m div 2 and e = m mod 2.

Puncturing keeps every systematic bit and the parity bits whose m mod 16 is
in the rate's set. The sets keep 16, 5 and 2 of every 16 parity bits.

.. list-table::
   :header-rows: 1

   * - Rate
     - Parity kept (m mod 16)
     - Coded bits
   * - 1/2
     - all
     - 8,320
   * - 16/21
     - 0, 3, 6, 9, 12
     - 5,460
   * - 16/18
     - 0, 9
     - 4,680

Channel interleaver
~~~~~~~~~~~~~~~~~~~

The mother codeword is written row by row into the interleaver slot, row r
(0 to 64) holding c_128r to c_128r+127, bit j of the row in column j. The slot
is read out by column groups. For group g = 0 to 15, and within it row r = 0
to 64, one read yields the bits of columns g, g+16, ..., g+112 in that order.
Punctured bits are dropped. Because 4,160 is a multiple of 16, every parity bit
of group g has m mod 16 = g, so a group whose parity is punctured is read only
over rows 0 to 32. The coded PB is the sequence of bits so read.

Adjacent mother bits stand in adjacent columns, so they leave about 65 reads
apart, which is 520 coded bits at rate 1/2. At 10 bits a carrier that is
about 52 carriers. The interleaver works within one PB, so two adjacent bits
fall into different symbols only where the PB spans a symbol boundary.

Bit loader
----------

Tone-map slots
~~~~~~~~~~~~~~

A tone map holds a 4-bit entry for each of the 1,024 carriers of one
port-stream (entries 0 to 10 bits, 0 switching the carrier off). It arrives on
``tm_*`` as 32 beats. Each of the 16 port-streams has two slots, slot 0 in the
first tone-map SRAM and slot 1 in the second, at words 16ps to 16ps+15. Beats
2w and 2w+1 form word w (low and high half).

A load names its port-stream and interval in its first beat. It goes to the
lowest-numbered invalid slot of that port-stream. While both slots are valid
the load is held with ``tm_ready`` low, so the MAC should send a load only
while ``tm_slot_free`` shows a free slot for that port-stream. A load that does
not end with ``tm_last`` on beat 31 is discarded up to its ``tm_last``, leaves
the slot invalid and raises ``tm_length``.

When the last word is written, the loader reads the 16 words back and sums
the entries. The load becomes valid within 25 cycles of its last beat, and
``tm_ready`` stays low until then. An entry above 10 counts as 0 and raises ``tm_entry``. The slot
then becomes valid with the load's interval as its tag and the sum as its
total. A valid slot of the same port-stream with the same tag is invalidated,
so a newer map replaces an older one. The total is compared with the active
capacity of that port-stream and interval, and a difference raises
``tm_mismatch`` for that port-stream.

``ivl_*`` gives each port's current interval. When a port's index changes,
every slot of its two port-streams whose tag is the old index is invalidated.
A load of either port-stream whose interval is the old index and that is in
progress at the change, from the cycle of its first beat to the cycle in which
its slot becomes valid, still completes. Its slot is then invalidated at the
port's next index change, whatever its tag.

Frame loading
~~~~~~~~~~~~~

Each port has a queue of two descriptors. The older unfinished frame of a
port is its current frame. The loader fills a frame's symbols in order, and
within a symbol stream 0 before stream 1. The bits of a stream-symbol are the
total of the valid slot whose tag is that symbol's interval. A stream-symbol
with a total of 0 carries nothing.

The loader takes PBs in dispatch order. Each PB's coded bits continue the
port's current frame where the previous PB of that frame ended. After the
frame's last PB, or at once for a frame with no PB, the loader sends zero pad
bits to the end of the frame's last symbol, at most one 64-bit flit every two
cycles. If the frame's symbols are full before its PBs are, the remaining
coded bits are dropped and ``frame_truncated`` is raised once for the frame,
so every frame ends exactly at its last symbol. A truncated frame is finished
when its last PB has been dropped.

When the loader is free it takes, in this order: the pad of a current frame
whose PBs are all loaded (or that has none), whose port has a credit and
whose next stream-symbol has its map, or the closing flit of a dropped frame
whose port has a credit, lowest port first; else the next PB in dispatch
order. A PB, once taken, is loaded to its end without a pause. A pad
pauses when its port has no credit or its next stream-symbol has no map; the
loader then keeps the pad's place and does other work.

Bits leave in flits of up to 64 bits, bit 0 first. A flit never spans two
stream-symbols or two PBs: it ends when it holds 64 bits, at the end of a
stream-symbol, and at the end of a PB or of the pad. ``map_sym_start`` marks
the first flit of a stream-symbol and ``map_sym_end`` the last.

Opening a port
~~~~~~~~~~~~~~

The loader opens port p to dispatch while p's current frame has PBs not yet
dispatched, p is not the port whose PB or pad the loader is working on, and
one of these holds:

* the frame is being dropped, or its symbols are full, so that its remaining
  PBs will be discarded or truncated;
* p's credit count is at least the credits reserved for p plus the
  reservation R of the frame's rate, and the PB reaches only stream-symbols
  whose maps are loaded.

The reach is worked out from the place where the frame's loading stands,
which moves at the end of each PB. A place at the end of a symbol, with
symbols of the frame after it, is taken as the start of the next symbol. The
frame's stream-symbols from the place on form runs, each in one interval.
The maps of the first run's interval must be loaded, and the bits of the
port's PBs in the lanes and of the new PB (C each) must fit in the bits left
in the first run, or else, with the maps of the second run's interval
loaded, in the first two runs. A frame that ends within those runs needs no
more. With at most two intervals in use, those two maps cover every run, so
the bits need not fit. The bits left are the slot totals of the
stream-symbols of each run. The loader works the reach out for one port a
cycle, so a port's opening follows a change of its state by up to twelve
cycles.

The loader reserves R credits for each PB of p at its dispatch and releases
them when it has taken the PB's last beat. A PB of C coded bits meets at most
the 128 stream-symbols of a 64-symbol frame, so it sends at most
ceil(C / 64) + 127 flits, and R adds two flits that the previous frame of the
port may still have in the link's last stage when the port opens. PBs of a
frame whose symbols are full reserve nothing.

.. list-table::
   :header-rows: 1

   * - Rate
     - C
     - R (flits)
   * - 1/2
     - 8,320
     - 259
   * - 16/21
     - 5,460
     - 215
   * - 16/18
     - 4,680
     - 203

The PBs of a port's next frame wait in the port's stager slots until its
current frame is finished, pad included. A port's PBs in the lanes thus
always belong to its current frame and always have their credits.

Late maps and dropped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame waits for a map when its next PB needs a map that is not loaded,
either of the interval in which the frame's loading place lies or of a later
run whose interval is the port's current or next interval, or when its pad
reaches a stream-symbol without a map. With three or more intervals in use, a
PB that needs a third run while the maps of the first two are loaded and no
PB of its port is in a lane can never be loaded, and it waits in the same
way. The capacity unit counts no such PB, so this happens only with map
totals unlike the capacities. The event ``frame_late`` is raised when such a
wait begins, once for each wait. Nothing shared is held while a frame waits.
Its PBs stay in its port's stager slots and the loader does other work. The
wait ends when the maps are loaded. A late frame is dropped instead when its
port's interval index has changed twice since the wait began, or after
255 to 256 periods of 65,536 cycles (16,711,680 to 16,777,216 cycles) of
waiting, so that no frame waits for ever for a map that does not come.

A PB that needs the map of an interval beyond the port's next one, or a third
run behind PBs of its port in the lanes, waits as well but is not late. That
wait ends when the map is loaded, or when the lanes' PBs have been loaded and
the place has moved on.

A map released by an interval change after a PB's dispatch can leave a PB in
the loader at a stream-symbol without a map. The loader does not wait there:
the frame is dropped at once. With two intervals in use, a frame that runs
from the next interval into the following half cycle reaches the current
interval again. Its map counts for those symbols, and if the index changes
while such a PB is in a lane, the frame is dropped (Design review, row 46).

A dropped frame sends no more bits. Its port's PBs still in the lanes, and
the PBs of the frame still to come, are dispatched without the conditions
above, taken in dispatch order and discarded, so the MAC sends the frame's
segments as for any other frame. The frame then ends with one empty flit on
the link: a count of 0, no bits, ``map_sym_start`` low, ``map_sym_end``
high and ``map_stream`` 0, sent against a credit of the port, which closes a
stream-symbol left open and marks the end of the dropped frame. The frame is
finished when that flit has been sent. The event ``frame_dropped`` is raised
once for the frame, and ``FRAME_DROPS`` records its port, both when the drop
is decided, before the remaining PBs are discarded. The port's later
frames are loaded normally.

The bound on what a waiting port holds is therefore: nothing while it waits
for a credit or for a map before a PB is dispatched, and, for a dropped frame,
the lane time of its PBs, which are taken at one beat a cycle.

Credits
~~~~~~~

The loader keeps one credit count per port, 0 after a core reset. Each
``map_credit[p]`` pulse adds one, and each flit of port p spends one. Pulses taken
before the edge at which ``map_init`` falls are not counted, so the mapper
returns its depth only after it has seen ``map_init`` low. A flit is sent only against a
credit. Because a PB is dispatched only against a reservation of R credits,
the loader never waits in a PB for a credit, and a port without credits
holds no other port. The mapper must return a flit's credit once the flit
has left its buffer, without waiting for later flits of the same symbol, and
must have room for at least R flits of each port at the rates the port uses
(259 covers them all), or the port's PBs are never dispatched. It should have
room for one full symbol of the port plus R, so that a port can dispatch its
next PB while the mapper still holds a symbol. A full symbol at 10 bits on
every carrier is 320 flits, and up to 326 where PB and pad boundaries cut
flits short. A port whose mapper stops returning credits stops before its
next PB when fewer than R credits are free, and in its pad when it has no
credit left.

Register bridge
---------------

The APB slave runs on ``pclk``. Each access is passed to ``clk`` by a
four-phase handshake: the ``pclk`` side raises a request with the access held,
the ``clk`` side performs it and raises an acknowledge with the read data held,
the ``pclk`` side completes the APB transfer and drops the request, and the
``clk`` side drops the acknowledge. Request and acknowledge each cross through
a two-flop synchronizer. Reads and writes are performed in the ``clk`` domain.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 1.0 ns
     - core
   * - ``pclk``
     - 10.0 ns
     - asynchronous to ``clk``

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each reset
is held for at least four ``pclk`` periods. It enters a reset synchronizer
whose first two flops are cleared at once and released over two clock edges,
and a third plain flop follows them, so the reset seen by the logic, the clock
gates and the port outputs changes only on a clock edge, at assertion as well
as release. All other flops have a synchronous reset or none. In
``test_mode`` the reset ports drive the logic directly.

A core reset alone clears every core register, both descriptor queues, the
slots of the stager and the bit loader and the credit counts. The ready
outputs (``seg_tready``, ``tm_ready``, ``req_ready``) fall at the edge where
the synchronized reset asserts. From the next edge on, ``rsp_valid`` and
``map_valid`` are low and ``map_init`` is high, until the reset is released. A beat on a
port in the first cycle after reset is taken normally. The MAC must treat every
frame in flight as lost. An APB access in flight when the core is reset
completes with ``PSLVERR``, or normally if ``clk`` had already performed it.
The reset clears what it wrote. An access that starts while the core is in reset waits with
``apb_pready`` low until the reset ends, and is then performed. After the reset
the ``clk`` side takes a new request only after it has seen the request low, so
no access is performed twice. The shadow and status registers are cleared.

An APB reset alone ends the APB access in flight. The core completes or
ignores it without performing it twice, and keeps all its state.

Clock gates, ASAP7 ICG cells behind ``clock_gate``, cover each idle lane, the
active tables of each port and the tone-map write path. A gate is held open
while its domain is in reset, and ``scan_en`` opens it in scan shift.

Scan uses 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. The
first two flops of each reset synchronizer are left out. Mode ``func`` has
``scan_en`` and ``test_mode`` at 0, and mode ``shift`` has both at 1 with both
clocks at 10 ns. The tester holds ``rst_n`` and ``presetn`` high (deasserted)
from before the first shift edge until the last, so neither reset is timed in
shift.

Floorplan
---------

The outline is 1.2:1, and the core is sized so that the cells and SRAMs of the
first synthesis fill 47% of it. The outline is fixed from then on: the netlist
of the change after release 1.4 (7,519 um2 of cells) fills 49.4% of the same
core.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - standard cells at synthesis
     - 50,320 cells
     - 6,545 um2
   * - SRAMs
     - 4 x 16.72 x 84.0 + 2 x 16.72 x 42.0 + 2 x 33.25 x 84.0
     - 12,608 um2
   * - core area
     - (6,545 + 12,608) / 0.47
     - 40,752 um2
   * - core
     - width sqrt(1.2 x area), snapped to rows and tracks
     - 221.40 x 184.14 um
   * - die
     - core plus four rows (1.08 um) on every side
     - 223.56 x 186.30 um
   * - keep-out
     - 24 x 24 um, west side at 0.4 x 223.56
     - x 89.42 to 113.42 um, y 0 to 24 um
   * - ``clk`` and ``rst_n`` pins
     - 30 um east of the keep-out
     - x 143.4 um, south edge

The four-row margin leaves room for the pin wires and keeps the first M7 VDD
strap (2.16 um) over the core. Data flows from west to east. The capacity unit
and the register bridge sit on the west edge behind the request, response and
APB pins. The stager SRAMs stand on the north edge in the west half, below the
segment pins. The two block buffers sit in the middle beside their lanes. The
interleaver SRAMs form a column at 60% of the width, pins facing west. Their
84 um each leave 16 um of the core's height, and the lower one stands about
12 um up so that the clock can enter below it. The tone-map SRAMs stand against
the east edge, pins facing west, with the mapper pins in the 16 um between
them. Every SRAM keeps its pins on one vertical side, so SRAMs are placed N or
FN and never rotated. Channels in front of SRAM pins are at least 10 um wide,
and soft blockages keep logic out of narrow channels.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Length used
   * - north
     - ``seg_*`` (166), ``tm_*`` (154)
     - 320
     - M5
     - 61 um at 0.192 um
   * - east
     - ``map_*``
     - 87
     - M4
     - 16.7 um at 0.192 um
   * - west
     - ``req_*``, ``rsp_*``, ``apb_*``, ``pclk``, ``presetn``
     - 215
     - M4
     - 41.3 um at 0.192 um
   * - south
     - ``ivl_*`` (32), scan and ``test_mode`` (34) west of the keep-out, ``clk``, ``rst_n``
     - 68
     - M5
     - 13.1 um at 0.192 um

East and west pins stand on M4 only. The M6 straps run to those edges, where
the chip feeds them, and M6 pins between them shorted to the straps in the
first detailed routing (run route-1).

Power grid
----------

The rows carry M1 rails. M7 straps run north to south in the chip's pattern:
one VDD and VSS pair every 10.8 um, the VDD centre line of pair k at
x = 2.16 + 10.8k um and its VSS centre line 5.4 um further east. M6 straps run
east to west, one pair every 10.8 um. Straps stop at the keep-out. The SRAMs'
M4 supply pins are reached from M7 through via stacks.

The technology allows no M6 or M7 shape wider than 0.64 um, so a strap is a
group of fingers: five 0.544 um fingers 0.8 um apart on M7 (2.72 um of metal),
and five 0.288 um fingers on M6, each on a rail of its own net. The plan's
three M7 fingers (1.63 um) were expected to keep the drop near 2%; at the
first measured power, 68.5 mW, they dropped 6.8% on VDD and 5.6% on VSS (run
signoff-1), so the M7 straps were widened to the five fingers that fit
between a VDD and a VSS centre line with 1.66 um left for signals. The straps
take 50% of the M7 width and 27% of the M6 width.

Rails reach M7 through short via stacks. Every cut array of the grid has a
pitch of 0.08 um, since V6 cuts need 45 nm of space and the default arrays
leave 34 nm. Where an M6 finger, which lies on a rail of its own net, crosses
an M7 finger, the rail's stack and the M6 to M7 connection would put two
offset V6 arrays in one place; the stack's array is removed there.

The chip feeds the block only where its straps cross the block's edges, so the
drop analysis feeds each M7 strap at its north and south ends and each M6
strap at its east and west ends, and the whole 2.5% per rail is the block's
own. Each SRAM is counted at its estimate: 5 mW for each 256x256, 3 mW for
each 256x128 and 2 mW for each 256x64, 26 mW for the eight. The kit's SRAM
model already gives every size 1.345 pJ a clock edge and 0.129 mW of leakage,
2.78 to 2.82 mW for an SRAM clocked on every cycle, so the analysis adds each
estimate less 2.69 mW (2.31 mW for a 256x256, 0.31 mW for a 256x128). A
256x64's model alone exceeds its 2 mW estimate, and sign-off's power and drop
checks take no SRAM power of zero, so each 256x64 adds the least they take,
0.01 mW, and is counted at 2.79 to 2.83 mW, above its estimate. The eight are
then counted at 28.3 mW. Releases 1.1 to 1.3 gave the 256x64 zero, on which
sign-off's power and drop checks stopped, so those releases were not signed
off (design review, row 38). The model counts an SRAM by its clock edges.
The four SRAMs of the stager and the tone-map store are clocked on every
cycle. Each lane's block buffer and interleaver are clocked behind the lane's
clock gate, which stops an idle lane's clock: in the sustained workload each
lane's clock runs on 98.2% (lane 0) and 98.7% (lane 1) of cycles, and those
SRAMs are counted at 2.79 and 2.83 mW (256x64) and 3.10 mW (256x128), each
above its estimate. A 256x128 behind a lane's gate falls below its 3 mW at
under 95.2% of cycles clocked, a 256x64 below its 2 mW at under 69%; a
workload with idler lanes is therefore counted below the estimates (design
review, row 39). The logic draws its power from the
sustained workload's activity, about 20 mW at TT.

pdngen cuts the M6 mesh at every SRAM and its halo. The fakerams block only
M1 to M4, so a cut M6 finger is carried straight across the SRAM, or to the
die edge where an SRAM stands at the core's edge, wherever every stack pad of
the SRAM grid that it meets lies inside it and no other M6 stands within
60 nm. Such a finger runs over a supply bar of its own net, whose stacks join
it to M7. M6 may not bend or grow taller than 0.64 um, so a finger cannot
step onto a bar; about a quarter of the cut fingers qualify. The logic between
two SRAM columns is then fed over M6 from the east and west edges as well as
over its own M7 straps.

A rail is fed only through the stacks under the M7 fingers of its net, one
group every 10.8 um, and a rail of 18 nm drops about 70 mV per mA and um. The
macros are therefore placed so that their row ends fall near both nets'
fingers, and row ends more than 3.5 um beyond the last finger of either net
are cut back. Within that reach, each row end is pulled in by up to 3 um more,
to the site where its rails run least past their last stacks; the fingers'
pattern allows 2.5 um at best. A finger counts for a rail end only where the rail runs 0.3 um
past its centre line, since pdngen puts no stack under a finger beneath which
the rail ends. Both block buffers stand at the top of their column, since the
straps above the keep-out are fed only from the north edge. Each rail stack's
V1 cuts carry a V1 obstruction 30 nm wider than the cuts, which keeps the
router's V1s out of the deck's 30 nm corner-to-corner spacing.

Clocking
--------

``clk`` enters on the south edge 30 um east of the keep-out, so the tree is
rooted near the middle of the block and clear of the keep-out. The SRAM clock
pins are taken off the macro tree and balanced with the register tree. Clock
buffers are LVT. ``pclk`` enters on the west edge and clocks the APB half of
the register bridge (about 70 flops). The eleven clock gates (one per lane,
one per port's active table and one on the tone-map write path) are ASAP7 ICG
cells.

Scan
----

The 9,813 scan flops form 16 chains stitched by location after global
placement: chains 0 to 14 on ``clk`` with 650 or 651 flops each, and chain 15
on ``pclk`` with the 62 flops of that domain (release 1.4 had 9,052, with 599
or 600 a chain). A chain is about 650 shift cycles long, which is 6.5 us at
the 10 ns shift period. The first two flops of each reset
synchronizer are not scanned, and no chain ends on a synchronizer's first flop.
