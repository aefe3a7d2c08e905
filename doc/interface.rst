Frame builder interface
=======================

Every input is captured in a flop near its pin and every output comes from a
flop. The only logic between a flop and a port is the reset term on ready
outputs. Ports of groups ``seg_``, ``tm_``, ``req_``, ``rsp_``, ``map_`` and
``ivl_`` are synchronous to ``clk``, and ``apb_`` ports to ``pclk``. A
valid/ready transfer takes place at a rising edge where both are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``seg_tvalid``, ``seg_tready``
     - in, out
     - 1, 1
     - segment beat handshake
   * - ``seg_tdata``
     - in
     - 128
     - segment data, byte i in bits [8i+7:8i]
   * - ``seg_tlast``
     - in
     - 1
     - last beat of a segment
   * - ``seg_tuser``
     - in
     - 27
     - [26:24] port, [23:0] MAC header field (first beat only)
   * - ``seg_slot_free``
     - out
     - 8
     - port p has a free stager slot
   * - ``tm_valid``, ``tm_ready``
     - in, out
     - 1, 1
     - tone-map beat handshake
   * - ``tm_data``
     - in
     - 128
     - 32 entries, carrier 32t+i in bits [4i+3:4i] of beat t
   * - ``tm_last``
     - in
     - 1
     - last beat of a load (beat 31)
   * - ``tm_stream``
     - in
     - 4
     - port-stream of the load, 2 x port + stream (first beat only)
   * - ``tm_interval``
     - in
     - 3
     - interval of the load, 0 to 5 (first beat only)
   * - ``tm_slot_free``
     - out
     - 16
     - port-stream ps has an invalid tone-map slot
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - frame request handshake
   * - ``req_data``
     - in
     - 64
     - frame request, fields below
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``rsp_data``
     - out
     - 64
     - response, fields below
   * - ``map_valid``
     - out
     - 1
     - a flit is on the link (no ready; credits govern)
   * - ``map_data``
     - out
     - 64
     - flit bits, bit 0 first, bits above the count are 0
   * - ``map_port``, ``map_stream``
     - out
     - 3, 1
     - port and stream of the flit
   * - ``map_sym_start``, ``map_sym_end``
     - out
     - 1, 1
     - first and last flit of a stream-symbol
   * - ``map_count``
     - out
     - 7
     - valid bits in the flit, 1 to 64, or 0 in the empty flit that closes a dropped frame
   * - ``map_credit``
     - in
     - 8
     - one pulse returns one flit credit of port p
   * - ``map_init``
     - out
     - 1
     - high while the core is in reset; ``map_credit`` pulses taken before the edge at which it falls are not counted
   * - ``ivl_index``
     - in
     - 24
     - interval index of port p in bits [3p+2:3p]
   * - ``ivl_valid``
     - in
     - 8
     - port p's index is valid in this cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains 0 to 15

