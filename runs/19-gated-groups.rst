19 Power of the 1.7 layouts, release 1.8
========================================

Release 1.7 took more power in its standard cells and clock tree than 1.6
gave in two parts, and its CI ran past 20 minutes:

.. list-table:: Figures of 1.7 worse than those of 1.6
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7 (run 18)
   * - 900 MHz part, standard cells and clock tree in the virus window
     - 22.41 mW (run 15)
     - 22.53 mW
   * - Compact part, the same
     - 22.32 mW (run 16)
     - 22.59 mW
   * - CI on a fresh clone, alone on the machine
     - 1,108 s (run 17)
     - 1,284 s

This run finds where the power went, gates the registers that broke the
specification's rule on clock gates, lays out all four parts again and
releases them as 1.8. The behaviour at the pins, the register map and
``VERSION`` (0x0101) are those of 1.7.

Where the power went
--------------------

The 1.6 layouts were rebuilt from a clean checkout of ``e6c59e4``, to the
DEFs that its ``eco/base.sha256`` records, and read by sign-off's power check
(``signoff run --only power``), which gave 22.41 and 22.32 mW again. ``make
power-groups`` with ``POWER_BEFORE`` and ``make power-reading`` then compared
them with run 18:

.. list-table:: Standard cells and clock tree in the virus window (mW), 1.6 and run 18
   :header-rows: 1

   * - Group
     - 900 MHz, run 15
     - 900 MHz, run 18
     - Compact, run 16
     - Compact, run 18
   * - clock tree
     - 4.024
     - 4.032
     - 3.952
     - 4.101
   * - registers
     - 11.073
     - 11.039
     - 11.054
     - 11.066
   * - hold buffers
     - 0.043
     - 0.044
     - 0.046
     - 0.056
   * - combinational logic
     - 7.266
     - 7.419
     - 7.266
     - 7.366
   * - all
     - 22.407
     - 22.534
     - 22.319
     - 22.589

In the 900 MHz part the logic's rise lies in setup repair, 3,025 cells for
1.394 mW against 2,430 for 1.276 mW. Timed global placement buffers both
netlists alike (2,886 and 2,909 buffers), but run 15's placement repair began
6.3 ps short of the clock and took out 730 of them, while run 18's began with
1.9 ps in hand and took out 386. In the compact part the clock tree grew by a
level (path depth 9 to 11 against 8 to 10, 16,964 um of wire against 15,767)
for 0.15 mW, and setup repair by 612 cells for 0.11 mW. The RTL added little
of its own. The status word's 19 core flops were clocked on every edge and
held their value through the window, for 0.021 mW, and the 83 cells of logic
that the ring gained drew under 0.001 mW. The wide-memory part and the 1 GHz
grade moved the other way by as much (22.54 to 22.38 and 25.62 to 25.35 mW),
so most of the rise is the spread of placement, repair and tree between two
netlists.

Trials against the spread
-------------------------

Three changes of the flow aimed at that spread were laid out from run 18's
netlists and read by sign-off's power check. None brought both parts back,
and none was kept:

.. list-table:: Trials on the 1.7 netlists (mW, standard cells and clock tree)
   :header-rows: 1

   * - Trial
     - 900 MHz
     - Compact
     - Other parts
   * - run 18
     - 22.53
     - 22.59
     -
   * - setup repair gives slack beyond its target for power
     - 22.67 (logic -0.07, clock tree +0.22 with 143 more leaves)
     - 22.49
     - not run
   * - the buffers of timed placement removed before placement repair
     - 22.51 (1,436 setup-repair buffers against 2,890)
     - 22.51
     - 1 GHz 25.33, wide-memory 22.55
   * - power recovery of the routed layout to the ECO's setup margin
     - taken back by the repair itself (slack 56.6 ps against 58)
     -
     -

Three settings of the tree builder were also tried on run 18's placement of
the 900 MHz part, read by ``make stage-power`` at the clock tree stage:
smaller leaf buffers gave 556 leaves and 0.04 mW more in the tree; a skew
limit of 49 ps gave the same tree; clusters of up to 64 sinks over 40 um took
0.26 mW off the tree but put 0.08 mW on the registers, whose clocks then
slewed to 50 ps.

The gating rule
---------------

