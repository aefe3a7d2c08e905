Frame builder integration
=========================

``frame_builder`` is the transmit frame builder shared by the eight line ports
of a powerline head-end. It stages 512-byte MAC segments into 520-byte PHY
blocks with a CRC-32, turbo-encodes and interleaves them in two encoder lanes,
and loads the coded bits onto the symbols of each port's two MIMO streams by
tone map, answering the MAC's frame requests through a capacity unit. The
block is hardened as one flat level in ASAP7 on the seven-layer stack (M1 to
M7). Its core runs on ``clk`` at 1.0 GHz and its APB slave on ``pclk`` at
100 MHz. The routed layout holds 70,956 placed cells and eight SRAMs (release
1.6, run close-10), and it is placed and connected at the chip level as it stands. The
function behind the ports is in the Frame builder specification, and the
ports, fields and registers are in the Frame builder interface.

Placement
---------

The die is 223.56 x 186.30 um, and its lower-left corner is the block's
origin. The block is placed in R0 only. The keep-out and the pin edges below
are referred to that corner as drawn, and a mirrored or rotated block would
move the keep-out off the monitor and put the mapper pins on the wrong edge.

The M7 straps of the block lie on the chip's strap pattern. The VDD strap
centre lines stand at x = 2.16 + 10.8k um from the block's origin, and each VSS
centre line is 5.4 um further east. When the chip's VDD centre lines stand
at 2.16 + 10.8n um from the chip's origin, the block's origin must therefore
lie on a 10.8 um grid in x, counted from the chip's origin. The die width is
not a multiple of 10.8 um, so the east edge (223.56 um) falls on a VSS centre
line. Inside the outline only the westmost finger of that strap (x = 221.96 um)
is drawn.

The M6 straps have VDD centre lines at y = 2.43 + 10.8k um and VSS centre lines
at y = 7.56 + 10.8k um. Where the chip's M6 straps are to meet the block's at
the east and west edges, the block's origin must put these lines on the
chip's M6 pattern in y as well.

Signals inside the block use M2 to M7, which is the whole stack above the
rails, so the block leaves no layer free for chip wires across it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The rows carry M1 rails,
which reach M7 through short via stacks. The block's supply connections are
the ends of its straps on the edges, where the chip's straps meet them, and
the drop analysis feeds the grid there only. No M6 or M7 shape may be wider
than 0.64 um in this technology, so each strap is a group of fingers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch of a pair
     - Centre lines (from the origin)
     - Fingers
     - Share of the layer
     - Fed at
   * - M7
     - north to south
     - 10.8 um
     - VDD x = 2.16 + 10.8k um, VSS x = 7.56 + 10.8k um
     - five 0.544 um fingers, 0.8 um apart (2.72 um of metal)
     - 50%
     - north and south ends
   * - M6
     - east to west
     - 10.8 um
     - VDD y = 2.43 + 10.8k um, VSS y = 7.56 + 10.8k um
     - five 0.288 um fingers, 1.08 um apart, each on a rail of its own net
     - 27%
     - east and west ends

Five M7 fingers leave 1.66 um for signals between a VDD and a VSS strap.
Straps stop at the keep-out, and pdngen stops the M6 straps at the SRAM halos.
Where every stack pad of the SRAM grid that a cut M6 finger would meet lies
inside it, the finger is carried straight across the SRAM, or to the die edge
(116 of 465 fingers). The feed points of the drop analysis are the finger
ends on the edges, one on each finger's centre line 0.5 um inside the die.

.. list-table::
   :header-rows: 1

   * - Net
     - North (M7)
     - South (M7)
     - East (M6)
     - West (M6)
   * - ``VDD``
     - 104
     - 92
     - 30
     - 86
   * - ``VSS``
     - 100
     - 90
     - 26
     - 84

At the south edge the VDD straps at x = 99.36 and 110.16 um and the VSS straps
at x = 93.96 and 104.76 um end at the keep-out, and the VDD strap at 88.56 um
loses its two eastern fingers there. These straps are fed from the north only.
At the east edge the tone-map SRAMs stand against the core edge, so the M6
ends lie in the gap between them, from y = 87.75 to 98.55 um, where the
mapper pins also stand, and where a finger is carried over a tone-map SRAM.

