Run close-6: M1.S.4-5 patched in the ECO stage, hold repair margin 18 ps
========================================================================

Run close-5 left two things open besides sign-off's power and drop checks,
which cannot run on the limits' ``macro_mw`` of zero (tool): one M1.S.4-5
marker over the whole GDS, a router V1 pad 30.2 nm from the short bar of an
``AO31x2``'s A2 pin, and a hold margin of 4.6 ps at FF where the ECO stage
had read 10 ps. Two changes followed (``b7df7e1``, with its check in
``3081d89``):

* The ECO stage closes each router V1 pad that the deck's M1.S.4-5 rule
  would flag with an M1 patch of the pad's own net, the smallest rectangle
  that joins the pad to the net's shape across the marker and keeps 31 nm
  from every other M1 shape, and fails if a case is left (design review row
  32). ``make check-m1`` runs the finder on the routed database among the
  own checks, and its bad case (a pad placed where close-5's router left
  one) fails as it must.
* The ECO stage repairs hold with a margin of 18 ps in place of 10, and a
  fast-corner hold slack under 18 ps calls for a round by itself (design
  review row 37).

Both were tried on close-5's databases before the build: the patch closed
close-5's one case (``_35334_``), after which the deck over the whole GDS
found 522,973 markers in 11 rules and no M1.S.4-5; the hold repair at 18 ps
added 35 buffers on close-5's routed database against 2 at 10 ps, with the
same slow setup slack.

Build
-----

The machine was replaced before this run, and every build folder was lost.
Two clones of ``3081d89`` (``relF`` and ``relG``), each with an empty build
folder, built the layout side by side at the default 8 threads: ``relF`` with
``make signoff SIGNOFF_ARGS=--record`` and ``relG`` with ``make final
views``. Every stage database (synthesis, floorplan, placement, clock tree,
global route, final) was byte-identical between the two, as were the final
DEF and netlist and the six text views; the synthesized netlist differs only
in the clone's path in its source attributes, and the SPEF and GDS only in
their time stamps. The present machine
ran about twice as slow as the one of run close-5 (the clock tree took 505 s
against 222 s).

.. list-table:: Stages of relF (8 threads, relG beside it)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to scan stitching
     - 50,192 cells; 54,023 placed instances, 49.09%; slow setup +0.035 ns
     - 948 s
   * - clock tree
     - no register on a trunk; 1,226 tree buffers moved toward the fingers; 16 port registers moved toward the mean, one leaf buffer removed; clk spread 61.2 ps; slow setup +0.021 ns, fast hold +0.016 ns
     - 505 s
   * - global route
     - no overflow; slow setup +0.007 ns, fast hold +0.020 ns
     - 813 s
   * - detailed route
     - 0 violations, 65,023 instances
     - 3,477 s
   * - ECO
     - before: 33 slew misses, fast hold 9.0 ps, 58 ports without a buffer; 35 hold buffers, 94 cells added in all, 60,110 signal wires routed again: 0 violations; no M1.S.4-5 case; slow setup +0.022 ns, fast hold +0.018 ns
     - 3,807 s
   * - finish
     - fill in all 2,062 rows
     - 210 s
   * - hand-off views
     - GDS, abstract, netlist, parasitics; constraints of both modes; models at SS, TT and FF, each corner in a session of its own
     - 73 s, then 58 and 61 s, then 150 to 179 s each

Every stage up to global routing gave the same figures as close-5's, whose
flow inputs differ only in the ECO scripts. The router left no V1 pad within
the M1.S.4-5 spacing in this build, so the patch was not called on; the
finder checked 178,663 pads.

.. image:: close-6.png
   :width: 480

The final layout without fill and tap cells, coloured as in the README.

Sign-off
--------

The whole sign-off on relF (``make signoff SIGNOFF_ARGS=--record``, 8
threads, 1,838 s for ``signoff run`` with the routed checks beside it)::

    PASS  slack        39 of 39 items passed, 646 s
    OPEN  power        0 of 1 items passed, 763 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 763 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 1772 s
    SIGNOFF FAIL frame_builder (not signed off): 26 passed; failed: rebuilt; open: power, ir; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed views were still close-5's; this
build's views were then committed (``5eb1c4c``). ``power`` and ``ir`` were
tried again with signoff 1.6d and stopped as before, after writing the power
table.

.. list-table:: Timing, ``func`` (``shift`` has the same hold figures)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Recovery
   * - SS
     - +0.0327 ns
     - +0.0295 ns
     - +0.101 ns
   * - TT
     - +0.1640 ns
     - +0.0138 ns
     - +0.233 ns
   * - FF
     - +0.2206 ns
     - +0.0043 ns
     - +0.305 ns

