Run close-8a: first layout of the change after release 1.4
===========================================================

The change after release 1.4 (design review rows 16 and 17, 40 to 48) makes
a port that waits for a tone map or for mapper credits hold no other port. It
adds, in the bit loader, a dispatch gate for each port, credit reservations,
pausing pads, the waits for maps with their bounds, the closing flit of a
dropped frame, and a shared unit that works out the reach of each port's next
PB. The flow is unchanged, but its floorplan then sized the core for 47% of
the synthesized area, so the larger netlist grew the die to 230.04 x 191.70
um in close-8a and 228.42 x 190.35 um in close-8b, against the outline of
223.56 x 186.30 um fixed at the RTL freeze (``goals`` failed on it), and
moved the macros, pins and grid with it. The floorplan has since been fixed to
the frozen outline (run close-8). This run is a trial of the layout, not a release: it was built
from ``848c5ca`` in one clone at 8 threads from an empty build folder, beside
other work on the machine, so its stage times are not comparable with
close-7's. A second trial (close-8b) of the RTL on the main branch
(``a7e1890``, with two more pipeline stages in the reach unit) was built the
same way to detailed routing; its global-route picture is ``close-8b.png``.

Size
----

The bit loader's frame loader grew from 5,442 to 14,492 generic gates in a
Yosys count of the module alone, which is nearly all of the block's growth.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4 (close-7)
     - close-8a (``848c5ca``)
     - close-8b (``a7e1890``)
   * - cells at synthesis
     - 50,200
     - 59,752
     - 59,111
   * - area at synthesis, cells and SRAMs (um2)
     - 18,912
     - 19,956
     - 19,903
   * - instances at placement
     - 54,023
     - 65,129
     - 63,645
   * - placed cells after the ECO stage, without fill and taps
     - 59,800
     - 70,830
     - not run
   * - area in the timing views (um2)
     - 20,900
     - 22,037
     - not run

The cells grew by 18% at synthesis and after the ECO stage, against a
floorplan sized for the cells of the first synthesis. Placement and global
routing still had no overflow.

Timing in the flow
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - close-8a setup SS
     - close-8a hold FF
     - close-8b setup SS
     - close-8b hold FF
   * - placement
     - -0.024 ns
     - n/a
     - +0.004 ns
     - n/a
   * - global route
     - -0.025 ns
     - +0.012 ns
     - +0.000 ns
     - +0.017 ns
   * - detailed route
     - +0.001 ns
     - +0.011 ns
     - +0.026 ns
     - +0.005 ns
   * - ECO stage
     - +0.002 ns
     - +0.018 ns
     - not run
     - not run

At global routing close-8a missed setup by 25 ps from the reach unit's port
counter through the selected port's interval steps and two 63-bit priority
encoders into ``s1_n2``, and by 21 ps from the map totals through the
multiplier into ``s3_bits_here``; a path of the tone-map summer read -24 ps
beside them. ``a7e1890`` registers the steps before the encoders and the
totals' sums before the multipliers, and close-8b met setup at global routing
with no path below zero. The ECO stage of close-8a inserted 48 hold buffers
and read fast hold of 11.4 ps before and 18 ps after its repair.

Sign-off
--------

A whole sign-off on the close-8a database (``make signoff`` in its clone,
the clone's testbench still that of ``848c5ca``) ended::

    SIGNOFF FAIL frame_builder (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, ir, slack, rebuilt, goals, record; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (close-7)
     - close-8a
   * - setup, func, SS
     - +0.0284 ns
     - -0.0248 ns (``tm_valid`` to ``u_loader.u_store.beat_count[1]``, one endpoint)
   * - hold, func, FF
     - +0.0169 ns
     - +0.0167 ns
   * - setup, TT and FF
     - +0.1565, +0.2165 ns
     - +0.1197, +0.1974 ns
   * - power at TT
     - 48.76 mW
     - 51.05 mW (SRAMs 28.31 mW)
   * - placed cells, cell area
     - 59,800, 8,522 um2
     - 70,822, 9,658 um2

The failures and what they mean:

* ``bench``, ``coverage``, ``mutants`` and ``gatesim`` ran the clone's
  testbench, which predates the testbench changes on the main branch
  (``power_up`` expects 0x018 unlisted, ``interleaved`` and ``reset_credits``
  use mapper depths below 259). The main branch's own ``make function`` passes
  all of them: bench 16 of 16, lines 98.6% and branches 96.6%, mutants 28 of
  30 and 16 of 20 in control logic.
* ``ir`` stopped before it ran: ``signoff/power_sources.toml`` holds the
  feed points of release 1.4's layout, and two of them (M6 at 223.06,
  111.51 on VDD, M7 at 113.96, 0.5 on VSS) lie on no strap of the new one.
  The feed points must be written again from the new database (``make
  power-sources``) before the drop can be judged.
* ``slack`` failed on one port path at SS, 24.8 ps short, which the flow's
  own reading after the ECO stage (+2 ps) did not show.
* ``goals`` failed on the die area (44,099 um2 against the frozen 41,649),
  the floorplan's fault described above.
* ``rebuilt`` and ``record`` compare with release 1.4's committed views and
  record, as they must for a layout that is not released.


What was not done
-----------------

* close-8b stopped after detailed routing with 6 router violations left
  (close-8a had none; the first is an M3 spacing at the keep-out's corner,
  95.90, 24.00), and no ECO stage or sign-off was run on it, and neither
  trial was built twice or released. Release 1.4 stays the signed-off block.
* The growth of the frame loader was not reduced. The per-port gate and the
  reach unit cost about 9,000 gates; a smaller form (one credit comparison and
  one pad lookup shared over the ports, as the reach unit already is) is
  the next step.
