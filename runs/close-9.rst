Run close-9: release 1.5, the change after release 1.4 signed off
==================================================================

The change after release 1.4 (a port that waits for a tone map or for mapper
credits no longer holds the other ports; design review rows 16 and 17) in
the frozen outline, built from empty build folders in two clones side by
side at 8 threads, closed by the ECO stage's new second round, and signed
off. Run close-8 (``runs/close-8.rst``) had built the same netlist and tree
and missed slow setup by 20.3 ps on the ECO stage's own extraction.

This machine replaced close-8's, so every build folder started empty. The
clones ``relN`` and ``relO`` ran ``make route`` on ``6116a9d``, whose stage
inputs up to detailed routing equal those of every later commit named here,
and then ``make views`` on ``c6051f8``; the stage hashes took the routed
databases as they were. ``relN`` then ran the whole sign-off with
``SIGNOFF_ARGS=--record`` (``13583c5`` commits its views and record), and
``relO`` the release run on ``13583c5``.

Changes
-------

* ``b59e456``, ``450aafe``: after its round the ECO stage extracts its own
  wires and reads them back for both corners, so that its summary times
  the layout it wrote. Where slow setup on that extraction is under 10 ps
  (sign-off read 6.6 ps less than the flow in release 1.4), a second round
  follows.
* ``c6051f8``: the second round as kept. It resizes cells on the paths
  under 10 ps in an incremental global-routing session (no buffering, and
  hold buffers held), makes a hold buffer still on such a path a ``BUFx2``
  where fast hold keeps 18 ps without it, updates the changed nets' guides
  and routes the block again from them. The first round's database and SPEF
  are kept and would be restored if the second round ended worse.
  ``flow/README.rst`` (ECO stage) gives the details and the trials behind
  them.

The first version of the second round (``450aafe``) routed the block
globally from scratch. In both clones it ended at -61.5 ps of slow setup on
its extraction (lane 0's encoder, ``word_valid`` into ``write_data[72]``,
with 77.6 ps of wire delay and 234 ps of slew at one sink of a fanout-34
net that the new global route had routed anew) and +2 ps of fast hold, with three slew misses;
both builds were stopped in the views stage, and ``c6051f8`` keeps the
guides.

Build
-----

