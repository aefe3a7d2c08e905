Run place-3: east and west pins on M4
=====================================

The first detailed routing (route-1) ended with 28 violations, every one a
``map_*`` pin on M6 at the east edge shorted to, or too close to, the fingers
of an M6 strap::

    violation type: Short
        srcs: net:map_data[41] net:VSS
        bbox = (223.4290, 94.8800) - (223.5600, 94.8960) on Layer M6

The M6 straps must run to the east and west edges, because the chip feeds
them there, so the fix is in the pins: the floorplan now puts every east and
west pin on M4 at 0.192 um, and the mapper pins' window grows to the 16.7 um
they need. No supply shape on M4 or M5 lies within 2 um of the east edge in the
mapper window, so the M4 pins meet no strap.

``make place`` with this floorplan (4 threads, separate results folder, RTL of
``6cbeeeb``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - placed instances
     - 53,824
     - 53,782
   * - placed utilization
     - 48.70%
     - 48.69%
   * - slow corner WNS / TNS
     - +0.021 / 0 ns
     - +0.014 / 0 ns
   * - fast corner WNS / TNS (setup)
     - +0.189 / 0 ns
     - +0.196 / 0 ns

``scripts/check_layout.tcl`` passed all 13 checks, pin sides included. This
placement has not been routed yet, so whether the 28 violations are gone is not
yet shown.

.. image:: place-3.png
