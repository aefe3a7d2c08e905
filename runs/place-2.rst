Run place-2: placement after the register bridge fix
====================================================

``make place`` at commit ``6cbeeeb`` (4 threads, results in a separate
folder) repeated place-1 on the RTL in which the register bridge serves an APB
access whose setup phase fell in reset. Scripts and settings are those of
place-1. The whole run took 23 minutes, of which placement and repair took 849 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - cells at synthesis
     - 50,328
     - 50,200
   * - placed instances
     - 53,861
     - 53,824
   * - starting / placed utilization
     - 46.98% / 48.70%
     - 46.94% / 48.70%
   * - slow corner WNS / TNS
     - +0.021 / 0 ns
     - +0.021 / 0 ns
   * - fast corner WNS / TNS (setup)
     - +0.172 / 0 ns
     - +0.189 / 0 ns

The outline is unchanged (223.56 x 186.30 um), because the core is snapped to
the same rows and tracks. ``scripts/check_layout.tcl`` passed all 13 checks on
this database. The worst paths are those of place-1: the core reset's third
flop to the ready outputs (+21 ps) and the loader's packer to its frame state.

.. image:: place-2.png
