Run close-3: SRAM stacks at the pin edges, corrected timing models, and the whole sign-off
=========================================================================================

Close-2's routed database (``5_3_eco.odb``, clone ``/work/run2`` at
``ba6e8b7``) was kept, and only the stages after the ECO ran again, on the
scripts of ``73660cb``: the finish stage with its new removal of SRAM stacks,
then the GDS and every hand-off view. Placement, the clock tree and all
routing are close-2's, so timing is unchanged up to the views.

.. list-table:: Stages (8 threads; the corner views ran three at a time)
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - finish
     - fill in all 2,062 rows; 474 rail stack V1 vias removed (as in close-2); SRAM stacks removed: 109 at a supply bar's end and 132 beside a signal pin, 1,205 shapes
     - 262 s
   * - hand-off views
     - GDS, abstract, netlist, parasitics; constraints of both modes; models at SS, TT and FF
     - 107 s, then 74 and 80 s, then 331 to 338 s
   * - metal and via rules over the whole GDS (``scripts/klayout_beol.sh``)
     - 526,578 markers in 12 rules; none of a rule that sign-off judges (M1.S.4-5, 1 marker, was first counted as one; see below)
     - 1,328 s beside the views and the sign-off

The SRAM stacks at the pin edges
--------------------------------

Close-2's whole-GDS run found 218 M4.W.3 and 68 M4.S.2 markers outside
sign-off's sampled windows. All 218 M4.W.3 markers are the two vertical edges
of 109 M4 pads, each 0.22 um wide and 96 nm tall, at x = 113.688 to 113.908
um on both block buffers (the lane 0 and lane 1 SRAMs, mirrored, pins on the
east edge at x = 113.932 to 113.956). The pad is the bottom of the SRAM
grid's M4 to M7 stack where an M7 finger (x = 113.688 to 114.232) crosses the
end of the SRAM's M4 supply bar, which stops 48 nm inside the macro's edge;
pdngen cuts the pad to the overlap and gives it the bar's height. The deck
forbids an M4 narrower than 481 nm whose vertical extent is an even multiple
of 24 nm. The pads' east edges stood 36 nm from the router's M4 wires into the
signal pins (66 of the M4.S.2 markers). The other 2 M4.S.2 markers are the
facing edges of a full-width pad at a tone-map SRAM's pin edge (x = 189.288)
and of the router's wire, 37 nm away, into a pin whose row a VSS bar shares. The fakerams have no
layout, so nothing merges with these pads in the GDS.