close-5 read +0.0303 ns of setup at SS and +0.0146, +0.0144 and +0.0046 ns
of hold at SS, TT and FF. The hold at SS doubled; at FF it did not move. The
worst FF hold path is the one of close-5, ``scan_in[12]`` into the scan input
of ``u_capacity.g_table[1].u_table.capacity[107]``, at +4.25 ps. The ECO
stage had ended at +18 ps on the same database, because it times the ports
against another reference register: the port budgets are external delays
against the register whose clock arrival lies nearest the clock's mean, the
stage chooses that register when it reads the SDC, and it reads the SDC
before the routed parasitics. Without wires it chose
``g_lane[1].u_lane.block_write_data[48]``, whose clock comes later once the
wires count; sign-off, one corner a session with the routed parasitics,
chose ``u_loader.u_store.u_sum.word_sum[8]``. On close-6's ECO database a
session that reads the SDC before the parasitics, as the stage does, read the
path at +20.17 ps at the fast corner, and the same session after reading the
SDC again read +2.43 ps (with two corners loaded, the register that is
nearest the mean at both).

A trial of the fix on close-6's routed database, outside the flow and not
built: reading the SDC after the parasitics chose ``word_sum[5]``, read
+4.97 ps of fast hold where the stage had read +9.0 ps, and
``repair_timing -hold -hold_margin 18`` then inserted 18 buffers and reached
+18.06 ps with the slow setup slack unchanged (+25.97 ps). The fix is open
(design review row 37, ``flow/README.rst``).

Clocks: ``clk`` arrives at 0.373 ns at SS, 0.272 at TT and 0.215 at FF; skew
62.7 ps; port skew 31.6 ps (limit 50 ps); clock slew 31.0 ps at TT (limit 60
ps). There are 59,780 placed cells (8,519 um2, 52.20% of the core), 410,085
um of wire, 0 router violations and 0 DRC markers in the sampled windows.
The project's routed checks all passed: the layout cases, the five own
checks (SLVT 10.63% of standard cells; ``check-m1`` found no pad within the
M1.S.4-5 spacing among 178,663), the abstract, the timing models at SS and FF
(44 port groups within 5 ps of the flat design), and all nine checks on their
bad inputs.

Static drop
-----------

``scripts/drop_check.sh`` on the final database of relF, with the power table
of the whole sign-off (TT) and those of ``signoff/drop_ss.toml`` and
``drop_ff.toml`` (SS, FF, 4 threads, ``make drop-corners``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - VDD
     - VSS
   * - TT (0.70 V)
     - 48.74 mW
     - 1.99%, ``clkbuf_6_57__f_clk_regs`` (129.1, 80.2)
     - 1.85%, a fill cell at (108.5, 76.7)
   * - SS (0.63 V)
     - 45.79 mW
     - 2.14%, the same buffer
     - 2.03%, ``clkbuf_3_5__f_g_lane[1].u_lane.gated_clk`` (102.1, 88.6)
   * - FF (0.77 V)
     - 55.30 mW
     - 2.01%, the same buffer
     - 1.89%, the fill cell of TT

The figures equal close-5's within 0.01 mW and 0.01 points: the hold buffers
and the patch move no current that the drop sees. The map is the VDD drop at
SS, drawn by ``scripts/drop_map.py`` (blue none, red 2.5%):

.. image:: close-6-drop.png
   :width: 448

Whole GDS
---------

The kit's metal and via rules over the whole GDS of relG (``make
klayout-beol``, 1,172 s beside the sign-off): 523,003 markers in 11 rules,
all of them rules that stock blocks break too, none of a rule that sign-off
judges, and no M1.S.4-5 marker (close-5: 522,974 in 12, one M1.S.4-5).

Release 1.3
-----------

This build's views were committed (``5eb1c4c``), then the pending list with
close-6's figures (``1a05477``), and both were pulled into relG's clone,
whose stages all stayed current. Its release run (``signoff run
signoff/frame_builder.toml --release -j 10 --out build/signoff/release``,
1,337 s, beside CI)::

    PASS  rebuilt      6 of 6 items passed, 2 s
    ERROR power        0 of 1 items passed, 1040 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    ERROR ir           0 of 1 items passed, 1040 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1245 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL frame_builder (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

``1a05477`` is tagged ``1.3``. It is not signed off: the power and drop
checks cannot run on the limits' ``macro_mw`` of zero, and the project's own
drop check, which stands in for them, passes at every corner.

CI (``.ci/run`` on a clean clone of ``5eb1c4c`` with an empty ``HOME``)
passed in 1,344 s, beside ``make drop-corners``, the hold trial and the
start of the release run, and on ``0166bd7`` (this record less its CI line)
in 1,398 s with the machine otherwise idle.

Not run: the layout with the SDC read after the parasitics (only the trial
above), and sign-off's own power and drop checks (tool).
