02 First route
==============

The placed trial design was taken through the clock tree, routing, an ECO
stage, fill and GDS in about 66 s on 8 threads, then through the timing,
layout and deck checks of sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS / TNS
     - Notes
   * - tree built
     - +24.6 ps
     - -47.3 / -5,258 ps
     -
   * - tree repaired
     - +65.3 ps
     - +2.1 ps
     - 1,102 hold buffers
   * - global route, repaired
     - +50.5 ps
     - +2.2 ps
     - no overflow, 128 hold buffers
   * - detailed route, extracted
     - +49.6 ps
     - -1.3 / -2.0 ps
     - no router marker
   * - ECO
     - +49.6 ps
     - +5.0 ps
     - 356 cells touched
   * - sign-off
     - +64.8 ps (SS)
     - +1.7 ps (FF)
     -

Clock insertion was 288 ps and flop skew 37.5 ps at SS, against the plan's 300
and 40; port registers lay within 28.6 ps of their mean, against 55.6 ps.
Sign-off passed slack, clocks, electrical, placement, grid, routing and LVS.

Three things failed. The deck found 85 markers of M6.W.2 and 3 of V7.M7.EN.1
in the 84 windows it checked, all at the stacked vias from the M5 straps to
M8, whose M6 pads were 1.536 um tall against a 0.64 um limit. Power and IR did
not run, because the design description did not yet name the testbench. The
core was 55.9% full against the 53% target. Run 03 takes up all three.

Two choices differ from the plan. ASAP7's width table has no double width, and
the router drew such clock wires at minimum width without a warning, so only
the feeder gets wide wires and the trunks get double spacing. SRAM clock pins
each get their own buffer, placed so that the SRAM is clocked 30 ps ahead of
its nearby registers; SRAM paths have over 200 ps of setup slack, and this
saved hold buffers.