The specification clocks every pipeline group with an enable, 32 bits wide or
more, through ``clock_gate``. ``make power-reading`` listed the registers of
run 18 that are clocked on every edge with the load conditions of their RTL,
and four groups of the merge path broke that rule. All four load once or
twice a row, so in the virus window they were clocked on 32 edges for every
one or two at which they loaded:

.. list-table:: Groups now behind a clock gate
   :header-rows: 1

   * - Group
     - Flops
     - Loads
     - Gate
   * - merge path, context of each row in flight (tag and slot)
     - 76
     - with each header
     - the header's own, ``u_header_gate``
   * - merge path, outcome of each row (flags and ``row_info``)
     - 53
     - once a row, as the slot state returns
     - ``u_decide_gate``
   * - merge path, table of occupied slots and ``ROW_ERROR``
     - 65
     - once a row
     - ``u_settle_gate``
   * - partial store, the two slot-state words
     - 102
     - twice a row
     - ``u_state_gate``
   * - ring, the core's copy of the status word and its toggle
     - 20
     - on a change of status
     - ``u_status_gate``

The status word is narrower than 32 bits, but it is the logic that 1.7 added,
and it loads only when the status changes. The gates keep each group's own
enable, and each opens in its domain's reset, so the registers load as
before. There are 37 clock gates, and 316 fewer flops are clocked on every
edge. No port, register or delay of the interface changed.

Tests
-----

``make unit`` and ``make unit-bad-input`` passed on the gated RTL, and
sign-off's bench, coverage and mutant checks passed for both memory
organizations before the layouts were run. The mutant draw picked the status
gate's enable stuck at 1, which sign-off proved equivalent, since the group
keeps its own enable. The survivors are those of 1.7. No test was added: the
power figures and the power aim's row in ``signoff/pending`` failed on the
1.7 layouts, and no pin shows a clock gate.
Layouts
-------

Each part's flow ran from synthesis to GDS in 2 to 3 minutes on 8 threads
with the scripts of 1.7. Synthesis gave 53,291 cells for the 900 MHz and
compact parts (52,821 in 1.7), 55,355 at 1 GHz (55,615) and 52,982 for the
wide-memory part (53,060). Global route ended with no overflow in every part,
and detailed routing left no marker.

.. list-table:: Each part in run 18 and run 19
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
     - Compact
     - Wide-memory
   * - Setup at SS, ``func`` (ps)
     - +109.2, +115.1
     - +85.4, +100.2
     - +112.7, +115.5
     - +98.5, +108.4
   * - Hold at FF (ps)
     - +8.06, +8.08
     - +8.05, +8.06
     - +8.05, +8.08
     - +7.97, +8.09
   * - Hold buffers
     - 660, 766
     - 677, 699
     - 714, 529
     - 863, 1,034
   * - Standard-cell area (um\ :sup:`2`)
     - 8,245.9, 8,250.9
     - 8,398.6, 8,417.6
     - 8,225.6, 8,227.6
     - 8,201.4, 8,253.7
   * - Wire length (um)
     - 434,082, 429,394
     - 439,707, 439,173
     - 432,867, 432,609
     - 387,209, 384,479
   * - Clock tree (mW)
     - 4.03, 3.85
     - 4.53, 4.48
     - 4.10, 3.85
     - 3.82, 3.73
   * - Registers (mW)
     - 11.04, 10.74
     - 12.42, 11.99
     - 11.07, 10.76
     - 11.27, 10.93
   * - Logic (mW)
     - 7.42, 7.32
     - 8.35, 8.41
     - 7.37, 7.26
     - 7.23, 7.43
   * - Standard cells and clock tree (mW)
     - 22.53, 21.96
     - 25.35, 24.94
     - 22.59, 21.92
     - 22.38, 22.14

Every part now meets the power aim of 22.4 mW, or for the 1 GHz grade its
figure of 1.6 (25.62 mW), and the aim's row leaves ``signoff/pending``. In
the 900 MHz part's power reading, 1,112 registers are clocked on every edge
against 1,428, and those of them that hold their value through the window
draw 0.21 mW against 0.31 mW. The 37 clock gates draw 0.040 mW against
0.038 mW for 33.

The wide-memory part's hold buffers rose from 863 to 1,034, over the aim of
900 that the 900 MHz part set and the wide part met in 1.6 and 1.7. The
ECO's hold repair on the routed layout added 601 of them, and 454 of all sit
on the write data of the four 256x256 macros, whose inputs missed hold at FF
by a few ps once routed. The miss is in ``signoff/pending``.

