Run close-10: release 1.6, three frame faults mended and the SRAM checks derated
================================================================================

Release 1.6 mends three faults that lost or hung frames on legal input
(design review rows 49 to 52), derates the SRAMs' input setup and hold
values by 10% (row 53), and runs sign-off's power and drop checks at SS and
FF inside ``make signoff`` (row 54). It was built in the outline of release
1.5 from empty build folders, in two clones side by side at 8 threads
(``relP`` and ``relQ``, ``make views`` on ``36b8e6f``), and the ECO round
was picked again on ``23da9b1``. ``relP`` ran the whole sign-off with
``SIGNOFF_ARGS=--record`` on ``6156c44`` (its views), and ``relQ`` the
release run on ``d1e29a5`` (the record).

Before it, run probe-1 built release 1.5's RTL with the SRAM check derate
to the clock tree on ``95ebe3b``, and the tree stage stopped: its second
pass had moved ten slot-free registers onto one leaf read at +21.9 ps, and
with their load that leaf came +46.2 ps from the mean, over the stage's
stop at 45 ps. Since ``5e42d65`` a leaf takes at most three port registers
a pass and up to four passes run, each on a new estimate; on the same
placement the stage then ended with port registers -14.6 to +38.9 ps from
the mean at the slow corner (``runs/probe-1.rst``).

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (``relP``)
   * - synthesis to scan stitching
     - 60,324 cells; 64,803 placed instances, 52.26%; slow setup +0.015 ns
     - 90 s to the grid, 604 s placement and scan
   * - clock tree
     - 92 port registers moved toward the mean, 2 leaf buffers removed; port registers -18.0 to +42.2 ps from the mean (slow); slow setup +0.007 ns, fast hold +0.015 ns
     - 471 s
   * - global route
     - no overflow; slow setup +0.001 ns, fast hold +0.020 ns
     - 588 s
   * - detailed route
     - 0 violations; slow setup +0.014 ns, fast hold -0.000 ns (the stage's own extraction); ``clk`` spread 59.1 ps at the slow corner
     - 2,074 s
   * - ECO, first round
     - 4 slew misses and fast hold -0.3 ps before; 37 port buffers, 59 hold buffers, 105 instances added, 0 router violations; on its extraction slow setup +0.007 ns, fast hold +0.017 ns
     -
   * - ECO, second round
     - 1 cell resized, no hold buffer changed; 2 router violations after 20 rounds (M3 spacing and V1 cut spacing to obstructions); on its extraction slow setup +0.010 ns, fast hold +0.017 ns; kept by the stage on timing
     - 4,373 s for both rounds
   * - ``eco_pick``
     - the first round taken (router violations 0 and 2)
     - 1 s
   * - finish, views
     - fill; six views
     - 112 s; about 600 s

The second round's two violations would have failed sign-off's routing
check, which allows no marker, so ``23da9b1`` adds ``eco_pick``, a stage
that takes the first round's database whenever the second round was kept
with more router violations. The ECO stage's result stood, and only the
stages after it ran again. The two clones' final DEF, netlist and six text
views were identical.

Sign-off
--------

``relP``, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``::

    SIGNOFF PASS frame_builder: 29 passed; not applicable: frozen, antenna, levels, faults, record

``power-sources``, the routed checks (layout cases, own checks, abstract,
timing models, the nine bad cases) and the TT drop check passed beside it.
``make drop-corners``, now part of ``make signoff``, passed: sign-off's power and drop checks at SS and FF, each in its own folder, and the own drop analysis on each power table.

.. list-table:: Against release 1.5 (run close-9)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - This run
   * - setup at SS (``func``)
     - +8.5 ps
     - +7.1 ps, ``req_valid`` into ``u_capacity.request_last[0]``
   * - hold at FF
     - +13.6 ps
     - +15.8 ps, ``scan_in[7]`` into ``u_loader.u_frames.s2_here_sum[6]`` (scan input)
   * - setup at TT, FF; hold at SS, TT
     - +151.5, +208.4 ps; +28.3, +22.2 ps
     - +158.4, +228.5 ps; +29.9, +21.9 ps
   * - recovery at SS
     - +59.5 ps
     - +95.6 ps (``rst_n`` into the core reset synchronizer)
   * - cells after synthesis / placed cells after the ECO stage
     - 59,103 / 69,856 (9,711 um2)
     - 60,324 / 70,956 (9,862 um2)
   * - wire
     - 470,029 um
     - 476,340 um
   * - power at TT / SS / FF
     - 51.55 / 47.77 / 59.17 mW
     - 51.90 / 48.15 / 59.64 mW
   * - drop VDD / VSS at TT
     - 2.11% / 2.07%
     - 1.99% / 2.23%
   * - drop VDD / VSS at SS
     - 2.27% / 2.24%
     - 2.07% / 2.31%
   * - drop VDD / VSS at FF
     - 2.12% / 2.06%
     - 2.07% / 2.34%
   * - port skew; clock-pin slew at TT
     - 32.4 ps; 56.9 ps
     - 35.3 ps (limit 50); 50.0 ps (limit 60)
   * - SLVT share of standard cells
     - 3.77%
     - 5.20%
   * - throughput and latency (workload)
     - 3,762 Mb/s, 69 cycles
     - 3,762 Mb/s, 69 cycles; 485 Mb/s for the seven ports while one port's map or credits are withheld
   * - coverage; mutants
     - 98.6% / 96.6%; 28 of 30, 16 of 20
     - 98.8% / 97.3%; 28 of 30, 17 of 20 (bars 26 and 14)

Setup at SS lies on the same kind of path as in release 1.5, the input
``req_valid`` through its port buffer and hold buffers into the capacity
unit, and the flow's figure (+7 ps on the ECO stage's extraction) and
sign-off's agree. The first round was taken over the second, which had
gained 3 ps there. No SRAM pin is on the worst setup or hold path of any
corner with the check derate. The mutant survivors are 4 (the interval of a
pad's next stream-symbol) and 102 (the interval kept at a frame's last
symbol), which no run tells apart and no proof has settled, 27 and 107 (the
late-frame time-out and its prescaler, 16.7 million cycles away) and 106
(lane 1's clock-gate enable held on).

.. image:: close-10.png
   :width: 480

The final layout without fill and tap cells, coloured as in the README.

.. image:: close-10-drop.png
   :width: 480

``VSS`` at SS (sign-off's ``drop_ss.toml`` power table, the project's own
drop analysis, ``scripts/drop_map.py``): the worst point, 14.6 mV (2.31%),
at a clock buffer near (97.1, 96.1) um.

Whole GDS
---------

The kit's metal and via rules over the whole GDS of ``relP`` (``make
klayout-beol``): 525,950 markers in the same 11 rules as release 1.5
(525,947), all of them rules that stock blocks break too, none of a rule
that sign-off judges, and no M1.S.4-5 marker. By rule: V6.M7.AUX.2
342,725; V2.M3.AUX.2 77,896; V5.M6.AUX.2 62,125; V4.M5.AUX.2 29,516;
M1.S.2 (unnamed in the deck) 10,781; V1.S.4 1,905; M1.S.6 414; M4.S.5
286; M5.S.5 158; M4.S.3 107; M4.S.4 37.

Release run
-----------

``relQ`` at ``d1e29a5`` ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=8`` (3,199 s in all, the layout and views taken as built),
which ended::

    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, antenna, levels, faults

with ``rebuilt`` 6 of 6 and ``record`` 20 of 20. ``power-sources``, the
routed checks, the TT drop check and ``make drop-corners`` (sign-off's power
and ``ir`` at SS and FF, and the own analysis on each) passed beside it,
with the same drop figures as the first build. The tag 1.6 names
``d1e29a5``.
