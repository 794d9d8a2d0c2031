18 Ring window, BIST start and status word, release 1.7
=======================================================

Three faults of the RTL broke rules of the interface in every part. This run
mends them in the RTL, lays out all four parts again from it with the
floorplans, pins and scripts of 1.6, signs each off and releases the result as
1.7. ``VERSION`` stays 0x0101, because the register map is unchanged.

Faults and fixes
----------------

Ring-reset window. Frames whose command word arrives within 4 ring cycles
after ``ring_rst_n`` rises must be dropped. The ring masked words instead: its
framing flag counted only the words that passed the mask, so a frame whose
command word came at the 4th ring edge after the rise lost its command word
alone, and its data word opened a new frame. With 0x021F 0x0102 at edges 4 and
5 and 0x0201 0x0000 at edges 6 and 7, ``ring_out`` gave 0x0802 0x0001 0x0800
and ``LONG_SHARE`` then read 1, a write that nobody sent. The words at edges 1
to 3 never reached the framing either, because the input register was held in
the synchronous reset. The input register and the framing flag now have no
reset, and the window stops only the execution and the forwarding of a frame
whose command word falls in it.

BIST start against a work item. The memory test refused a start after any
work item, but it learned of an item from the queue's port register, one cycle
after the transfer, and ``wi_ready`` stayed high through the edge E at which
the start took effect. An item transferred at E was not counted, the run
started, and its reset cleared the item from the port register, so no tile
ever left for it and ``ITEM_ERROR`` stayed clear. The start request now closes
the work-item port for the cycle after E, and the memory test decides at the
next edge, where the item refuses the run. The port rule that every input
lands in a flip-flop first holds as before. ``pr_``, ``td_`` and ``mo_`` need
no such cycle, because a run starts only when no item has been transferred
since the core reset, so no tile or row exists.

``STATUS`` crossing. The memory test changes several bits at one core edge
(busy with done and pass at the end of a run), and each bit crossed through a
synchronizer of its own, so a read could take the new done with the old pass:
0x0001 for a passing run, or 0x0000 and 0x0009 at the end of a run and 0x000B
at a start. The core now holds ``STATUS`` and ``BIST_FAIL`` as one 19-bit word
and sends it by a toggle that the ring answers, and the memory test changes
all the bits of a start or an end at one edge. The error flags go into the
word straight from the units, so the ring's copies of them are gone. The
crossing list of sign-off, the constraints' comments and the scan description
follow the two new synchronizers.

The changed plan was reviewed from the requirements and the plan alone (CR-4
to CR-10 in the design review). No read showed a mix of two states in any
case worked, and no exchange stalled. The review found that the interface's
delays fail when the word is already on its way, which the order asked for
before a BIST run (a core reset, then the frame) brings about, so the
interface now gives 7 ring cycles after a change of the word less than 5 ring
cycles before. It also found gaps that the RTL already covered: the mask on
the apply and BIST toggles during a ring reset, framing without reset, a BIST
frame during a run, and both resets after a scan test.

Tests
-----

Each new test was run on the released RTL first and failed there:

.. list-table::
   :header-rows: 1

   * - Test
     - Released RTL
     - Mended RTL
   * - unit ``ring_window``: the input above after ring resets of 4 to 7
       cycles at 14 release phases, and five frames back to back from each
       of edges -1 to 6
     - ``ring_out 0802 at edge 7, expected none``, ``register 02 reads
       0001, expected 0004``, 60 of 96 frame cases
     - 56 of 56 releases, 96 of 96 cases
   * - unit ``bist_item``: a one-tile item 0 to 20 ns after the BIST frame's
       data word in 100 ps steps, a core reset before each
     - 10 items lost (``item taken at E+0 gave no tile``)
     - 140 refused (11 taken at E), 61 waited, none lost; E at the 4th core
       edge in 200 steps and the 5th in one
   * - unit ``status_word``: 20 BIST runs read back to back, with a
       synchronizer model that gives each change a random extra ring cycle
     - reads of 0x000B, 0x0009, 0x0001 and 0x0000 at every seed from 1 to 30
     - no bad read in 2,066 ``STATUS`` and 1,020 ``BIST_FAIL`` reads, seeds 1
       to 30
   * - top-level ``ring_reset``: the input above and four writes back to back
       from each of edges 1 to 6
     - ``ring_out: word 0802 where a frame dropped in the ring reset window
       would leave``, ``LONG_SHARE ... reads 0001, expected 0004``
     - pass
   * - top-level ``bist``: five BIST frames, each after a core reset, with an
       item that can first be taken at the 10th to 14th core edge after the
       data word
     - the item taken at edge 13 lost (``STATUS 0008, expected 0004``)
     - pass, the item at edge 13 refuses the run

