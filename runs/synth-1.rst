Run synth-1: first synthesis
============================

The first synthesis of the full RTL (commit ``ee03cae``, ``make synth``,
flat, ``-noabc``, flavours LVT, RVT and SLVT, corner SS) gave 50,328 cells,
of which 8 are the SRAMs. The plan expected about 37,000 logic cells at
synthesis and 50,000 instances once buffers, scan, hold repair and the clock
tree are in, so the logic came out about 36% above its estimate. The rule for
a third lane (more than 20% short of 50,000) does not apply, and ``LANES``
stays 2.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells
     - 50,328
   * - SRAM macros
     - 8
   * - flip-flops (``DFFHQNx1``, 9,052, and 4 reset synchronizer flops)
     - 9,056
   * - clock gates (``ICGx1``)
     - 11
   * - LVT / RVT / SLVT logic cells
     - 20.3% / 60.2% / 19.4%
   * - area of logic cells
     - 6,546 um2
   * - area of SRAMs (Liberty)
     - 12,380 um2

The flip-flops are about 18% of the cells. By unit (counted from the flops'
output nets in ``build/flow/1_synth.v``): bit loader 3,305, capacity unit
2,290, both lanes 1,748, stager 1,298, register bridge 404.

Lines from ``build/flow/reports/synth_stat.txt``::

    50328 1.89E+04 cells
     9052 2.64E+03   DFFHQNx1_ASAP7_75t_L
        2  5.5E+03   fakeram7_256x256
        4  5.5E+03   fakeram_256x128
        2 1.38E+03   fakeram_256x64

Not checked here: equivalence with the RTL and the gate-level testbench, which
need the final netlist.