Each SRAM is counted at its estimate, 26 mW for the eight: its model's clock
power (1.345 pJ an edge) and leakage, 2.78 to 2.82 mW, plus the limits'
``macro_mw``, which is the estimate less 2.69 mW and 0.01 mW for a 256x64
(the least that sign-off takes; releases 1.1 to 1.3 gave it zero, on which
sign-off's power and drop checks stopped, so those releases were not signed
off). The four SRAMs of the lanes are clocked behind the lanes' clock gates;
in the sustained workload the lanes run on 98.2% and 98.7% of cycles and
those SRAMs are still counted above their estimates. A workload with idler
lanes is counted below them (Design review, Findings, row 39). Sign-off's power check
counts the block at 51.90 mW at TT, 48.15 mW at SS and 59.64 mW at FF (run
close-10; release 1.5, run close-9: 51.55, 47.77 and 59.17 mW). The limit is
2.5% of the supply per rail, taken as the block's share alone. The drop is
measured from the strap ends, so the chip's drop up to those ends comes on
top of it. The table gives sign-off's own drop check at each corner; the
project's own drop check (``scripts/drop_check.sh``), another analysis of
the same power table and feed points, read the same figures within 0.01
points.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``VDD`` drop
     - ``VSS`` drop
     - Left of the 2.5% share
     - Run
   * - TT (0.70 V)
     - 1.99%
     - 2.23%
     - 0.51 points on ``VDD``, 0.27 on ``VSS``
     - close-10 (release 1.5: 2.11%, 2.07%)
   * - SS (0.63 V)
     - 2.07%
     - 2.31%
     - 0.43 points on ``VDD``, 0.19 on ``VSS``
     - close-10 (release 1.5: 2.27%, 2.24%)
   * - FF (0.77 V)
     - 2.07%
     - 2.34%
     - 0.43 points on ``VDD``, 0.16 on ``VSS``
     - close-10 (release 1.5: 2.12%, 2.06%)

The worst ``VDD`` drop lies at a placement buffer near (83.5, 60.8) um at
every corner, south-west of the middle of the die in the bit loader. The
worst ``VSS`` drop lies near (109.0, 55.1) um at TT and FF, north of the
keep-out, whose column the M7 straps reach from the north alone, and at a
clock buffer near (97.1, 96.1) um at SS. Release 1.6's placement moved the
worst points from release 1.5's (115.6, 88.8) um: ``VDD`` lost 0.05 to 0.20
points and ``VSS`` gained 0.07 to 0.28, with 0.35 mW more at TT. Both rails
meet their 2.5% share at every corner, ``VSS`` at FF with the least room
(0.16 points). The
figures hold while the clock tree's buffers keep their places
beside both nets' M7 fingers; a change of the tree in an ECO at the chip
level should be measured again.

Keep-out
--------

A 24 x 24 um area on the south edge is kept free for the chip's process and
temperature monitor. Its west side is at 40% of the die width, so it spans
x = 89.424 to 113.424 um and y = 0 to 24 um. The block draws nothing there on
any layer. It holds a placement blockage, obstructions on M1 to M7 and on
the cut layers, and no rows, rails, taps or straps. No pin stands on the
south edge within the keep-out.

Pins
----

Signal pins stand on the die edge at a pitch of at least 0.192 um. North
and south pins are on M5 and east and west pins on M4. No signal pin is on M6,
where the M6 straps run to the east and west edges. The positions below are
pin centres along the edge, from the final database of run close-4 (every
pin the same in runs close-5 to close-9), and the
abstract gives each pin's shape.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Count
     - Position along the edge (um)
   * - ``seg_*``
     - north
     - M5
     - 166
     - x 63.52 to 95.20
   * - ``tm_*``
     - north
     - M5
     - 154
     - x 150.88 to 180.25
   * - ``map_*``
     - east
     - M4
     - 87
     - y 84.83 to 101.34
   * - ``req_*``
     - west
     - M4
     - 66
     - y 77.15 to 181.79
   * - ``rsp_*``
     - west
     - M4
     - 66
     - y 77.53 to 108.64
   * - ``apb_*``
     - west
     - M4
     - 81
     - y 76.76 to 185.44
   * - ``pclk``
     - west
     - M4
     - 1
     - y 101.92
   * - ``presetn``
     - west
     - M4
     - 1
     - y 78.30
   * - ``scan_in``
     - south
     - M5
     - 16
     - x 6.11 to 8.99
   * - ``scan_out``
     - south
     - M5
     - 16
     - x 80.99 to 84.25
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - 2
     - x 82.91 and 81.18
   * - ``clk``
     - south
     - M5
     - 1
     - x 143.44
   * - ``rst_n``
     - south
     - M5
     - 1
     - x 145.36
   * - ``ivl_*``
     - south
     - M5
     - 32
     - x 148.57 to 154.52

