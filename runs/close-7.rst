Run close-7: sign-off's own power and drop checks, port constraints read after the parasitics, release 1.4
==========================================================================================================

Release 1.3 (run close-6) passed every check of sign-off but ``power`` and
``ir``, which stopped with ``power.macro_mw: fakeram_256x64 must be a macro of
the layout, with a power above zero``. That was the limits' fault, not the
command's: they gave the 256x64 SRAM a ``macro_mw`` of 0.0, which ``signoff
validate`` accepts and the run refuses (design review row 38). The limits now
give it 0.01 mW, the least the command takes (``37e1d92``). Run close-6 had
also found the ECO stage's hold margin of 18 ps lost at sign-off (+4.25 ps at
FF), because the port budgets' reference register was chosen before the
parasitics were read (design review row 37).

Changes
-------

* ``37e1d92``: the locked limits, with 0.01 mW for each 256x64.
* ``bff06e0``: the clock tree, routing and ECO stages read the constraints on
  the built tree once, after their parasitics (``read_tree_constraints`` in
  ``flow/scripts/common.tcl``): the tree stage after its placement estimate,
  the global routing step after its first estimate on the global routes, the
  detailed routing step after reading its own extraction back (for its
  summary only), and the ECO stage after ``read_spef``. A second reading in
  one session is refused, since OpenSTA keeps the first reference pin of an
  input delay. A probe on close-6's clock-tree database read the constraints
  after the estimate and chose ``g_lane[1].u_lane.block_write_data[48]``, as
  before, and a second reading stopped with the stage's error.
  The changed ECO stage was tried on close-6's routed database (4 threads,
  beside the two builds below): it chose its reference registers after
  ``read_spef``, read -0.16 ps of fast hold after its slew repair (the stage
  had read +8.99 ps there in close-6, with the reference chosen before the
  parasitics), and inserted 46 hold buffers, against 35 in close-6, to reach
  +18.06 ps. The trial was stopped in detailed routing, after 48 minutes, to
  give its cores back to the builds, so it gives no routed figure.
* ``2e91d0a``: the two ``tool:`` rows left ``signoff/pending``; ``make
  drop-corners`` now fails when sign-off's check fails.

Sign-off's power and drop checks on close-6's layout
----------------------------------------------------

Before any layout was built, sign-off's own checks ran on close-6's final
database (the release 1.3 layout) under the new limits: ``signoff run
signoff/frame_builder.toml --only power,ir``, then ``drop_ss.toml`` and
``drop_ff.toml``, 4 jobs each, each with its own ``--out``. All three passed
(``SIGNOFF PARTIAL``, 2 passed):

.. list-table::
   :header-rows: 1

   * - Corner
     - Power (SRAMs, logic)
     - VDD, sign-off
     - VSS, sign-off
     - ``make drop-check`` (close-6)
     - Time
   * - TT
     - 48.76 mW (28.34, 20.42)
     - 1.9907%, ``clkbuf_6_57__f_clk_regs`` (129.06, 80.19)
     - 1.8551%, ``clkbuf_3_5__f_g_lane[1].u_lane.gated_clk`` (102.06, 88.56)
     - 1.99% / 1.85%
     - 564 s
   * - SS
     - 45.81 mW (28.34, 17.46)
     - 2.1452%, the same buffer
     - 2.0283%, the same gated-clock buffer
     - 2.14% / 2.03%
     - 647 s
   * - FF
     - 55.32 mW (28.34, 26.98)
     - 2.0078%, the same buffer
     - 1.8908%, ``place4309`` (108.43, 76.68)
     - 2.01% / 1.89%
     - 774 s

Sign-off's figures equal the project's own drop check to the printed
precision, on the same worst places: both run a static analysis of the same
grid from the same 312 VDD and 300 VSS feed points with the same power table.
The power is 0.02 mW above close-6's table (48.74 mW at TT), the two 256x64
SRAMs' 0.01 mW each. Sign-off's power table counts each 256x64 at 2.79 mW
(lane 0) and 2.83 mW (lane 1), each 256x128 of a lane at 3.10 mW and each
always-clocked SRAM at 2.82 mW plus its ``macro_mw``.

The table also shows that the lanes' SRAMs are clocked behind the lanes'
clock gates: their clock power is 98.2% (lane 0) and 98.7% (lane 1) of an
always-clocked SRAM's, so the specification's note that no SRAM clock is
gated was not true (design review row 39).