Every ``STATUS`` read of both benches now waits for the interface's delays
and is judged as a whole state. The bad-input copies of ``make
unit-bad-input`` that kept an error flag through a core reset patch the
units' own flags, and two more copies fail ``ring_window`` and ``bist_item``.
``status_word`` has no bad-input copy of the mended RTL, since no text
substitution gives back one synchronizer a bit. Its failure on the released
RTL is the one shown above.

The top-level testbench also checks again that ``scan_out`` is low whenever
``test_mode`` is low, in every run and on every netlist that sign-off
simulates. It failed on a copy of the RTL with ``scan_out[3]`` tied to a
register (``BENCH FAIL: scan_out: 00008 while test_mode is 0``) and on one
with ``scan_out`` tied to 1.

All twelve runs pass on the RTL of every part. ``make unit`` passed in 5 min
41 s and ``make unit-bad-input`` in 5 min 22 s on 4 threads. The ``bist``
and ``ring_reset`` runs grew from 6,250 to 10,219 and from 7,654 to 9,949
core cycles.

Layouts
-------

Synthesis of the mended RTL gave 52,821 cells for the 900 MHz and compact
parts against 52,901 in 1.6, 55,615 at 1 GHz against 55,282, and 53,060 for
the wide-memory part against 52,990. The status word adds 19 registers in
each domain and two synchronizers, and takes out 19 synchronizers and the
three flag copies. Each part's flow ran from synthesis to GDS in 2 to 3
minutes on 8 threads with the scripts of 1.6. Global route ended with no
overflow in every part (the densest map cell at 91% in the 900 MHz part and
97% in the compact part), and detailed routing left no marker.

.. list-table:: Each part before and after, record of 1.6 (runs 15, 16, 17) and run 18
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
     - Compact
     - Wide-memory
   * - Setup at SS, ``func`` (ps)
     - +96.6, +109.2
     - +80.0, +85.4
     - +94.7, +112.7
     - +100.9, +98.5
   * - Hold at FF (ps)
     - +7.52, +8.06
     - +8.09, +8.05
     - +8.04, +8.05
     - +7.50, +7.97
   * - Hold buffers
     - 581, 660
     - not kept, 677
     - 512, 714
     - 824, 863
   * - Standard-cell area (um\ :sup:`2`)
     - 8,173.1, 8,245.9
     - 8,394.5, 8,398.6
     - 8,164.7, 8,225.6
     - 8,204.8, 8,201.4
   * - Standard cells and clock tree (mW)
     - 22.41, 22.53
     - 25.62, 25.35
     - 22.32, 22.59
     - 22.54, 22.38
   * - Static drop, VDD and VSS (%)
     - 0.92 and 1.14, 0.91 and 1.14
     - 1.02 and 1.27, the same
     - 0.95 and 1.14, the same
     - 0.93 and 1.12, the same
   * - Wire length (um)
     - 432,412, 434,082
     - 438,772, 439,707
     - 429,601, 432,867
     - 374,016, 387,209

Every part keeps its floors. The 900 MHz part's standard cells and clock tree
take 22.53 mW against the aim of 22.4 mW. ``make power-groups`` puts
11.04 mW in registers, 4.03 mW in the clock tree, 7.42 mW in logic and
0.04 mW in hold buffers, against 11.07, 4.02, 7.31 and 0.04 mW in run 15, so
the logic of the new layout takes 0.11 mW more. The compact part's clock
tree takes 4.10 mW against 3.95 mW in run 16, and the part misses the aim
that it met in 1.5 by 0.19 mW. The wide-memory part takes 0.16 mW less than
in 1.6 and meets it. The aim stays in ``signoff/pending`` with these figures.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran for each part in turn. Each gave
SIGNOFF PASS on 28 checks (frozen, antenna, rebuilt, levels, faults and record
not applicable), wrote its figures to ``runs/signoff.csv``, and ran the
project's own checks: clock report, utilization and its bad inputs, Vt share,
scan shift, four-state reset, clocked registers, IR maps, timing correlation,
power groups and test timing. Mutants passed both bars in every part, and
the survivors are those of 1.6. The ``rtl`` check proved each netlist against
the mended RTL, with 894 of 32,614 compare points of the 900 MHz part left
to 20,000 random cycles, as before.

For the 1 GHz grade, ``make signoff`` stopped at ``power-groups`` after SIGNOFF
PASS, because the target read ``signoff/canopus_ats_1000.limits.toml``, which
does not exist: the grade includes the 900 MHz part's limits. No release had
run that target on the grade since it took the limits file in 1.6. The
target now takes the file that the configuration includes, and the grade's
power groups and test timing then passed.