``relN``'s stages (``relO``'s were within 3% of these):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to scan stitching
     - 59,103 cells (19,903 um2 with the SRAMs); 63,647 placed instances, 51.88%
     - 606 s after Yosys
   * - clock tree
     - 188 port registers moved toward the mean, 2 leaf buffers removed; ``clk`` spread 97.4 ps at the slow corner; clock-pin slew at most 71.4 ps at slow by the stage's estimate
     - 323 s
   * - global route
     - no overflow; slow setup 0.000 ns, fast hold +0.017 ns
     - 463 s
   * - detailed route
     - 0 violations; slow setup +0.012 ns, fast hold +0.002 ns (the stage's own extraction)
     - 1,478 s
   * - ECO, first round
     - 7 slew misses and fast hold 2.2 ps before; 31 port buffers, 160 hold buffers, 194 instances added, 69,915 signal wires routed again, 0 violations, 3 M1 corner patches; on its extraction slow setup -0.020 ns (``tm_valid`` into ``u_loader.u_store.beat_count[1]``, as in close-8), fast hold +0.013 ns
     -
   * - ECO, second round
     - 5 cells resized (2 up, 3 to a faster Vt), no hold buffer changed, 4 nets with changed pins, 70,297 signal wires routed again, 0 violations, 2 M1 corner patches; on its extraction slow setup +0.009 ns, fast hold +0.014 ns, no slew or capacitance miss; kept
     - 3,280 s for both rounds
   * - finish, views
     - fill; six views
     - 87 s; 426 s

The two clones' final DEF, netlist and views were identical; their
databases differ in one byte (the clone's name in a stored path). The
routed clock-pin slew at typical, read on the routing stage's SPEF before
the ECO stage, was 55.2 ps (``g_lane[1].u_lane.u_encoder.state_second[1]``).

Sign-off
--------

The first build, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``
(1,183 s in all), ended::

    SIGNOFF PASS frame_builder: 29 passed; not applicable: frozen, antenna, levels, faults, record

``power-sources``, the routed checks (the layout cases, the own checks, the
abstract, the timing models with 44 port groups within 5 ps at SS and FF,
and the nine bad cases) and ``drop-check`` passed beside it. Sign-off's
drop checks at SS and FF (``make drop-corners`` on ``relO``, each with its
own folder) passed, as did the own drop analysis on each corner's power
table.

.. list-table:: Against release 1.4 (run close-7)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - This run
   * - setup at SS (``func``)
     - +28.4 ps
     - +8.5 ps, ``req_valid`` into ``u_capacity.request_last[2]``
   * - hold at FF
     - +16.9 ps
     - +13.6 ps, ``u_stager.in_segment`` into ``u_stager.last_served[0]`` (scan input)
   * - setup at TT, FF; hold at SS, TT
     - +156.5, +216.5 ps; +27.8, +24.4 ps
     - +151.5, +208.4 ps; +28.3, +22.2 ps
   * - recovery at SS
     - +100 ps
     - +59.5 ps (``rst_n`` into the core reset synchronizer)
   * - cells after synthesis / placed cells after the ECO stage
     - 50,192 / 59,800 (8,522 um2)
     - 59,103 / 69,856 (9,711 um2)
   * - wire
     - 410,326 um
     - 470,029 um, 720,525 vias
   * - power at TT / SS / FF
     - 48.76 / 45.81 / 55.32 mW
     - 51.55 / 47.77 / 59.17 mW (SRAMs 28.18 mW at TT)
   * - drop VDD / VSS at TT
     - 1.98% / 1.85%
     - 2.11% / 2.07%
   * - drop VDD / VSS at SS
     - 2.14% / 2.03%
     - 2.27% / 2.24%
   * - drop VDD / VSS at FF
     - 2.00% / 1.89%
     - 2.12% / 2.06%
   * - ``clk`` arrival at SS / TT / FF; skew
     - 0.372 / 0.272 / 0.215 ns; 64.1 ps
     - 0.405 / 0.293 / 0.231 ns; 81.9 ps
   * - port skew; clock-pin slew at TT
     - 29.6 ps; 30.6 ps
     - 32.4 ps (limit 50); 56.9 ps (limit 60)
   * - SLVT share of standard cells
     - 10.63%
     - 3.77%
   * - throughput and latency (workload)
     - 3,762 Mb/s, 69 cycles
     - 3,762 Mb/s, 69 cycles; 485 Mb/s for the seven ports while one port's map or credits are withheld (``bench_map_hold_mbps``, ``bench_credit_hold_mbps``)
   * - coverage; mutants
     - 99.1% / 97.5%; 30 of 30, 18 of 20
     - 98.6% / 96.6%; 28 of 30, 16 of 20 (bars 26 and 14)

Margins lost, and their causes:

* Setup at SS, 19.9 ps. The worst path is an input port path: ``req_valid``
  through its port buffer and two hold buffers that the earlier stages'
  hold repair put there (``hold13543`` 93.7 ps, ``hold8697`` 104.7 ps) into
  the capacity unit's ``request_last[2]``. Its budget counts from the
  reference register that the constraints chose
  (``u_loader.u_store.beat_entry[143]``, clocked at 0.433 ns at SS), and the
  capture register is clocked at 0.379 ns. In release 1.4 the worst path was
  of the same kind (``seg_tuser[5]`` through two hold buffers, +28.4 ps).
  The change's larger netlist in the same outline came with a wider tree
  (skew 81.9 ps against 64.1), so registers lie further from the reference.
* Hold at FF, 3.3 ps, on a scan path inside the stager, above zero by
  13.6 ps; the ECO stage's margin of 18 ps was kept by its own reading
  (+14 ps after the second round's reroute, which it does not repair).
* Drop, 0.13 to 0.21 points on each rail and corner, with 2.7 mW more at TT
  from 10,056 more cells (wire +15%), the worst point in the middle of the
  die beside the loader (115.6, 88.8 um), as before; the limit is 2.5%.
* Clock-pin slew at TT, 56.9 ps against 30.6 ps, at lane 1's encoder
  registers that the tree stage's second pass moved to a leaf 40 to 60 um
  away; the limit is 60 ps.

.. image:: close-9.png
   :width: 480

The final layout of ``relO`` without fill and tap cells, coloured as in the
README; it draws the same picture as close-8's, since the placement is the
same and the ECO stage moved only new and resized cells.

.. image:: close-9-drop.png
   :width: 480

VDD at SS (sign-off's ``drop_ss.toml`` power table, the project's own drop
analysis, ``scripts/drop_map.py``): the worst point, 14.3 mV (2.27%), in the
middle of the die.

Whole GDS
---------

The kit's metal and via rules over the whole GDS of ``relO`` (``make
klayout-beol``, about 420 s after the release run): 525,947 markers in the
same 11 rules as release 1.4 (523,427), all of them rules that stock blocks
break too, none of a rule that sign-off judges, and no M1.S.4-5 marker. By
rule: V6.M7.AUX.2 342,968; V2.M3.AUX.2 77,896; V5.M6.AUX.2 61,923;
V4.M5.AUX.2 29,516; M1.S.2 (unnamed in the deck) 10,678; V1.S.4 1,974;
M1.S.6 426; M4.S.5 322; M5.S.5 124; M4.S.3 90; M4.S.4 30.

Release run
-----------

``relO`` at ``13583c5`` ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=10`` (1,275 s in all, the layout and views taken as built),
and it ended::

    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed 6 of 6 against the views committed from ``relN`` and
``record`` compared every figure with ``runs/signoff.csv``; the routed
checks and ``drop-check`` (VDD 2.11% at TT) passed beside it. ``13583c5``
is release 1.5 (tag ``1.5``).

What was not done
-----------------

* The function side is unchanged since ``4b6253a`` and was run again by
  both sign-offs (``bench`` 16 of 16, ``coverage``, ``mutants`` 2 of 2 at
  the bars). Mutants 27 and 105 (the late-frame time-out and its prescaler)
  and 104 and 108 still survive, and 4 and 101 are not observable. The
  time-out check that caught mutant 105 in close-8 was lost with that
  machine (``runs/close-8.rst``).