Build
-----

Two clones of ``bff06e0`` (``relH`` and ``relI``), each with an empty build
folder, built the layout side by side at 8 threads: ``relH`` with ``make
signoff SIGNOFF_ARGS=--record`` and ``relI`` with ``make final views``. Every
stage database from synthesis to the final one, the final DEF and netlist and
the six text views were byte-identical between the two. ``relH`` built the
layout and its views in 10,213 s, beside ``relI`` and, for the first two
hours, the sign-off runs on close-6's layout and the ECO trial above.

.. list-table:: Stages of relH (8 threads)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to scan stitching
     - 50,192 cells; 54,023 placed instances, 49.09%; slow setup +0.035 ns
     - 875 s after Yosys
   * - clock tree
     - no register on a trunk; 1,226 tree buffers moved toward the fingers; 16 port registers moved toward the mean, one leaf buffer removed; ``clk`` spread 61.2 ps; slow setup +0.023 ns, fast hold +0.016 ns
     - 561 s
   * - global route
     - no overflow; slow setup +0.002 ns, fast hold +0.020 ns
     - 838 s
   * - detailed route
     - 0 violations, 65,041 instances; with its own extraction read back, slow setup +0.021 ns, fast hold +0.005 ns
     - 3,395 s
   * - ECO
     - before: 14 slew misses, fast hold 4.8 ps, 45 ports without a buffer; 44 hold buffers, 96 cells added in all, 60,125 signal wires routed again: 0 violations; no M1.S.4-5 case among 178,700 pads; slow setup +0.035 ns, fast hold +0.018 ns
     - 3,308 s
   * - finish
     - fill in all 2,062 rows
     - 143 s
   * - hand-off views
     - GDS, abstract, netlist, parasitics; constraints of both modes; models at SS, TT and FF, each corner in a session of its own
     - 67 s, then 47 and 46 s, then 142 s each

