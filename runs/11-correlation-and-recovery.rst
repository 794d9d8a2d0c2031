11 Timing correlation, margins and release 1.1
===============================================

Release 1.0.2 signed off with margins sized to cover an unexplained gap
between the router's timing and sign-off's. Setup was repaired towards
100 ps, and hold towards 11 ps at the ECO. This run compared the two end by end on the
routed layout of 1.0.2, found and mended each cause, derived the margins
again, and then tried the levers for power and area one at a time. The
RTL, pins, outline and testbench are those of 1.0.2.

The flow against sign-off on the layout of 1.0.2
--------------------------------------------------

``scripts/flow_endpoints.tcl`` times a layout as the ECO stage does, both
corners in one session, and writes the worst slack of every end at SS
(setup) and FF (hold), and the clock arrival at every register and SRAM.
``scripts/compare_timing.py`` matches them with sign-off's reports of the
same layout (``timing/MODE/CORNER/sta.tsv``), after it checks that sign-off
read the same DEF. The figures are the router's slack minus sign-off's, so a
positive figure is optimistic. The ECO stage of 1.0.2, with its own
extraction, on the layout of run 10:

.. list-table:: ``func`` mode, 1.0.2's ECO timing against sign-off (ps)
   :header-rows: 1

   * - Class
     - Setup at SS, worst
     - spread
     - Hold at FF, worst
     - spread
   * - register to register
     - -41.06
     - -41.06 to +9.34
     - -12.41
     - -12.41 to +6.79
   * - into SRAMs
     - -25.16
     - -25.16 to -0.54
     - -8.72
     - -8.72 to +5.93
   * - out of SRAMs
     - -10.38
     - -10.38 to +3.84
     - -3.36
     - -3.36 to +1.36
   * - ports
     - -37.91
     - -37.91 to +4.30
     - -17.49
     - -17.49 to +3.80
   * - clock-gate enables
     - -9.71
     - -9.71 to -4.45
     - -7.56
     - -7.56 to +6.20
   * - scan paths (``shift``)
     - -9.26
     - -9.26 to +2.34
     - +4.18
     - -2.01 to +4.18
   * - clock arrival at registers
     - +6.09
     - +0.37 to +6.09
     - -2.82
     - -2.82 to +0.23

On the worst 1,000 ends, setup read 5.06 to 25.24 ps worse than sign-off,
and hold at FF up to 4.75 ps better (``gen_row[3].u_row_ram.u_macro/wd_in[28]``),
which is why the ECO had needed 11 ps. Sign-off lists no arrival at a macro's
clock pin, so the SRAMs are compared through the ends into and out of them.

Causes
~~~~~~

Three causes account for the whole gap outside the ports. Each was taken
apart by changing one input at a time on the same layout.

Extraction. The router's extraction is an engine of its own. On the 1.0.2
layout it read 70.08 pF where sign-off's read 64.03 pF (+9.45%), 17.25 pF of
it as coupling where sign-off kept 28.67 pF, and 1.8% less resistance. None
of its options moved the SPEF. OpenROAD's extraction, which sign-off runs,
with the platform's cut resistances set on the cut layers, writes sign-off's
SPEF to the byte; without the cut resistances it reads half the resistance.
With sign-off's SPEF in the router's session, setup on the worst 1,000 ends
came within 17.44 ps and hold within 2.58 ps, and the register arrivals
within 0.11 ps.

Timer. The router times the inputs of a gate that carry one signal as
switching together. ``make correlation-cases`` times a NAND and a NOR whose
inputs share a signal:

.. code-block:: text

   joint_inputs: NOR, two nets into both inputs, max slack 871.49 ps | sign-off's timer 873.59 ps
   joint_inputs: NOR, two nets into both inputs, min slack  74.06 ps | sign-off's timer  82.13 ps
   joint_inputs: NAND, one net into both inputs, min slack  78.44 ps | sign-off's timer  79.35 ps

With each input timed alone (``tools/timer.tcl``) the router's slacks equal
sign-off's timer's on every line, and with both fixes the worst 1,000 ends on
the 1.0.2 layout came within 0.30 ps in setup and 0.73 ps in hold.

