Run grt-2: clock tree and global routing of place-3
===================================================

``make cts`` and the global-route stage ran on the placement of place-3
(4 threads, separate results folder, commit ``d666ed2`` scripts; the RTL of
``6cbeeeb``). Each SRAM now has a clock buffer of its own beside its
registers' leaf buffer, which brought the largest clock-pin slew from 79 ps
(route-1) to 43 ps at the slow corner. Timing uses estimated parasitics and
both corners, with the tree propagated and the constraints read again after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
   * - instances
     - 64,543
     - 64,586
   * - slow setup WNS / TNS
     - +0.009 / 0 ns
     - +0.001 / 0 ns
   * - slow hold WNS
     - +0.022 ns
     - +0.024 ns
   * - fast setup WNS
     - +0.182 ns
     - +0.178 ns
   * - fast hold WNS
     - +0.014 ns
     - +0.020 ns
   * - ``clk`` latency at slow, mean (spread)
     - 421 ps (42 ps)
     - 435 ps (44 ps)
   * - ``clk`` latency at fast, mean (spread)
     - 237 ps (30 ps)
     - 244 ps (32 ps)
   * - ``pclk`` latency at slow, mean (spread)
     - 81 ps (1.4 ps)
     - 83 ps (2.0 ps)
   * - largest clock-pin slew (slow)
     - 40.6 ps
     - 42.7 ps
   * - global route overflow
     -
     - 0

The tree took 461 s and global routing with its repair 1,222 s. Lines from
``build/flow-place3/reports/grt_summary.rpt``::

    slow setup WNS 0.001 ns TNS 0.000 ns
    fast hold WNS 0.020 ns TNS 0.000 ns
    global route overflow 0

With no overflow and timing met at both corners, detailed routing is the next
step. It was not started, because it takes over an hour on this block.

.. image:: grt-2.png
