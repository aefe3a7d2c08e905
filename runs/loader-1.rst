Run loader-1: why the bit loader spans the die
==============================================

The bit loader's cells were located on close-1's placed database
(``3_2_scan_stitch.odb``, commit ``adf49ab``) with odb queries, and its worst
register path was timed at SS with placement parasitics. The netlist is flat,
so only registers, the clock gate and the SRAMs carry the hierarchy; every
other cell was given the unit of the registers it feeds. The descriptor queues
are registers of ``u_frames`` (``queued*``, ``desc_full``) rather than a module.

.. list-table:: Loader groups (cell centres, um; area-weighted centroid)
   :header-rows: 1

   * - Group
     - Registers
     - Cells
     - Area (um2)
     - Centroid
   * - frames, queues
     - 680
     - 2,250
     - 405
     - (51.5, 76.6)
   * - frames, state
     - 808
     - 5,341
     - 766
     - (62.5, 74.3)
   * - frames, job
     - 69
     - 1,162
     - 125
     - (97.6, 76.4)
   * - reader
     - 76
     - 465
     - 64
     - (94.0, 93.3)
   * - packer
     - 260
     - 1,534
     - 213
     - (194.6, 90.7)
   * - store (cells)
     - 1,413
     - 8,429
     - 1,219
     - (146.3, 95.7)

The loader cells west of x = 90 um connect outside the loader only westward:
110 nets of the descriptor bus from ``u_capacity`` (whose pins are on the west
edge), 39 nets to the stager and 14 to ``rsp_data``, and no loader port or SRAM
pin. The cells east of x = 150 um hold 779 nets to the tone-map SRAMs, 153 to
the ``tm_*`` pins on the north edge and 87 to the ``map_*`` pins on the east
edge. Between the two, only 10 nets (220 pins) join the parts directly.

The placer was not short of room. Where the queues and the state sit, the cell
density is 0.43 (0.51 with the one-site padding), against the target of 0.60,
while the east channel (x 150 to 190, y 0 to 100) is at 0.10.

The worst register path runs from ``u_loader.u_packer.overflow`` at
(194.1, 89.5) to ``u_loader.u_frames.step[501]`` at (79.7, 68.2): 873.8 ps of
arrival, slack +59.6 ps, 284 um of driver-to-sink wire. Of the arrival, 283 ps
comes from wire resistance and capacitance, 99 um of it on ``chunk_accept``
from the packer to the frame loader's stall logic. 1,567 endpoints lie on
packer-to-frames paths, 264 of them within 100 ps.

The spread is set by the RTL's structure. ``frame_loader`` holds 1,488 queue
and state flops fed by the descriptor bus from the capacity unit in the west,
and updates them in the same cycle from ``chunk_accept``, which comes from the
packer, held east by its SRAMs and the mapper pins. A region for the queues
near the packer would move the long wire onto the descriptor path, which
shares the same enable and has 83.6 ps of slack. A register stage on the
packer's accept (a registered accept or a one-entry skid buffer) would remove
the crossing from the cycle. That is an RTL change after freeze and was not
made; it would need the cycle timing of the specification checked first.

.. image:: loader-1.png
   :width: 480

The placed layout (``3_2_scan_stitch.odb``) of run close-2, which rebuilt
close-1's commit with identical placement (53,649 instances, the same slack),
drawn by ``scripts/layout_picture.tcl`` without tap cells. The bit loader is
red: its descriptor queues west of the middle SRAMs, its packer and tone-map
store beside the interleavers and the mapper pins in the east.
