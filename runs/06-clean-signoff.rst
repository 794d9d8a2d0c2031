06 Sign-off from a clean checkout
=================================

``make signoff`` was run in a fresh clone with an empty build folder. It
rebuilt synthesis, every layout stage, the GDS and the views in about three
minutes, then ran the whole sign-off and the project's own checks, 18 minutes
in all on 8 threads::

  PASS  gatesim      24 of 24 items passed, 677 s
  PASS  ir           2 of 2 items passed, 877 s
  PASS  mutants      2 of 2 items passed, 897 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS canopus_ats: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure equals run 05's, so the flow repeats exactly at 8 threads. The
lock check has nothing to compare in a clone outside the project's folder; it
passes in the project's own checkout (run 05).

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make clock-report``
     - SS: insertion 308.7 ps, skew 42.3 ps, port registers within 32.7 ps of
       their mean (limit 55.6); TT: 225.9 and 26.4 ps; FF: 179.3 and 19.8 ps
   * - ``make utilization``
     - 53.0%
   * - ``make vt-check``
     - SLVT 1.0% of 60,024 cells
   * - ``make scan-shift``
     - 17 chains of 85 to 633 flops, 1,088 bits, no mismatch
   * - ``make reset-x``
     - 6 control outputs, 3,240 checks, none unknown
   * - ``make ir-map``
     - worst 6.49 mV (0.93%) on VDD and 8.04 mV (1.15%) on VSS

The plan's clock-tree targets of 300 ps and 40 ps at SS are missed by 8.7 ps
and 2.3 ps and stand in ``signoff/pending``; no limit of the specification
rests on them.
