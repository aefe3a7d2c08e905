Run close-5: the fifth drop attempt and release 1.2
===================================================

Run close-4 left VSS 0.10 points over the 2.5% drop limit at SS and 0.03 at
FF, and one clock pin 1.7 ps over the 60 ps slew limit at TT. Both were traced
on close-4's final database before any change:

* The clock pin (lane 0's ``block_write_data[59]``) hung on a branch net of
  the tree, beside seven leaf buffers, an SRAM clock buffer and 16 fF of wire.
  The tree builder had left it there, and a second register
  (``u_loader.u_packer.credit[60]``) on another branch net. The flow repairs
  slew at SS and FF with its own parasitics, which read 34 ps at that pin.
* The worst VSS points at SS were four clock buffers of the register tree
  (``clkbuf_6_56`` to ``clkbuf_6_63``) and a hold buffer at the row ends
  beside the lane 1 interleaver's halo, at x = 131.4 um, 3.42 um past the
  last VSS finger. With M1 at a thousandth of its resistance the drop there
  fell from 2.60% to 1.48%, so the rails carried 1.1 points of it.

Three changes followed (design review rows 33 to 35):

* The clock-tree stage moves each register left on a branch net to the
  nearest leaf net of its clock, before timing repair, and stops if any is
  left.
* The floorplan pulls each row end in by up to 3 um more, to the site where
  its rails run least past their last stacks. The finger pattern allows
  2.5 um at best; the rows beside the lane 1 interleaver now end at
  x = 130.464 um. Rows lose 942 um2 more (1,877 um2 cut in all), and
  placement starts at 49.09% against 48.69%.
* The clock-tree stage legalizes the tree's buffers and then moves each by up
  to 2.7 um along its row to the site nearest both nets' fingers (1,226
  buffers, 1,944 um in all, in this run); timing repair and legalization
  follow.

A fourth change came from the first sign-off of this run (design review row
36): the clock-tree stage moves registers on port paths toward the clock's
mean arrival. The layout was built twice side by side from each of
``16226ef`` and ``7dd29ba``; the release (``3f5b262``) is the second pair's.

Ideas judged before routing
---------------------------

