Run repair-1: router markers at the keep-out's top edge, and the route_repair stage
===================================================================================

A clean build of ``6ceeb38`` (release 1.6 and documents) on two other
machines failed sign-off's routing check with one marker::

    frame_builder:routing:rules/Metal_Spacing/M3: 1 in build/signoff/full/routing/violations.txt:
      net5438 and obstruction: (14 times) at 97

This run rebuilt ``6ceeb38`` here from an empty build folder at 8 threads,
read the marker's kind off this build's own ECO rounds, and tried ways to
mend such markers on the routed database with a trial stage after
``eco_pick`` (``flow/scripts/route_repair.tcl`` on the local branch
``route-repair``, not in main).

The clean build here
--------------------

The build repeated close-10 figure for figure: 92 port registers moved in
the tree stage (-18.0 to +42.2 ps from the mean, slow), global route with no
overflow (slow setup +0.001 ns, fast hold +0.020 ns), detailed route with 0
violations (+0.014 ns, -0.000 ns), ECO first round with 0 router violations
(+0.007 ns, +0.017 ns on its extraction), second round with 2 after the
router's 20 rounds (+0.010 ns, +0.017 ns), kept by the ECO stage on timing,
and ``eco_pick`` took the first round. Stage times: place 563 s, tree 350 s,
global route 449 s, detailed route 1,419 s, ECO 3,797 s, finish 110 s. So
this machine gives the release-1.6 layout; the machines of the report did
not, and their taken round carried the marker.

The second round's two markers, from the router's report::

    violation type: Metal Spacing
        srcs: obstruction: (14 times) net:_007294_
        bbox = (94.5360, 24.0000) - (94.5540, 24.0160) on Layer M3
    violation type: Cut Spacing
        srcs: obstruction:  net:_047771_
        bbox = (97.8390, 26.1510) - (97.8480, 26.1540) on Layer V1

The first is the reported kind, at the same edge. The keep-out is
obstructed on M1 to M7 and V0 to V6 (the 14 obstructions) over x 89.424 to
113.424 um, y 0 to 24.000 um. ``net5438`` (driver ``place5438`` at x 67.6 um)
has loads in the row just above the keep-out (y 24.03 um) from x 67.9 to
101.5 um. ``_007294_`` runs from x 129 um to a port buffer at x 81.9 um,
y 1.1 um, so it crosses the keep-out's width. Its routing in the DEF::

    NEW M2 ( 94545 24030 ) ( 113769 * )
    NEW M3 ( 94545 24030 ) ( * 24348 )
    NEW M2 ( 94545 24030 ) VIA23

an M2 wire on the lowest M2 track above the keep-out (y 24.030 um, 21 nm
from the obstruction, legal on M2) with a V2 at its end, whose M3 pad
reaches down to 24.016 um, 16 nm from the keep-out's M3 obstruction.

.. figure:: repair-1.png

   The second round's database, x 93.5 to 96.5 um and y 23.4 to 24.6 um,
   M2 (red), M3 (green) and cells, with the keep-out below y 24.0 um (dark
   green). ``_007294_``'s M2 wire runs along the edge from the right and
   ends at x 94.545 um (left third), where its M3 comes down to the edge.
   Drawn with OpenROAD's ``save_image`` under ``xvfb-run`` from
   ``5_3_eco.odb``, other layers hidden.

The second marker is the access via of ``_094866_``'s output (x 97.857 um), 9 nm
from the grid's V1 obstruction beside a rail stack (x 97.681 to 97.839 um).

The router's checker over the whole block
-----------------------------------------