The block has 690 signal pins. The north edge holds 320, the east 87, the west
215 and the south 68. The scan pins and ``test_mode`` lie west of the
keep-out, and ``clk``, ``rst_n`` and ``ivl_*`` east of it. ``VDD`` and
``VSS`` connect at the strap ends given under Power. The mapper abuts the east
edge.

Clocks
------

``clk`` enters on the south edge 30 um east of the keep-out, so that its tree
is rooted near the middle of the block, and ``pclk`` enters on the west edge.
The two clocks are asynchronous. Each crossing between them goes through a
synchronizer or a synchronized handshake inside the block, so the chip needs
no phase relation between them.
The SRAM clock pins are balanced with the register tree, so ``clk`` has a
single balanced tree behind its pin.

The port budgets count from the mean arrival of the clock at the block's
registers. The chip's tree must therefore treat the block's clock pin as a
sink whose insertion delay is the figure below, so that the chip's registers
and the block's see the same edge. The timing of the block assumes a
``BUFx2_ASAP7_75t_R`` driving each input, the clock pins included.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay at SS
     - At TT
     - At FF
     - Run
   * - ``clk``
     - 1.0 ns (10 ns in shift)
     - 0.376 ns
     - 0.281 ns
     - 0.228 ns
     - close-10
   * - ``pclk``
     - 10 ns
     - 0.082 ns
     - 0.059 ns
     - 0.046 ns
     - close-10

The figures are the mean arrival of each clock at the block's registers that
sign-off reported on the final layout. There registers on port paths lie
within 35 ps of the mean for ``clk`` at SS (32 ps at TT, 31 ps at FF; limit
50 ps), and the largest clock-pin slew inside the block is 50.0 ps at TT
(limit 60 ps), at a flit register of the packer (release 1.5: 32, 28 and 27
ps, and 56.9 ps). The spread of ``clk`` arrivals was 59.1 ps at the slow
corner by the routing stage's extraction. The clock-tree stage keeps every
register that a port reaches through logic alone, or that reaches an output
port, within 45 ps of the mean by its own estimate (design review row 36); a
top that retimes the block's ports against another reference should leave
that window in place.

Port budgets
------------

Each input is captured in a flop near its pin and each output comes from a
flop, so each port's path inside the block is short. The budget of a port is
an external delay against the mean clock arrival at the block's registers. The
outside share below is the most that the chip may spend before an input pin or
after an output pin. The rest of the period is left to the block, and it
covers the setup uncertainty (30 ps) and derates (5% on cells and nets, 10% on
the SRAMs). The minimum external delay of each port is 0. An input from the
chip must therefore not change before the clock edge reaches the block's
registers, and the chip's registers must capture an output that changes just
after that edge. The hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func``
     - Left to the block
     - Output load
     - Neighbour
   * - ``seg_*``, ``tm_*``
     - ``clk``
     - 550 ps
     - 450 ps
     - 10 fF
     - MAC, across the die
   * - ``req_*``, ``rsp_*``
     - ``clk``
     - 450 ps
     - 550 ps
     - 10 fF
     - MAC scheduler
   * - ``map_*``
     - ``clk``
     - 400 ps
     - 600 ps
     - 5 fF
     - mapper, abutting
   * - ``ivl_*`` (inputs)
     - ``clk``
     - 400 ps
     - 600 ps
     -
     - beacon timing block
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 6.0 ns
     - 10 fF
     - APB master
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400 ps (40%)
     - 600 ps
     - 10 fF
     -
   * - ``presetn``, ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 4.0 ns (40%)
     - 6.0 ns
     - 10 fF
     -

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. ``rst_n`` and
``presetn`` are asynchronous there, and each is bounded by one period of its
own clock with no removal check, because the release is synchronized again
inside the block. In ``shift`` each port has 40% of the 10 ns period outside
(4.0 ns) and the ``map_*`` outputs carry the ordinary 10 fF load. The resets
are held deasserted in ``shift`` and are not timed there.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Active
     - Held at least
   * - ``rst_n``
     - core, ``clk``
     - low, asserted asynchronously
     - four ``pclk`` periods (40 ns)
   * - ``presetn``
     - APB, ``pclk``
     - low, asserted asynchronously
     - four ``pclk`` periods (40 ns)

