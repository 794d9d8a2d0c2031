01 Trial placement
==================

The first synthesis of the whole RTL at 1.111 ns gave 55,677 cells with the
12 macros, and a trial with ``LANES`` set to 2 gave 41,722. Four lanes come
nearer the planned 52,000 instances, so ``LANES`` stays at 4.

Placed on the first 256 x 160 um floorplan with scan flops, clock gates, 5%
derates and 33 ps of uncertainty, the design met 1,111 ps at SS with ideal
clocks, well inside the 5% (56 ps) allowed before RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, macros included
     - 55,723
   * - Scan flops, chains
     - 10,345 in 16 core chains of 640 to 641 and one ring chain of 101
   * - WNS, TNS at SS
     - +62.8 ps, 0
   * - Utilization of the core
     - 55.5%
   * - SLVT share
     - 0.3%

The worst paths were the lanes' multiplier high halves (+63 ps), the
reciprocal's correction term (+65 ps), the exponent's table base (+70 ps) and
the balancer's slot-load sum (+73 ps). Wire was 40 to 60 ps of each. The worst
output was ``wi_long_ready`` at +190 ps, whose path ran from the BIST busy flag
through the high-fanout functional reset to the reset gate on the port;
synthesis's own estimate put it 43 ps short once the clock tree counts. Run 03
removes that path.
