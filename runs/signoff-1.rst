Run signoff-1: ``make signoff`` from a clean checkout
=====================================================

``make signoff`` ran in a fresh clone of ``1a063e5`` with an empty ``HOME``
and an empty ``build/`` (8 threads for the flow, ``-j 8`` for sign-off). The
ECO stage's fanout fix (``fc8b13e``, a change to ``eco.tcl`` only) was pulled
into the clone while the clone was still routing, before its ECO stage ran.
It rebuilt the platform, synthesis and every stage to GDS in 5,852 s, ran the
project's own checks on the routed database, and the whole ``signoff run`` in
both modes at SS, TT and FF; 8,763 s in all.

Stage times (s): synthesis to netlist database 30, floorplan 31, scan swap 33,
power grid 62, placement 1,013, scan stitch 27, clock tree 392, global route
638, detailed route 2,703, ECO 149 (nothing to repair by its measures), fill
136. The figures at global routing equal grt-2's to the last digit.

Verdict::

    SIGNOFF FAIL frame_builder (not signed off): 24 passed; failed: ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, design, structure, crossings, equiv, coverage, bench,
placement, grid, parasitics, corners, lvs, power, routing, macros,
exceptions, constrained, clocks, sdc, gatesim, rtl, mutants, goals.

Misses, as printed::

    fail port_buffers: 25 ports meet logic with no buffer or pad between: req_valid, scan_in[4], scan_in[5], scan_in[6], scan_out[10] and 20 more
    fail setup/func/SS: -0.030366 ns (at least 0), rst_n to _50137_/B; 1 of 19351 endpoints miss, by 0.03037 ns in all
    fail drop/VDD: 6.8119 % (at most 2.5), 47.7 mV at hold7491 (112.941, 76.95)
    fail drop/VSS: 5.5643 % (at most 2.5), 38.9 mV at clkbuf_2_2_0_clk_regs (131.436, 97.2)
    fail rule/V1.S.3: 102 of 'Min. corner-to-corner spacing between two V1 instances ...' at (181.19, 108.02) ...
    fail rule/V6.S.1-2-3: 14822 of 'Min. spacing between V6 : 45nm' at (180.36, 112.86) ...
    error run: runs/signoff.csv has no row for frame_builder: run once with --record, and commit it

Figures from ``report.json``: setup slack at SS -0.030 ns (func), +0.144 ns
at TT, +0.214 ns at FF; hold slack +0.006 ns (TT), +0.007 ns (FF), +0.009 ns
(SS); clock latency 360 ps at SS, skew 40 ps, clock slew 28 ps; power 68.5 mW
at TT (SRAMs 48.4 mW by their Liberty and the specification's estimates,
clock 9.7 mW, leakage 1.2 mW); 58,844 placed cells, 8,318 um2 of cells,
utilization 51.7%; wire 377,567 um, 596,397 vias, no router violation;
coverage 99.1% of lines and 97.5% of branches; mutants 100%, control 90%
(survivors 103 and 106, as before); throughput 3,762 Mb/s and latency 69
cycles. LVS traced the GDS's metal and vias to the cells' pins (the kit has no
device deck). DRC ran on 88 of the die's 437 windows.

What each miss decided:

* port_buffers and the ``rst_n`` setup miss: the ECO stage buffers such ports
  and moves ``rst_n``'s delay cell off the trunk (``fb65275``, run signoff-2).
* V6 and V1 spacing: every marker sits in the grid's via arrays, first where a
  rail stack's two cuts stand 34 nm apart, and then where a rail stack and the
  M6 to M7 connection put offset arrays in one place. The grid of ``ffe6fec``
  gives every array a 0.08 um pitch and drops the stack's V6 array under a
  mesh via has no V6 or V1 marker on a stream of the grid alone (run grid-1).
* drop: 47.7 mV on VDD, worst between the middle SRAMs, where the SRAMs draw
  most of the 68.5 mW. Three M7 fingers (1.63 um of metal a strap) are too
  little; the grid of ``ffe6fec`` has five (2.72 um), which dropped 5.07% (run
  pdn-2).
* record: ``runs/signoff.csv`` is written by signoff-2.

The own checks on the routed database: the layout check stopped on
``odb::getWireShapes``, which this OpenROAD lacks, and its broken-chain case
no longer found the first flip-flop behind a buffered scan port; both fixed in
``fb65275``. The scan shift simulation (16 chains), the four-state reset
check, the GDS layer check (no shape on M8, M9, V7, V8), the SLVT share
(10.81% of 58,844 standard cells) and the feed-point comparison passed, and
each of the five fails on its bad input.

The routed layout of this run is the picture of route-2 (``route-2.png``):
the clone's image after detailed routing is byte for byte the same.

.. image:: route-2.png