Each reset enters a synchronizer whose first two flops are cleared at once
and released over two clock edges, and a third plain flop follows them. The
logic, the clock gates and the port outputs see the reset change only on a
clock edge, at assertion as well as release. All other flops have a
synchronous reset or none, so both clocks must run while the resets are held.
The clock gates stay open while their domain is in reset.

No order between the two resets is required, and each may be asserted alone.
A core reset alone clears every core register, both descriptor queues, the
stager and tone-map slots, the credit counts and the shadow and status
registers. The ready outputs (``seg_tready``, ``tm_ready``, ``req_ready``)
fall at the edge where the synchronized reset asserts. From the next edge
until release, ``rsp_valid`` and ``map_valid`` are low and ``map_init`` is
high. The credit counts restart at 0, so the mapper must flush and return its
full depth of credits. The MAC must treat the frames in flight as lost. An
APB access in flight when the core is reset completes with ``PSLVERR``, or
normally if ``clk`` had already performed it. The reset clears what it wrote.
An access that starts during the core reset waits with ``apb_pready`` low until
the reset ends.

An APB reset alone ends the APB access in flight. The core completes or
ignores that access without performing it twice and keeps its state.

With ``test_mode`` at 1 the reset ports drive the logic directly, bypassing
the synchronizers.

Scan and test
-------------

The block has two timed modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 1.0 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

The 9,813 scan flops form 16 chains, stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in a chain
     - Pins
   * - 0 to 14
     - ``clk``
     - 650 or 651
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``pclk``
     - 62
     - ``scan_in[15]``, ``scan_out[15]``

Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1. A
full load or unload of the longest chain takes 651 shift cycles, which is
6.51 us. ``scan_en`` opens the clock gates in shift. The first two flops of each
reset synchronizer are not scanned. The scan flops have an inverted output, so
the polarity of each chain depends on its length and on the inverters in its
path, and it is traced from the netlist. The shift simulation holds ``rst_n``
and ``presetn`` high, traces each chain's length and polarity from the
netlist and shifts a random pattern through all 16 chains. It passed on the
final netlists of runs close-4 to close-7. Capture (``scan_en`` at 0 with ``test_mode``
at 1) has no constraint mode of its own and is not timed.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Master
     - Instances
     - Use
     - Power estimate each
   * - ``fakeram_256x128``
     - 4
     - stager slots, lane interleavers
     - 3 mW
   * - ``fakeram_256x64``
     - 2
     - lane block buffers
     - 2 mW
   * - ``fakeram7_256x256``
     - 2
     - tone-map slots
     - 5 mW

The SRAMs have typical timing views only. The constraints derate their
delays by 10%, early and late, in place of the 5% on other cells, and make
the setup and hold values of their inputs 10% longer, in both modes and at
all corners. The block's SS and FF models take their SRAM timing from those
typical views. Their power figures are estimates (26 mW in all), added to the
logic's measured power in the drop analysis. The installed simulation models
merge a write into the stored word, so the block is simulated with the
models in ``sim/``, in which a write replaces the word, and the chip must use
the same. The SRAMs have no layout, and the GDS carries them as empty cells.

Hand-off views
--------------

``make views`` reads the final database and writes the views into
``build/flow/views``. The text views (the abstract, the constraints and the
timing models) are also kept as a committed copy in ``views/``, and every
whole sign-off checks that the copy equals the views just built. The
Liberty models and the written constraints have no driving cell on the clock
ports, and each timing model is written in a session with one corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/views``
     - Content
   * - GDS
     - ``frame_builder.gds``
     - the final stream, checked for shapes on M8, M9, V7 and V8, SRAMs as empty cells
   * - LEF abstract
     - ``frame_builder.lef``
     - signal pins, supply pins at the strap ends on the edges, obstructions on M1 to M7
   * - Liberty
     - ``frame_builder_SS.lib``, ``frame_builder_TT.lib``, ``frame_builder_FF.lib``
     - timing model of mode ``func`` at each corner
   * - SDC
     - ``frame_builder_func.sdc``, ``frame_builder_shift.sdc``
     - the constraints of each mode as read after the tree, with the reason above each exception
   * - Verilog netlist
     - ``frame_builder.v``
     - the final netlist without fill and tap cells
   * - SPEF
     - ``frame_builder_SS.spef``, ``frame_builder_TT.spef``, ``frame_builder_FF.spef``
     - one extraction, the same in each file, because the kit has one set of RC rules

