15 A new base with the change in its RTL, release 1.4
=====================================================

Release 1.3.2 held the base of 1.3 with a metal change order on it. This run
makes a new base in both grades and releases it as 1.4. The base carries the
function of 1.3.1 in its RTL (``CREDIT_ERROR`` in ``STATUS[6]``, ``VERSION``
0x0101), times scan enable in ``shift``, and takes its power down in
synthesis. The pins, pin order, outline, macro placement and power grid are
those of 1.3, so a chip's floorplan needs no change.

The change order in the RTL
---------------------------

The patches of 1.3.1 were applied to the RTL, testbench, model and documents
and to the unit benches, and the order's patches, gate script, configurations
and make stages were removed. The testbench equals the locked one again, so
``signoff run --only lock`` passes. The lock, design, bench, coverage and
mutants checks passed on the changed tree, with the same two surviving
mutants as before. The unit benches now take a copy of the RTL with
``VERSION`` set back to 0x0100 as their bad input (``register 1f reads 0100,
expected 0101``), and a copy whose dispatch counts a pulse in its own slot's
transfer cycle as an error (``FAIL credit_error``).

Scan enable
-----------

The constraints of 1.3.2 held ``scan_en`` at its port in ``func`` and at the
``SE`` pins in ``shift``, so nothing timed it. The ``shift`` constraints now
hold only ``test_mode``. ``scan_en`` is an input timed against ``core_clk``
and, with ``-add_delay``, against ``ring_clk``, each with the budget of the
other scan ports (0 to 2 ns after the reference register's edge). Every
``SE`` pin and clock gate test enable then has setup and hold against the
clock of its cell.

Released that way on 1.3's layout, the worst hold was +0.63 ps at FF. The
cause was the distribution: repair had buffered scan enable as a chain of up
to 14 levels, and 7 pins hung one buffer from the port. Timing-driven
placement had also buffered the net for ``func``, where it is held, so a first
tree script found only 36 loads on ``scan_en``. Placement now leaves the net
whole (``set_dont_touch`` around global placement), and the repair stage
builds a tree of equal depth (``flow/scan_enable.tcl``):

.. list-table:: Scan enable tree, both grades
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Loads
   * - port buffer
     - ``BUFx4``
     - 1
     - the trunk
   * - trunk, at the branches' centroid
     - ``BUFx12f``
     - 1
     - 16 branches
   * - branch
     - ``BUFx8``
     - 16
     - 16 leaves each
   * - leaf
     - ``BUFx4``
     - 256
     - 40 or 41 ``SE`` pins, or the test enable's AND

.. list-table:: Scan enable from its port, and the worst ``SE`` checks in ``shift`` (``make test-timing``, run 15)
   :header-rows: 1

   * - Grade and corner
     - Earliest at an ``SE`` pin
     - Latest
     - Worst setup
     - Worst hold, ``core_clk``
     - Worst hold, ``ring_clk``
   * - 900 MHz, FF
     - 156.4 ps
     - 398.1 ps
     - +7,457.1 ps
     - +117.13 ps
     - +182.99 ps
   * - 900 MHz, SS
     - 274.2 ps
     - 638.4 ps
     - +7,111.9 ps
     - +208.96 ps
     - +288.50 ps
   * - 1 GHz, FF
     - 145.7 ps
     - 442.0 ps
     - +7,409.3 ps
     - +115.03 ps
     - +200.20 ps
   * - 1 GHz, SS
     - 260.2 ps
     - 710.0 ps
     - +7,036.4 ps
     - +202.78 ps
     - +307.54 ps

The latest pin is the spare clock gate's test enable, behind the AND with
``test_mode``. All 10,244 ``SE`` pins and 33 test enables have both checks,
none of them under the 6.0 ps floor. The flow's shift-mode hold repair added
no buffer at any of them.

``make test-timing`` fails on the constraints of 1.3.2 (``ring_clk: 88 SE
pins with no hold check``), and ``make clocked-registers`` fails on them too
(``10244 scan flops with SE held at 1``). ``make clocked-registers`` passes in
both modes at SS, TT and FF with the ``SE`` pins released. The scan
description checks that no ``SE`` pin is held, and fails on shift constraints
that hold one.

Capture is still measured with both clocks on one edge. The same 14 paths
from ``ring_clk`` into ``core_clk`` miss hold as in run 14, by 105.4 to
109.0 ps at FF and 154.4 to 168.3 ps at SS at 900 MHz. ``scan_en`` as
budgeted from ``ring_clk``'s reference also reaches ``SE`` pins of core flops
under the 6.0 ps floor at FF: 31 at 900 MHz (+3.15 ps at worst) and 172 at
1 GHz (+0.49 ps). Those are crossings under the constraints as written, and
the test protocol pulses one clock per capture cycle.

Where the power goes
--------------------

``make power-reading`` reads sign-off's power of the virus window by
instance, its activity and the netlist. On the 900 MHz layout of 1.3 it
gives:

.. list-table:: Standard cells and clock tree of 1.3 at 900 MHz (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Internal
     - Switching
     - Total
   * - registers
     - 10,270
     - 3,744.6
     - 10.09
     - 1.39
     - 11.51
   * - clock tree buffers and gates
     - 528
     - 111.4
     - 1.47
     - 2.75
     - 4.22
   * - combinational logic
     - 32,325
     - 4,206.9
     - 3.04
     - 3.02
     - 6.11
   * - buffers and inverters
     - 15,460
     - 861.8
     - 0.60
     - 2.55
     - 3.16
   * - all
     -
     -
     -
     -
     - 25.00

* Registers: ``u_merge`` takes 10.37 mW of the 11.51, most in the lanes'
  pipeline (``arriving`` 1.50 mW, ``waiting`` 0.73 mW).
* Clocked and idle: 1,419 registers are clocked on every edge, and 341 of them
  hold their value through the window (0.29 mW). Five clock gates of the
  merge path stand open for the whole window, and 724 registers behind them
  also hold their value. Together that is 1,065 registers and 1.11 mW, the
  figure that run 11 gave as 937. The largest group is ``u_merge.gathered``,
  384 flops and 0.43 mW, which loads only while a row is written back.
* Clock tree: 498 buffers and 30 gates, 4.22 mW.
* Logic: 6.11 mW, 5.75 of it in ``u_merge``.
* Buffers and inverters: synthesis's own, 12,061 cells (nearly all
  ``INVx1`` after the registers' ``QN``) and 1.54 mW; setup repair 1,936 and
  1.17 mW; port buffers 825 and 0.40 mW; hold buffers 484 and 0.04 mW.

The inverters and the logic are sized at ``x1`` at the least, because
synthesis bars the fractional-drive cells, and the gathered words are
clocked while they hold.

Attempts
--------

Each attempt is the whole flow to GDS and the ECO, with sign-off's power of
the virus window and its slack. The trials ran from the tree of this run.

.. list-table:: 900 MHz attempts (run 15)
   :header-rows: 1

   * - Attempt
     - Standard cells and clock tree
     - Logic area
     - Setup at SS
     - Hold at FF
     - Hold buffers
   * - a0: 1.3.1's RTL, scan enable tree, synthesis as 1.3
     - 24.94 mW
     - 8,835 um2
     - +101.3 ps (router)
     - +8.1 ps (router)
     - 516
   * - a1: fractional-drive cells free, area goal asked
     - 22.83 mW
     - 8,181 um2
     - +97.4 ps
     - +8.03 ps
     - 458
   * - a2: a1 and a gate for each gathered word
     - 22.30 mW
     - 8,147 um2
     - see the release below
     - see the release below
     - 573
   * - a3: a2 and synthesis at one period of 1,175 ps
     - 22.56 mW
     - 8,121 um2
     - +102.3 ps
     - +7.97 ps
     - 608

Logic area is the standard-cell area less the 51.7 um2 of spares. Slack
without a note is sign-off's (``--only slack``).

* a1: synthesis keeps its balanced build when it is asked for area (it rates
  the area build 0.3% worse), so the gain is the fractional-drive cells.
  Logic falls from 6.06 to 4.33 mW and synthesis's inverters from 1.49 to
  1.18 mW. The router's detailed routing left no marker with them, and
  sign-off's DRC passed (below).
* a2: the three gathered words get a clock gate each on their own load
  condition (``rtl/merge_path.sv``), which the reading justifies. The
  registers fall from 11.49 to 11.08 mW and the clock tree from 4.15 to
  3.88 mW. The locked testbench, coverage and mutants pass.
* a3: the period setting drops the constraints' exceptions and its estimate
  let the logic be slower, so the router's setup repair did more, and SLVT
  rose to 12.6%. Power rose by 0.26 mW.
* A power weight in synthesis was tried first as the second attempt and
  stopped at the repair stage: synthesis had used ``scan_en``, which the
  ``func`` constraints hold at 0, as a constant input of a ``NAND2xp33``. The
  scan enable script stops on any load of ``scan_en`` other than an ``SE``
  pin or the test enable's AND, which is how it was seen.

a2 is the best and goes to both grades. The fractional-drive cells and the
gates need no other setting at 1 GHz.

Spares
------

The first build of the new base took 31 spare groups and 502 cells, not the
planned 28 and 454: the second grid over the balancer followed its
registers, which moved with the new synthesis (their box grew from 20.2 to
45.3 um to 25.4 to 48.6 um in x), and took three groups more. The boxes of
the spares' freeze (release 1.3, 900 MHz) are now fixed in the settings, so
both grades take the planned 454 cells in 28 groups on the same points, and
the floorplan check fails a list a group short (``432 in 27 groups (planned
454 in 28)``). Attempts a0 to a3 were built before this fix. Putting the
spares back on their points moved the placement, and the 900 MHz clock tree
took 0.10 mW more than in attempt a2 (3.99 against 3.88 mW), which left the
part 0.01 mW over the aim.

Utilization and area
--------------------

With the fractional-drive cells the 900 MHz layout needs 51.0% of the frozen
core and the 1 GHz one 51.6%. The band's lower edge sized the outline at RTL
freeze, and the locked die area now holds it, so ``make utilization`` keeps
the frozen core and the upper edge (54%) and reports the lower figure. It
fails on a DEF without its top row (``core 260.23 x 162.27 um is not the
frozen 260.23 x 162.54 um``) and on one that holds every SRAM twice
(``82.3% is over the band's upper edge of 54.0%``). No cell was added to hold
the band. The logic, 8,121.4 um2 at 900 MHz, meets the area aim of 8,500 um2.

Release 1.4
-----------

The layouts, as ``eco/base.sha256`` records them:

.. list-table:: sha256 of the DEFs of release 1.4
   :header-rows: 1

   * - Grade
     - sha256
   * - 900 MHz
     - ``7ac55d56d7a8a36a86ffc1b6a5dd0f40523dc94d42a0c065e5ebb4dd07914245``
   * - 1 GHz
     - ``05a71f5f3ff26b0addcad3d46ad6ca58c3c8bfe623d57b2a7828075111be4e5f``

Each grade was recorded with ``signoff run --record`` (SIGNOFF PASS on 28
checks, the record itself not judged). Earlier record runs had stopped on a
missing GDS (``make views`` does not stream one) and on the crossing of
``CREDIT_ERROR`` into the ring, which the change configuration of 1.3.1 had
listed and the base's did not. The crossing is now listed with the other
status bits. Sign-off refuses ``--record`` beside ``--release``, so the
release bars ran in runs of their own.

.. list-table:: Release 1.4 beside release 1.3.1 (run 13)
   :header-rows: 1

   * - Figure
     - 900 MHz, 1.3.1
     - 900 MHz, 1.4
     - 1 GHz, 1.3.1
     - 1 GHz, 1.4
   * - setup at SS
     - +120.0 ps
     - +96.6 ps
     - +82.3 ps
     - +80.0 ps
   * - hold at FF
     - +8.06 ps
     - +7.52 ps
     - +8.03 ps
     - +8.09 ps
   * - cells synthesized
     - 54,581
     - 52,901
     - 56,131
     - 55,282
   * - standard-cell area
     - 8,924.9 um2
     - 8,173.1 um2
     - 9,065.1 um2
     - 8,394.5 um2
   * - utilization
     - 52.8%
     - 51.0%
     - 53.2%
     - 51.6%
   * - standard cells and clock tree in the virus window
     - 25.00 mW
     - 22.41 mW
     - 28.20 mW
     - 25.62 mW
   * - IR drop, VDD and VSS
     - 0.93% and 1.15%
     - 0.92% and 1.14%
     - 1.03% and 1.28%
     - 1.02% and 1.27%
   * - SLVT share
     - 5.9%
     - 2.8%
     - 11.7%
     - 7.2%
   * - clock insertion and skew at SS
     - 276.0 and 19.6 ps
     - 284.8 and 20.1 ps
     - 281.4 and 21.4 ps
     - 280.2 and 20.2 ps
   * - port registers from their mean
     - 11.0 ps
     - 10.3 ps
     - 12.8 ps
     - 11.0 ps
   * - hold buffers
     - 554 (run 11)
     - 581
     - 656 (run 13)
     - 542

Power at 900 MHz, by part, from ``make power-reading`` on the release
layout: registers 11.07 mW, clock tree and gates 4.02 mW, logic 4.37 mW,
buffers and inverters 2.94 mW (setup repair 1.28, synthesis's own 1.20, port
buffers 0.40, hold buffers 0.04). Of the registers clocked on every edge or
behind a gate that stays open, 685 hold their value (0.68 mW internal),
down from 1,065 (1.11 mW) in 1.3, and most of them have no enable in the
RTL. The aim is missed by 0.01 mW and stays in ``signoff/pending``.

Views
-----

The ``shift`` models already carried ``scan_en``'s setup and hold against
both clocks, since the model writer takes the ring clock's budget added with
``-add_delay``. The comparison now has a row for each clock
(``scan_en@core_clk``, ``scan_en@ring_clk``), which counts only paths launched
and captured by that clock, and one for each reset into its synchronizers
(``core_rst_n@core_clk``, ``ring_rst_n@ring_clk``). The model constraints bound
each reset into its clock shorter by the synchronizers' early clock insertion
less the clock port's driver (244.3 ps for ``core_clk`` at SS at 900 MHz),
because the model's recovery arc already takes that insertion off. Without
those lines the model read the core reset's recovery 244.51 ps too
optimistically at SS (``make views-bad-inputs``), and it fails as well on
``scan_en``'s ring budget made 20 ps optimistic (+20.14 and +19.87 ps) or
left out, and on a ``shift`` model without the ring arcs.

In the release runs the models read -0.67 to +1.15 ps from the netlist at
every port and row at 900 MHz and -0.71 to +1.31 ps at 1 GHz. ``scan_en``
read -0.13 to +0.37 and -0.27 to +0.30 ps, ``core_rst_n`` +0.22 to +0.29 ps
and ``ring_rst_n`` +1.09 to +1.31 ps, the most optimistic row, within the
2 ps allowed. The written constraints read the source constraints' slack to
0.00 ps, and the three corners loaded together agreed with each alone.

Release runs
------------

The release runs come from a clean checkout beside the specification's
limits, with ``build`` linked to an empty folder. Its layouts were built
from commit ``f384eea``, and the checkout was then moved to ``5f2cbb9``,
which adds the record and changes no input of a build stage, so no stage
ran again. Later commits change only documents, records and pictures.

* ``make signoff SIGNOFF_ARGS=--release``, 900 MHz: SIGNOFF PASS on 29
  checks, ``record`` 32 of 32 items, every figure equal to the record run's;
  the project's own checks passed (clock report, utilization and its bad
  inputs, Vt, scan shift, four-state reset, clocked registers, timing
  correlation, power groups, IR map, test timing).
* ``make signoff GRADE=1000 SIGNOFF_ARGS=--release``: the same, SIGNOFF PASS
  on 29 checks with every figure equal to the record run's, and the project's
  own checks passed.
* ``make handoff`` and ``make handoff GRADE=1000``: passed in 22 and 20
  minutes. Each package reads back, the scan DEF reads back over the layout,
  and the views compare as given under Views.
* Both DEFs equal ``eco/base.sha256``, and a second clean checkout of the
  release commit ``d2f2d03`` rebuilt both to them (``make base-check``).

From the 900 MHz release run (the 1 GHz one reads the same but for its
figures)::

    PASS  crossings    9 of 9 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  slack        42 of 42 items passed, 239 s
    PASS  gatesim      24 of 24 items passed, 602 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  drc          3 of 3 items passed, 713 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS canopus_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS canopus_ats_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    test_timing: scan_enable at FF: PASS, table in build/test-timing/scan_enable_ff.txt
    compare_views: PASS
* Release 1.3.2 rebuilt from ``596816c`` with ``make change-patched`` in both
  grades, to the base DEFs of 1.3 and the patched DEFs of 1.3.1. Release 1.2
  rebuilt from ``f0dac3d`` to the DEFs of run 12 (``53cdeba4...`` at
  900 MHz, ``ac43ff98...`` at 1 GHz).
* CI (``.ci/run``) passed on a fresh clone of ``5f2cbb9`` with an empty
  home in 10 min 55 s, after a first run had stopped at the merge unit
  bench's lint (SR-62).

Not run or not checked
----------------------

* The scan DEF was read back by the router alone.
* Attempt a0's layout was rebuilt before its sign-off slack was read, so its
  slack is the router's. A make call in attempt a2's folder without its
  settings rebuilt that folder with the defaults of the time; a2's power was
  read before that, from the layout of the settings that went to both grades.
* The attempts were built before the spares were put back on their points.
* The capture measurement stays a measurement, not a check.
* ``scan_en``'s cross-clock paths are compared in no row. On the first 1.4
  layout the ``shift`` model read them more optimistically than the netlist
  at SS, by 145.7 ps from ``ring_clk`` into core flops and 55.4 ps the other
  way.
* The power aim is missed by 0.01 mW, and no fourth attempt was made.
