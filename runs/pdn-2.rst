Run pdn-2: the wider grid through routing
=========================================

The grid of ``ffe6fec`` (five M7 fingers a strap, 0.08 um cut pitch in every
via array, no second V6 array over a rail stack; run grid-1) went through the
flow from the power-grid stage on, in a separate results folder that started
from place-3's synthesis, floorplan and scan-swap databases (8 threads).
Placement gave place-3's figures (53,782 instances, 48.69%, WNS +0.014 ns);
global routing setup +0.002 ns and hold +0.020 ns, no overflow; detailed
routing 3,558 s (9 rounds, 22,233 violations after the first, 0 at the end;
M7 carried 6,315 um of signal wire against 7,440 before).

``signoff run --only placement,grid,routing,power,ir,drc,slack,electrical``
ran on that routed database before its ECO stage (a scratch configuration
with the files pointed at it and at a stream of it)::

    SIGNOFF FAIL scratch-route (not signed off): 4 passed; failed: ir, drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (three fingers, after ECO)
     - pdn-2 (five fingers, before ECO)
   * - drop VDD
     - 6.81% (47.7 mV)
     - 5.07% (35.5 mV)
   * - drop VSS
     - 5.56% (38.9 mV)
     - 3.87% (27.1 mV)
   * - V6.S.1-2-3 markers (88 of 437 windows)
     - 14,822
     - 0
   * - V1.S.3 markers
     - 102
     - 204
   * - power at TT
     - 68.5 mW
     - 68.5 mW
   * - wire, vias
     - 377,579 um, 596,623
     - 380,924 um, 603,331

Both drops stay at the same places: VDD at ``hold7491`` (112.9, 77.0), between
the middle SRAMs, and VSS at a clock buffer at (131.4, 97.2). The V1 markers
lie beside the east SRAMs, between a rail stack's V1 array and the router's
V1s (corner to corner, a rule of the deck that the router does not see).

The remaining misses of that run are the ones that the ECO stage mends, as it
did in signoff-2: 23 ports without a buffer, the ``rst_n`` trunk 42 ps over
its bound, and five pins 0.2 ps over the 320 ps slew limit at FF. The ECO
stage then ran (1,704 s): it found 5 slew violations and a slow-corner miss
of 0.8 ps by its own extraction, buffered the 23 ports, moved the delay cell,
repaired, and routed again with 0 violations in one round. From
``reports/eco_summary.rpt``::

    timing before: slow min slack -0.8 ps, 5 max slew violations
    ports without a buffer after: 0
    delay cells on the rst_n trunk after: 0
    detailed route violations 0
    slow setup WNS 0.001 ns TNS 0.000 ns
    fast hold WNS 0.011 ns TNS 0.000 ns

After the ECO stage, fill and GDS, ``signoff run --only
electrical,slack,drc,routing`` ran on the final database and stream of this
grid:

* electrical: 13 of 13 passed (ports buffered, slew repaired)
* slack: 44 of 45; ``recovery/func/SS -0.01034 ns, rst_n to
  u_core_reset.stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.02044 ns
  in all``. The delay cell that the ECO stage now puts in front of the reset
  synchronizer's flip-flops (for their hold in shift mode) is too slow for
  their one-period bound in ``func``; in signoff-2 the same edit passed.
* drc: the same 204 V1.S.3 markers, no V6 marker
* routing: 7 of 7 passed (wire 380,890 um); hold slack +0.011 ns

These stand in ``signoff/pending``. The whole sign-off (function, logic,
power, drop and LVS included) has not been run on this grid.

.. image:: pdn-2.png

The layout of this run after detailed routing, before ECO.