The views of run close-9 measure 136.4 MB (GDS), 624 KB (abstract), 680 to
681 KB for each timing model, 313 KB and 307 KB for the constraints of
``func`` and ``shift``, 8.4 MB (netlist) and 131.9 MB for each SPEF.

How the timing models are made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes each model, and ``flow/scripts/views.tcl`` then
corrects three things that it gets wrong on this block, each seen in the
model check of run close-2:

* Inputs: the tool leaves the derates out of the setup and hold values, and
  under ``set_max_delay`` (the resets) it counts the capture clock's latency
  into the setup value, which the path delay does not have. Each input's
  values are taken again from the derated paths of the layout.
* Outputs: the tool gives each output one arc, from its latest path and
  without the resistance of the port's net, so hold at the top read that late
  delay. Each output's latest and earliest arrival (underated, as the top
  derates a model's delays itself) are measured on the layout at the port's
  load in the constraints, the tool's table is shifted to each, and the early
  table becomes a second arc. The arcs carry the conditions
  ``clk | !clk`` and ``!clk | clk``: both always hold, and OpenSTA keeps two
  arcs between the same pins only when their conditions differ. Only OpenSTA
  has read the models; another timer's reading of the two arcs is not tested.
* The supplies become supply pins.

At the constraints' loads the outputs therefore agree with the flat design by
construction. At other loads each table keeps the tool's slope over load,
which the check below does not test.

Two scripts check the views, and each was seen to fail on a bad input.
``scripts/check_abstract.py`` checks that the abstract is the die's size, that
its 690 signal pins match the netlist and the models, that it has no M8, M9, V7
or V8, and that its straps lie on the chip's pattern; it passed on run
close-6, close-7 and close-9. ``make check-model``
(``scripts/check_timing_model.sh``) times each model in a fresh session
against the handed-off constraints and compares each port group's worst setup
and hold slack with the flat routed design, within 5 ps. In runs close-4 to
close-7 and close-9 it passed at SS and FF, all 44 port groups within 5 ps; in run close-3 every
output group had agreed within 0.1 ps, the resets' recovery within 0.2 ps and
the inputs within 3.5 ps. In run close-2, before these corrections, 21 port groups at
SS and 19 at FF were outside 5 ps, up to 131 ps on output hold and 307 ps on
recovery.

Changes after release 1.5
-------------------------

Release 1.6 mends three faults that lost or hung frames on legal input, and
gives the SRAMs' input checks the margin that the constraints claim. Its
layout keeps the outline, floorplan, pins and grid of release 1.5, and the
committed views and abstract are release 1.6's. No pin, field width or
timing budget changes. What the MAC sees at the ports:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - a tone-map load whose interval ends while it loads
     - its slot stays valid until the index next leaves that interval
     - its slot is released at the port's next index change
   * - a PB that would meet a third interval
     - counted; its port could hang
     - not counted: the frame ends before the symbol that would add the third interval, and the response gives the shorter count, symbols and pad (specification, Requests)
   * - a PB over several runs of two intervals
     - never dispatched; its port hung
     - loaded once both maps are loaded
   * - interval ends past the half cycle
     - a frame that wraps into interval 0 hung; symbol 0 could be ``LATE`` at the last interval in use
     - the intervals in use are 0 to m-1, and the next interval of m-1 is 0 (specification, Tables)
   * - a PB that map totals unlike the capacities make undeliverable
     - waited without ``frame_late``
     - a late wait, dropped at the second index change

