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
rests on them. About a third of the insertion is the feeder from the clock pin
at the middle of the west edge to the sinks' centroid, 158 um away in the lane
band. Three settings of the tree builder's skew bound were tried on the same
placement:

.. list-table::
   :header-rows: 1

   * - ``-max_skew``
     - Insertion at SS
     - Skew at SS
     - Port registers from their mean
   * - 30 (kept)
     - 308.7 ps
     - 42.3 ps
     - 32.7 ps
   * - 20
     - 307.5 ps
     - 59.4 ps
     - 43.3 ps
   * - 12
     - 338.2 ps
     - 60.7 ps
     - 14.6 ps
   * - 45
     - 308.7 ps
     - 42.3 ps
     - 32.7 ps

A tighter bound buys balance before routing that routing then takes back (the
builder predicts 22 ps), and a looser one gives the same tree. The settings
stay at 30.