The finish stage now removes each such stack whole (its V4, V5 and V6 arrays
and the M5 and M6 pads within the pad's outline): the narrow pads, and every
pad within 40 nm of a connected signal pin of its SRAM (132, all on the first
finger of the two tone-map SRAMs, of which only the one above had a wire
within 40 nm; the rest depended on where the router ended its wire). Every bar keeps
the stacks of its other fingers.

.. image:: close-3.png
   :width: 480

The lane 1 block buffer's pin edge in close-3's final GDS, x = 110.6 to 116.0
um and y = 99.8 to 103.4 um, drawn by ``scripts/gds_zoom.py``: M4 red, V4
black, M5 green and M7 blue outlines. On the left, two M7 fingers over the
SRAM keep their stacks on the 96 nm supply bars. The finger from x = 113.688
um crosses the bars' ends; its stacks are gone, and only the router's M4
wires into the signal pins remain at the macro's edge (x = 113.956 um).

Markers per rule over the whole GDS (6_final.gds), counted from the report
database:

.. list-table::
   :header-rows: 1

   * - Rule
     - close-2
     - close-3
     - Among the rules that sign-off does not judge
   * - V6.M7.AUX.2
     - 345,870
     - 345,015
     - yes
   * - V2.M3.AUX.2
     - 81,406
     - 81,406
     - yes
   * - V5.M6.AUX.2
     - 58,311
     - 58,070
     - yes
   * - V4.M5.AUX.2
     - 29,887
     - 29,514
     - yes
   * - M1.S.2 (the deck names its output with two spaces)
     - 9,949
     - 9,949
     - yes
   * - V1.S.4
     - 1,779
     - 1,779
     - yes
   * - M1.S.6
     - 520
     - 520
     - yes
   * - M4.W.3
     - 218
     - 0
     - **no**
   * - M4.S.5
     - 206
     - 206
     - yes
   * - M4.S.3
     - 194
     - 75
     - yes
   * - M4.S.2
     - 68
     - 0
     - **no**
   * - M5.S.5
     - 26
     - 26
     - yes
   * - M4.S.4
     - 17
     - 17
     - yes
   * - M1.S.4-5
     - 1
     - 1
     - **no**

Correction (run close-4): M1.S.4-5 is among the rules that stock blocks break too, which sign-off counts but does not judge, so this record first counted its one marker wrongly as a judged one. It remains at (99.63, 85.17),
the 30.2 nm corner-to-corner gap (17 nm by 25 nm) between a V1 landing pad of
the router (18 by 22 nm) and a corner of an ``AO31x2_ASAP7_75t_R`` cell's own
M1, against 31 nm. The technology LEF does not carry this rule (its M1 corner
spacing is 18 nm), so the router cannot see it. It is listed as open. The 9,949 markers that close-2 listed
without a rule name are M1.S.2: the kit's deck writes that rule under a name
of two spaces (its description starts with M1.S.2), and sign-off's own run of
the deck counts M1.S.2 among the 16 rules that stock blocks break too (4,291
of its 139,113 unjudged markers in the sampled windows). The script now takes
such a rule's name from its description. Given a GDS that does not exist, or
a file that is not a GDS, ``scripts/klayout_beol.sh`` fails (``klayout_beol:
FAIL cannot read /tmp/none.gds``; ``klayout_beol: FAIL klayout returned 1``).

Timing models
-------------

The model check failed in close-2 on 21 port groups at SS and 19 at FF. Its
causes, found on small test netlists and on the flat routed design:

* ``write_timing_model`` gives an output one arc, from its latest path, and
  the top used it for hold as well: ``req_ready``'s earliest path is 118 ps
  shorter than its latest at SS.
* The arc leaves out the resistance of the port's net. An ``INVx1`` drives
  ``apb_prdata[0]`` over a long net with a 177 ps slew at the port, and setup
  read 27 ps optimistic.
* Under ``set_max_delay`` the resets' paths end at a gate's pin (``rst_n``)
  or a recovery check (``presetn``), where the required time is the delay
  less the check, without the capture clock's latency; the tool's setup value
  counted that latency in.

The views script now takes each output's latest and earliest arrival from the
layout at the constraint load, before ``write_timing_model`` (after it, the
same session read ``map_data[0]`` 20 ps early), shifts the tool's table to
each, and writes the early table as a second arc (``doc/integration.rst``,
Hand-off views). The inputs' path-delay ends take the data path plus the check.
Loads changed by ``set_load`` in one session moved a port's arrival by
nothing between 0 and 5 fF, so the tables are not measured load by load.

``make check-model`` on the new views, against the flat routed design at each
corner (model minus flat, ps; the worst group of each kind):

.. list-table::
   :header-rows: 1

   * - Groups
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - outputs (19 groups)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``rst_n``, ``presetn`` (recovery)
     - +0.2, +0.1
     - untimed
     - +0.2, +0.1
     - untimed
   * - other inputs (23 groups)
     - +1.9 (``tm_data``)
     - -3.5 (``scan_in``)
     - +1.2 (``map_credit``)
     - -3.4 (``scan_in``)

Both corners pass, every group within the check's 5 ps. The outputs agree by
construction at the constraint loads; what the check shows for them is that
the top reads the late arc for setup and the early one for hold, with the
derates applied.

Routed checks and the whole sign-off
------------------------------------

In the clone at ``73660cb``, ``make final`` and ``make views`` found every
stage up to date, and ``make power-sources`` found the committed feed points
equal to the final layout's. ``make routed-checks`` and the whole sign-off
then ran side by side (``make signoff`` runs them one after the other):

* ``make routed-checks`` passed in 1,663 s: the layout cases, the own checks
  (16 chains shift, no unknown after reset, no shape on M8, M9, V7 or V8,
  SLVT 10.82% of standard cells), the abstract check, the model check at SS
  and FF, and each of the seven scripts on its bad input.
* ``signoff run signoff/frame_builder.toml -j 8 --record`` took 1,967 s::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        39 of 39 items passed, 692 s
    OPEN  ir           0 of 2 items passed, 1680 s
            fail drop/VDD: 2.9946 % (at most 2.5), 21 mV at clkbuf_3_5__f_g_lane[1].u_lane.gated_clk (113.94, 88.83)
            fail drop/VSS: 3.1019 % (at most 2.5), 21.7 mV at clkbuf_sram_3 (130.788, 96.66)
    PASS  drc          3 of 3 items passed, 1888 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frame_builder (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

  The 16 figures equal those of close-2 in ``runs/signoff.csv``, which the run
  left unchanged: setup +0.016491 ns (SS), hold +0.006306 ns (FF), recovery
  +0.117 ns, 68.326 mW, 378,882 um of wire.

The drop at SS and FF (``signoff/drop_ss.toml`` and ``drop_ff.toml``,
``--only power,ir``, 737 s and 785 s, on 4 threads each)::

    SS: fail drop/VDD: 3.2744 % (at most 2.5), 20.6 mV at clkbuf_3_5__f_g_lane[1].u_lane.gated_clk (113.94, 88.83)
    SS: fail drop/VSS: 3.3211 % (at most 2.5), 20.9 mV at clkbuf_sram_3 (130.788, 96.66)
    FF: fail drop/VDD: 3.1688 % (at most 2.5), 24.4 mV at clkbuf_6_30__f_clk_regs (75.222, 119.61)
    FF: fail drop/VSS: 3.2257 % (at most 2.5), 24.8 mV at clkbuf_3_0_0_g_lane[0].u_lane.gated_clk (120.96, 111.78)

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-2
     - pdn-2
     - close-2
     - close-3
   * - drop VDD / VSS, TT
     - 6.81% / 5.56%
     - 5.07% / 3.87%
     - 2.99% / 3.12%
     - 2.99% / 3.10%
   * - drop VDD / VSS, SS
     - not run
     - 5.48% / 4.24%
     - 3.27% / 3.34%
     - 3.27% / 3.32%
   * - drop VDD / VSS, FF
     - not run
     - 5.03% / 3.85%
     - 3.17% / 3.23%
     - 3.17% / 3.23%
   * - whole-GDS markers of rules that sign-off judges
     - not run
     - not run
     - 286 (M4.W.3, M4.S.2), besides 1 M1.S.4-5 first counted with them
     - 0 (1 M1.S.4-5, a rule that sign-off does not judge, first counted as judged)
   * - timing model check
     - not built
     - not built
     - fails (21 groups at SS, 19 at FF)
     - passes at SS and FF

What limits the drop was measured with ``scripts/ir_probe.tcl`` (the flow's
own drop analysis, fed at sign-off's points with sign-off's instance powers,
one thread each) on close-3's final database, halving one layer's resistance
at a time, which stands for twice its metal. The base case equals sign-off's
figures at TT.

.. list-table:: Worst drop at TT, mV (per cent of 0.70 V)
   :header-rows: 1

   * - Case
     - ``VDD``
     - ``VSS``
   * - close-3 as built
     - 20.96 (2.99%)
     - 21.71 (3.10%)
   * - M1 rails at half resistance
     - 19.17 (2.74%)
     - 18.95 (2.71%)
   * - M6 at half resistance
     - 19.89 (2.84%)
     - 20.36 (2.91%)
   * - M7 at half resistance
     - 17.92 (2.56%)
     - 15.13 (2.16%)

M7 already carries five 0.544 um fingers of each net every 10.8 um, half of
the layer, and the deck allows no M7 shape wider than 0.64 um. Even twice that
metal would leave ``VDD`` above 2.5%, and no single layer's doubling brings
both rails under the limit, so the miss is set by the mesh's metal share and
the current it carries, as ``signoff/pending`` says.

The stacks' removal took about 0.02 points off ``VSS`` at TT and SS; ``VDD``
and FF did not move at the shown precision. The drop is the one open item,
with its three attempts in ``signoff/pending`` and runs drop-1, close-1 and
close-2. The layout picture drawn by ``scripts/layout_picture.tcl`` from
close-3's final database is the same file, byte for byte, as close-2's
(``runs/close-2.png``): the removed stacks do not show at its scale, so
``runs/close-3.png`` is a window of the GDS at the pin edge instead.

Release run
-----------

``signoff run signoff/frame_builder.toml --release -j 6`` on ``18d54d4`` (the
commit of this record's first version), in the same clone, 2,315 s::

    FAIL  ir           0 of 2 items passed, 1570 s
            fail drop/VDD: 2.9946 % (at most 2.5), 21 mV at clkbuf_3_5__f_g_lane[1].u_lane.gated_clk (113.94, 88.83) [open: ...]
            fail drop/VSS: 3.1019 % (at most 2.5), 21.7 mV at clkbuf_sram_3 (130.788, 96.66) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL frame_builder (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

The pending rows do not hold under the release bars, so the drop fails there;
every other check passed. ``18d54d4`` carries the tag ``1.0``.

CI
--

``.ci/run`` on a clean clone of ``18d54d4`` with an empty ``HOME`` passed in
1,672 s (27 min 52 s), with the release run and the drop probes sharing the
machine; placement took 802 s of it. On ``f795243``, with the machine
otherwise idle, it passed in 1,181 s (19 min 41 s), placement 572 s.