With both clocks on one capture edge, ``make test-timing`` now finds
``scan_en`` under the 6.0 ps floor at 638 core ``SE`` pins at FF and 185 at
SS in the 900 MHz part (5 at FF in run 18), and at 448 at FF and 16 at SS in
the compact part (630 and 431). The 1 GHz and wide-memory parts have none.
The 15 ring-to-core ends that miss hold with one capture edge are those of
1.7 in every part. Capture still pulses one clock at a time, and the
``shift`` timing of ``scan_en`` passes in every part.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran for each part in turn. Each gave
SIGNOFF PASS on 28 checks (frozen, antenna, rebuilt, levels, faults and record
not applicable), wrote its figures to ``runs/signoff.csv``, and ran the
project's own checks: clock report, utilization and its bad inputs, Vt share,
scan shift, four-state reset, clocked registers, IR maps, timing correlation,
power groups and test timing. Mutants passed both bars in every part with the
survivors of 1.7. The static drop is 0.97% and 1.14% at 900 MHz, 1.02% and
1.27% at 1 GHz, 0.95% and 1.14% in the compact part and 0.93% and 1.12% in
the wide-memory part, on VDD and VSS.

The 900 MHz layout, recorded in ``eco/base.sha256``::

    ff4575b73ef8936af6aca17f088278b385a752dce696d5cc10c87bf84a8824e8

.. image:: ../doc/images/layout.png
   :width: 420
   :alt: routed layout of the 900 MHz part of release 1.8

``make handoff`` built each part's package from its run 19 layout, and every
read-back and comparison passed. The models read the netlist within
-0.77 to +1.51 ps at every port and row in both modes and at every corner, and
the integration notes give run 19's reference arrivals, model bounds, scan
description and capture timing.

After the record was committed, ``signoff run --release`` ran on each part's
recorded layout, one part at a time, and ``make final`` rebuilt each part from
a clean checkout of the record's commit (``af2aab0``) beside the lock:

.. list-table::
   :header-rows: 1

   * - Part
     - ``--release``
     - Figures against the record
     - Clean checkout's DEF
   * - 900 MHz
     - SIGNOFF PASS on 29
     - 30 of 30 equal
     - equal to ``eco/base.sha256``
   * - 1 GHz
     - SIGNOFF PASS on 29
     - 30 of 30 equal
     - equal
   * - Compact
     - SIGNOFF PASS on 29
     - 30 of 30 equal, two of them to the record's rounding
     - equal
   * - Wide-memory
     - SIGNOFF PASS on 29
     - 30 of 30 equal
     - equal

From the 900 MHz part's release run::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       32 of 32 items passed
    SIGNOFF PASS canopus_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

The unit benches and their bad-input copies now run as one make with 14 job
slots and one compile job a build. Every bench run, seed, count, bad copy and
expected message is as before. Beside four layout runs on this machine, with
8 slots, both targets passed in 160 s, against 563 s for the two in sequence
in run 18. On a fresh clone of the release commit
(``0a62580``) with an empty home, alone on the machine, CI passed in 930 s,
against 1,284 s at 1.7 and 1,108 s at 1.6. The unit stage took 159 s, the
function checks 163 s, early sign-off 108 s and the layout stages 21 to 32 s.

Not run, and open
-----------------

* ``status_word`` has no bad-input copy of the current RTL. Its failure on
  the RTL of 1.6 is the only one shown.
* The benches check the ``STATUS`` delays at their limits when the word did
  not change shortly before. The longer delay after such a change is checked
  at 9 ring cycles in one case that does not reach the worst phase, and
  otherwise rests on the review's worked cases.
* The scan description's bad inputs and ``make views-bad-inputs`` were not
  run again on these layouts. Their records are those of runs 15, 14 and 16.
* No test shows a clock gate, since the gated registers load as before. The
  gates rest on the equivalence of each netlist to the RTL, the mutant draw
  and the shift test through every chain.
* The wide-memory part's hold buffers miss the aim of 900. Capture with one
  clock at a time, typical-only SRAM views and the two or three mutant
  survivors stay as in 1.7.
* The extraction row was tried again on this run's 900 MHz layout. ``make
  wide-wires-case`` works out ``clk_feeder5949`` by hand at 302.4 ohm as
  drawn and 903.9 ohm at the least width, and sign-off's extraction gives
  913.5 ohm as drawn, so the row stays open as a fault of the command.
