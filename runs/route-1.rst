Run route-1: first clock tree and routing
=========================================

The first clock tree, global routing and detailed routing ran on the
placement of place-1 (commit ``ee03cae``) with the tree, route and finishing
scripts then in development (``flow/scripts/cts.tcl`` and ``route.tcl``, not
yet committed at that point). It decided the pin layers of place-3.

Clock tree (8 threads, 439 s). SRAM clock pins were taken off the tree and
put back on the register tree, clock wires estimated on M5, then setup and
hold repair at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
   * - instances
     - 64,550
     - 64,635
   * - slow setup WNS / TNS
     - +0.001 / 0 ns
     - +0.004 / 0 ns
   * - slow hold WNS
     - +0.030 ns
     - +0.022 ns
   * - fast setup WNS
     - +0.160 ns
     - +0.170 ns
   * - fast hold WNS
     - +0.016 ns
     - +0.020 ns
   * - ``clk`` latency at slow, mean (spread)
     - 427 ps (79 ps)
     - 443 ps (85 ps)
   * - ``clk`` latency at fast, mean (spread)
     - 239 ps (57 ps)
     - 248 ps (63 ps)
   * - largest clock-pin slew (slow)
     - 70.7 ps
     - 79.0 ps
   * - global route overflow
     -
     - 0

Global routing took 849 s and detailed routing 5,358 s (64 iterations, 8
threads). Detailed routing left 28 violations, 19 shorts and 9 spacing
violations, every one between a ``map_*`` pin on M6 at the east edge and an M6
strap finger::

    violation type: Short
        srcs: net:map_data[41] net:VSS
        bbox = (223.4290, 94.8800) - (223.5600, 94.8960) on Layer M6

The stage then failed after extraction with ``STA-0341 incomplete command at
end of file``: OpenROAD reads its script as it runs, and ``route.tcl`` had been
edited during the 89-minute route. The stage runner then deleted the routed
database, so no routed timing was reported. ``route.tcl`` now stops detailed
routing after 20 rounds, because the count reached 28 at round 7 and stayed there to
round 63. The pins were moved to M4 (place-3). Clock-pin slew is quoted at the
slow corner; the sign-off limit of 60 ps applies at the typical corner and was
not measured here.

Not run: routed timing, antenna check, fill, GDS, DRC, LVS, IR drop.

.. image:: route-1.png