Ports. The router's session holds SS and FF together, and the constraints
give a port's budget one reference register for both corners. Sign-off takes
the register nearest the mean arrival at each corner on its own
(``u_merge.g_lane[1].u_lane.u_weight.low_q[0]`` at SS, another at TT and at
FF), where the router's session took
``u_merge.g_lane[0].u_lane.u_merge.sum_q[20]``, which shares less clock path
with the port registers. Ports therefore read up to 30 ps less setup and
16 ps less hold in the router than in sign-off, and at most 0.35 ps more.
This is left as it is, because the router is only pessimistic there, and the
comparison fails if a port reads over 1 ps more slack than sign-off.

Sign-off's own extraction is wrong in one place. It reads the clock feeder's
wide wires (0.12 um on M5, 0.16 um on M6 and M7) at the least width:
``make wide-wires-case`` gives ``clk_feeder4826`` 931.5 ohm with its wide rule
and without it, where five times the width should give about a fifth of the
M6 part. The router's extraction gave 319 ohm. Every register's clock passes
the feeder, so its delay drops out of every register and port check, but
sign-off's insertion figure carries it. The item stands in
``signoff/pending`` as a fault of the tool, and no flow setting works round
it. (Run 12 found that this case extracted the same wires twice, since
clearing the rule in OpenDB leaves the routed wires as drawn. Its case now
works the ohms out by hand and extracts a copy drawn at the least width, and
the fault stands.)

The fix
~~~~~~~

Every layout session now times each input alone. The routed stages write a
DEF, and ``flow/extract.tcl`` extracts it in OpenROAD with the cut
resistances, for the ECO, for the hand-off SPEF and for the comparison. The
comparison runs in ``make signoff`` as ``make timing-correlation`` and fails
if any of the worst 1,000 ends outside the ports differs by over 1 ps, if a
port reads over 1 ps more slack, or if a register's arrival differs by over
1 ps. On the router's own extraction of the final layout it fails
(``make timing-correlation-bad-input``):

.. code-block:: text

   spef_totals: capacitance (pF): 70.08 against 64.03, ratio 1.0945
   FAIL setup at SS: 997 of the worst 1000 ends differ by over 1.0 ps, most at u_merge.u_scalar.u_recip.correction_low_3[25]$_DFF_P_/D (-15.77 ps)
   FAIL hold at FF: 162 of the worst 1000 ends differ by over 1.0 ps, most at gen_row[3].u_row_ram.u_macro/wd_in[24] (+4.76 ps)

