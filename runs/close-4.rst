Run close-4: the fourth drop attempt and release 1.1
====================================================

Run count-1 left close-3's layout 0.28 to 0.53 points over the 2.5% drop
limit under the specification's SRAM count, with its worst points in the logic
between SRAM columns. Two causes were found on its drop map:

* pdngen cuts the M6 mesh at every SRAM and its halo. The stager column and
  the lane column between the block buffers and the interleavers are then fed
  only by their own M7 straps, over about 90 um from each end, and the mesh
  reaches the east edge only in the mapper's gap (6 VDD feed points).
* The floorplan counted an M7 finger as feeding a rail end wherever the
  finger's centre line lay inside the row. The stager column's rows ended
  0.04 um past a VDD finger's centre, pdngen put no stack there, and the VDD
  rail ends hung 7.6 um from their last stack: close-3's worst VDD point.

The grid stage now carries a cut M6 finger across the SRAMs (design review
row 29), and a finger counts for a rail end only where the rail runs 0.3 um
past its centre line (row 30), which moved the east stager SRAM and the block
buffers 0.27 um east. The clock tree's top was left where ``clk`` enters, 30 um
east of the keep-out, since its root buffer's drop was no longer among the
worst once the mesh crossed the SRAMs.

Ideas judged before routing
---------------------------

Each idea was measured with ``scripts/drop_check.sh`` (the flow's own drop
analysis, with close-3's power tables of run count-1 matched to the new
database by instance name) on a clock-tree database. The first version carried
each cut finger over the SRAM along a supply bar of its own net, with a step
just outside the SRAM, and carried 415 fingers. The whole-GDS run of the
deck's metal and via rules on that database found 92 M6.W.2 markers (M6 taller
than 0.64 um, at the steps) and 1,788 M6.AUX.3 markers (M6 may not bend), both
rules that sign-off judges. The grid stage therefore carries a finger only
straight, where every SRAM stack pad that it meets lies wholly inside it and
no other M6 stands within 60 nm. On the same placement that carried 103
fingers, and the deck then found no M6 marker. In the grid stage of the
final build it carries 116 of the 465 cut fingers; 349 meet a stack pad that
they cannot hold.

.. list-table:: Drop, VDD / VSS
   :header-rows: 1

   * - Database
     - TT
     - SS
     - FF
   * - close-3, final, old count (sign-off)
     - 2.99% / 3.10%
     - 3.27% / 3.32%
     - 3.17% / 3.23%
   * - close-3, final, new count (run count-1)
     - 2.78% / 2.84%
     - 2.90% / 2.95%
     - 3.03% / 3.01%
   * - new floorplan, clock tree, stepped M6 (415 fingers, rejected)
     - 1.81% / 1.99%
     - 2.05% / 2.11%
     - 1.87% / 2.05%
   * - new floorplan, clock tree, straight M6 (103 fingers)
     - not run
     - 2.10% / 2.36%
     - 1.98% / 2.30%
   * - close-4, clock tree (straight M6, 116 fingers)
     - 1.90% / 2.22%
     - 2.09% / 2.36%
     - 1.96% / 2.30%

The straight fingers keep most of the gain on VDD and about half of it on
VSS, whose worst point at SS is now a row end beside the lane 1 interleaver's
halo at (131.4, 77.8), 3.5 um from its last stack. The tree's top stays where
``clk`` enters: its root buffer (94.3, 73.2) is the worst VDD point only at
FF, at 1.96%.


Layout
------

