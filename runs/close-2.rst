Run close-2: the close-1 layout rebuilt, a whole-block reroute in the ECO, and the whole sign-off
=================================================================================================

Close-1's databases were lost with its machine, so its commit (``77969f7``)
was rebuilt from synthesis in a fresh clone with an empty build folder, 8
threads. Every stage up to detailed routing repeated close-1 exactly: the same
53,649 placed instances, the same slack and the same routing figures.

.. list-table:: Flow (times on 8 threads; the machine also ran the CI check beside placement)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 50,192 cells
     - 26 s
   * - floorplan, scan swap, grid
     - macros shifted to the rail ends, 935 um2 of rows cut back, V1 obstructions beside the rail stacks
     - 183 s
   * - placement and scan stitching
     - 53,649 instances, 48.67%, setup WNS +0.003 ns (slow)
     - 816 s
   * - clock tree
     - ``clk`` 419.5 ps mean at SS (spread 60.5 ps), ``pclk`` 86.4 ps; setup +0.002, hold +0.012 ns (fast)
     - 387 s
   * - global route
     - no overflow; setup +0.002, hold +0.020 ns (fast)
     - 808 s
   * - detailed route
     - 0 violations, 64,486 instances
     - 3,347 s
   * - ECO, first version
     - 24 port buffers and 5 more cells; the reroute of the 57 changed nets stopped twice with DRT-1231 and then ended at 448 violations
     - 2,738 s
   * - ECO, whole-block reroute (``cb9036a``)
     - the same edits; all 59,323 signal wires removed and routed again from the guides: 0 violations
     - 2,891 s
   * - finish
     - fill in all 2,062 rows; 474 rail stack V1 vias removed beside scan-enable pin V1s
     - 226 s
   * - hand-off views
     - GDS, abstract, netlist, parasitics, constraints of both modes, models at SS, TT and FF
     - 99 s, then 87 s and 290 s side by side

The ECO's first version
-----------------------

The ECO stage found 50 slew misses and 24 ports without a buffer, buffered
the ports, repaired the slew (29 cells added in all) and then rerouted only
the nets whose pins it had changed. The router stopped with DRT-1231 (no access point) on
``u_loader.u_frames.step[31]`` and then on
``u_capacity.g_table[6].u_table.capacity[1]``, both scan-enable pins of
untouched flops that their old wires reached. With those two nets' wires
removed too, the third round ran its 20 iterations but stayed at 448
violations from its third iteration on, mostly shorts, end-of-line keep-outs
and spacing on M2 and M3 between the new port nets (``scan_in[4]``,
``scan_in[6]``, ``req_valid``, ``tm_*``) and old wires, for example
``scan_out[0]`` along the south row for 50 um. Close-1's ECO had stopped the
same way. The stage now removes every signal wire after its edits and routes
the whole block from the guides, as the routing stage did, which ended with 0
violations after the same number of iterations (design review row 25). From
the ECO summary::

    timing before: 50 max slew violations
    ports without a buffer: 24
    instances added 29
    nets whose pins changed 57
    signal wires removed for the reroute: 59323
    detailed route violations 0
    timing after: met
    ports without a buffer after: 0
    slow setup WNS 0.012 ns TNS 0.000 ns
    fast hold WNS 0.010 ns TNS 0.000 ns

.. image:: close-2.png
   :width: 480

The final layout without its fill and tap cells, drawn by
``scripts/layout_picture.tcl``. Colours as in the README.

Hand-off views
--------------

``make views`` built every view from the final database, and ``views/``
holds the text views that sign-off's ``rebuilt`` check compares with the ones
just built (6 of 6 equal). The routed checks of ``make signoff`` ran on them:
the layout cases, the own checks (16 chains shift, no unknown after reset, no
shape on M8, M9, V7 or V8, SLVT 10.82% of standard cells), the abstract check
and each check on its bad input passed. The timing model check failed: at SS
21 port groups and at FF 19 differ from the flat design by more than 5 ps,
and the model is the optimistic side in almost all of them:

.. list-table:: Timing model against the flat routed design (model minus flat, ps)
   :header-rows: 1

   * - Port group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``map_*`` outputs
     - +0.2 to +2.0
     - +12.8 to +16.2
     - +0.2 to +1.9
     - +6.2 to +8.5
   * - ``rsp_data``, ``rsp_valid``
     - +10.1, +4.1
     - +15.8, +18.4
     - +9.8, +3.5
     - +8.0, +7.7
   * - ``req_ready``, ``tm_ready``
     - +4.4, +7.6
     - +131.4, +111.4
     - +5.9, +10.1
     - +60.5, +62.9
   * - ``scan_out``
     - +20.2
     - +4.0
     - +21.5
     - -5.1
   * - ``apb_prdata``
     - +26.6
     - +10.0
     - +17.2
     - +4.2
   * - ``rst_n``, ``presetn`` (recovery)
     - +306.7, +61.8
     - untimed
     - +200.0, +37.5
     - untimed

Inputs other than the resets agree within 5 ps at both corners. The output
hold differences are about 5% of the clock-to-output delay, the size of the
early derate that the flat design applies and ``write_timing_model`` leaves
out; the ready outputs and the resets differ by much more, and their cause is
not found. This is a listed miss: the models are not fit for hold at the
chip level, and the integration notes say so.

Whole sign-off
--------------

``signoff run signoff/frame_builder.toml -j 8 --record`` on the final
database (``3cff597``, 2,061 s; ``make signoff``'s own run of it was stopped
after the feed-point check and started by hand beside the routed checks, to
save their time)::

    SIGNOFF FAIL frame_builder (not signed off): 26 passed; failed: drc, slack; open: ir; not applicable: frozen, antenna, levels, faults, record
    fail pending/rule/V1.S.3: nothing fails under the pending row frame_builder:drc:rule/V1.S.3: remove the row
    fail pending/recovery/func/SS: nothing fails under the pending row frame_builder:slack:recovery/func/SS: remove the row
    fail drop/VDD: 2.9946 % (at most 2.5), 21 mV at clkbuf_3_5__f_g_lane[1].u_lane.gated_clk (113.94, 88.83)
    fail drop/VSS: 3.1153 % (at most 2.5), 21.8 mV at clkbuf_sram_3 (130.788, 96.66)

Both failures were pending rows under which nothing fails any more: the V1
corner spacing and the recovery from ``rst_n`` are closed. They were removed
(``ba6e8b7``), and the whole run was made again on that commit without
``--record``, so that its ``record`` check compares with the figures just
written::

    PASS  slack        39 of 39 items passed, 751 s
    OPEN  ir           0 of 2 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 2114 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN frame_builder (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, faults
    signoff rc=0 in 2226 s

Its figures equal the first run's: setup slack +0.016491 ns (SS, ``req_valid``
to ``u_capacity.request_tag[2]``), hold slack +0.006306 ns (FF, ``scan_in[7]``
to a lane 1 readout flop), the same drop, 0 DRC markers, 68.326 mW.

The drop at the other corners, by ``signoff/drop_ss.toml`` and
``signoff/drop_ff.toml`` (``--only power,ir``), on the same database::

    SS: fail drop/VDD: 3.2744 % (at most 2.5), 20.6 mV at clkbuf_3_5__f_g_lane[1].u_lane.gated_clk (113.94, 88.83)
    SS: fail drop/VSS: 3.3443 % (at most 2.5), 21.1 mV at clkbuf_sram_3 (130.788, 96.66)
    FF: fail drop/VDD: 3.1688 % (at most 2.5), 24.4 mV at clkbuf_6_30__f_clk_regs (75.222, 119.61)
    FF: fail drop/VSS: 3.2295 % (at most 2.5), 24.9 mV at clkbuf_3_0_0_g_lane[0].u_lane.gated_clk (120.96, 111.78)