Each was measured with ``scripts/ir_probe.tcl`` (the flow's drop analysis
with sign-off's feed points) on a clock-tree database, with close-4's power
tables at SS and FF matched to it by instance name. The probe on close-4's
own clock-tree database read within 0.03 points of its final drop.

.. list-table:: Drop probe at the clock tree, VDD / VSS
   :header-rows: 1

   * - Database
     - SS
     - FF
   * - close-4, clock tree
     - 2.21% / 2.63%
     - not run
   * - rows pulled in, registers off the trunk (``9967ff2``)
     - 2.42% / 2.31%
     - not run
   * - the same, 49 largest clock buffers moved by a trial script
     - 2.20% / 2.06%
     - not run
   * - the same, all 1,091 tree buffers moved by the trial script
     - 2.20% / 2.06%
     - not run
   * - close-5, clock tree (``16226ef``, the stage's own move)
     - 2.20% / 2.06%
     - 2.07% / 1.95%

With the rows pulled in, the VSS point beside the interleaver fell by 0.32
points, and the worst VDD point became lane 1's level-3 gated-clock buffer at
(104.7, 88.3), midway between two VDD finger groups. Moving the tree's
buffers took 0.22 points off VDD and 0.25 off VSS.

A first version of the trunk move counted the tree builder's dummy loads
(``clkload*``, whose output is open) as branches and moved 5,375 registers on
a trial database; it was corrected before the builds reached the clock tree.
A first version of the buffer move read the rows before the tree's buffers
were legalized and moved none. The probe figures above were taken on a first
pair of builds of ``16226ef``, on a machine that was replaced before they
were signed off; its build folders were lost with it, close-4's power tables
among them, so the probe rows cannot be taken again. Everything below comes
from two builds on the new machine, from empty build folders.

First build and its sign-off
----------------------------

Two clones of ``16226ef`` (``relC`` and ``relD``), each with an empty build
folder, built the layout side by side at the default 8 threads (``make final
views``, 3,989 s and 3,991 s). The final DEF and the six text views were
byte-identical between them, and every stage figure recorded for the first pair
of builds on the replaced machine came again (1,226 buffers moved, 1,944.2 um; the same
slacks at every stage). Their views were committed (``3b00849``); the feed
points were unchanged.

The whole sign-off on the first build (``make signoff SIGNOFF_ARGS=--record``,
8 threads, 865 s) ended::

    FAIL  clocks       15 of 17 items passed, 510 s
            fail port_skew/func/SS/clk: 0.050068 ns (at most 0.05), u_loader.u_store.tm_slot_free[9]$_SDFF_PN1_/CLK at 0.4248, mean 0.3747; 2 of 711 port registers over
            fail pending/slew/*/TT: nothing fails under the pending row frame_builder:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL frame_builder (not signed off): 26 passed; failed: clocks; open: power, ir; not applicable: frozen, antenna, levels, faults, record

The clock slew at TT passed (20.1 ps at most, against 61.7 ps in close-4), so
its pending row went. The port skew was new: ten of the tone-map store's
slot-free registers, whose outputs are ports, hung on one leaf buffer in the
north-east at (171.9, 167.7) um, fed from a level-6 buffer at (53.0, 153.9)
um, and came 49.4 to 50.1 ps after the clock's mean at SS (47.2 ps at TT,
45.0 ps at FF). The clock-tree stage now moves such registers toward the mean
(design review row 36): on this placement, by the stage's own estimate, the
latest port register went from +55.9 to +37.9 ps at the slow corner, and the
clock's spread from 75.4 to 61.2 ps, with the same slacks.

The drop on this first build, with the power tables of the whole sign-off
(TT) and of ``signoff/drop_ss.toml`` and ``drop_ff.toml`` (SS, FF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - VDD
     - VSS
   * - TT
     - 48.77 mW
     - 1.98%, ``clkbuf_6_57__f_clk_regs`` (129.1, 80.2)
     - 1.85%, ``clkbuf_3_5__f_g_lane[1].u_lane.gated_clk`` (102.1, 88.6)
   * - SS
     - 45.81 mW
     - 2.14%, the same buffer
     - 2.03%, the same buffer
   * - FF
     - 55.37 mW
     - 2.00%, the same buffer
     - 1.89%, a fill cell at (108.5, 76.7)

Second build: layout
--------------------

Both clones were moved to ``7dd29ba`` (the port-register move) and built
again with ``make final views``: every stage before the clock tree has the
same input hash under ``7dd29ba`` as under ``16226ef``, so the builds went on
from their own placed databases (4,397 s and 4,419 s side by side).

.. list-table:: Stages of relC (8 threads, relD beside it)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - floorplan
     - 1,877.2 um2 of row cut back, ends pulled in by up to 3.0 um
     - 69 s
   * - grid
     - 116 M6 fingers carried over the SRAMs, 349 left cut; 38,948 V1 obstructions
     - 42 s
   * - placement
     - 54,023 instances, 49.09%; slow setup +0.035 ns
     - 273 s
   * - clock tree
     - no register on a trunk; 1,226 tree buffers moved toward the fingers (1,944.2 um); 16 port registers moved toward the mean and one leaf buffer removed, port registers -18.8 to +37.9 ps from the mean at the slow corner (stage estimate); clk spread 61.2 ps; slow setup +0.021 ns, fast hold +0.016 ns; clock pin slew 42.3 ps at most
     - 222 s
   * - global route
     - no overflow; slow setup +0.007 ns, fast hold +0.020 ns
     - 337 s
   * - detailed route
     - 0 violations, 65,023 instances
     - 1,534 s
   * - ECO
     - 33 slew misses and 58 ports without a buffer repaired, 61 cells added, 60,142 signal wires routed again: 0 violations; one M1.S.4-5 case counted; slow setup +0.022 ns, fast hold +0.010 ns
     - 1,640 s
   * - finish
     - fill in all 2,062 rows; 494 rail stack V1 vias and 241 SRAM stacks removed
     - 82 s
   * - hand-off views
     - GDS, abstract, netlist, parasitics; constraints of both modes; models at SS, TT and FF, each corner in a session of its own
     - 40 s, then 32 and 39 s, then 107 to 131 s each

The floorplan, grid and placement lines are those of the first build, whose
stages the second reused. relC and relD gave a byte-identical final DEF and
six byte-identical text views, which were committed (``eb9e375``); the feed
points were again unchanged.

.. image:: close-5.png
   :width: 480

The final layout without fill and tap cells, coloured as in the README.

Sign-off
--------

The whole sign-off on the second build of relC (``make signoff
SIGNOFF_ARGS=--record``, 8 threads, 1,126 s with the routed checks beside
it)::

    PASS  slack        39 of 39 items passed, 283 s
    FAIL  clocks       16 of 17 items passed, 722 s
            fail pending/slew/*/TT: nothing fails under the pending row frame_builder:clocks:slew/*/TT: remove the row
    PASS  drc          3 of 3 items passed, 984 s
    SIGNOFF FAIL frame_builder (not signed off): 26 passed; failed: clocks; open: power, ir; not applicable: frozen, antenna, levels, faults, record

``clocks`` failed only on the pending row of close-4's clock slew, which
nothing under it fails any more; the row was removed with the record
(``3f5b262``). Every clock item passed: port skew 30.6 ps at SS, 28.5 ps at TT
and 27.1 ps at FF (limit 50 ps), the latest port register still
``u_loader.u_store.tm_slot_free[9]``; clock slew 30.9 ps at TT (limit 60 ps);
clock skew 61.4 ps. Setup slack is +0.0303 ns at SS and hold slack +0.0046
ns at FF (``func``; +0.0146 ns at SS and +0.0144 ns at TT), against +0.0059
and +0.0087 ns in close-4. There are 59,747 placed cells (8,516 um2),
410,059 um of wire, 0 router violations and 0 DRC markers in the sampled
windows. ``power`` and ``ir`` stopped as before on the limits' ``macro_mw``
of zero (signoff 1.6d), after writing the power table. The project's routed
checks all passed (layout cases, own checks, the abstract, the timing models
at SS and FF, each script on its bad input), and the feed points matched the
final layout.

Static drop
-----------

``scripts/drop_check.sh`` on the final database of relC, with the power
table of the whole sign-off (TT) and those of ``signoff/drop_ss.toml`` and
``drop_ff.toml`` (SS and FF, 4 threads each, side by side):

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - VDD
     - VSS
   * - TT (0.70 V)
     - 48.74 mW
     - 1.99%, ``clkbuf_6_57__f_clk_regs`` (129.1, 80.2)
     - 1.85%, ``clkbuf_3_5__f_g_lane[1].u_lane.gated_clk`` (102.1, 88.6)
   * - SS (0.63 V)
     - 45.78 mW
     - 2.14%, the same buffer
     - 2.03%, the same buffer
   * - FF (0.77 V)
     - 55.30 mW
     - 2.01%, the same buffer
     - 1.89%, a fill cell at (108.5, 76.7)

Both rails meet the 2.5% limit at every corner, with 0.36 points left on VDD
and 0.47 on VSS at SS. The worst VDD point is a level-6 buffer of the
register tree at the east end of the rows beside the lane 1 interleaver's
halo, where close-4's worst VSS point lay. The map is the VDD drop at SS,
drawn by ``scripts/drop_map.py`` (blue none, red 2.5%):

.. image:: close-5-drop.png
   :width: 448

.. list-table:: Drop before and after, VDD / VSS
   :header-rows: 1

   * - Layout and count
     - TT
     - SS
     - FF
   * - close-3, old count (sign-off, release 1.0)
     - 2.99% / 3.10%
     - 3.27% / 3.32%
     - 3.17% / 3.23%
   * - close-3, new count (run count-1)
     - 2.78% / 2.84%
     - 2.90% / 2.95%
     - 3.03% / 3.01%
   * - close-4, new count (release 1.1)
     - 2.03% / 2.46%
     - 2.22% / 2.60%
     - 2.04% / 2.53%
   * - close-5, new count
     - 1.99% / 1.85%
     - 2.14% / 2.03%
     - 2.01% / 1.89%

The count alone took close-3 from 3.32% to 2.95% on VSS at SS; the layout
changes of close-4 and close-5 took it from 2.95% to 2.03%.

Whole GDS
---------

The kit's metal and via rules over the whole GDS of relD (``make
klayout-beol``, 557 s): 522,974 markers in 12 rules, the same 12 rules that
stock blocks break too, and none of a rule that sign-off judges. One is
M1.S.4-5, at (100.39, 72.76) um, the router V1 pad that the ECO stage counted
in this build (design review row 32, open).

Release 1.2
-----------

The record of the first build and the pending list without the clock-slew
and drop rows were committed (``3f5b262``) and pulled into the second build's
clone, whose stages all stayed current. Its release run (``signoff run
signoff/frame_builder.toml --release -j 12 --out build/signoff/release``,
868 s)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    ERROR power        0 of 1 items passed, 487 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    ERROR ir           0 of 1 items passed, 487 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 656 s
    PASS  drc          3 of 3 items passed, 778 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL frame_builder (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

``3f5b262`` is tagged ``1.2``. It is not signed off: the power and drop
checks cannot run on the limits' ``macro_mw`` of zero, and the project's own
drop check, which stands in for them, passes at every corner.

A third clone of ``eb9e375`` (``relE``, the flow inputs of ``7dd29ba`` and
``3f5b262``), with an empty build folder, built the whole layout from
synthesis at 8 threads (``make final views``, 5,112 s, beside the sign-off
runs above). Its synthesis, floorplan, placement and clock-tree databases,
its final DEF and its six text views were byte-identical to relC's, and
``make views-compare`` passed against the committed views. A clean build of
the release's files therefore gives the release's views without stage reuse.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed on
``7dd29ba`` in 2,852 s, at a lowered priority beside the two layout builds,
and on ``6fc694a`` in 796 s beside relE's build.

Not run: a CI pass with the machine idle, ``make signoff`` on relE (its
views equal relC's and the committed ones), and sign-off's own power and
drop checks (tool).