.. list-table:: Stages of relA (8 threads, relB beside it)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - grid
     - 116 M6 fingers carried over the SRAMs, 349 left cut; 40,828 V1 obstructions
     - 103 s to 161 s
   * - placement
     - 53,720 instances, 48.69%; slow setup +0.006 ns
     - 637 s
   * - clock tree
     - slow setup +0.007 ns, fast hold +0.016 ns
     - 309 s
   * - global route
     - no overflow; slow setup 0.000 ns, fast hold +0.020 ns
     - 829 s
   * - detailed route
     - 0 violations, 65,024 instances
     - 3,044 s
   * - ECO
     - 14 slew misses and 55 ports without a buffer repaired, 63 cells added, all 59,815 signal wires routed again: 0 violations; one M1.S.4-5 case counted; slow setup +0.003 ns, fast hold +0.010 ns
     - 3,592 s
   * - finish
     - fill in all 2,062 rows; 436 rail stack V1 vias and 241 SRAM stacks removed
     - 188 s
   * - hand-off views
     - GDS, abstract, netlist, parasitics; constraints of both modes; models at SS, TT and FF
     - 77 s, then 66 to 69 s, then 187 to 245 s each

.. image:: close-4.png
   :width: 480

The final layout without fill and tap cells. Lane 0 (green) now stands mostly
east of the interleaver column, beside the bit loader.

Two clean builds
----------------

Two clones of ``aceee43`` (``relA`` and ``relB``), each with an empty build
folder, built the layout side by side at the default 8 threads (``make
signoff SIGNOFF_ARGS=--record`` in the first, ``make final views`` in the
second). Every stage's output was compared between them as it came:

.. list-table::
   :header-rows: 1

   * - Stage
     - relA against relB
   * - synthesis
     - netlists equal but for the checkout's path in the ``src`` attributes; ``1_synth.odb`` byte-identical
   * - floorplan, scan swap, grid, placement, scan stitch, clock tree
     - byte-identical databases
   * - global route
     - DEF, instances, placement and every net's guides equal; 746 bytes of the database differ outside them
   * - detailed route
     - SPEF equal but for its date line; 715 bytes of the database differ
   * - ECO, finish, views
     - DEF equal after the ECO and the finish stage (715 bytes of each database differ outside it); the six text views byte-identical

A synthesis in a clone at another path (``/var/tmp/pathtest/...``) gave a
byte-identical ``1_synth.odb`` too, so the checkout's path does not reach the
layout.

The ECO stage of ``aceee43`` found one M1.S.4-5 case in both builds
(``_23788_``, cut at (6.660, 116.748) um), rerouted it with the cut
obstructed, and found it again on the same cut after a 38-minute round. Its
third round would have failed the stage, so both builds were stopped, the ECO
stage of ``58e53e2`` counts the cases and no longer reroutes them, and both
builds went on from their own routed databases: every earlier stage's input
hash is the same under ``58e53e2``, so no earlier stage ran again.

Release 1.0's views
-------------------

A clean checkout of ``08cbc8f`` had built a layout near close-3's but not
equal to it, and all six views differed from the committed ones. On this
machine, close-2's and close-3's stored input hashes equal those that
``08cbc8f``'s files give for every stage, so close-3's database was built
from the same inputs as a clean build of ``08cbc8f``, though in steps. The ECO
stage run again on close-2's routed database (3,169 s) gave a byte-identical
``5_3_eco.odb``; the finish stage then gave a byte-identical ``6_final.odb``
and DEF, and the six views built from them equal the committed views of
release 1.0. The steps, the stage reuse and the thread count therefore do not
explain the difference, and neither does the checkout's path. Two clean builds on this machine repeated every stage, so the difference
lies outside the committed files and the stage reuse: in the host or the
tool build of the clean build that differed, which the stage hashes record
only by the tools' version strings (listed as a weakness).
The hashes did miss two inputs, the thread count and the tool versions, which
are now part of every stage's hash (design review row 31).

Static drop
-----------

