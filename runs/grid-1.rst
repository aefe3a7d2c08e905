Run grid-1: the power grid alone through the sign-off deck
==========================================================

The power-grid stage ran on the scan-swapped database of place-3 with each
candidate grid, the standard cells were taken out (macros and taps kept), and
the grid was streamed with ``flow/scripts/gds.py`` and given to
``signoff run --only drc`` in a scratch configuration (the project's one with
the files pointed at that stream). The deck samples 88 of the die's 437
windows; the grid is the same in every window.

.. list-table::
   :header-rows: 1

   * - Grid
     - V6.S.1-2-3 markers
     - V1.S.3 markers
   * - three M7 fingers, default arrays (place-3, in the full stream of signoff-1)
     - 14,822
     - 102
   * - five M7 fingers, 0.08 um cut pitch on the rail stacks and SRAM connections, M6 to M7 connection as before
     - 8,504 (8 nm gaps: the stack's two cuts beside the mesh's seven)
     - 0
   * - as above, the mesh's arrays limited to six columns
     - 4 (where an M6 finger ends inside an M7 finger at an SRAM halo)
     - 0
   * - as above, the mesh without a connection of its own
     - 0, but pdngen then leaves out the M6 mesh altogether
     - 0
   * - five M7 fingers, 0.08 um pitch everywhere, and the stack's V6 array removed where a mesh via covers it (``ffe6fec``)
     - 0
     - 0

The last grid removed 10,555 stack V6 arrays, passes ``check_power_grid`` on
both nets, and has its strap ends on all four edges (VDD: north 104, south
92, east 6, west 86; VSS: north 100, south 90, east 5, west 84), which
``signoff/power_sources.toml`` lists. Its drop is measured only on a routed
layout: 5.07% on VDD and 3.87% on VSS (run pdn-2).

.. image:: grid-1.png

A 22 x 18 um window of the ``ffe6fec`` grid at (100, 95) um, drawn from the
grid-only stream with KLayout: M7 fingers red (five a strap), M6 fingers blue,
M1 rails grey, V6 cuts black; the corner of a 256x64 SRAM at the top, where
the M6 fingers stop at its halo.
