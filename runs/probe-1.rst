Run probe-1: the SRAM check derate on release 1.5's RTL, to global routing
==========================================================================

Release 1.5's RTL with the SRAM check derate of ``191ac5f`` was built from
an empty build folder on ``95ebe3b`` at 8 threads, to see what the derate
does to timing before the RTL of release 1.6 was ready.

The tree stage stopped::

    cts: port register u_loader.u_store.tm_slot_free\[9\]$_SDFF_PN1_ (+33.9 ps) not moved in pass 2, best leaf +26.2 ps
    Error: cts.tcl, 505 cts: port register u_loader.u_store.tm_slot_free\[10\]$_SDFF_PN1_ is +46.2 ps from its clock's mean at the slow corner

Its second pass had moved ten slot-free registers onto one leaf read at
+21.9 ps. A leaf's arrival is read once a pass, and the added load made
that leaf late. Since ``5e42d65`` a leaf takes at most three port registers
a pass, and up to four passes run, each on a new estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before ``5e42d65``
     - After
   * - clock tree
     - stopped, port register +46.2 ps (stop at 45 ps)
     - 124 port registers moved, 3 leaf buffers removed; -14.6 to +38.9 ps from the mean (slow), -14.2 to +33.8 ps (fast); slow setup -0.005 ns, fast hold +0.015 ns; 412 s
   * - global route
     - not reached
     - no overflow; slow setup -0.024 ns, fast hold +0.020 ns; 609 s

The worst setup paths at the tree start at the capacity unit's
``desc_port`` registers; at global routing the worst is inside lane 0's
encoder (``encode_step[1]`` to ``write_data[126]``), with ``desc_port``
next. No SRAM pin was on the worst paths of either report. The run was stopped in detailed routing once the RTL of release
1.6 was merged, and its layout was not signed off.

.. image:: probe-1.png
   :width: 480

The globally routed placement without fill and tap cells, coloured as in the
README.