``drt::check_drc`` over the whole of this build's detailed-routed database
(``5_2_route.odb``, where the router had ended with none) gave 413 markers
in 112 s at 4 threads: 274 ``Lef58EolKeepOut``, 82 metal, 29 end-of-line and
28 corner spacing, all between signal nets, and every one within 33 nm of a
line at 3.5 + 7k global-routing cells (0.57 um each) from the origin. The
same check with the box moved by 2 um either way gave the same 413, and a
4 um window around three of them found 11, 1 and 1 markers. On the second
round's database, the check gave the router's two markers and 355 on those
lines. The trial stage counted a checker marker only 40 nm or more clear of
a line every 3.5 cells (a small routed block put its false markers on lines at 7k
cells).

Trials on the second round's database
-------------------------------------

Each trial ran the trial stage on a copy of the second round's database,
with its router report as the taken round's, at 8 threads: the nets in the
markers got new global routes in an incremental session, and the block was
routed again from the guides with the router's 20 rounds, as in the ECO
stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Router markers after
   * - 1
     - each marker's box grown by 0.1 um as an obstruction on its layer
       during the reroute; the two nets rerouted globally
     - the same two, at the same places, the strip among the sources
       (1,988 s)
   * - 2
     - 60 nm bands on M2 to M4 along the keep-out's top edge, 2 um either
       side of the M3 marker; ``_094866_`` moved two sites off the V1
       obstruction
     - V1 marker gone; two M3 markers on the same edge, ``net5439`` at
       x 95.868 and ``_007294_`` at x 96.012 um, at round 10 (stopped at
       round 17, still two)
   * - 3
     - the cells of the row above the keep-out's top edge (x 89.37 to
       113.48 um) moved out with every other cell locked (20 cells, 16.4 um
       in all, at most 2.2 um), and the V1 move
     - one M3 marker on the same edge, ``net5438`` at x 97.236 um, the
       reported net (stopped in the second pass)
   * - 4
     - 50 nm obstructions on V2 and V3 along the keep-out's whole top
       edge, and the V1 move
     - V1 marker gone; two M3 markers on the same edge, ``net5439`` at
       x 94.644 and ``_007294_`` at x 94.932 um, the new obstructions among
       the sources; a second pass, with the same obstructions and the two
       nets rerouted globally again, ended with the same two (a third pass
       was stopped)

Every M3 marker left had the box of the V2 pad read above, 18 nm wide from
y 24.000 to 24.016 um, somewhere between x 94.5 and 97.3 um: the router
crossed the obstructions that the trial had added on metal (trials 1 and 2)
and on V2 and V3 (trial 4), and kept such a via with the row above emptied
(trial 3). Moving the cell off the grid's
V1 obstruction cleared the V1 marker each time.

Not tried: a new global route of the whole block with less capacity along
the keep-out's edges, and a placement that leaves the row above the
keep-out empty from the start (trial 3 emptied it only on the routed
database). Each needs a new layout from placement or global routing onward
and a sign-off of it, which this run did not include.

Outcome
-------

No repair stage was added to the flow: none of the four trials cleared the
reported kind, and a stage that fails after up to three reroutes would
leave the machines of the report with no sign-off at all. The marker is
listed as a miss in the README.

``make signoff SIGNOFF_CORES=6`` on this machine's clean build of
``6ceeb38`` (layout as above, views built in the same run) ended::

    PASS  routing      7 of 7 items passed, 964 s
    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, antenna, levels, faults

The same ``make`` run's other parts passed: the feed points match the final
layout, the own checks and the nine bad cases of the routed checks, the
drop check at TT (VDD 1.99%, VSS 2.23%) and ``make drop-corners`` (VDD /
VSS 2.07% / 2.31% at SS, 2.07% / 2.34% at FF); 3,583 s in all, beside the
fourth trial. ``record`` (20 of 20) found every recorded figure of release
1.6 again, so this machine's clean build is the release-1.6 layout.

Seen on the way: every ``make`` call runs ``eco_pick`` again (1 s), since
Tcl's ``file copy`` gives ``5_4_eco_pick.odb`` the first round's
modification time, older than the stage's hash file. The copy is the same
each time and the finish stage is not redone; this is not mended.
