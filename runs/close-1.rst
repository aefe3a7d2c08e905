Run close-1: rail ends, the keep-out's shadow and V1 spacing
============================================================

The layout was rebuilt from the floorplan on in a clone of main (synthesis of
``6cbeeeb`` reused, 8 threads), with the changes below. Each answers a cause
found in pdn-2 (runs drop-1 and pdn-2):

* Macros shift by up to 2.7 um so that their row ends fall near both nets' M7
  fingers, and row ends more than 3.5 um beyond the last finger of either net
  are cut back (935 um2 of rows). Both block buffers stand at the top of their
  column, out of the part of the keep-out's column that the south edge cannot
  feed.
* The grid puts a V1 obstruction 30 nm around every rail stack's cuts (40,703),
  so the router keeps its V1s out of the deck's corner spacing.
* ``rst_n`` and ``presetn`` are constant in shift, as the scan protocol now
  states, and the flow keeps ``rst_n`` at the shift-rate bound without a hold
  check. The flow therefore puts no delay cell on ``rst_n``.
* Placement repairs in a new session on the stitched database; the stitch's
  edits had left stale drivers on which ``repair_design`` crashed twice.
* The ECO stage removes the V1 obstructions that cover a cell pin's own V1
  (1,435) before it reroutes, and the finish stage removes a rail stack's
  M1-M2 via where an SDFHx1 scan-enable pin's V1 stands within 30 nm corner
  to corner of it (474 of about 70,000).

The first placement, with ``rst_n`` under its func bound in the flow too,
missed by 91 ps on ``rst_n`` to ``seg_tready`` (a test-mode path that func
timing never sees) and was stopped.

.. list-table:: Flow
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - macros shifted 0 to 3.5 um, 935 um2 of rows cut back
   * - placement
     - 53,649 instances, 48.67%, setup WNS +0.003 ns (slow), 941 s
   * - clock tree
     - ``clk`` 419 ps mean at SS (spread 61 ps), ``pclk`` 86 ps; setup +0.002, hold +0.012 ns (fast)
   * - global route
     - no overflow, setup +0.002, hold +0.020 ns (fast), 837 s
   * - detailed route
     - 0 violations, 378,831 um of wire, 602,111 vias, 3,339 s

``signoff run --only placement,grid,routing,power,ir,drc,slack,electrical``
on the routed database before ECO (a scratch configuration pointed at it and
a stream of it):

.. list-table::
   :header-rows: 1

   * - Figure
     - pdn-2
     - close-1, before ECO
   * - drop VDD, TT
     - 5.07% (35.5 mV)
     - 3.00% (21.0 mV) at ``clkbuf_3_5__f_g_lane[1].u_lane.gated_clk`` (113.9, 88.8)
   * - drop VSS, TT
     - 3.87% (27.1 mV)
     - 3.13% (21.9 mV) at ``clkbuf_3_0_0_g_lane[0].u_lane.gated_clk`` (121.0, 111.8)
   * - drop VDD / VSS, SS
     - 5.48% / 4.24%
     - 3.28% / 3.32%
   * - drop VDD / VSS, FF
     - 5.03% / 3.85%
     - 3.15% / 3.24%
   * - V1.S.3 markers (88 of 437 windows)
     - 204
     - 49, all between a rail stack cut and an SDFHx1 scan-enable pin's V1
   * - setup / hold slack
     - +0.001 / +0.011 ns (after ECO)
     - +0.016 / +0.002 ns (before ECO)
   * - recovery from ``rst_n``
     - -0.010 ns (after ECO)
     - passes (39 of 39 slack items)
   * - power at TT
     - 68.5 mW
     - 68.3 mW

The electrical misses before ECO (24 ports without a buffer, slew over
0.32 ns on 38 pins at SS) are the ones that the ECO stage mends.

The drop is now set by the mesh, not by the rails. Both worst cells are clock
buffers of a lane's gated clock in the column over the keep-out and beside
the block buffers, which the south edge does not feed, and between the VSS
finger groups of the lane 0 channel.

.. image:: close-1.png
   :width: 480

The picture is the routed layout before ECO.

The ECO round was in its third routing round (DRT-1231 had stopped the first
two on scan-enable pins, whose nets the stage then destroyed and rerouted)
when the machine was shut down. Its database, and every stage's database of
this run, was lost with the machine. Run close-2 rebuilds the same commit
(``77969f7``) from synthesis; its record carries the final figures.