Power was 68.3 mW at TT (SRAMs 48.4, clock 9.4, leakage 1.2), 65.5 mW at SS
and 74.7 mW at FF.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-2 (three fingers)
     - pdn-2 (five fingers)
     - close-2
   * - drop VDD / VSS, TT
     - 6.81% / 5.56%
     - 5.07% / 3.87%
     - 2.99% / 3.12%
   * - drop VDD / VSS, SS
     - not run
     - 5.48% / 4.24%
     - 3.27% / 3.34%
   * - drop VDD / VSS, FF
     - not run
     - 5.03% / 3.85%
     - 3.17% / 3.23%
   * - DRC markers in 88 of 437 windows
     - 14,824 (V6, V1)
     - 204 (V1.S.3)
     - 0
   * - DRC over the whole GDS, the kit's deck
     - not run
     - not run
     - 287 markers in M4.W.3, M4.S.2 and M1.S.4-5, rules outside sign-off's unjudged list, see below
   * - setup slack, SS
     - +0.004 ns
     - +0.001 ns
     - +0.016 ns
   * - hold slack, FF
     - +0.010 ns
     - +0.011 ns
     - +0.006 ns
   * - recovery from ``rst_n``, SS
     - passes
     - -0.010 ns
     - +0.117 ns
   * - ``clk`` arrival SS / TT / FF
     - 0.360 / 0.262 / 0.207 ns
     - not run
     - 0.360 / 0.261 / 0.207 ns
   * - ``pclk`` arrival SS / TT / FF
     - not recorded
     - not run
     - 0.077 / 0.055 / 0.043 ns
   * - clock skew, port skew, clock slew
     - 40 ps, 22 ps, 28 ps
     - not run
     - 57 ps, 27 ps, 33 ps
   * - placed cells, cell area
     - 58,873, 8,320 um2
     - not recorded, 8,318 um2
     - 58,856, 8,313 um2
   * - wire, vias
     - 377,579 um
     - not recorded
     - 378,882 um, 601,837
   * - power at TT
     - 68.5 mW
     - 68.5 mW
     - 68.3 mW

The drop is the one miss. Its three attempts and what limits it are in
``signoff/pending`` and in runs drop-1 and close-1: the M6/M7 mesh in the
keep-out's shadow, where the south edge cannot feed, and the current of the
lane clock buffers and SRAM clock buffers there.

Release run
-----------

``signoff run signoff/frame_builder.toml --release -j 5`` on ``ba6e8b7``, beside
the second whole run (3,654 s)::

    FAIL  ir           0 of 2 items passed, 2641 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL frame_builder (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

Under the release bars nothing may be open, so the pending drop counts as a
failure; every other check passed with the same figures as the whole run. The
block is not released, and no ``1.0`` tag was made.

The kit's deck over the whole GDS
---------------------------------

The flow's KLayout deck (a run-time copy with 4 threads, deep mode) was
started on ``6_final.gds``; after 90 minutes it was still in the front-end
rules (the active layer) on one core, and it was stopped. A run-time copy with
only the deck's set-up and its M1 to M9 and V1 to V9 rules, tiled in 40 um
tiles on 8 threads, then ran over the whole GDS in 1,110 s. Its first try
wrote no report (a relative report path, which KLayout resolved against the
GDS's folder, and it still returned 0); the second try wrote it. The front-end
rules, which only the cells' own layouts reach, were not run over the whole
GDS. Markers per rule, counted from the report database:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Among the 16 rules that sign-off does not judge (its windows)
   * - V6.M7.AUX.2
     - 345,870
     - yes
   * - V2.M3.AUX.2
     - 81,406
     - yes
   * - V5.M6.AUX.2
     - 58,311
     - yes
   * - V4.M5.AUX.2
     - 29,887
     - yes
   * - (no rule name; tiny off-grid triangles, for example at (112.267, 92.691))
     - 9,949
     - not known
   * - V1.S.4
     - 1,779
     - yes
   * - M1.S.6
     - 520
     - yes
   * - M4.W.3
     - 218
     - **no**
   * - M4.S.5
     - 206
     - yes
   * - M4.S.3
     - 194
     - yes
   * - M4.S.2
     - 68
     - **no**
   * - M5.S.5
     - 26
     - yes
   * - M4.S.4
     - 17
     - yes
   * - M1.S.4-5
     - 1
     - **no**

Three rules have markers outside sign-off's sampled windows and are not in its
list of rules that stock blocks break: M4.W.3 (218, all on vertical M4 edges
at x = 113.7 to 113.9 um, the pin edge of the lane 1 block buffer), M4.S.2 (66
at the same pin edge and 2 at the tone-map SRAMs' pin edge, x = 189.3 um) and
M1.S.4-5 (1, at (99.63, 85.17)). They lie where the router meets the SRAMs'
M4 pins, and were not analysed further. The
9,949 unnamed markers were not analysed either; their coordinates fall on
quarter nanometres, which the tiled run may have made at tile borders. These
are listed as open in the README.
