Run signoff-2: ``make signoff`` again after the ECO changes
===========================================================

The clone of signoff-1 was brought to ``fb65275`` (ECO stage edits, layout
check fixes) and ``make signoff SIGNOFF_ARGS=--record`` ran in it. By the
hashes, only the ECO stage and what follows were rebuilt: ECO 1,806 s, fill
144 s, GDS, the own checks, and the whole ``signoff run``; 5,515 s in all.

The ECO stage buffered the 25 ports, moved the delay cell of ``rst_n`` to the
reset synchronizer's two flip-flops, and routed again: the router stopped once
with DRT-1231 on a scan-enable pin next to the changes, and the second round,
with that net rerouted, ended with 0 violations. From
``build/flow/reports/eco_summary.rpt``::

    ports without a buffer after: 0
    delay cells on the rst_n trunk after: 0
    detailed route violations 0
    slow setup WNS 0.001 ns TNS 0.000 ns
    fast hold WNS 0.011 ns TNS 0.000 ns

Verdict::

    SIGNOFF FAIL frame_builder (not signed off): 26 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both misses are the power grid's and are unchanged from signoff-1::

    fail drop/VDD: 6.8117 % (at most 2.5), 47.7 mV at hold7491 (112.941, 76.95)
    fail drop/VSS: 5.5643 % (at most 2.5), 38.9 mV at clkbuf_2_2_0_clk_regs (131.436, 97.2)
    fail rule/V1.S.3: 102 of 'Min. corner-to-corner spacing between two V1 instances ...'
    fail rule/V6.S.1-2-3: 14822 of 'Min. spacing between V6 : 45nm' ...

Electrical (13 of 13) and slack (45 of 45) now pass. Figures from
``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ns)
     - +0.004
     - +0.166
     - +0.215
   * - hold slack, ``func`` (ns)
     - +0.026
     - +0.018
     - +0.010
   * - setup slack, ``shift`` (ns)
     - +1.552
     - +1.658
     - +1.718
   * - ``clk`` arrival (ns)
     - 0.360
     - 0.262
     - 0.207

Clock skew 40 ps, port skew 22 ps, clock slew 28 ps; power 68.5 mW at TT
(SRAMs 48.4, clock 9.7, leakage 1.2); 58,873 placed cells, 8,320 um2 of cells,
utilization 51.7% of the core; wire 377,579 um, 596,623 vias, no router
violation; coverage 99.1% of lines and 97.5% of branches; mutants 100%, control
90%; throughput 3,762 Mb/s, request latency 69 cycles. ``--record`` wrote the
15 main figures to ``runs/signoff.csv``.

The own checks on the routed database all passed (``routed-checks: pass``):
layout check (13 items, with its five cases), scan shift through all 16
chains, four-state reset check, GDS layers, SLVT share, and the feed points
equal to the committed ``signoff/power_sources.toml``; each of the five own
scripts failed on its bad input.

.. image:: signoff-2.png

The final layout of this run after fill (``build/flow/reports/final.png``):
fill cells grey, the placed cells in their unit colours, SRAMs blue, the
keep-out red.
