Run close-8: the change after release 1.4 in the frozen outline, release 1.5
============================================================================

The change was closed and signed off as release 1.5 in run close-9
(``runs/close-9.rst``), with the ECO stage's second round.

The change after release 1.4 closes design review rows 16 and 17: a port that
waits for a tone map or for mapper credits no longer holds the other ports.
Its two layout trials (close-8a and close-8b, ``runs/close-8a.rst``) were
built in a die that the floorplan had sized from the larger netlist, 230.04 x
191.70 um and 228.42 x 190.35 um, so their macros, pins and grid had moved,
and sign-off's ``goals`` failed on the die area. This run builds the change
in the outline fixed at the RTL freeze.

Changes
-------

* ``4e2e070``: the floorplan fixes the die at 223.56 x 186.30 um. The netlist
  of the change (59,103 cells, 7,519 um2) fills 49.37% of the core, against
  46.98% for the first synthesis. The macros, pins, keep-out, rows and grid
  are placed exactly where release 1.4 has them, and the feed points written
  from the new grid equal the committed ones.
* ``5a5edc2``: the clock tree stage moves port registers in two passes. On
  the frozen outline the first pass moved 152 port registers toward their
  clock's mean, and lane 1's ``read_slot``, left on a leaf whose other
  registers had gone, came 46.5 ps early at SS. The stage stops past 45 ps,
  and did. The second pass takes a new estimate and moves such registers too,
  looking up to 60 um away instead of 40. It moved 36 more (188 in all), and
  the port registers then lay from -31.0 to +35.9 ps of the mean at SS.
* ``f22b7c8``: the layout check judges the outline against the frozen die
  and the starting utilization against the first synthesis (46.98%), and
  reports the present netlist's 49.37% beside it. It had held the present
  netlist to 47%, which no netlist larger than the first can meet in the
  frozen outline. A new bad case with close-8b's die fails the outline item.
* ``9193e68`` and ``ce2b9f9``: a new stage after the ECO stage that times the
  ECO's own extraction (below). It did not finish, and ``8941dc5`` takes it
  out of the main flow again; it is kept on branch ``eco-timing``.

ECO timing
----------

The ECO stage repairs and reports on the routing stage's parasitics, in
which the nets that it creates have no wire. On this layout it buffered 31
ports and inserted 160 hold buffers, and it ended with::

    slow setup WNS 0.002 ns TNS 0.000 ns
    fast hold WNS 0.018 ns TNS 0.000 ns

Its own extraction, read back for both corners, gave -20.3 ps of slow setup
and +13.5 ps of fast hold. The miss is the path that close-8a's sign-off had
found, from ``tm_valid`` into the tone-map store's ``beat_count[1]``: the
ECO stage put a port buffer (BUFx2) at the pin on the north edge, far from
the store's logic (11.0 fF on the buffer's net), and two hold buffers on the path, ``hold16669`` between
the pin and the port buffer and ``hold16590`` after the first gate::

    tm_valid (in)                          2.6   986.7
    hold16669/Y (HB4xp67_ASAP7_75t_R)    101.8  1088.4
    portbuf_eco_tm_valid/Y (BUFx2)        54.9  1143.4   11.0 fF
    _097664_/Y (NAND2x1)                  75.4  1218.7
    hold16590/Y (HB4xp67_ASAP7_75t_R)     97.5  1316.2
    _106245_/Y (OA211x2)                  44.9  1361.1
    slack (VIOLATED)                            -20.3

Both hold buffers were added for hold that the stage timed with no wire on
the port buffer's net. With the wire, the fast hold from ``tm_valid`` through
``hold16669`` is +62.9 ps, and the buffer gives 33.0 ps of it. The ECO timing
stage (``flow/scripts/eco_timing.tcl``) reads the ECO's extraction, removes
each hold buffer on a slow setup miss whose worst fast hold path keeps the
ECO's 18 ps margin without it, and routes the changed nets again. A pass
without routing on the ECO database removed ``hold16669`` and read +10.7 ps of
slow setup (on ``u_capacity.request_last[2]``) and +13.5 ps of fast hold, with
the changed net still unextracted.