On the layout of this release (run 11, sign-off's reports of the record run):

.. list-table:: Router minus sign-off on run 11's layout (ps)
   :header-rows: 1

   * - Class
     - Setup at SS, all ends
     - worst 1,000
     - Hold at FF, all ends
     - worst 1,000
   * - register to register
     - -0.37 to +0.25
     - -0.23 to +0.07
     - -0.37 to +0.18
     - -0.11 to +0.09
   * - into SRAMs
     - -0.99 to +0.18
     - none
     - -0.22 to +0.86
     - -0.07 to +0.81
   * - out of SRAMs
     - -0.02 to +0.03
     - none
     - -0.04 to +0.02
     - none
   * - ports
     - -30.51 to +0.35
     - +0.19
     - -16.07 to +0.08
     - -0.26 to +0.08
   * - clock-gate enables
     - -0.08 to +0.12
     - none
     - -0.05 to +0.13
     - none
   * - scan paths (``shift``)
     - -0.16 to +0.12
     - none
     - -0.11 to +0.10
     - -0.11 to +0.09
   * - clock arrival at registers
     - -0.14 to 0.00
     -
     - -0.02 to +0.10
     -

Sign-off read setup +109.19 ps and the router +109.17 ps. Hold at FF was
+8.07 ps in sign-off and +8.06 ps in the router. ``shift`` gave the same classes, except that its worst
1,000 setup ends, all over 5.7 ns, take 98 ports. The router put the SRAM
clocks 231.6 to 264.2 ps after the pin at SS, and 137.2 to 155.2 ps at FF.

Derived margins
---------------

Each stage's margin is the floor, 1 ps for the residual above, and the worst
change of an end from the stage's wires to the routed layout's extraction
(specification, Clocks and modes). The changes were measured end by end on
run 11a, the first layout with the mended timing and the old margins:

.. list-table::
   :header-rows: 1

   * - From
     - Ends
     - Setup change, worst and 1%
     - Hold change, worst and 1%
   * - clock tree (placement estimates)
     - 830 under 200 ps of setup, 14,400 under 30 ps of hold
     - -24.9, -11.4 ps
     - -12.9, -5.9 ps
   * - global route (estimates)
     - 860 and 14,686
     - -2.1, +2.7 ps
     - -12.7, -4.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup target, 1.0.2
     - Setup target, 1.1
     - Hold margin, 1.0.2
     - Hold margin, 1.1
   * - clock tree
     - 100 ps
     - 82 ps
     - 2 ps
     - 0 ps
   * - global route
     - 100 ps
     - 60 ps
     - 2 ps
     - 0 ps
   * - ECO
     - 100 ps
     - 58 ps
     - 11 ps
     - 8 ps

The ECO's new wires are estimated until they are routed. The worst hold that
it left moved by 0.7 ps at most once routed (run 11d: 8.1 ps in the ECO,
7.39 ps at sign-off). Hold before routing is repaired to 0 ps, because the
estimates read hold up to 13 ps worse or 45 ps better than the routed layout,
and the ECO mends the rest on extracted parasitics.

Levers
------

Runs 11a to 11k each changed the run named in the third column, from the
placement on. Power is the standard cells' and the clock
tree's in the virus window, by ``scripts/stage_power.tcl`` with run 10's
activity from sign-off (on run 10's own layout it gives sign-off's 24.849 mW
exactly). Cells that a run renamed take activity propagated from their
neighbours, which moved the hold buffers' share by up to 0.08 mW between
otherwise equal layouts, so figures closer than 0.2 mW are not told apart.
Area is the standard cells' without taps, and hold buffers are counted by
name on the final layout. Slack is sign-off's, from ``--only timing``, where
it was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Against
     - Power at global route (mW)
     - Area at global route (um2)
     - Setup at global route (ps)
     - Power, final (mW)
     - Area, final (um2)
     - Hold buffers
     - Sign-off setup / hold (ps)
     - Kept
   * - 10
     - release 1.0.2
     -
     -
     -
     - +113.3
     - 24.849
     - 8,945.8
     - 1,630
     - +123.4 / +8.37
     -
   * - 11a
     - timer and extraction as sign-off's, old margins
     - 10
     -
     -
     - +109.9
     - 25.167
     - 8,937.7
     - 1,682
     - +124.8 / +11.06
     - yes
   * - 11b
     - derived setup targets, ECO hold margin 8 ps
     - 11a
     - 25.374
     - 8,905.8
     - +104.6
     - 24.925
     - 8,920.4
     - 1,422
     - +114.9 / +8.07
     - yes
   * - 11c
     - hold repaired to 0 ps before routing
     - 11b
     - 25.386
     - 8,897.3
     - +108.1
     - 24.930
     - 8,917.7
     - 1,377
     - +116.0 / +8.05
     - yes
   * - 11d
     - each SRAM's lead from its own paths
     - 11b
     - 25.673
     - 8,871.3
     - +98.0
     - 25.225
     - 8,881.4
     - 887
     - +108.2 / +7.39
     - yes
   * - 11e
     - tree buffers up to BUFx8 only
     - 11d
     - 25.871
     - 8,890.6
     - +91.2
     - 25.407
     - 8,907.3
     - 750
     - not run
     - no
   * - 11f
     - power recovery after the tree's repair
     - 11d
     - 25.634
     - 8,871.3
     - +96.7
     - 25.168
     - 8,882.2
     - 900
     - not run
     - no
   * - 11g
     - slack given for area and power in placement and repairs
     - 11d
     - 25.368
     - 8,857.7
     - +89.7
     - 24.890
     - 8,883.6
     - 937
     - not run
     - no
   * - 11h
     - power weighted in placement and repair
     - 11d
     - 25.559
     - 8,864.9
     - +90.3
     - 25.111
     - 8,873.2
     - 560
     - not run
     - yes
   * - 11i
     - 11g and 11h together
     - 11d
     - 25.386
     - 8,880.3
     - +80.1
     - 24.947
     - 8,892.2
     - 875
     - +92.6 / +8.06
     - no
   * - 11j
     - 11g with 11c's hold margin
     - 11g
     -
     -
     - +82.6
     - 24.835
     - 8,882.8
     - 937
     - not run
     - no
   * - 11k
     - 11j with power weighted at half
     - 11j
     -
     -
     - +76.2
     - 25.001
     - 8,884.3
     - 1,091
     - not run
     - no
   * - 11
     - 11h with 11c's hold margin: the release
     - 11h
     - 25.557
     - 8,863.3
     - +97.0
     - 25.114
     - 8,873.5
     - 554
     - +109.2 / +8.07
     -

Runs 11e to 11k were judged on their flow figures, and 11i was also taken
through sign-off's timing because it moved setup most. Runs 11j and 11k were
estimated with the activity of run 11's own sign-off, which reads 0.05 mW
under run 10's on the same layout.

* The derived targets (11b) gave back 17 um2 and 260 hold buffers. The
  router's setup repair sizes all cells together and left 113 ps at the tree
  stage against an 82 ps target, so little more came back.
* Each SRAM's lead (11d) took the hold buffers on SRAM inputs from 646 in
  run 11a to 222. The leads grew by up to 40 ps at SS (``gen_row[5]``), and
  setup into the SRAMs stayed above 220 ps (above 140 ps in the release).
  Power rose 0.3 mW, more than the estimate's 0.2 mW resolution.
* Smaller tree buffers (11e) took 388 more clock cells and 0.18 mW more.
* The router's power recovery (11f) changed no cell of note.
* Slack given for area (11g) took 1.3% of the power and 8 ps of setup at
  global route, and cost 50 hold buffers.
* Power weighted in placement and repair (11h) places registers nearer their
  clock buffers. Hold buffers fell from 887 to 560, and the tree took 102
  more cells.
* The release keeps 11h, which meets the hold-buffer aim and gives the least
  area, and costs 0.2 mW against 1.0.2 (sign-off: 25.06 mW against 24.85).
  11j kept 1.0.2's power (24.84 mW) at 937 hold buffers, over the aim.

Power by group
--------------

Sign-off's power of the virus window, each from its own simulation of its
own netlist, grouped by ``make power-groups`` (``POWER_BEFORE`` naming run
10's reports):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0.2, run 10 (mW)
     - 1.1, run 11 (mW)
     - Change
     - Instances, 1.0.2
     - Instances, 1.1
   * - SRAMs
     - 33.456
     - 33.463
     - +0.0%
     - 12
     - 12
   * - clock tree
     - 4.186
     - 4.257
     - +1.7%
     - 473
     - 577
   * - registers
     - 11.460
     - 11.505
     - +0.4%
     - 10,236
     - 10,236
   * - hold buffers
     - 0.067
     - 0.056
     - -16.7%
     - 1,630
     - 554
   * - combinational logic
     - 9.136
     - 9.243
     - +1.2%
     - 46,680
     - 47,094
   * - all
     - 58.305
     - 58.524
     - +0.4%
     -
     -
   * - standard cells and clock tree
     - 24.849
     - 25.060
     - +0.9%
     -
     -

The hold buffers counted here are the cells that the router named for hold
repair. Release 1.0.2's record counted 1,186 from the stages' cell counts,
which came out low because the same repairs also removed cells.

Registers take about 11.5 mW and the clock tree about 4.3 mW of the standard
cells' 25 mW. In run 10's virus window 6,405 of the 10,211 scan flops are
clocked on every edge, and 937 of those hold their value through the whole
window. The registers' internal power is 10 mW, which no layout lever
reaches. Gating the clock of those 937 flops would need RTL or synthesis
changes, which this release leaves alone.

Aims
----

.. list-table::
   :header-rows: 1

   * - Aim
     - 1.0.2
     - 1.1
     - Attempts
     - Status
   * - standard cells and clock tree 10% below 1.0.2 (22.4 mW)
     - 24.85 mW
     - 25.06 mW (+0.9%)
     - derived margins (11b), smaller tree buffers (11e), power recovery
       (11f), slack for area (11g), power weighted (11h)
     - missed, listed in ``signoff/pending``
   * - standard cells at most 8,500 um2
     - 8,945.8 um2
     - 8,873.5 um2 (-0.8%)
     - derived margins (11b), SRAM leads (11d), slack for area (11g), power
       weighted (11h)
     - missed, listed in ``signoff/pending``
   * - at most 900 hold buffers
     - 1,630
     - 554
     - derived margins, SRAM leads, power weighted
     - met

The area aim lies below what the netlist itself takes: the synthesized and
scan-replaced netlist holds 8,464.8 um2 (3,732.5 of registers), and the 825
port buffers that sign-off's ``electrical`` check asks for add 84.2 um2,
8,549 um2 before any clock buffer or repair. The power aim would need a
quarter of the clock tree and every repair cell gone at once.

Worst paths
-----------

From sign-off's reports of the record run:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
   * - ``func`` setup at SS
     - +109.2 ps
     - ``u_merge.g_lane[3].u_lane.weighted_q[3]``
     - ``u_merge.g_lane[3].u_lane.u_merge.sum_q[25]``
   * - ``func`` and ``shift`` hold at FF
     - +8.07 ps
     - ``u_merge.stage_index[48]``
     - ``u_merge.stage_index[47]``
   * - ``shift`` setup at SS
     - +5.757 ns
     - ``u_ring_reset.third_stage``
     - ``ring_out_valid``

.. code-block:: text

   SIGNOFF PASS canopus_ats: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8873.5 power_mw=58.524 setup_slack_ns=0.10919 hold_slack_ns=0.008065 standard_cell_power_mw=25.06

The setup path is a lane's multiply into its adder's sum register. Hold is
tightest between two registers of the merge pipeline's index chain.

The release
-----------

The record run, ``signoff run --record`` on commit ``4a8ad48``, gave SIGNOFF
PASS on 28 checks. ``make signoff`` from a clean clone of the same commit
took 15.7 minutes, wrote the same DEF, gave SIGNOFF PASS on 28 checks with
the record's figures, and every project check passed: 10,248 of 10,248
registers clocked and 10,211 of 10,211 scan inputs timed in both modes at SS,
TT and FF, with 112 buffers on scan paths alone (210 in run 10). In run 11b,
the first run with the ``shift`` ECO, that stage found two ends at +7.7 ps
and mended them to +8.1 ps. In run 11 it found nothing to mend.
``make handoff`` from another clean clone took 25 minutes and passed. The
model read within 0.66 ps of the netlist in setup and 0.49 ps in hold at
every corner (4.85 ps in hold in run 10, with the router's extraction in the
views), the written constraints agreed exactly, and so did the three corners
loaded in one session. ``make views-bad-inputs`` failed as it must, by up to
29.55 ps on the model without derates and 19.45 ps on the moved reference.

``signoff run --release`` in the project's checkout, with the lock, gave
SIGNOFF PASS on 29 checks and the record's figures (10.0 minutes).

Release 1.0.2 still builds: its commit ``bd66169``, cloned and run to GDS
with the same tools (``make final``, 72 s), gave run 10's DEF to the byte.

What went unchecked
-------------------

* Runs 11e to 11h, 11j and 11k were not taken through sign-off. Their power
  figures are the flow's estimate, with run 10's activity for 11e to 11h and
  run 11's for 11j and 11k.
* Sign-off lists no clock arrival at an SRAM's clock pin, so those are
  compared only through the ends into and out of the SRAMs.
* The SRAMs' timing and power views are typical only, so paths through them,
  their 33.5 mW and the IR figures are estimates.
* The effect of sign-off's extraction of the feeder on its insertion figure
  was not measured.
