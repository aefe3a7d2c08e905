Run place-1: first placement
============================

``make place`` at commit ``ee03cae`` (8 threads) took the netlist of
synth-1 through the floorplan, scan swap, power grid, timing-driven global
placement, chain stitching, design repair, setup repair at the slow and fast
corners and detailed placement. Clocks are still ideal. Timing includes the
scan flops, the clock gates, 5% derates on cells and nets, 10% on the SRAMs and
30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die / core
     - 223.56 x 186.30 um / 221.40 x 184.14 um
   * - starting utilization (cells and SRAMs over the core)
     - 46.98%
   * - placed instances / utilization
     - 53,861 / 48.70%
   * - slow corner WNS / TNS
     - +0.021 ns / 0 ns
   * - fast corner WNS / TNS (setup)
     - +0.172 ns / 0 ns
   * - scan chains
     - 16: chains 0 to 14 of 599 or 600 flops on ``clk``, chain 15 of 62 on ``pclk``

The worst path runs from the core reset's third flop (``u_core_reset.stage3``)
to ``tm_ready`` (+21 ps) and ``seg_tready`` (+54 ps). One flop drives the reset
term of every ready output on the north and west edges. The next is in the bit
loader, from the packer's overflow flag to the frame state's step registers
(+70 ps, 15 levels with fanouts of 13 to 27). Both are fixed by registers in the
RTL if the clock tree takes the margin.

Lines from ``build/flow/reports/place_summary.rpt``::

    instances 53861
    utilization 48.70 %
    slow WNS 0.021 ns
    slow TNS 0.000 ns

The M7 straps could not be drawn 1.6 um wide as planned, because the DRC deck
allows no M6 or M7 shape wider than 0.64 um. Each M7 strap is three 0.544 um
fingers centred on the chip's lines, and each M6 strap five 0.288 um fingers on
rails of its own net. The layout check (``scripts/check_layout.tcl``) passed all
13 of its checks on this database.

Not yet run: the clock tree, routing, IR drop and the DRC deck on the grid.

.. image:: place-1.png
