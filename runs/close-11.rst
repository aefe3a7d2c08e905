Run close-11: an M2 halo along the keep-out's top edge
======================================================

A clean build of ``6ceeb38`` (release 1.6's flow) failed sign-off's routing
check on two other machines with one marker, M3 spacing between ``net5438``
and the monitor keep-out's obstruction near x = 97 um on its top edge. Run
repair-1 found the kind on this machine's second ECO round of the same
flow: a ``VIA23`` on the lowest M2 track above the keep-out (y = 24.030 um)
whose M3 pad reaches down to 24.016 um, 16 nm from the keep-out's M3
obstruction, where the rule is 18 nm. This run tried two obstructions that
take such vias away, on the same database, put the one that worked into the
global-route step (``ee864bd``), and built and signed off the layout from
there.

The track grid at the keep-out's edges
---------------------------------------

The keep-out's top edge (y = 24.000 um) lies 30 nm below the row boundary
(24.030 um), between two M2 tracks. Read off the database's track grid and
the technology's vias:

* the lowest M2 track above the edge is 24.030 um; an M2 wire on it is 21 nm
  clear of the M2 obstruction (rule 18 nm);
* a ``VIA23`` on that track has its M3 pad 14 nm below the track, 16 nm from
  the M3 obstruction (rule 18 nm);
* the lowest legal M4 track is 24.060 um, whose ``VIA34`` keeps its M3 pad
  43 nm clear of the edge.

The same reading finds via pads within the spacing rule of the keep-out's
sides beside tracks that no run has used there: on the west side (x =
89.424 um) the M2 pads of ``VIA12`` and ``VIA23`` on the track at 89.397 um
(13 nm), the M4 pad of ``VIA34`` there (7 nm, rule 24 nm), and the M4 and M6
pads of ``VIA45`` and ``VIA56`` on the M5 track at 89.388 um (13 nm, rules 24
and 32 nm); on the east side (x = 113.424 um) the M2 pads of ``VIA12`` and
``VIA23`` (7 nm) and the M4 pad of ``VIA34`` (1 nm) on the track at
113.445 um, whose own M1 and M3 wires would be 12 nm from it. No router marker has been seen at the sides in any run.

Two obstructions on the second ECO round
----------------------------------------

Each trial read a copy of repair-1's second ECO round (``5_3_eco.odb`` of
that build, two router markers: M3 spacing of ``_007294_`` at x = 94.536 um
on the keep-out's top edge, and V1 cut spacing of ``_047771_`` beside a rail
stack), added one obstruction in a new session before any router command,
removed every signal wire (71,344 nets) and routed the block again from the
round's guides with the router's 20 rounds, as the ECO stage does.

.. list-table::
   :header-rows: 1

   * - Trial
     - Obstruction, over the keep-out's width (x 89.424 to 113.424 um)
     - Threads
     - Router markers after
   * - m3
     - M3, y 24.000 to 24.021 um, over the place of every ``VIA23`` M3 pad
       on the track at 24.030 um
     - 8
     - 2, both of ``_007294_`` at x = 90.792 um: M3 spacing to the keep-out
       (24.000 to 24.016 um) and a short with the new obstruction (24.016 to
       24.021 um); the router placed the via on the track all the same
       (1,606 s, to the router's last round)
   * - m2
     - M2, y 24.000 to 24.040 um, over the wires of the track at 24.030 um
     - 7
     - 0, from the router's eighth round on (32,494, 9,829, 9,604, 417, 32,
       8, 8, 0 after each round; 1,722 s)
   * - m2, again
     - the same
     - 6
     - 0 (an empty router report, about 28 minutes; the log was not kept)

So the router keeps its wires off an obstruction on their own layer, but
placed a via whose upper pad lay on an obstruction. With no M2 wire on the
track at 24.030 um over the keep-out, no ``VIA23`` stands there.

.. figure:: close-11-edge.png

   Trial m2's database, x 93.5 to 96.5 um and y 23.4 to 24.6 um (the window
   of ``repair-1.png``), M2 (red), M3 (green) and cells, with the keep-out
   below y 24.0 um (dark green). The new obstruction is the dark red band
   along the edge; no M2 wire runs on the track at 24.030 um over the
   keep-out. Drawn with OpenROAD's ``save_image`` under ``xvfb-run``.

The change
----------