Sign-off's power check ran at each corner and stopped on the limits'
``macro_mw`` of zero after writing its power table; ``scripts/drop_check.sh``
then ran on the final database with the generated feed points (VDD: north
104, south 92, east 30, west 86; VSS: 100, 90, 26, 84). The TT table is the
whole sign-off's (``make signoff``), the SS and FF tables are those of
``signoff/drop_ss.toml`` and ``drop_ff.toml`` (``make drop-corners``' steps,
side by side, on the second build's identical database).

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - VDD
     - VSS
   * - TT (0.70 V)
     - 48.67 mW
     - 2.03%, the same buffer as at SS
     - 2.46%, ``hold7865``
   * - SS (0.63 V)
     - 45.71 mW
     - 2.22%, ``clkbuf_leaf_34_g_lane[1].u_lane.gated_clk`` (115.2, 93.7)
     - **2.60%**, ``hold7865`` (131.1, 82.6)
   * - FF (0.77 V)
     - 55.23 mW
     - 2.04%, the same buffer
     - **2.53%**, ``hold7865``

VDD now meets the limit at every corner. VSS misses it by 0.10 points at SS
and 0.03 at FF. Its worst point lies where the clock-tree database read
2.36% at SS: the row ends beside the lane 1 interleaver's halo at x = 131.4
um, 3.5 um east of their last VSS finger, south of the block buffers and
north of the keep-out, whose column the M7 straps reach from the north
alone. The ECO put hold buffers there (``hold7865`` and its neighbours), which
took 0.24 points. The map is the VSS drop at SS, drawn by
``scripts/drop_map.py`` (blue none, red 2.5%):

.. image:: close-4-drop.png
   :width: 448

What is left to try, judged on this database: rows cut back to 2.5 um from
the last finger at the SRAM halos (the row-end limit is 3.5 um), and the hold
buffers of the lane column kept off those row ends.

Sign-off
--------

The whole sign-off on the first build (``make signoff SIGNOFF_ARGS=--record``,
8 threads, 2,184 s with the routed checks beside it)::

    FAIL  clocks       14 of 16 items passed, 1863 s
            fail slew/func/TT: 61.729 ps (at most 60), g_lane[0].u_lane.block_write_data[59]$_DFFE_PP_/CLK; 1 of 9056 pins over
    PASS  drc          3 of 3 items passed, 2018 s
    SIGNOFF FAIL frame_builder (not signed off): 25 passed; failed: clocks, rebuilt; open: power, ir; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the views were committed after this build.
Setup slack is +0.0059 ns at SS, hold slack +0.0087 ns at FF, recovery
+0.111 ns; 59,428 placed cells (8,373 um2), 399,626 um of wire, 0 router
violations, 0 DRC markers in the sampled windows. The clock slew at TT is new:
the flow repairs slew at SS and FF only, and close-3's worst clock pin had 33
ps. The project's routed checks all passed (layout cases, scan shift through
16 chains, no unknown after reset, GDS layers, SLVT 10.68%, the abstract, the
timing models with 44 port groups within 5 ps at SS and FF, and each script
on its bad input, the new drop case included).

The whole GDS under the deck's metal and via rules (``make klayout-beol``,
second build) has 530,618 markers in 12 rules, all of them rules that stock
blocks break too; none of a rule that sign-off judges. One is M1.S.4-5, at
the V1 pad of ``_23788_`` that the ECO stage counted.

A first ``make signoff SIGNOFF_ARGS=--release`` on the second build ran
against close-3's record (commit ``cf0cbac``, before this run's record was
committed): it passed ``rebuilt`` (6 of 6) and failed ``record`` on the
wire length (399,626 against 378,882 um) and on ``power_mw``, which the
stopped power check no longer measures. The command does not take
``--release`` with ``--record`` ("CI and releases compare figures with the
record; write it in a run of your own"). The record of the first build was
therefore committed (``424bdd9``), and the release run went again on the
second build (``signoff run signoff/frame_builder.toml --release -j 14``,
1,125 s)::

    PASS  rebuilt      6 of 6 items passed, 2 s
    ERROR power        0 of 1 items passed, 800 s
    ERROR ir           0 of 1 items passed, 800 s
    FAIL  clocks       14 of 16 items passed, 1081 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL frame_builder (not signed off): 27 passed; failed: power, ir, clocks; not applicable: frozen, antenna, levels, faults

``424bdd9`` is tagged ``1.1``. Not run: a CI pass on the final commit (CI
passed on ``aceee43``, whose flow up to placement is the final one, in 1,608
s beside the two builds), and an ECO for the clock pin at TT.

