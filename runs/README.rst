Runs
====

Each row is one run of the flow or of a check that decided something. Times
are in ns at the slow corner (SS, 0.63 V, 100 C), with 5% derates and 30 ps of
setup uncertainty. A record of each run is in the file named in the first
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-1.rst``
     - ``ee03cae``
     - synthesis, 50,328 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,926 (cells and SRAMs)
   * - ``place-1.rst``
     - ``ee03cae``
     - placement, 53,861 instances, 48.70%
     - +0.021
     - 0
     - not run
     - not run
     - not run
     - core 40,769
   * - ``place-2.rst``
     - ``6cbeeeb``
     - placement, 53,824 instances, 48.70%
     - +0.021
     - 0
     - not run
     - not run
     - not run
     - core 40,769
   * - ``place-3.rst``
     - ``49379c0``
     - placement, 53,782 instances, 48.69%
     - +0.014
     - 0
     - not run
     - not run
     - not run
     - core 40,769
   * - ``route-1.rst``
     - ``ee03cae``
     - detailed routing, 64,635 instances
     - +0.004 (global route)
     - 0
     - +0.020 (fast)
     - 0
     - 28
     - core 40,769
   * - ``grt-2.rst``
     - ``d666ed2``
     - global routing of place-3, 64,586 instances
     - +0.001
     - 0
     - +0.020 (fast)
     - 0
     - not run
     - core 40,769
   * - ``route-2.rst``
     - ``9124324``
     - detailed routing of place-3, 64,586 instances
     - +0.020 (own extraction)
     - 0
     - +0.008 (fast)
     - 0
     - 0 router violations
     - core 40,769
   * - ``signoff-1.rst``
     - ``1a063e5``, ``fc8b13e``
     - clean ``make signoff``: GDS and the whole sign-off, FAIL (ir, drc, slack, electrical, record)
     - -0.030 (SS)
     - -0.030
     - +0.006 (TT)
     - 0
     - 14,924 in 88 of 437 windows (V6, V1)
     - core 40,769, cells 8,318 um2
   * - ``grid-1.rst``
     - ``ffe6fec``
     - power grid alone through the sign-off deck
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 V6 and V1 markers
     - n/a
   * - ``signoff-2.rst``
     - ``fb65275``
     - ``make signoff`` from the ECO stage, FAIL (ir, drc)
     - +0.004 (SS)
     - 0
     - +0.010 (FF)
     - 0
     - 14,924 in 88 of 437 windows (V6, V1)
     - core 40,769, cells 8,320 um2
   * - ``pdn-2.rst``
     - ``ffe6fec``
     - the wider grid through ECO and GDS; sign-off's layout checks before and after ECO
     - -0.010 (SS, recovery from ``rst_n``, after ECO)
     - -0.020
     - +0.003 (FF, before ECO)
     - 0
     - 204 in 88 of 437 windows (V1)
     - core 40,769, cells 8,318 um2
   * - ``drop-1.rst``
     - ``ffe6fec`` (database), ``31e43d8`` (probe)
     - the drop of pdn-2 split by layer and by current with the flow's own drop analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``loader-1.rst``
     - ``adf49ab``
     - the bit loader's placement and worst register path on close-1's placed database
     - +0.003 (SS, placement)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``close-1.rst``
     - ``77969f7``
     - rail ends, V1 obstructions and ``rst_n`` constant in shift, to detailed routing; sign-off's layout checks before ECO; ECO lost when the machine stopped
     - +0.016 (SS, before ECO)
     - 0
     - +0.002 (FF, before ECO)
     - 0
     - 49 in 88 of 437 windows (V1), before the finish stage's via removal
     - core 40,769
   * - ``close-2.rst``
     - ``77969f7`` to ``cb9036a`` (layout), ``ba6e8b7`` (sign-off)
     - close-1 rebuilt from synthesis; ECO with a whole-block reroute; GDS, hand-off views and the whole sign-off, FAIL then OPEN (ir)
     - +0.016 (SS)
     - 0
     - +0.006 (FF)
     - 0
     - 0 in 88 of 437 windows
     - core 40,769, cells 8,313 um2
   * - ``close-3.rst``
     - ``73660cb``
     - close-2's routed database; finish stage removes 241 SRAM stacks at the pin edges; timing models with late and early output arcs; views, routed checks and the whole sign-off, OPEN (ir)
     - +0.016 (SS)
     - 0
     - +0.006 (FF)
     - 0
     - 0 in 88 of 437 windows; whole GDS: 1 marker of a judged rule (M1.S.4-5)
     - core 40,769, cells 8,313 um2
   * - ``count-1.rst``
     - ``729b665``
     - close-3's final database under the new SRAM count; sign-off's power and drop checks stop on a ``macro_mw`` of zero (tool); the flow's drop analysis gives 2.78% / 2.84% at TT, 2.90% / 2.95% at SS, 3.03% / 3.01% at FF (VDD / VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 40,769, cells 8,313 um2 (close-3's)
   * - ``close-4.rst``
     - ``58e53e2`` (layout), ``424bdd9`` (release)
     - two clean builds side by side, byte-identical views; M6 mesh carried over the SRAMs, rail ends only under a whole finger; whole sign-off FAIL (clocks at TT; power and ir open, tool); drop 2.03% / 2.46% at TT, 2.22% / 2.60% at SS, 2.04% / 2.53% at FF
     - +0.006 (SS)
     - 0
     - +0.009 (FF)
     - 0
     - 0 in 88 of 437 windows; whole GDS: none of a judged rule
     - core 40,769, cells 8,373 um2
   * - ``close-5.rst``
     - ``7dd29ba`` (layout), ``3f5b262`` (release)
     - two clones built side by side, byte-identical views; row ends pulled in to their best-fed site, tree buffers moved beside both nets' fingers, registers off the trunk, port registers moved toward the clock's mean; whole sign-off FAIL only on a stale pending row, release run FAIL on power and ir alone (tool); drop 1.99% / 1.85% at TT, 2.14% / 2.03% at SS, 2.01% / 1.89% at FF
     - +0.030 (SS)
     - 0
     - +0.005 (FF)
     - 0
     - 0 in 88 of 437 windows; whole GDS: none of a judged rule
     - core 40,769, cells 8,516 um2
   * - ``close-6.rst``
     - ``3081d89`` (layout), ``1a05477`` (release)
     - two clones built side by side from empty build folders, byte-identical views; ECO stage patches M1.S.4-5 pads (none left by this router) and repairs hold with 18 ps of margin; whole sign-off FAIL only on ``rebuilt`` before the views were committed, release run FAIL on power and ir alone (tool); drop 1.99% / 1.85% at TT, 2.14% / 2.03% at SS, 2.01% / 1.89% at FF; hold at FF +0.0043 ns, the flow's margin lost to a reference register chosen before the parasitics
     - +0.033 (SS)
     - 0
     - +0.004 (FF)
     - 0
     - 0 in 88 of 437 windows; whole GDS: none of a judged rule, no M1.S.4-5
     - core 40,769, cells 8,519 um2
   * - ``close-7.rst``
     - ``bff06e0`` (layout), ``6f8aed3`` (release)
     - sign-off's own power and drop checks on close-6's layout under the corrected limits (pass at TT, SS and FF); two clones built side by side from empty build folders, byte-identical views; the tree, routing and ECO stages read the port constraints after their parasitics; whole sign-off FAIL only on ``rebuilt`` before the views were committed, release run on the second ``SIGNOFF PASS``, 30 passed (tag 1.4); drop (sign-off) 1.98% / 1.85% at TT, 2.14% / 2.03% at SS, 2.00% / 1.89% at FF
     - +0.028 (SS)
     - 0
     - +0.017 (FF)
     - 0
     - 0 in 88 of 437 windows; whole GDS: none of a judged rule, no M1.S.4-5
     - core 40,769, cells 8,522 um2
   * - ``close-8a.rst``
     - ``848c5ca``
     - first layout of the change after release 1.4 (one clone, not a release); whole sign-off FAIL, 21 passed, on the clone's old testbench, feed points of release 1.4 and one port path at SS; close-8b of ``a7e1890`` to detailed routing with setup met (+0.026 ns at SS in the flow)
     - -0.025 (SS)
     - 0
     - +0.017 (FF)
     - 0
     - sign-off ``drc`` passed (258 rules)
     - core 40,769, cells 9,658 um2
   * - ``close-8.rst``
     - ``5a5edc2``
     - the change in the frozen outline (die fixed by ``4e2e070``), two clones side by side through the ECO stage; the ECO's extraction misses setup on ``tm_valid`` to ``beat_count[1]``; the ECO timing stage (branch ``eco-timing``) stopped with DRT-1231; no sign-off
     - -0.020 (flow, ECO extraction)
     - 0
     - +0.014 (fast, flow)
     - 0
     - 0 router violations; sign-off not run
     - core 40,769, cells 9,711 um2 (own count)
   * - ``close-9.rst``
     - ``c6051f8`` (layout), ``13583c5`` (release)
     - the change after release 1.4 in the frozen outline, two clones side by side from empty build folders; the ECO stage reads its own extraction and closes the ``tm_valid`` path in a second round; whole sign-off with ``--record`` on the first ``SIGNOFF PASS``, 29 passed; release run on the second ``SIGNOFF PASS``, 30 passed (tag 1.5); drop (sign-off) 2.11% / 2.07% at TT, 2.27% / 2.24% at SS, 2.12% / 2.06% at FF
     - +0.0085 (SS)
     - 0
     - +0.0136 (FF)
     - 0
     - 0 in 88 of 437 windows; whole GDS: none of a judged rule, no M1.S.4-5
     - core 40,769, cells 9,711 um2
   * - ``probe-1.rst``
     - ``95ebe3b``
     - release 1.5's RTL with the SRAM check derate; the tree stage stopped on a port register +46.2 ps from the mean, then passed with ``5e42d65``; global route; stopped in detailed routing
     - -0.024 (flow, global route)
     - -0.024
     - +0.020 (fast, flow)
     - 0
     - not routed
     - n/a
   * - ``close-10.rst``
     - ``36b8e6f`` (layout), ``23da9b1`` (ECO pick), ``d1e29a5`` (release)
     - release 1.6, two clones side by side from empty build folders; the ECO stage's second round left 2 router violations, so ``eco_pick`` took the first; whole sign-off with ``--record`` on the first ``SIGNOFF PASS``, 29 passed; release run on the second ``SIGNOFF PASS``, 30 passed (tag 1.6); drop (sign-off) 1.99% / 2.23% at TT, 2.07% / 2.31% at SS, 2.07% / 2.34% at FF
     - +0.0071 (SS)
     - 0
     - +0.0158 (FF)
     - 0
     - 0 in sign-off's windows; 0 router violations
     - core 40,769, cells 9,862 um2
   * - ``repair-1.rst``
     - ``6ceeb38`` (clean build), trials with a stage that was not kept
     - release 1.6's flow from an empty build folder, repeating close-10 stage for stage (ECO rounds with 0 and 2 router markers, the first taken); ``make signoff`` on it ``SIGNOFF PASS``, 30 passed; four trials of mending the second round's markers on the routed database, none clearing the M3 marker at the keep-out's top edge
     - +0.007 (flow, ECO first round)
     - 0
     - +0.017 (fast, flow)
     - 0
     - 0 router markers in the round taken, routing check passed; trials left 1 or 2 markers
     - core 40,769, cells 9,862 um2
   * - ``close-11.rst``
     - ``ee864bd``
     - an M2 obstruction over the lowest M2 track along the keep-out's top edge, from global routing on (earlier stages from repair-1's build); reroutes of repair-1's second ECO round: 2 markers with an M3 obstruction, 0 with the M2 one at 7 and at 6 threads; ECO in one round; a clean build at 7 threads gave the same final DEF; whole sign-off with ``--record`` ``SIGNOFF PASS``, 29 passed; drop (sign-off) 1.98% / 2.22% at TT, 2.06% / 2.31% at SS, 2.07% / 2.33% at FF
     - +0.0076 (SS)
     - 0
     - +0.0159 (FF)
     - 0
     - 0 in sign-off's windows; 0 router violations
     - core 40,769, cells 9,861 um2

