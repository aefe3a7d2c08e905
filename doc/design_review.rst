Design review
=============

The plan was reviewed against the requirements before design work, in three
independent passes: ordinary operation; limits, errors and mode changes; and
the budgets. Each pass worked concrete cases through the plan and recomputed
its figures. A second reading of the plan found five more cases (rows 16 to
20), layout closure five more (rows 21 to 25), the hand-off views and the whole-GDS rule run two more (rows 26 and 27), the fourth drop attempt and the release rebuild five more (rows 28 to 32), the fifth drop attempt three more (rows 33 to 35), its first sign-off one more (row 36), and a later reading of the hold margins one more (row 37), the limits' SRAM count two more (rows 38 and 39), a review of the change that closes rows 16 and 17 nine more (rows 40 to 48), faults found after release 1.5 six more (rows 49 to 54), and a routing check that failed on other machines one more (row 55). Each finding, its fix and the test or run that
covers it are listed below. Test names are runs of the top-level testbench
(``tb/README.rst``) unless stated otherwise.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At power-up a clock gate's enable is 0 or X, so gated state machines and pointers never see a clock edge during reset and start random.
     - serious
     - ``clock_gate`` forces its enable while the domain is in reset.
     - four-state simulation (``scripts/check_x_after_reset.sh``); run ``test=power_up``
   * - 2
     - Tone-map slots carry no interval. A load in progress when the interval advances lands in the slot being read, and an index jump from 2 to 4 leaves interval 3's map in use for interval 4.
     - serious
     - Each load names its port-stream and interval. Each slot has a tag and a valid bit set by the last word, and the loader uses only a slot whose tag is the symbol's interval.
     - run ``test=tone_maps``
   * - 3
     - After a core reset alone, a credit count reset to the full depth lets a second buffer's worth of flits into the mapper, and one reset to 0 loses the credits returned during reset.
     - serious
     - Counts start at 0 and ``map_init`` is high during core reset, so the mapper flushes and returns its full depth.
     - run ``test=reset_credits``
   * - 4
     - A ready with a synchronous reset takes a beat at the edge where reset begins, and the MAC's remaining beats form a new slot with a good CRC over wrong data.
     - serious
     - A slot completes only when ``seg_tlast`` comes with beat 31. Other segments are discarded up to ``seg_tlast`` and counted. Ready outputs carry the reset term.
     - runs ``test=reset_segment``, ``test=segments``
   * - 5
     - A short core reset clears the ``clk`` half of an APB handshake while the ``pclk`` half keeps its request, so the write is performed twice.
     - serious
     - Four-phase handshake. The ``pclk`` side drops its request and answers ``PSLVERR`` when it sees the core in reset, and the ``clk`` side waits for the request to fall after reset.
     - run ``test=reset_apb_write``
   * - 6
     - PBs dispatched on arrival can fill a lane with a port that has no frame while the loader waits for another, which deadlocks. The code rate is unknown before the request.
     - serious
     - PBs are dispatched only against a descriptor with its rate, and the loader takes them in dispatch order. ``seg_slot_free`` tells the MAC which ports can take a segment.
     - runs ``test=interleaved``, ``test=workload``
   * - 7
     - The installed SRAM models OR a write into the stored word and drive X with the chip enable low, so a reused slot reads the OR of two segments.
     - serious
     - Own models in which a write replaces the word, named in the sign-off configuration. Read data is used only in the cycle after a read.
     - run ``test=workload`` (every SRAM word written at least twice)
   * - 8
     - A skid buffer accepts a second request while the loop serves the first, which is then answered after about 132 cycles.
     - serious
     - ``req_ready`` is high only while the unit is empty. Latency is 69 cycles from the accepting edge.
     - run ``test=workload`` (``FIGURE request_latency_cycles``, back-to-back 64-symbol requests)
   * - 9
     - Capacities and tone maps are updated apart, so a map that drops from 10 to 8 bits leaves PBs without a place, and a loop can mix old and new capacities.
     - serious
     - Shadow table with a commit per port between requests. Loaded maps are summed and compared with the capacity, and every frame ends at its last symbol, truncated or padded, with a sticky error.
     - run ``test=tables``
   * - 10
     - At a width of 227 um the clock pin at the south centre lies inside the keep-out.
     - serious
     - ``clk`` and ``rst_n`` stand 30 um east of the keep-out.
     - layout check (``scripts/check_layout.tcl``)
   * - 11
     - With the straps as pins along their length, the drop analysis sees only the rails and vias. Fed from the block's edges, 0.544 um straps drop about 4%.
     - serious
     - The drop analysis feeds M7 straps at their north and south ends and M6 straps at their east and west ends (``signoff/power_sources.toml``, generated from the final database). Straps are sized from the first measured power.
     - sign-off ``ir`` check with those feed points: 6.81% on VDD and 5.56% on VSS at 68.5 mW with three M7 fingers (runs signoff-1 and signoff-2), 5.07% and 3.87% with five (run pdn-2); still open in ``signoff/pending``
   * - 12
     - Three 84 um interleavers make a 252 um column in a core about 204 um tall.
     - serious
     - ``LANES`` is 2.
     - cell count of the first synthesis (``runs/``)
   * - 13
     - The mapper cannot tell ports or symbol ends apart on the link.
     - minor
     - Sideband fields for port, stream, symbol start and end, and the count of valid bits.
     - every run (the testbench's mapper model checks the framing)
   * - 14
     - At full load adjacent coded bits land about 520 bits apart, inside one 20,480-bit port symbol.
     - minor
     - None. Interleaving across PBs would mix ports in a shared lane. The spread achieved is stated in the specification.
     - model self-test (``make model-test``, spread figures)
   * - 15
     - At rate 1/2 a demand of 253 PBs is 2,104,960 bits, beyond the 21-bit fill.
     - minor
     - The demand in bits saturates at 2^21 - 1.
     - run ``test=requests``
   * - 16
     - A PB for a frame that starts two intervals ahead is dispatched at once. Its map cannot load yet, and the loader, which takes PBs in order, stops every port until it can.
     - serious
     - A request whose start symbol is in neither the port's current nor its next interval is rejected with ``LATE``. A port's PBs are dispatched only for its current frame and only when the maps that the PB will reach are loaded (rows 40 and 41), so a frame that waits for a map keeps its PBs in its port's stager slots and the other ports go on; ``frame_late`` marks the wait, and a frame whose map has not come by the port's second interval change is dropped and closed by an empty flit (row 42). Closed: laid out and signed off as release 1.5 (run close-9).
     - run ``test=requests`` (``LATE``); run ``test=tone_maps`` (frame before its map; port 0's map withheld while seven ports keep 485 Mb/s or more each, ``FIGURE map_hold_mbps``); run close-9 (release 1.5, ``13583c5``: signed off, setup +8.5 ps at SS, hold +13.6 ps at FF); layout trials close-8a and close-8 before it
   * - 17
     - Credits reserved at dispatch cover neither the pad nor short flits, so the loader can stop in mid-symbol and hang every port.
     - serious
     - Every flit, pad included, is sent against a credit of its port. A PB is dispatched only against a reservation of the most flits it can send (ceil(C / 64) + 127, plus two for flits still in the link's last stage: 259, 215 or 203), so a PB in a lane never waits for a credit, and a pad that finds no credit pauses and keeps its place. The mapper must hold at least 259 flits of each port. Closed: laid out and signed off as release 1.5 (run close-9).
     - runs ``test=reset_credits`` (credit stop before a PB or in the pad, core reset while ports are held), ``test=workload`` (port 5's credits held for 120,000 cycles while seven ports keep 485 Mb/s or more each, ``FIGURE credit_hold_mbps``); run close-9 (release 1.5, ``13583c5``: signed off, setup +8.5 ps at SS, hold +13.6 ps at FF); layout trials close-8a and close-8 before it
   * - 18
     - A port with one interval keeps two maps with the same tag, neither is ever released, and a third load is held for ever with ``tm_ready`` low for every port.
     - serious
     - A completed load replaces a valid slot of the same port-stream and tag. ``tm_slot_free`` shows each port-stream's free slot.
     - run ``test=tone_maps``
   * - 19
     - The reset synchronizer's output falls at any time in the cycle, so ready outputs and clock-gate enables change between edges.
     - serious
     - A third plain flop follows the synchronizer, so the reset used by logic, gates and ports changes only on a clock edge.
     - run ``test=reset_segment`` (outputs change only at clock edges, a check of every run)
   * - 20
     - When the loop stops early, the frame's last symbol and its pad are undefined, and the MAC is not told how long the frame is.
     - serious
     - The frame ends at the symbol where the loop stops. The symbol count is in the descriptor and the response.
     - run ``test=requests`` (64 symbols, demand 1, rate 1/2: 1 symbol, pad 12,160)
   * - 21
     - The 18 nm M1 rails are fed only under the M7 fingers, one group of each net every 10.8 um. A row that ends at an SRAM halo or the keep-out up to 6.9 um beyond the last finger of one net leaves that rail end unfed, and 13.7 of the 35.5 mV at the worst cell came from it.
     - serious
     - Macros are shifted by up to 2.7 um so that their row ends fall near both nets' fingers, and row ends more than 3.5 um beyond the last finger of either net are cut back.
     - drop split of run drop-1; sign-off drop of run close-1
   * - 22
     - The keep-out cuts the M7 straps above it off the south edge, and the lane 1 block buffer, the SRAM with the highest current per area, drew its supply from the north edge 130 um away.
     - serious
     - Both block buffers stand at the top of their column.
     - run drop-1 (SRAM-only probe 18.6 to 15.4 mV); run close-1
   * - 23
     - The router spaces its V1 cuts from a rail stack's V1 by the technology's rule, shorter than the deck's 30 nm corner-to-corner spacing (V1.S.3).
     - minor
     - A V1 obstruction 30 nm wider than each rail stack's cuts, and the finish stage removes a rail stack's M1-M2 via where a scan-enable pin's own V1 stands within 30 nm of it (474 in run close-2).
     - sign-off ``drc`` (0 markers), run close-2
   * - 24
     - The flow kept ``rst_n``'s hold check for test mode, its repair put a delay cell before the reset synchronizer, and that cell broke the one-period recovery bound in func by 10 ps.
     - minor
     - The scan protocol holds ``rst_n`` and ``presetn`` deasserted through shift. Shift timing takes them as constants and the flow drops ``rst_n``'s hold check, so no delay cell is placed.
     - scan shift simulation (resets held high); sign-off ``slack`` (recovery +0.117 ns at SS), run close-2
   * - 25
     - The ECO stage rerouted only the nets whose pins it had changed. On the routed database of the V1 obstructions, the router stopped with DRT-1231 on scan-enable pins of untouched nets that their old wires reached, and once past them stayed at 448 violations (shorts of the new nets against old wires on M2 and M3) from its third iteration to its twentieth.
     - serious
     - The ECO stage removes every signal wire after its edits and routes the whole block again from the guides, as the routing stage does.
     - ECO summary and sign-off ``routing`` and ``drc``, run close-2
   * - 26
     - The SRAM grid puts an M4 to M7 stack wherever an M7 finger crosses an SRAM's M4 supply bar, with an M4 pad of the bar's 96 nm height. Where a finger crosses the bar's end (the block buffers' pin edge), the pad is 0.22 um wide, and the kit's deck forbids a narrow M4 whose height is an even multiple of its width (M4.W.3, 218 markers). A bar ends 24 nm from the signal pins of its row, so a pad at a tone-map SRAM's pin edge stood 37 nm from the router's wire into a pin (M4.S.2, 2 markers; 66 more beside the narrow pads). The SRAMs have no layout into which the pads would merge. Sign-off's sampled windows missed all of them.
     - minor
     - The finish stage removes those stacks whole: 109 at a bar's end and 132 within 40 nm of a connected signal pin. Each bar keeps the stacks of its other fingers.
     - whole-GDS KLayout run of the metal and via rules (``scripts/klayout_beol.sh``), run close-3
   * - 27
     - ``write_timing_model`` gives each output one arc from its latest path, without the resistance of the port's net, and counts the capture clock's latency into the setup value of an input under ``set_max_delay``. The top then read output hold 4 to 135 ps optimistic (``req_ready``, whose earliest path is 118 ps shorter), setup behind a weak driver 27 ps optimistic (``apb_prdata``), and the resets' recovery 62 to 307 ps optimistic.
     - serious
     - The views script measures each output's latest and earliest arrival on the layout, shifts the tool's table to them, and writes the early table as a second arc; the resets' values are taken from their path delays.
     - ``make check-model`` at SS and FF, run close-3
   * - 28
     - The drop analysis added each SRAM's whole estimate (5, 3 or 2 mW) on top of the power that the kit's SRAM model already gives it for its clock (2.78 to 2.82 mW an SRAM, clocked on every cycle), so the eight were counted at 48 mW against the specification's 26 mW.
     - serious
     - The limits add each estimate less the model's 2.69 mW, and the least that sign-off takes, 0.01 mW, for the 256x64, whose model alone draws more than its 2 mW (row 38). The count holds while every SRAM is clocked on (nearly) every cycle; four are behind the lanes' clock gates (row 39).
     - run count-1 (close-3's layout: 68.3 to 48.2 mW at TT, the drop 2.99% to 2.78% on VDD)
   * - 29
     - pdngen cuts the M6 mesh at every SRAM and its halo. The logic between two SRAM columns (the stager column, and the lane column between the block buffers and the interleavers) then hangs on its own M7 straps alone, fed from the north and south edges over about 90 um each way, and the mesh reaches the east edge only in the mapper's gap (6 VDD feed points).
     - serious
     - The grid stage carries a cut M6 finger straight across the SRAMs, or to the die edge, wherever every stack pad of the SRAM grid that it meets lies inside it (a supply bar of its own net under the finger, whose stack joins it to M7) and no other M6 stands within 60 nm. The deck allows no bend and no M6 taller than 0.64 um, so a finger cannot step onto a bar. 116 of 465 cut fingers qualify in the grid stage.
     - drop probe at CTS of the new floorplan against close-3, run close-4
   * - 30
     - The floorplan counted an M7 finger as feeding a rail wherever the finger's centre line lay within the row, but pdngen puts no stack under a finger beneath which the rail ends. The rows of the stager column ended 0.04 um past a VDD finger's centre, and their VDD rail ends hung 7.6 um from the last stack: close-3's worst VDD point at every corner.
     - serious
     - A finger feeds a rail end only where the rail runs 0.3 um past its centre. The east stager SRAM and the block buffers moved 0.27 um east.
     - drop map of run count-1; run close-4
   * - 31
     - The stage hashes left out the thread count and the tool versions, so a build at another thread count or with another OpenROAD or Yosys would have reused stages built under the first. The floorplan took its tap cell from the environment when it was set there.
     - minor
     - Both versions and the thread count are in every stage's hash, and the floorplan sets its tap cell itself.
     - run close-4 (two clean builds of one commit compared stage by stage)
   * - 32
     - The router can leave a V1 landing pad 30 nm from a short corner of the pin it lands on (M1.S.4-5, 31 nm when every edge involved is shorter than 24 nm), a rule that the technology LEF does not carry.
     - minor
     - The ECO stage finds every router V1 pad that the deck's rule would flag and closes each with an M1 patch of the pad's own net: the smallest rectangle that joins the pad to the net's shape across the marker, keeps 31 nm from other M1 and adds no pair of edges under 31 nm. The stage fails if a case has no such patch or one is left, and ``make check-m1`` runs the finder on the routed database. The earlier repair, a reroute with the cut obstructed, moved close-3's case but put close-4's (``_23788_``) back on the same cut.
     - close-5's ECO database patched (``_35334_``), then the finish stage, the GDS and the deck over the whole GDS: 522,973 markers in 11 rules, none M1.S.4-5 (close-5: 522,974 in 12, one M1.S.4-5); the bad case of ``check-m1``; run close-6, where the router left no such pad (the stage patched none, ``check-m1`` passed, and the deck over the whole GDS found 523,003 markers in 11 rules, none M1.S.4-5)
   * - 33
     - The tree builder can leave a register on a branch net beside the buffers that it drives. In run close-4, lane 0's ``block_write_data[59]`` hung on a net with seven leaf buffers, an SRAM clock buffer and 16 fF of wire, and its clock pin read 61.7 ps of slew at typical against 60 ps. The flow repairs slew at SS and FF only and did not see it.
     - minor
     - After the tree, each register on a net that also feeds a tree buffer (not a dummy load, whose output is open) moves to the nearest leaf net of its clock, and the stage stops if one is left. A first version counted dummy loads as branches and moved 5,375 registers on a trial database; it was corrected before any build used it.
     - close-4's clock-tree database (2 such registers found); the clock-tree summary of run close-5
   * - 34
     - Row ends were cut back only until both rails reached a finger within 3.5 um, and most stopped just inside that reach. Close-4's worst VSS points at SS were clock buffers at row ends 3.4 um past their last VSS finger beside the lane 1 interleaver, and with the M1 rails made ideal the drop there fell from 2.60% to 1.48%.
     - serious
     - Within reach, each row end is pulled in by up to 3 um more, to the site where its rails run least past their last stacks (2.5 um is the least that the finger pattern allows). Rows lose 942 um2 more.
     - drop probe on close-4's final database (M1 at a thousandth of its resistance); run close-5
   * - 35
     - Clock buffers switch every cycle and draw their current from one short stretch of rail, fed only under the M7 finger groups, one of each net every 10.8 um. On the clock-tree database with the rows of row 34, the worst VDD point at SS was lane 1's level-3 gated-clock buffer midway between two VDD groups (2.42%), with the registers on its rail next.
     - serious
     - After the tree, each tree buffer moves by up to 2.7 um along its row to the site nearest both nets' fingers; timing repair and legalization follow.
     - drop probe at CTS (close-4's SS power table): 2.42% to 2.20% on VDD, 2.31% to 2.06% on VSS; run close-5
   * - 36
     - The tree builder hung the tone-map store's 16 slot-free registers, whose outputs are ports, on two leaf buffers in the north-east fed from level-6 buffers about 115 um west. The first whole sign-off of run close-5 found ten of them 50.1 ps after the clock's mean at SS, against 5% of the period (50 ps) for registers on port paths; close-4 had passed the same check.
     - serious
     - After the tree, every register that a port reaches through logic alone (scan enable, test mode and the clocks aside), or that reaches an output port, and that lies more than 30 ps from its clock's mean by the stage's estimate at the slow corner, moves to the leaf net of its tree within 40 um whose registers lie nearest the mean, if that gains 10 ps; a leaf buffer left without loads is removed, and the stage stops if a port register is still more than 45 ps from the mean at either corner. On close-5's placement it moved the 16 slot-free registers and removed one leaf buffer; the latest port register went from +55.9 to +37.9 ps by the stage's estimate.
     - the clock-tree summary; the whole sign-off of run close-5 (clocks, port_skew at SS, TT and FF)
   * - 37
     - Sign-off read less hold margin than the flow. In run close-5 the ECO stage, which repaired hold with a margin of 10 ps, read 10 ps at the fast corner, and sign-off read 4.6 ps at FF (``scan_in[12]`` into a capacity-table register); in run close-6, with a margin of 18 ps, sign-off still read 4.25 ps on the same path. The port budgets are external delays against the register nearest the clock's mean arrival, chosen when the constraints are read, and the tree, routing and ECO stages read them before any parasitics, so their reference register was late once wires counted and every port's hold read up to 18 ps better than sign-off's. A flat top reads hold inside a block 4 to 6 ps worse than the block alone, so that margin would not survive integration.
     - minor
     - The ECO stage repairs hold with a margin of 18 ps, and a fast-corner hold slack below 18 ps calls for a round by itself. The tree, routing and ECO stages read the constraints on the built tree once, after their parasitics (``read_tree_constraints``, ``flow/scripts/common.tcl``); a second reading in a session is an error, since OpenSTA keeps an input delay's first reference pin. In run close-7 the ECO stage read 4.8 ps before repair, inserted 44 hold buffers to reach 18 ps, and sign-off read +16.9 ps at FF, within 1.2 ps of the stage; setup at SS went from +32.7 to +28.4 ps.
     - trial of the ECO repair on close-5's routed database (10 ps: 2 buffers; 18 ps: 35); a trial on close-6's routed database with the constraints read after the parasitics (4.97 ps before repair, 18 buffers to 18.06 ps); the whole sign-off of run close-7 (hold +0.0169 ns at FF, +0.0278 at SS)
   * - 38
     - The limits gave the 256x64 SRAM a ``macro_mw`` of 0.0, to add nothing to a model that alone draws more than the specification's 2 mW estimate. ``signoff validate`` accepts that file, but sign-off's power and drop checks refuse it when they run (``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero``), so neither check ran for releases 1.1 to 1.3, which were therefore not signed off. Those releases listed the two checks as ``tool:`` rows in ``signoff/pending``, which was not true: the command states its rule, and the limits broke it.
     - serious
     - The limits add 0.01 mW, the least that the command takes, to each 256x64, which is then counted just above its model (2.79 and 2.83 mW against its 2 mW estimate in the workload, on the safe side); the 256x256 and 256x128 counts are unchanged. The ``tool:`` rows are gone.
     - sign-off's own power and drop checks at TT, SS and FF on close-6's layout and on close-7's (``runs/close-7.rst``)
   * - 39
     - The SRAM count (row 28) was written as holding because no SRAM clock is gated, and that is not so: each lane's block buffer (256x64) and interleaver (256x128) are clocked by the lane's gated clock, which stops while the lane is idle. The kit's model counts an SRAM by its clock edges, so a gated SRAM is counted below an always-clocked one, and a 256x128 behind the gate falls below its 3 mW estimate when clocked on under 95.2% of cycles (a 256x64 below its 2 mW under 69%).
     - minor
     - Open, as a limit on the count, not changed in the design: gating idle lanes is part of the specification's clock gating. In the sustained workload, on which sign-off's power and drop checks count, the lanes' clocks run on 98.2% and 98.7% of cycles (from the SRAMs' internal power against the stager's ungated SRAMs), and the four SRAMs are counted at 2.79 and 2.83 mW (256x64) and 3.10 mW (256x128), each above its estimate. A workload with idler lanes would be counted below the estimates.
     - sign-off's power table at TT on close-6's layout (``runs/close-7.rst``)
   * - 40
     - A PB that runs through a short or empty interval can reach the interval after the next, whose map cannot be loaded while the port's two slots hold the current and next maps. Checking only the maps of the frame's current and next interval then drops frames that are on time (rate 16/18, interval 1 of 20 symbols at 0 bits: PB 8 of a 10-PB frame meets symbol 110 of interval 2 without a map).
     - serious
     - A PB opens only when its reach, the bits of the port's PBs in the lanes and its own, fits in the bits left in intervals whose maps are loaded, worked out from the slot totals and the frame's interval steps for one port a cycle. A PB that would pass the next interval waits in the stager.
     - run ``test=tables`` (interval walk, frames across intervals); review row 16
   * - 41
     - Requiring the next interval's map whenever the frame enters that interval holds a frame that starts in the next interval and runs into the one after it until its first symbol is on air, and raises ``frame_late`` in every frame that spans three intervals.
     - serious
     - The reach rule of row 40 asks for the next interval's maps only when the PB's reach passes the current interval. A wait for an interval beyond the port's next one is not late.
     - run ``test=tables``
   * - 42
     - A dropped frame stops early and nothing on the link marks it, so a mapper that counts a frame's stream-symbols shifts every later frame of the port, and a frame dropped in mid stream-symbol leaves that stream-symbol open.
     - serious
     - A dropped frame ends with one empty flit (count 0, ``map_sym_end``, stream 0) against a credit of its port, which closes any open stream-symbol and marks the frame's end. No port is added.
     - run ``test=tone_maps`` (map withheld, dropped frames)
   * - 43
     - The mapper's credit timing was not specified. A mapper that frees a whole symbol's flits at once deadlocks a port whose depth lies between R and a symbol plus R, and a full symbol can take up to 326 flits, not 320.
     - serious
     - The interface requires the mapper to return a flit's credit once the flit has left its buffer. The largest symbol is given as 326 flits.
     - specification, Credits (a requirement on the mapper, not checked in the block)
   * - 44
     - Credit pulses during a core reset are lost, and a port whose mapper depth is close to R then never opens again, without an event.
     - serious
     - The interface states that pulses taken before the edge at which ``map_init`` falls are not counted, so the mapper returns its depth only after it has seen ``map_init`` low, as the testbench's mapper does.
     - run ``test=reset_credits``
   * - 45
     - A truncated frame's remaining PBs send nothing but still waited for R credits and a map, and once their interval had passed the frame was reported as dropped although every symbol was sent.
     - minor
     - A frame whose symbols are full opens without conditions and its PBs reserve nothing, as for a dropped frame.
     - run ``test=tables`` (truncated frame)
   * - 46
     - With two intervals, a PB that wraps into the next half cycle counts the current interval's map, which the next index change releases, so a frame that is on time can be dropped.
     - minor
     - None. The interval's map is the right one for those symbols, and excluding it would hold such frames until the air leaves the current interval. The specification states the case.
     - open
   * - 47
     - ``FRAME_DROPS`` cleared through ``STATUS_CLEAR`` bit 8 loses drops between a read and the clear, and one bit a port cannot say how many frames were dropped.
     - minor
     - ``FRAME_DROPS`` is write-1-to-clear by bit, and a drop in the clearing cycle keeps its bit. No count or frame tag is kept; the closing flit marks the dropped frame's place on the link.
     - run ``test=power_up`` (register reset and access); run ``test=tone_maps``
   * - 48
     - The order of flits across ports was stated as the order in which the loader takes work, which depends on cycle-level credit and map timing and cannot be checked.
     - minor
     - The order across ports is not specified. The order within a port is.
     - every run (each port's flits against the model)
   * - 49
     - A tone-map load in progress has no tag until its sum is done, about 23 cycles after its last beat, so an index change that ends its interval while it loads invalidates nothing. The slot then becomes valid with the ended interval's tag and outlives the next change, and for most of a half cycle the port-stream has one slot.
     - serious
     - A load whose interval is the old index at a change of its port, from the cycle of its first beat (also while that beat waits in the store's buffer) to the cycle in which its slot becomes valid, is marked, and its slot is released at the port's next index change.
     - run ``test=tone_maps`` (cases after its core reset)
   * - 50
     - The reach counted only the bits left in the frame's current interval run and the whole next run. A PB over runs of intervals 1, 0 and 1, with both maps loaded, never opened, and a place left exactly at the end of a run counted the ended run as the first. Neither wait was late, so the port hung until a core reset.
     - serious
     - A place at the end of a symbol is scanned from the start of the next. With at most two intervals in use, both maps cover every run. A PB alone in its port that needs a third run while both maps are loaded is a late wait, so it is dropped at the second index change.
     - run ``test=tables`` (cases after its core reset)
   * - 51
     - Two slots a port-stream hold two maps, and a PB over a single short interval can need three. The capacity unit counted such a PB, and no map schedule let the loader deliver it, so the frame never ended.
     - serious
     - The capacity unit counts no PB that would meet a third interval: the frame ends before the symbol that would add it, and the response gives the shorter count, symbols and pad. The rule is stated for the MAC in the specification (Requests).
     - run ``test=tables``; model self-test
   * - 52
     - Interval ends may pass L-1 and leave the last intervals empty. The loader took the interval after each step to be j+1, so a frame that wrapped from the last interval in use into interval 0 waited for ever for an empty interval's map, and the ``LATE`` check called symbol 0 late at the last interval in use.
     - serious
     - The intervals in use are 0 to m-1, m worked out from the ends and L. The capacity unit's ``LATE`` check and the descriptor's interval count, which the loader follows, use m.
     - run ``test=tables``; model self-test
   * - 53
     - The constraints derated the SRAMs' cell delays by 10%, but a cell delay derate leaves timing checks alone in OpenSTA, so the SRAMs' input setup and hold values were the typical view's at every corner.
     - minor
     - A check derate of 1.10 at both ends makes each SRAM setup and hold value 10% longer in every mode and corner.
     - sign-off ``slack`` of run close-10
   * - 54
     - ``make signoff`` ran sign-off's power and drop checks at the typical corner only, and the SS and FF checks were run by hand.
     - minor
     - ``make signoff`` runs them at SS and FF as well (``make drop-corners``) and fails if either fails.
     - the release run of run close-10
   * - 55
     - The keep-out's top edge (y = 24.000 um) lies 30 nm below a row boundary, between two M2 tracks. The lowest M2 track above it is legal for an M2 wire, but a ``VIA23`` on it puts its M3 pad 16 nm from the keep-out's M3 obstruction, where the rule is 18 nm. The router placed such vias where nets cross the keep-out's width and could leave one after its 20 rounds: a clean build of release 1.6's flow failed sign-off's routing check on two other machines with one.
     - serious
     - The global-route step adds an M2 obstruction over that track's wires along the keep-out's top edge, over its width, so no wire or via stands on the track there (``flow/scripts/route.tcl``).
     - run close-11: reroutes of a round that had the marker, and the routing check of its sign-off