The capture measurement of ``make test-timing`` now reads 15 ring-to-core ends
in the 900 MHz part that miss hold with one capture edge on both clocks, the
first stages of four synchronizers (the ring's status answer is the new one)
and 11 configuration registers, by 90.7 to 103.7 ps at FF and 138.7 to 159.3 ps
at SS. In the compact part ``scan_en`` as budgeted from ``ring_clk`` then also
reaches 431 core ``SE`` pins under the 6.0 ps floor at SS and 630 at FF,
against 5 at FF in the 900 MHz part and none in the 1 GHz and wide-memory
parts, which also read 15 ring-to-core ends. Capture must still pulse one clock
at a time. The ``shift`` timing of ``scan_en`` itself passes in every part.

The 900 MHz layout, recorded in ``eco/base.sha256``::

    3c554336f11c22b8664317aa66af7d9844938527e708e8bec9ffe8be2539b6ca

.. image:: ../doc/images/layout.png
   :width: 420
   :alt: routed layout of the 900 MHz part of release 1.7

The extraction row was tried again on this layout. ``make wide-wires-case``
works out ``clk_feeder6018`` by hand at 303.9 ohm as drawn and 895.6 ohm at
the least width, and sign-off's extraction gives 905.1 ohm as drawn, so the
row stays open as a fault of the command.

Hand-off
--------

``make handoff`` built each part's package from its run 18 layout. The
read-back found every file and all 17 chains in each, and the models read the
netlist within the bounds at every port and row in both modes and at every
corner:

.. list-table:: Models against the netlist (ps), optimistic and pessimistic
   :header-rows: 1

   * - Part
     - Every port and row
     - ``scan_en`` cross-clock rows
   * - 900 MHz
     - -0.80 to +1.28
     - +0.39 to +1.27
   * - 1 GHz
     - -0.70 to +1.45
     - +0.19 to +1.42
   * - Compact
     - -0.70 to +1.14
     - +0.23 to +1.14
   * - Wide-memory
     - -0.94 to +1.25
     - -0.02 to +1.25

The written constraints read the source constraints' slack to 0.00 ps, and
the three corners loaded together agreed with each alone. The integration
notes give run 18's figures for the reference arrivals, the model bounds, the
scan description and the capture and ``scan_en`` timing.

Release runs
------------

After the record was committed, ``signoff run --release`` ran on each part's
recorded layout, one part at a time, and ``make final`` rebuilt each part from
a clean checkout of the record's commit beside the lock:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/canopus_ats.toml --release``
     - SIGNOFF PASS on 29 checks, all 30 recorded figures equal
   * - the same for ``canopus_ats_1000``
     - SIGNOFF PASS on 29 checks, all 30 recorded figures equal
   * - the same for ``canopus_ats_compact``
     - SIGNOFF PASS on 29 checks, all 30 recorded figures equal
   * - the same for ``canopus_ats_wide``
     - SIGNOFF PASS on 29 checks, all 30 recorded figures equal
   * - ``make final`` and ``make base-check`` of the four parts from the
       clean checkout
     - each DEF equal to ``eco/base.sha256``

From the 900 MHz part's release run::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       32 of 32 items passed
    SIGNOFF PASS canopus_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs did not rebuild the layouts in the same checkout, as 1.6's
did with ``make signoff``. The clean checkout's flows gave the same DEFs
instead, and the record runs had built and signed off those layouts.

CI
--

CI ran on a fresh clone of the record's commit (``2c817e5``) with an empty
home and passed in 2,051 s, on a machine shared with a release sign-off and a
hand-off. On a fresh clone of the release commit (``4bbcfa8``), alone on the
machine, it passed in 1,284 s, 84 s over the 20 minutes that it aims at. The
unit benches and their bad inputs take 249 and 314 s of it, against 405 s
together in 1.6, because of the new runs, the synchronizer model's build and
the two new bad-input copies. The layout stages took 19 to 27 s, early
sign-off 97 to 103 s and the function checks 153 s (135 s for the wide
part).

Not run, and open
-----------------

* ``status_word`` has no bad-input copy of the mended RTL. Its failure on the
  released RTL is the only one shown.
* The benches check the ``STATUS`` delays at their limits when the word did
  not change shortly before. The longer delay after such a change is checked
  at 9 ring cycles in one case that does not reach the worst phase, and
  otherwise rests on the review's worked cases.
* The scan description's bad inputs and ``make views-bad-inputs`` were not
  run again on these layouts. Their records are those of runs 15, 14 and 16.
* CI takes 1,284 s, over its aim of 20 minutes.
* The extraction row, the 900 MHz part's power aim (now missed by the compact
  part as well), capture with one clock at a time, typical-only SRAM views and
  the two or three mutant survivors stay as in 1.6.