Up to the clock tree every figure equals close-6's. From global routing on,
the stages differ: they now choose the port budgets' reference registers
with wires counted. The detailed routing summary is the first to time the
extracted wires (close-6's read no parasitics there). The ECO stage read
4.8 ps of fast hold before repair where close-6's read 9.0 ps, and needed 44
hold buffers where close-6 needed 35.

.. image:: close-7.png
   :width: 480

The final layout without fill and tap cells, coloured as in the README.

Sign-off
--------

The whole sign-off on relH (``make signoff SIGNOFF_ARGS=--record``, 8 jobs;
1,675 s from the built views to the end, for ``signoff run`` with the routed
checks beside it and the drop check at TT after it)::

    FAIL  rebuilt      0 of 6 items passed, 1 s
    PASS  slack        39 of 39 items passed, 466 s
    PASS  power        4 of 4 items passed, 956 s
    PASS  clocks       16 of 16 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1499 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL frame_builder (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed views were still close-6's; this
build's views were then committed (``53c36ae``) and the record
(``6f8aed3``). ``power`` and ``ir`` ran for the first time in a whole
sign-off. The pending rows of ``bff06e0`` were still in that checkout, and
sign-off noted that nothing failed under them.

.. list-table:: Timing, ``func`` (``shift`` has the same hold figures)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Recovery
   * - SS
     - +0.0284 ns
     - +0.0278 ns
     - +0.100 ns
   * - TT
     - +0.1565 ns
     - +0.0244 ns
     - +0.233 ns
   * - FF
     - +0.2165 ns
     - +0.0169 ns
     - +0.304 ns

Against close-6 (+0.0327 ns setup at SS, +0.0043 ns hold at FF), hold at FF
grew by 12.6 ps and setup at SS lost 4.3 ps. The ECO stage had ended at
+18 ps of fast hold; sign-off read +16.9 ps at FF, within 1.2 ps, where
close-6's stage and sign-off had been 13.8 ps apart. The worst FF hold path
is now inside the block, ``u_stager.ram_wdata[2]`` into the stager SRAM's
write data (an SRAM input, which wants 50 ps of hold); the worst port path
is ``seg_tdata[59]`` into the stager at +17.4 ps, against the reference
register that sign-off chose, ``u_capacity.remainder[4]``. The worst setup
path at SS is ``seg_tuser[5]`` into the stager through two hold buffers, one
of them added by this ECO stage, at +28.4 ps.

Clocks: ``clk`` arrives at 0.372 ns at SS, 0.272 at TT and 0.215 at FF; skew
64.1 ps; port skew 29.6 ps (limit 50 ps); clock slew 30.6 ps at TT (limit 60
ps). There are 59,800 placed cells (8,522 um2, 52.21% of the core), 410,326
um of wire, 0 router violations and 0 DRC markers in the sampled windows.
The project's routed checks all passed: the layout cases, the feed points
(equal to the committed ones), the five own checks (SLVT 10.63% of standard
cells; ``check-m1`` found no pad within the M1.S.4-5 spacing among
178,700), the abstract, the timing models at SS and FF (44 port groups
within 5 ps of the flat design), and all nine checks on their bad inputs.

Power and drop
--------------

Sign-off's own checks on relH's final database: the whole sign-off at TT,
and ``signoff run signoff/drop_ss.toml --only power,ir -j 4 --out
build/signoff/drop-ss`` and the same with ``drop_ff.toml`` into
``build/signoff/drop-ff`` (687 and 693 s side by side, both ``SIGNOFF
PARTIAL``, 2 passed). Beside them, ``make drop-check`` on the same power
tables:

.. list-table::
   :header-rows: 1

   * - Corner
     - Power (SRAMs, logic)
     - VDD, sign-off
     - VSS, sign-off
     - ``make drop-check``, VDD / VSS
   * - TT (0.70 V)
     - 48.76 mW (28.34, 20.42)
     - 1.9827%, ``clkbuf_6_57__f_clk_regs`` (129.06, 80.19)
     - 1.8544%, ``clkbuf_3_5__f_g_lane[1].u_lane.gated_clk`` (102.06, 88.56)
     - 1.98% / 1.85%
   * - SS (0.63 V)
     - 45.81 mW (28.34, 17.46)
     - 2.1373%, the same buffer
     - 2.0275%, the same gated-clock buffer
     - 2.14% / 2.03%
   * - FF (0.77 V)
     - 55.32 mW (28.34, 26.98)
     - 2.0000%, the same buffer
     - 1.8853%, ``place4309`` (108.43, 76.68)
     - 2.00% / 1.89%

Every rail is within 2.5% at every corner, with at least 0.36 points left
(VDD at SS). The figures are within 0.01 points of close-6's: the hold
buffers move no current that the drop sees. The map is the VDD drop at SS,
drawn by ``scripts/drop_map.py`` from the own check's voltages (blue none,
red 2.5%):

.. image:: close-7-drop.png
   :width: 448

Whole GDS
---------

The kit's metal and via rules over the whole GDS of relH (``make
klayout-beol``, 1,026 s beside the release run): 523,427 markers in the same
11 rules as close-6 (523,003), all of them rules that stock blocks break too,
none of a rule that sign-off judges, and no M1.S.4-5 marker. By rule:
V6.M7.AUX.2 342,968; V2.M3.AUX.2 77,896; V5.M6.AUX.2 60,102; V4.M5.AUX.2
29,736; M1.S.2 (unnamed in the deck) 9,911; V1.S.4 1,779; M1.S.6 533; M4.S.5
286; M4.S.3 96; M5.S.5 96; M4.S.4 24.

Release 1.4
-----------

This build's views were committed (``53c36ae``), then its sign-off record
(``6f8aed3``), and both were pulled into relI's clone, whose stages all
stayed current (the layout and views were "built" in 11 s). Its release run
(``make signoff SIGNOFF_ARGS=--release``, 8 jobs, 1,775 s with the routed
checks beside it and the drop check at TT after it, beside the whole-GDS
rule run)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        39 of 39 items passed, 620 s
    PASS  power        4 of 4 items passed, 903 s
    PASS  clocks       16 of 16 items passed, 1201 s
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, antenna, levels, faults

Its routed checks passed, and its drop check at TT read 1.98% and 1.85%, as
relH's. ``6f8aed3`` is tagged ``1.4``, and release 1.4 is signed off.

CI (``.ci/run`` on a clean clone of ``e744fa7`` with an empty ``HOME``)
passed in 1,348 s with the machine otherwise idle; the later commits change
only documents.