The global-route step (``flow/scripts/route.tcl``) now adds the M2
obstruction before pin access. It finds the keep-out's M2 obstruction,
the lowest M2 track whose wire is legal beside it, and the ``VIA23`` pad's
distance from the edge; when that is under the M3 rule, it covers the
track's wires over the keep-out's width (to 1 nm past the wire's top edge)
and stops if the next track's wire or its ``VIA12`` and ``VIA23`` M2 pads
would come within the M2 rule of the new edge. On this layout::

    route: M2 halo on the keep-out's top edge, y 24.000 to 24.040 um over x 89.424 to 113.424 um,
      over the M2 track at 24.030 um (VIA23 pad 16 nm from the keep-out); next track's shapes 26 nm clear

With the halo's top edge moved to 20 nm past the wire, the step stopped as it
should: ``route: the keep-out halo would come within 7 nm of the next M2
track's shapes``. The halo lies outside the keep-out, so nothing enters the
keep-out; it takes one M2 track over 24 um from the routing.

The build
---------

``make final views`` at 8 threads in the build folder of repair-1's clean
build of ``6ceeb38``. The stages up to the clock tree have the same inputs
as there and were not run again (92 port registers moved in the tree stage,
as in close-10); global routing and every stage after it ran with the halo.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (slow setup and fast hold by the stage's own summary)
   * - global route
     - 520 s
     - no overflow; +0.001 ns, +0.020 ns (repair-1: the same); 76,190
       instances
   * - detailed route
     - 1,483 s
     - 0 router violations; +0.010 ns, -0.000 ns (repair-1: +0.014 ns,
       -0.000 ns); ``clk`` spread 60.5 ps at the slow corner (close-10:
       59.1 ps)
   * - ECO
     - 1,867 s
     - 37 port buffers, 95 instances added, 189 nets with changed pins; 0
       router violations after the reroute; +0.010 ns, +0.016 ns on its
       extraction, so no second round (it follows only below 10 ps)
   * - ``eco_pick``
     - 1 s
     - one round, 0 router violations: ``5_3_eco.odb`` taken
   * - finish and views
     - 98 s, then 537 s
     - every row filled; views written one session a corner

.. image:: close-11.png
   :width: 480

The final layout without fill and tap cells, coloured as in the README
(drawn by ``save_layout_image`` from ``5_4_eco_pick.odb`` with the tap
cells left out).

Sign-off
--------

``make views-copy`` put the new views under ``views/``, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran on the build::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        39 of 39 items passed, 352 s
    PASS  routing      7 of 7 items passed, 912 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 1188 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frame_builder: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - close-11
     - close-10 (release 1.6)
   * - setup at SS, ``func``
     - +7.6 ps, ``req_valid`` into ``u_capacity.request_last[2]``
     - +7.1 ps, ``req_valid`` into ``u_capacity.request_last[0]``
   * - setup at TT and FF
     - +151.7 ps, +223.2 ps
     - +158.4 ps, +228.5 ps
   * - hold at SS, TT and FF
     - +29.2 ps, +22.8 ps, +15.9 ps
     - +29.9 ps, +21.9 ps, +15.8 ps
   * - recovery at SS
     - +98.0 ps
     - +95.6 ps
   * - ``clk`` port skew at SS, TT and FF; clock-pin slew at TT
     - 35.3, 32.1 and 30.9 ps; 49.2 ps
     - 35.3, 31.9 and 30.8 ps; 50.0 ps
   * - ``clk`` insertion at SS, TT and FF
     - 0.376, 0.281 and 0.227 ns
     - 0.376, 0.281 and 0.228 ns
   * - placed cells, cell area
     - 70,948, 9,860.6 um2
     - 70,956, 9,861.8 um2
   * - wire, vias
     - 476,263 um, 736,046
     - 476,340 um, 736,725
   * - routing
     - 0 router violations, 0 opens of 71,384 nets, 0 shorts
     - the same, of 71,392 nets
   * - power at TT
     - 51.90 mW
     - 51.90 mW
   * - drop at TT, ``VDD`` / ``VSS``
     - 1.98% / 2.22%
     - 1.99% / 2.23%
   * - DRC in sign-off's windows
     - 0 (88 of 437 windows; 139,795 markers of unjudged rules)
     - 0 (139,799)

The bench, coverage and mutant figures are the same as close-10's (3,762
Mb/s, 69 cycles; 98.8% of lines and 97.3% of branches; 28 of 30 and 17 of
20), since the RTL did not change.

The rest of ``make signoff`` passed: the feed points equal the committed
``signoff/power_sources.toml``, the routed checks passed with their bad
cases (``routed-checks: pass``; SLVT 5.20% of 70,948 standard cells; 16
chains shift on the final netlist; the abstract and the timing models at SS
and FF within 5.0 ps of the flat design), the own drop check at TT read
1.98% / 2.22%, and ``make drop-corners`` passed:

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - ``VDD`` / ``VSS`` drop, sign-off
     - close-10
   * - TT
     - 51.90 mW
     - 1.98% / 2.22%
     - 51.90 mW, 1.99% / 2.23%
   * - SS
     - 48.15 mW
     - 2.06% / 2.31%
     - 48.15 mW, 2.07% / 2.31%
   * - FF
     - 59.64 mW
     - 2.07% / 2.33%
     - 59.64 mW, 2.07% / 2.34%

``make signoff`` took 3,120 s in all, on an otherwise idle machine.

A second build from an empty build folder
------------------------------------------

A clean checkout of ``9e6a58a`` (the same flow files as ``ee864bd``) ran
``make final FLOW_THREADS=7`` from synthesis, beside CI for its first 26 minutes.
Global routing gave the same summary as the build above, the detailed
router the same violation counts after each round (32,147 down to 0) in
detailed routing and in the ECO round (32,230 down to 0), the ECO stage the
same summary, and the final DEF is byte for byte the one signed off above.
Stage times: placement 864 s, tree 494 s, global route 688 s, detailed
route 2,185 s, ECO 2,416 s, finish 119 s; 7,027 s from synthesis to the
final database. So at 7 and at 8 threads this machine builds one layout,
and the thread count alone does not explain the other machines' result.

Outcome
-------

Main takes the halo: the kind of marker that failed release 1.6's flow on
the two other machines has no place left to stand, and this machine's build
with it signs off, its worst setup and hold within 1 ps of release 1.6's
(+7.6 against +7.1 ps at SS, +15.9 against +15.8 ps at FF) and its drop
within 0.01 points. No release was made of it.

Not shown, and still open:

* The builds of the two other machines were not repeated, so it is not shown
  that the whole flow passes there. A round can still end with a marker of
  another kind, and nothing mends a marker in the round taken (run
  repair-1): V1 cut spacing from a pin's access via to the grid's V1
  obstruction beside a rail stack was seen in repair-1's second round (not
  taken), and the via pads listed above along the keep-out's sides would
  break the rule if the router used those tracks there.
* The reroute trials ran on one round's database, and both full builds
  gave the same layout, so the halo has been seen in one layout only.