Frame request
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - port
   * - [10:3]
     - start symbol in the half mains cycle
   * - [16:11]
     - symbol count minus 1 (0 to 63 for 1 to 64 symbols)
   * - [18:17]
     - code rate: 0 for 1/2, 1 for 16/21, 2 for 16/18, 3 is rejected
   * - [26:19]
     - demand in PBs
   * - [34:27]
     - tag, returned in the response
   * - [63:35]
     - ignored

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - port
   * - [10:3]
     - tag
   * - [18:11]
     - PB count
   * - [39:19]
     - pad in bits
   * - [46:40]
     - symbols in the frame, 1 to 64 (0 when rejected)
   * - [49:47]
     - status: 0 accepted, 1 ``QUEUE_FULL``, 2 ``LATE``, 3 ``NO_TABLE``, 4 ``BAD_RATE``
   * - [63:50]
     - 0

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read as 0. An access
to an address not listed, or a write to a read-only register, completes with
``apb_pslverr`` and changes nothing. A read of a write-only register returns 0.
All registers reset to 0 on a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x46420001
   * - 0x004
     - ``STATUS``
     - RO
     - sticky events: [0] ``seg_discard``, [1] ``seg_overrun``, [2] ``tm_length``, [3] ``tm_entry``, [4] ``tm_mismatch``, [5] ``frame_truncated``, [6] ``frame_late``, [7] ``req_rejected``, [8] ``frame_dropped``
   * - 0x008
     - ``STATUS_CLEAR``
     - WO
     - a 1 clears the ``STATUS`` bit (bit 4 also clears ``TM_MISMATCH``)
   * - 0x00C
     - ``SEG_DISCARDS``
     - RO
     - [15:0] segments discarded (``seg_discard`` and ``seg_overrun``), saturating
   * - 0x010
     - ``TM_MISMATCH``
     - RO
     - [15:0] port-streams that have completed a load whose total differed from the capacity (sticky)
   * - 0x014
     - ``IVL_CURRENT``
     - RO
     - [23:0] current interval index of each port
   * - 0x018
     - ``FRAME_DROPS``
     - RW1C
     - [7:0] ports that have dropped a frame (sticky); a 1 written clears the bit
   * - 0x020
     - ``HALF_CYCLE``
     - RW
     - [7:0] symbols in the half mains cycle (shadow)
   * - 0x024
     - ``INTERVAL_COUNT``
     - RW
     - [2:0] intervals, 1 to 6 (shadow)
   * - 0x028 + 4j
     - ``INTERVAL_END`` j = 0 to 5
     - RW
     - [7:0] last symbol of interval j (shadow)
   * - 0x040 + 4j
     - ``CAPACITY0`` j = 0 to 5
     - RW
     - [14:0] stream 0 bits per symbol in interval j (shadow)
   * - 0x058 + 4j
     - ``CAPACITY1`` j = 0 to 5
     - RW
     - [14:0] stream 1 bits per symbol in interval j (shadow)
   * - 0x070
     - ``COMMIT``
     - WO
     - [2:0] port whose active table takes the shadow table

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two segments for one port
     - each takes a free slot in arrival order; PBs leave in slot completion order
   * - segments of two ports
     - beats arrive one at a time on one port, so they never collide; a write to a stager SRAM wins over a read by the assembler in the same cycle
   * - tone-map load and an interval change of its port
     - the change is applied first in the cycle; a load completing later for the ended interval becomes valid and is released at the next change
   * - tone-map load with the tag of a valid slot
     - the new map replaces the old slot when it completes
   * - tone-map load while both slots are valid
     - held with ``tm_ready`` low until a slot is released
   * - APB ``COMMIT`` and a request in the loop
     - the commit waits until the unit is empty; a request accepted after it sees the new table
   * - APB write and a request in the same cycle
     - the shadow table is written; requests see only active tables
   * - credit return and a flit of the same port in one cycle
     - both counted; the count changes by 0
   * - dispatch of several eligible ports
     - round robin, starting after the last port served; a port is eligible only while the bit loader opens it
   * - a port waiting for a tone map or for credits, and other ports
     - the other ports' PBs are dispatched and loaded; the waiting port's PBs stay in its stager slots, and its pad, if it has reached it, keeps its place
   * - pads ready on several ports, and a waiting PB
     - the pads first, lowest port first, then the PB
   * - order of flits across ports
     - not specified, except that a frame's pad follows its last PB with no other flit between unless it pauses for a credit or a map; within a port, blocks and symbols leave in order, and a port's frames one after the other
   * - a frame dropped for a missing map
     - ``frame_dropped`` and the port's ``FRAME_DROPS`` bit when the drop is decided; then the frame's remaining PBs are discarded, one empty flit closes it on the link, and the port's next frame follows it
   * - a frame drop and a write of 1 to its ``FRAME_DROPS`` bit in one cycle
     - the bit stays set
   * - request for a port with two unfinished frames
     - rejected with ``QUEUE_FULL``
   * - an event and ``STATUS_CLEAR`` of its bit in one cycle
     - the bit stays set
   * - ``seg_discard`` and ``seg_overrun`` in one cycle
     - ``SEG_DISCARDS`` counts both
   * - a request and a ``COMMIT`` in one cycle
     - the request is served with the old table, and the commit follows it