Releases
--------

Each release is a commit with a tag, whose release run (``signoff run
signoff/frame_builder.toml --release``) was made on a clean build of it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Release run
   * - 1.0
     - ``18d54d4``
     - close-3
     - ``SIGNOFF FAIL``, 29 passed; failed ``ir`` alone (2.99% and 3.10% at TT under the old SRAM count, against 2.5%)
   * - 1.1
     - ``424bdd9``
     - close-4
     - ``SIGNOFF FAIL``, 27 passed; failed ``power`` and ``ir`` (they stop on the limits' ``macro_mw`` of zero) and ``clocks`` (61.7 ps of clock slew at one pin at TT, against 60 ps); the own drop check missed on VSS at SS and FF (2.60% and 2.53%)
   * - 1.2
     - ``3f5b262``
     - close-5
     - ``SIGNOFF FAIL``, 28 passed; failed ``power`` and ``ir`` alone (``macro_mw`` of zero)
   * - 1.3
     - ``1a05477``
     - close-6
     - ``SIGNOFF FAIL``, 28 passed; failed ``power`` and ``ir`` alone (``macro_mw`` of zero)
   * - 1.4
     - ``6f8aed3``
     - close-7
     - ``SIGNOFF PASS``, 30 passed (``make signoff SIGNOFF_ARGS=--release``, 1,775 s with the routed checks and the drop check); signed off
   * - 1.5
     - ``13583c5``
     - close-9
     - ``SIGNOFF PASS``, 30 passed (``make signoff SIGNOFF_ARGS=--release``, 1,275 s with the routed checks and the drop check); signed off
   * - 1.6
     - ``d1e29a5``
     - close-10
     - ``SIGNOFF PASS``, 30 passed (``make signoff SIGNOFF_ARGS=--release``, 3,199 s with the routed checks, the drop check and ``make drop-corners``); signed off

Releases 1.1 to 1.3 were not signed off because the limits gave the 256x64
SRAM a ``macro_mw`` of zero, which sign-off's power and drop checks do not
take: both stopped with ``power.macro_mw: fakeram_256x64 must be a macro of
the layout, with a power above zero``. The specification gives the 256x64 an
estimate of 2 mW, not zero; the zero was the limits' way of adding nothing to
a model that alone draws more than that, and ``signoff validate`` accepts it.
Those releases carried the two checks as ``tool:`` rows in
``signoff/pending``, which were not true: the command states its rule, and
the limits broke it. The project's own drop check (``make drop-check``) stood
in with the same SRAM count. The limits now add 0.01 mW to each 256x64
(design review row 38); on close-6's layout sign-off's own checks then read
what the own check had read (``runs/close-7.rst``).

The drop against 2.5% went from 5.56% on VSS at TT under the old count (run
signoff-2) to 3.10% (close-3) in five attempts. Under the new count, which
alone took close-3 from 3.32% to 2.95% on VSS at SS (run count-1), the
fourth attempt (the M6 mesh carried over the SRAMs, rail ends counted only
under a whole finger) brought it to 2.60% (close-4), and the fifth (row ends
pulled in to their best-fed site, the clock tree's buffers moved beside both
nets' fingers, registers taken off the tree's trunk) to 2.03% (close-5, the
same in close-6).

Rebuilds
--------

Release 1.0's committed views do not rebuild from its files in a clean
build: a clean checkout of ``08cbc8f`` built a layout near close-3's but not
equal to it, and all six views differed. The ECO and finish stages and the
views, run again on close-2's routed database with ``08cbc8f``'s scripts,
gave byte-identical databases and views equal to the committed ones, and
every stage's stored input hash equalled the one that ``08cbc8f``'s files
give. Two clean builds of release 1.1's flow, two pairs of close-5's (the
first pair on a machine since replaced), the pair of close-6's and the pair
of close-7's and the pair of close-9's repeated every stage. The difference therefore lies outside the
committed files: in the host or the tool build of that clean build, which the
stage hashes name only by the tools' version strings (run close-4, design
review row 31). Since close-4 every stage hash carries the OpenROAD and Yosys
versions and the thread count.