The stage's full run removed the buffer by moving its loads
(``remove_buffers`` refuses a buffer that a port drives, RSZ-0097), and its
detailed routing of the changed net then stopped with DRT-1231 (a pin without
an access point) after 25 minutes, in the router's first pass over the whole
block. The router can do that on a routed block for nets that were not
touched, and the cure is to clear those nets' wires and route again, which
the stage does not yet do. The stage was therefore taken out of the main
flow, and no layout with the fix was built.

Build
-----

Two clones, ``relL`` and ``relM``, built the layout side by side at 8 threads
from ``5a5edc2`` (``relM`` from an empty build folder, ``relL`` on its own
synthesis of the same inputs). Both stopped the first time at the clock tree
(``4e2e070``, the single pass) and ran again from it. ``relL``'s stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to scan stitching
     - 59,103 cells (19,903 um2 with the SRAMs); 63,647 placed instances, 51.88%; slow setup -0.000 ns
     - not timed here
   * - clock tree
     - 188 port registers moved toward the mean in two passes, 2 leaf buffers removed; ``clk`` spread 97.4 ps at SS (release 1.4: 61.2); clock-pin slew at most 71.4 ps at SS (release 1.4: 42.3); slow setup +0.002 ns, fast hold +0.015 ns
     - 670 s
   * - global route
     - no overflow; slow setup 0.000 ns, fast hold +0.017 ns
     - 1,376 s
   * - detailed route
     - 0 violations, 74,999 instances; slow setup +0.012 ns, fast hold +0.002 ns
     - 4,153 s
   * - ECO
     - before: 7 slew misses, fast hold 2.2 ps, 31 ports without a buffer; 160 hold buffers, 194 instances added, 69,915 signal wires routed again: 0 violations; 3 M1 corner cases patched; its own reading +0.002 ns slow setup, +0.018 ns fast hold; its extraction -0.0203 ns and +0.0135 ns
     - 4,525 s
   * - finish
     - fill
     - 244 s

The clock-pin slew of 71.4 ps at SS is at lane 1's encoder state registers,
which the second pass had moved to a leaf 40 to 60 um away. Sign-off's limit
is 60 ps at TT, which was not measured.

On the placed database of ``5a5edc2`` (``relL``), ``make layout-check``
passed with the check of ``f22b7c8`` (all six cases as they must) and ``make
early`` passed (``lock``, ``placement``, ``constrained``, ``exceptions``,
``sdc``). The feed points written from the final database equal the
committed ones. The final database holds 69,856 cells without fill, tap and
decap cells (9,711 um2), against 59,800 in release 1.4.

.. image:: close-8.png
   :width: 480

The final layout of ``relL`` without fill and tap cells, coloured as in the
README. Macros, pins and keep-out stand where release 1.4 has them.

What was not done
-----------------

* No sign-off was run on this layout. A whole sign-off (``make signoff
  SIGNOFF_ARGS=--record``) was started on ``relL`` and stopped after eight
  minutes, once the ECO's extraction had shown the setup miss, so it gave no
  figure. Setup at SS, hold at FF, power and drop at TT, SS and FF are
  therefore not measured for the change, and the figures above are the
  flow's.
* The layout misses setup by about 20 ps at the slow corner on one port path
  by the flow's reading of the ECO's extraction. The fix (``eco-timing``
  branch) is found but its reroute stops with DRT-1231. The next step is to
  clear the wires of the nets that the router names and route again, or to
  take the hold buffers off before the ECO stage's reroute so that the whole
  block is routed once.
* Neither clone was taken to a release; release 1.4 stays the signed-off
  block.
* A check of the 16.7 million-cycle time-out of a late frame, in
  ``test=tone_maps``, is on branch ``tb-timeout`` (``3eae98d``). With it
  ``make function`` passed (coverage 98.70% of lines and 96.79% of branches;
  mutants 28 of 30 and 17 of 20, mutant 105 now caught), but the run takes
  156 s instead of 2 s and gate-level simulation of it was not measured, so it
  is not merged. Mutant 27 still survives with it, since the draw's mutant
  disables port 2's counter and the check waits on port 0. The branch was kept in a build clone on the
  machine of this run, which was replaced before it was merged or copied, so
  commit ``3eae98d`` is not in this repository and the check has to be
  written again.