Changes from release 1.4 to 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changed the bit loader so that a port that waits for a tone
map or for mapper credits holds no other port. No pin, field width or
timing budget changed. What the chip saw at the ports:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - mapper depth
     - should hold a symbol plus a PB (452 flits)
     - must hold at least 259 flits of each port (a whole PB's reservation at rate 1/2), and should hold the largest symbol (326 flits) plus 259; a port with less never dispatches a PB
   * - credit returns
     - one pulse a flit
     - one pulse a flit, returned once the flit has left the mapper's buffer; pulses taken before the edge at which ``map_init`` falls are not counted
   * - order of flits across ports
     - dispatch order, a waiting port holds all others
     - not specified; within a port, blocks, symbols and frames leave in order
   * - a port whose map is late
     - every port stops until the map arrives
     - the port waits alone; ``frame_late`` when the wait begins; after two interval changes of the port (or about 16.7 million cycles) the frame is dropped
   * - a dropped frame on ``map_*``
     - not possible
     - its flits stop and one empty flit follows (``map_count`` 0, ``map_sym_end`` high, ``map_stream`` 0) against a credit of the port; the MAC must treat the frame as lost
   * - ``STATUS``
     - bits [7:0]
     - bit 8 ``frame_dropped`` added
   * - ``FRAME_DROPS`` (0x018)
     - unlisted address, ``PSLVERR``
     - RW1C, one bit a port that has dropped a frame
   * - a port without credits
     - holds the other ports for up to a symbol
     - stops before its next PB when fewer than 259, 215 or 203 credits (by rate) are free, or in its pad when none is left, and holds nothing

Status
------

The block is signed off. Release 1.6 (commit ``d1e29a5``, tag ``1.6``) was
built in two clones of the same files with identical views (run close-10);
the release run on the second build ended ``SIGNOFF PASS`` with 30 checks
passed, sign-off's own power and drop checks at TT among them, and ``make
signoff`` ran sign-off's power and drop checks at SS and FF as well, which
passed. Releases 1.4 (commit ``6f8aed3``) and 1.5 (``13583c5``) stay
buildable and signed off as they were. Releases 1.1 to 1.3 were not signed
off, because the limits gave the 256x64 SRAM a ``macro_mw`` of zero, which
sign-off's power and drop checks do not take (Design review, Findings, row
38).

The figures in this document are release 1.6's. After it, main adds an M2
obstruction along the keep-out's top edge in global routing, because a clean
build of release 1.6's flow failed sign-off's routing check on two other
machines with one marker at that edge (Design review, Findings, row 55).
Main's layout (run close-11) therefore differs from global routing on, and
its committed views are close-11's. On this machine's build its whole
sign-off passed, with setup +7.6 ps at SS, hold +15.9 ps at FF, clock
insertion and port skew within 1 ps of the table above, 51.90 mW at TT and
drop within 0.01 points of release 1.6's at TT. It is not a release: a chip
that needs a released block takes release 1.6.

Open items:

* Setup and hold margins are 7.1 ps (setup, SS) and 15.8 ps (hold, FF) in
  run close-10 (release 1.5: 8.5 and 13.6 ps), with SRAM timing from typical
  views only. The worst setup path at SS is the input ``req_valid`` into the
  capacity unit through its port buffer and hold buffers; the worst hold
  path at FF is a scan path into the loader. Flat timing at a top has read
  hold inside a block 4 to 6 ps worse than the block alone, so the top
  should time the block flat, with its SPEF, before relying on that margin
  (Design review, Findings, row 37).
* The SRAM count holds for the sustained workload; the lanes' SRAMs are
  clocked behind the lanes' clock gates, and a workload with idler lanes is
  counted below the estimates (Design review, Findings, row 39).
* Sign-off checks a sample of the deck's windows. The kit's metal and via rules over the whole GDS (``make klayout-beol``) found no marker of a rule that sign-off judges and no M1.S.4-5 marker (525,950 markers in 11 rules that stock blocks break too, run close-10). The ECO
  stage closes each router V1 pad that M1.S.4-5 would flag with an M1 patch
  of its net.
* The timing models match the flat design at the constraints' loads; their
  slope over other loads is ``write_timing_model``'s and is not checked, and
  only OpenSTA has read them.
* Five mutants survive, within sign-off's bars: the late-frame time-out and
  its prescaler, which need 16.7 million cycles, lane 1's clock-gate enable
  held on, and two in the loader's choice of interval (a pad's next
  stream-symbol and a frame's last symbol) that no run tells apart and no
  proof has settled.

A chip sign-off that requires each hardened block's passing result can take
release 1.6's.
