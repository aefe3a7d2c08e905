Run route-2: detailed routing of place-3
========================================

``make route`` ran the detailed-route stage on the global routes of grt-2
(8 threads, results folder ``build/flow-place3``, scripts of ``9124324``; the
RTL of ``6cbeeeb``). A clean checkout of ``1a063e5`` built the same stages
again with ``make signoff`` (run signoff-1) and gave the same figures at
global routing, to the last digit.

The router went from 20,119 violations after the first round to 0 after the
ninth; the stage took 2,748 s. Lines from
``build/flow-place3/reports/route_summary.rpt``::

    instances 64586
    clk slow latency mean 223.9 ps min 200.6 ps max 235.1 ps spread 34.5 ps
    clk fast latency mean 130.9 ps min 118.8 ps max 136.2 ps spread 17.5 ps
    clock pin slew max 34.1 ps
    detailed route violations 0
    antenna repair rounds 0

Signal wire 377,566 um (M2 110,413, M3 152,465, M4 52,158, M5 38,444, M6
16,646, M7 7,439), 596,397 vias.

The summary's slack lines in this stage are not used: the stage computes them
in the session that extracted the parasitics, and they disagree with both the
ECO stage and sign-off. The ECO stage, which reads the stage's SPEF for both
corners, gave::

    slow setup WNS 0.020 ns TNS 0.000 ns
    slow hold WNS 0.009 ns TNS 0.000 ns
    fast setup WNS 0.214 ns TNS 0.000 ns
    fast hold WNS 0.008 ns TNS 0.000 ns

and found nothing to repair by its own measures at the time. Sign-off on this
database (run signoff-1) then found two misses that the flow did not measure:
25 ports that meet logic with no buffer between, and the path from ``rst_n``
into the reset synchronizer's test-mode bypass, 30 ps over its one-period
bound at SS because the flow's hold repair had put a delay cell on the trunk.
Both are edits of the ECO stage since (``flow/README.rst``).

.. image:: route-2.png
