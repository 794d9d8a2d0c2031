08 Sign-off of the final layout and release 1.0
===============================================

The layout of run 07 was signed off three times, each a whole run of every
check:

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
   * - ``signoff run --record``
     - the project's checkout at commit ``0658a6c``
     - SIGNOFF PASS, 28 checks; the record of figures renewed in
       ``runs/signoff.csv`` (commit ``ccf1981``)
   * - ``signoff run --release``
     - the project's checkout at commit ``ccf1981``
     - SIGNOFF PASS, 29 checks, the lock and the record among them
   * - ``make signoff``
     - a fresh clone of commit ``ccf1981`` with an empty build folder
     - SIGNOFF PASS, 28 checks; the lock has no specification folder to
       compare with outside the project's own location

The release run's summary::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 336 s
  PASS  clocks       16 of 16 items passed, 972 s
  PASS  ir           2 of 2 items passed, 1010 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS canopus_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check holds the outline fixed at RTL freeze: ``die_area_um2`` is
43,217 um2, between 43,175 and 43,260.

``make signoff`` in the fresh clone rebuilt synthesis, every layout stage,
the GDS and the views, ran the whole sign-off and then the project's own
checks, 16 minutes 25 seconds in all on 8 threads::

  PASS  slack        42 of 42 items passed, 253 s
  PASS  clocks       16 of 16 items passed, 822 s
  PASS  ir           2 of 2 items passed, 848 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS canopus_ats: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal the release run's, and the IR maps it drew equal the
committed ones, so the flow repeats exactly at 8 threads. The figures below
are this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - Setup slack at SS, ``func``
     - +61.9 ps
     - +95.4 ps
   * - Setup slack at SS, ``shift``
     - +5.65 ns
     - +5.76 ns
   * - Hold slack at FF, both modes
     - +3.4 ps
     - +6.5 ps
   * - Hold slack at TT and SS
     - not recorded
     - +12.9 ps and +19.0 ps
   * - Standard-cell area
     - 9,000 um2
     - 9,009 um2
   * - Wire length
     - not recorded
     - 433,848 um
   * - Power in the virus window
     - 58.3 mW
     - 58.2 mW
   * - Worst static drop
     - 0.93% VDD, 1.15% VSS
     - 0.93% VDD, 1.15% VSS (6.48 and 8.03 mV)

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make clock-report``
     - SS: insertion 289.4 ps, skew 25.4 ps, port registers within 11.4 ps of
       their mean (limit 55.6); TT: 212.6 and 21.1 ps; FF: 169.3 and 21.3 ps
   * - ``make utilization``
     - 53.0%
   * - ``make vt-check``
     - SLVT 1.2% of 60,476 cells
   * - ``make scan-shift``
     - 17 chains, 1,088 bits, no mismatch
   * - ``make reset-x``
     - 6 control outputs, 3,240 checks, none unknown
   * - ``make ir-map``
     - worst 6.48 mV (0.93%) on VDD and 8.03 mV (1.15%) on VSS, both at the
       tile queue's register file (15.6, 63.0 um)

``make handoff`` in the same fresh clone, after ``make signoff``, built the 18
files of the package in 15 minutes, sign-off's power and IR checks included,
and read it back in fresh sessions with no failure (see the integration notes
for what it read and found). Both new checks were first seen to fail on bad
input: ``scripts/read_handoff.tcl`` on a package without
``canopus_ats_ss.lib``, with a truncated Liberty file, with a pin renamed in
the abstract and with one net taken out of the SPEF; ``scripts/ir_map.py`` on
a voltage file without its voltage column, a missing rail, a short line, a
missing DEF and the old die size of 256 x 160 um, which put 9,028 points off
the die. CI (``.ci/run``) passed on commit ``ccf1981`` in a
fresh clone with an empty home folder in 9 minutes.

Not checked or still open: the SRAM views are typical only, so SRAM paths,
power and IR are estimates; the deck ran on 92 of the die's 459 windows; two
mutants survive that no pin can show; the top-level bench runs at
``LANES`` = 4 only.