CI times
--------

``.ci/run`` on a clean checkout with an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Machine and load
   * - ``18d54d4``
     - 1,672 s
     - machine of close-3, beside other runs
   * - ``f795243``
     - 1,181 s
     - machine of close-3, otherwise idle
   * - ``8237bc1``
     - 1,489 s
     - machine of close-4, nearly idle
   * - ``7dd29ba``
     - 2,852 s
     - machine of close-5 (more than twice as fast at layout), lowered priority beside two 8-thread layout builds
   * - ``6fc694a``
     - 796 s
     - machine of close-5, beside one build
   * - ``5eb1c4c``
     - 1,344 s
     - machine of close-6 and close-7, beside the drop check at SS and FF, a 4-thread timing trial and a release run of 10 jobs
   * - ``0166bd7``
     - 1,398 s
     - machine of close-6 and close-7, otherwise idle
   * - ``e744fa7``
     - 1,348 s
     - machine of close-6 and close-7, otherwise idle (run close-7)
   * - ``c01f2ff``
     - 1,815 s
     - machine of close-8, otherwise idle
   * - ``c5dc874``
     - 977 s
     - machine of close-9, otherwise idle (release 1.5)
   * - ``4ef6949``
     - 1,255 s
     - machine of close-10 (present), otherwise idle (release 1.6; twelve bench runs with the longer tone_maps and tables)
   * - ``ee864bd``
     - 1,244 s
     - the same machine (repair-1, close-11), at lowered priority beside the ECO stage of close-11's build

The flow side (through placement) sets the time, and the testbench side
(testbench, coverage and mutants) runs beside it.
