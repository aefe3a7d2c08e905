Run drop-1: where the drop of pdn-2 comes from
==============================================

The static drop of run pdn-2 (5.07% on VDD, 35.5 mV at ``hold7491`` at
(112.9, 77.0); 3.87% on VSS, 27.1 mV at ``clkbuf_2_2_0_clk_regs`` at
(131.4, 97.2)) was taken apart on pdn-2's final database with
``scripts/ir_probe.tcl``. The probe runs the flow's own drop analysis with the
feed points of ``signoff/power_sources.toml``, the instance powers of
sign-off's power table (``instances.tsv``) and each SRAM's ``macro_mw``
estimate, as the drop check does. Its base case gave 35.27 mV (5.04%) against
sign-off's 35.5 mV. Each variant below makes some layers nearly ideal (their
resistance times 0.001) or removes one part of the current.

The map is sign-off's own voltage file of pdn-2, drawn by
``scripts/drop_map.py`` (0.5 um pixels, blue none, red 17.5 mV = 2.5% and
more, grey no cell). The drop is worst in the column between the block
buffers and the interleavers, which the keep-out cuts off the south edge, and
along the row ends beside the SRAMs.

.. image:: drop-1.png

.. list-table:: VDD drop by variant, mV
   :header-rows: 1

   * - Variant
     - at ``hold7491``
     - lane 1 block buffer
     - worst anywhere
   * - base
     - 35.27
     - 25.67
     - 35.27
   * - M6, M7 and V6 ideal (the mesh)
     - 13.69
     - 1.21
     - 14.28, a row end at (48.3, 162.3)
   * - M7 ideal
     - 13.70
     - 1.38
     - 14.29
   * - M6 ideal
     - 14.48
     - 4.62
     - 18.10
   * - M1 ideal (the rails)
     - 6.93
     - 10.15
     - 13.45
   * - V1 to V5, M2, M3, M5 ideal (the rail stacks)
     - 33.68
     - 25.04
     - 33.68
   * - M4 ideal (the SRAM supply bars)
     - 33.51
     - 21.72
     - 33.51
   * - V6 ideal
     - 35.20
     - 25.45
     - 35.20
   * - SRAMs draw nothing
     - 25.26
     - 7.04
     - 25.26
   * - logic draws nothing
     - 10.01
     - 18.63
     - 18.63

At the worst cell the mesh (M6, M7 and V6) accounts for 21.6 of the 35.3 mV.
Nearly all of the remaining 13.7 mV is its rail: the cell sits 0.3 um inside
the row end at the lane 1 block buffer's halo, and the nearest VDD finger is
6.5 um further east, so the 18 nm rail carries the current of that row end
alone. With ideal rails the same cell drops 6.9 mV. The stacks (1.6 mV), the
SRAM supply bars (1.8 mV) and V6 (0.1 mV) matter little. The block buffers'
own drop is nearly all mesh. Making the M1 rails ideal also turns them into a
horizontal mesh, which is why that case lowers the buffers too.

The drop at each corner, from ``signoff run signoff/drop_ss.toml`` and
``drop_ff.toml`` (``--only power,ir``, files pointed at pdn-2's database):

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - VSS
   * - TT (run pdn-2)
     - 5.07% (35.5 mV of 0.70 V)
     - 3.87% (27.1 mV)
   * - SS
     - 5.48% (34.5 mV of 0.63 V)
     - 4.24% (26.7 mV)
   * - FF
     - 5.03% (38.7 mV of 0.77 V)
     - 3.85% (29.7 mV)

SS is the worst in per cent: it draws 65.6 mW from 0.63 V (104 mA), against 68.5 mW from 0.70 V (98 mA) at TT.

Ideas ranked on the placed floorplan
------------------------------------

Grid variants were built on pdn-2's floorplan database by the grid script and
probed with the SRAMs' power alone (the logic was unplaced), which reads
18.63 mV on VDD and 16.49 mV on VSS for pdn-2's grid:

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD, mV
     - VSS, mV
   * - pdn-2 grid
     - 18.63
     - 16.49
   * - M6 strap of 7 fingers 0.54 um apart (37% of M6)
     - 19.35
     - 15.18
   * - M6 strap of 9 fingers 0.54 um apart (48% of M6)
     - 16.21
     - 14.36
   * - M6 fingers over the SRAMs in the macro grid
     - 20.19
     - 17.53
   * - feed points added on the keep-out's north edge (a test, not a design)
     - 14.53
     - 13.93
   * - lane 1 block buffer west of the keep-out's column
     - 14.63
     - 14.15
   * - both block buffers at the top of their column
     - 15.35
     - 14.02
   * - close-1 floorplan (buffers at the top, macros aligned to the
       fingers, rows cut back)
     - 14.53
     - 13.18

More M6 fingers also take the places of the SRAM grid's stacks (pdngen
removed V4 to V6 arrays at the buffers), so seven fingers were worse than
five, and nine fingers gained 2.4 mV for 21% more of M6. The keep-out's shadow
was worth about 4 mV at the lane 1 buffer.

Gating each SRAM's clock with its chip enable was rated by scaling each SRAM's
Liberty clock power with the enable duty of the sustained workload (block
buffers 0.98, interleavers 0.29, stager 0.030, tone maps 0.007). That takes
22.5 of the 68.5 mW down to 7.3 mW, but the worst cell moves only from 35.27
to 34.62 mV and VSS from 27.00 to 26.43 mV, because the hot spot sits between
the block buffers, whose enable is nearly always high. The RTL change was not
made.

What went into close-1
----------------------

* Macros are shifted by up to 2.7 um so that their row ends fall near both
  nets' fingers, and row ends more than 3.5 um beyond the last finger of
  either net are cut back (935 um2 of rows).
* Both block buffers stand at the top of their column.
* The grid itself is unchanged.
