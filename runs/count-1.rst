Run count-1: close-3's layout under the specification's SRAM count
==================================================================

The specification counts each SRAM at its estimate: 5 mW for a 256x256,
3 mW for a 256x128 and 2 mW for a 256x64. The drop analysis adds the limits'
``macro_mw`` to the power that the kit's SRAM model gives the instance, and
that model gives every size 1.345 pJ per clock edge and 0.129 mW of leakage,
2.78 to 2.82 mW for an SRAM clocked on every cycle. Release 1.0 added the
whole estimate on top (``macro_mw`` 5, 3 and 2 mW), so it counted 48 of its
68.3 mW at TT in the SRAMs. The limits now add each estimate less 2.69 mW
(2.31, 0.31 and 0 mW).

Close-3's final database (``6_final.odb`` of release 1.0) was kept. Sign-off's
power and drop checks ran at TT, SS and FF with the new limits
(``signoff run ... --only power,ir -j 4``, one output folder each, side by
side, 418 to 429 s). Both checks stopped at every corner::

    ERROR power        0 of 1 items passed, 429 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 429 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The command takes no ``macro_mw`` of zero, which the specification gives the
256x64. This is a fault of the command, listed in ``signoff/pending`` under
``tool:``. The power check writes its power table (``power/instances.tsv``)
before it stops, so ``scripts/drop_check.sh`` (``make drop-check``) stands in.
It runs the flow's own drop analysis (``scripts/ir_probe.tcl``) with sign-off's
feed points and power table, adds ``macro_mw`` to each SRAM, and draws each
current at the corner's supply (0.63 V at SS, 0.7 V at TT, 0.77 V at FF) as
the drop check does. Under the old count at SS it gave 20.63 mV (3.27%) on VDD
and 20.92 mV (3.32%) on VSS, which equal sign-off's figures of close-3.

.. list-table:: Counted power of each SRAM (power table plus ``macro_mw``), mW, equal at the three corners within 0.001 mW
   :header-rows: 1

   * - SRAM
     - Model
     - Counted
     - Estimate
   * - block buffers (256x64), lanes 0 and 1
     - 2.782, 2.820
     - 2.782, 2.820
     - 2
   * - interleavers (256x128), lanes 0 and 1
     - 2.778, 2.790
     - 3.088, 3.100
     - 3
   * - stager slots (256x128)
     - 2.820, 2.820
     - 3.130, 3.130
     - 3
   * - tone-map slots (256x256)
     - 2.819, 2.819
     - 5.129, 5.129
     - 5
   * - the eight
     - 22.45
     - 28.31
     - 26

.. list-table:: Close-3's layout under both counts
   :header-rows: 1

   * - Corner
     - Power, old count (sign-off)
     - Drop, old count (sign-off), VDD / VSS
     - Power, new count
     - Drop, new count (``drop_check.sh``), VDD / VSS
   * - TT
     - 68.33 mW
     - 2.99% / 3.10%
     - 48.19 mW
     - 2.78% / 2.84%
   * - SS
     - 65.46 mW
     - 3.27% / 3.32%
     - 45.32 mW
     - 2.90% / 2.95%
   * - FF
     - 74.68 mW
     - 3.17% / 3.23%
     - 54.54 mW
     - 3.03% / 3.01%

The count takes 20 mW off every corner but only 0.14 to 0.37 points off the
drop. The worst points stay where they were: on VDD a rail end beside the east
stager SRAM at (76.0, 119.6) at every corner, on VSS lane 0's gated-clock
buffer at (121.0, 111.8). Both lie in the logic between SRAM columns, where the
logic's own current, unchanged by the count, flows to the straps. The layout
must still gain 0.4 to 0.5 points at every corner.

At SS, under the new count, the 20 worst instances of each rail are clock
buffers and their neighbours in two places: the stager column's east edge
(``clkbuf_6_30__f_clk_regs``, a BUFx12 of 8.3 uW, at (75.2, 119.6)) and the
column between the block buffers and the interleavers (the lane gated-clock
buffers, BUFx12 of 10 to 17 uW, and ``clkbuf_sram_3``, 13 uW). The drop map of
that column rises from its north and south ends to the middle, since the M6
mesh stops at the SRAMs on both sides of it and only its own M7 straps feed
it, over about 90 um each way.

The VSS drop of close-3's final layout at SS under the new count, drawn by
``scripts/drop_map.py`` from the drop check's voltage file (blue none, red
2.5% and more, grey no cell). Close-3's layout picture is ``close-3.png`` and
its placement is close-2's (``close-2.png``).

.. image:: count-1.png
   :width: 448
