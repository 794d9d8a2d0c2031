12 The 1 GHz grade and release 1.2
===================================

Release 1.1 signs off at +109.2 ps of setup at SS against the 1,111 ps
period, and timed at 1,000 ps the same layout reads -1.8 ps in the router,
on a lane's adder (``u_merge.g_lane[3].u_lane.weighted_q[3]`` to
``u_lane.u_merge.sum_q[25]``). A row merges in 32 cycles, which is 32 ns at
1 GHz against 35.6 ns. This run builds a 1 GHz grade of the same RTL with the
same scripts, as ``make ... GRADE=1000``, and signs it off with its own
configuration, ``signoff/canopus_ats_1000.toml``. The 900 MHz part stays the
default. Pins, outline, macros and their places, ``LANES`` = 4, the modes and
both clocks are those of 1.1, and the testbench is the locked one.

The grade
---------

The constraints take the functional period from the grade (``GRADE`` as a
Tcl or environment variable, 900 by default). The uncertainties, derates and
port budgets are unchanged, and the scan ports keep a fifth of their clock's
period, which sign-off's configuration now states as 20% in place of
0.222 ns. Both configurations include the locked limits and one common body,
``signoff/canopus_ats.common.toml``, and set their floors in ``[vars]``.
Each floor that sign-off reports is a goal over those variables, so the
grade's run fails if its setup at SS falls under +50.0 ps, its hold under
+6.0 ps, its clock over 300 ps of insertion or 40 ps of skew, its port
registers over 50 ps from their mean, or its period off 1.000 ns.

Sign-off's power check holds the workload to the constraints' period. A
probe that gave the 900 MHz configuration's workload ``+period_ns=1.0``
failed with::

    fail period/core_clk: the workload test=workload +period_ns=1.0 runs core_clk at 1 ns,
         and the mode func signs it off at 1.111 ns; pass the bench that period in power.workload

The grade's workload is therefore ``test=workload +period_ns=1.000``. The
testbench takes the first ``+period_ns`` that it is given, so sign-off's own,
appended last, does not override it. The virus window then spans the same
1,983 cycles as at 900 MHz (1,983 ns against 2,203 ns).

Margins
-------

The stage margins are derived as in 1.1 (specification, Clocks and modes):
the floor, 1 ps for the residual between the router's timing and sign-off's,
and the worst change of an end from the stage's wires to the routed layout.
Run 12a used 1.1's measured changes, which gave 77, 55 and 53 ps. Its own
changes, measured end by end on its first routed layout over the ends within
200 ps of setup or 30 ps of hold, set the targets of runs 12b and 12:

.. list-table::
   :header-rows: 1

   * - From
     - Ends
     - Setup change, worst and 1%
     - Hold change, worst and 1%
     - Setup target
   * - clock tree (placement estimates)
     - 1,332 under 200 ps of setup, 14,621 under 30 ps of hold
     - -24.0 ps on register ends (-45.3 on two port ends), -7.8 ps
     - -36.2, -7.9 ps
     - 50.0 + 1 + 24.0 = 75 ps
   * - global route (estimates)
     - the same ends
     - -0.4, +2.5 ps
     - -13.2, -5.3 ps
     - 50.0 + 1 + 0.4 = 51.4, taken as 52 ps
   * - ECO
     - where it reroutes
     - about 1 ps
     - about 1 ps
     - 50.0 + 1 + 1 = 52 ps

The two port ends from ``mo_ready`` moved by over 40 ps because their
budgets count from the tree's mean arrival once it is built. They ended 140 ps
above the floor. Hold margins stay at 0 ps before routing and 8 ps at the
ECO, as the hold floor is the same.

Step 1: the same RTL at 1.000 ns
--------------------------------

Synthesis timed at 1,000 ps gave 55,949 cells against 54,633, and 20,781
against 20,677 um2 by its own estimate. Placement repair then met the period
with 1.9% SLVT cells, where 1.1's placement read -45.8 ps at 1,000 ps. The
tree and routing stages repaired towards their targets and, as at 900 MHz,
overshot them: the router's setup repair sizes every cell together and left
86 to 102 ps in runs 12a to 12. ``scripts/path_classes.tcl`` lists the worst
20 ends of each class in the router's timer at any stage. Before is 1.1's
layout timed at 1,000 ps, after is run 12 (ps, worst and 20th):

.. list-table:: Worst paths by class at placement, global route and routed
   :header-rows: 1

   * - Class
     - Placement, before
     - Placement, after
     - Global route, before
     - Global route, after
     - Routed, before
     - Routed, after
   * - lane adder
     - -41.7, -10.8
     - +56.3, +73.9
     - -10.1, +27.0
     - +100.4, +112.2
     - -1.8, +35.6
     - +109.7, +121.3
   * - lane multipliers
     - -33.9, -17.0
     - +55.9, +71.3
     - -2.0, +12.1
     - +96.7, +108.6
     - +2.9, +21.7
     - +104.2, +116.8
   * - into SRAMs
     - +113.5, +161.5
     - +197.8, +243.5
     - +113.0, +169.0
     - +203.6, +220.0
     - +136.9, +172.6
     - +222.4, +241.8
   * - out of SRAMs
     - +400.6, +642.1
     - +636.9, +644.5
     - +667.7, +685.6
     - +668.5, +676.5
     - +670.1, +685.1
     - +669.4, +678.8
   * - balancer
     - -43.6, +24.5
     - +64.8, +111.2
     - +8.0, +49.8
     - +110.8, +139.4
     - +14.8, +62.2
     - +118.3, +149.1
   * - ports
     - +31.5, +135.5
     - +105.3, +216.5
     - +81.3, +142.6
     - +132.0, +184.0
     - +91.5, +151.4
     - +137.4, +191.9
   * - other (the scalar unit and the rest)
     - -45.8, -26.4
     - +58.3, +70.1
     - -16.2, +7.2
     - +71.4, +97.7
     - -1.0, +17.5
     - +86.0, +107.6

Every class cleared the +50 ps floor at placement already, so no lever of
step 2 and no RTL change of step 3 was called for. The SRAM leads are taken
from each macro's own paths at the grade's period by the tree stage, as in
1.1, so that lever is part of step 1. The RTL is unchanged.

The worst path of run 12 runs through the reciprocal's correction in
``merge_scalar``, 843 ps from the launching clock pin to the data pin at SS::

    Startpoint: u_merge.u_scalar.u_recip.error_2[1]$_DFF_P_
    Endpoint: u_merge.u_scalar.u_recip.correction_low_3[36]$_DFF_P_
    0.2998 ^ u_merge.u_scalar.u_recip.error_2[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...    (23 logic cells, 12 of them SLVT)
    1.1431   data arrival time
    0.0860   slack (MET)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold at FF
     - Clock skew at SS
     - Hold buffers
     - Area (um2)
     - Result
   * - 12a
     - same RTL at 1.000 ns, targets 77, 55, 53 ps
     - +101.65 ps
     - +7.90 ps
     - 39.1 ps
     - 830
     - 9,002
     - sign-off timing, power and IR passed (``--only``)
   * - 12b
     - targets 75, 52, 52 ps from run 12a's changes
     - +100.03 ps
     - +7.79 ps
     - 38.8 ps
     - 839
     - 9,008.9
     - SIGNOFF PASS on 28; ``make timing-correlation`` failed at the ports
   * - 12
     - the port budgets' reference picked over both corners
     - +86.01 ps
     - +7.79 ps
     - 37.9 ps
     - 851
     - 9,011.6
     - SIGNOFF PASS on 28, the record; every project check passed

Run 12b: the router optimistic at the ports
-------------------------------------------

``make timing-correlation`` on run 12b failed::

    FAIL setup at SS: 14 of the worst 1000 ends differ by over 1.0 ps, most at u_merge.u_spare_gate.u_cell/ENA (+1.11 ps)
    FAIL setup at SS: 575 ports read over 1.0 ps more slack in the router's timer
    compare_timing: FAIL (func)

Every end over 1 ps came from a port: ``mo_ready`` into the output skid's
registers, ``pr_data`` into the return port's, and ``td_ready``. Registers
agreed within 0.97 ps. The budgets count from a reference register. Sign-off
times one corner a session and takes the register nearest the mean arrival
there (``u_merge.u_scalar.u_argument.low_q[12]`` at SS). The router's
sessions time SS and FF together, and the stock choice is the register
nearest the mean at both (``u_dispatch.u_causal.input_control[7]``). Both lie
within 0.03 ps of the mean at SS, but their arrivals spread differently from
early to late, 256.14 to 300.26 ps against 257.06 to 299.30 ps. An input's
setup counts from the late arrival and an output's from the early one, so the
router read both about 1 ps more optimistically. Registers within 0.25 ps of
the mean at SS spread by 41.8 to 44.4 ps, so any single choice can be 1 ps
off sign-off's. At 900 MHz the same mechanism stayed under 0.35 ps.

``flow/port_reference.tcl`` now picks the register whose early arrival lies
least after, and whose late arrival least before, those of every register
within 0.25 ps of the mean at each corner. On run 12 it stood 0.81 to
1.02 ps inside those bounds, and the router read ports at most 0.80 ps more
optimistically than sign-off. Only the grade's layout sessions use it. The
900 MHz part keeps the stock choice so that it rebuilds to the layout of
1.1, and sign-off and the hand-off constraints are unchanged, since they time
one corner a session.

.. list-table:: Router's timing minus sign-off's on run 12 (ps)
   :header-rows: 1

   * - Mode and check
     - Registers, worst 1,000
     - Ports, all
     - Ports in the worst 1,000
   * - ``func`` setup at SS
     - -0.22 to +0.15
     - -30.76 to +0.60
     - -24.55 to +0.51
   * - ``func`` hold at FF
     - -0.05 to +0.09
     - -17.70 to +0.41
     - +0.08 to +0.41
   * - ``shift`` setup at SS
     - -0.22 to +0.15
     - -30.78 to +0.80
     - -30.78 to +0.80
   * - ``shift`` hold at FF
     - -0.04 to +0.06
     - -17.70 to +0.61
     - +0.08 to +0.41

Worst paths of run 12
---------------------

.. list-table:: Sign-off, run 12
   :header-rows: 1

   * - Mode and check
     - Slack
     - Start
     - End
   * - ``func`` setup at SS
     - +86.01 ps
     - ``u_merge.u_scalar.u_recip.error_2[1]``
     - ``u_merge.u_scalar.u_recip.correction_low_3[36]``
   * - ``func`` setup at SS, next class
     - +96.96 ps
     - ``u_merge.header_max[0]``
     - ``u_merge.u_scalar.u_difference.sum_q[26]``
   * - ``func`` hold at FF
     - +7.79 ps
     - ``wi_data[51]``
     - ``u_dispatch.u_queue.arrival_item[51]``
   * - ``shift`` setup at SS
     - +5.756 ns
     - ``u_ring_reset.third_stage``
     - ``ring_out_valid``
   * - ``shift`` hold at FF
     - +7.79 ps
     - ``wi_data[51]``
     - ``u_dispatch.u_queue.arrival_item[51]``

Power by group
--------------

Sign-off's power of the virus window, by ``make power-groups`` with the
900 MHz part's record as the earlier run. The window is the same 1,983
cycles in both grades, so a power that scales with the clock alone rises by
11.1%.

.. list-table:: Power by group (mW, cells in parentheses)
   :header-rows: 1

   * - Group
     - 900 MHz
     - 1 GHz
     - Change
   * - SRAMs
     - 33.463 (12)
     - 37.015 (12)
     - +10.6%
   * - clock tree
     - 4.257 (577)
     - 4.532 (445)
     - +6.5%
   * - registers
     - 11.505 (10,236)
     - 12.701 (10,236)
     - +10.4%
   * - hold buffers
     - 0.056 (554)
     - 0.069 (851)
     - +22.8%
   * - combinational logic
     - 9.243 (47,094)
     - 10.657 (48,444)
     - +15.3%
   * - all
     - 58.524
     - 64.973
     - +11.0%
   * - standard cells and clock tree
     - 25.060
     - 27.958
     - +11.6%

The combinational logic rose by more than the clock, since the 1 GHz
netlist holds 1,350 more such cells and faster ones. The clock tree rose by
less, with 132 fewer buffers.

Figures of the release
----------------------

Both grades were recorded with ``signoff run --record`` on the same tools.
The 900 MHz part's figures equal run 11's, with the floors' new goals added,
and its flow gives run 11's DEF to the byte (sha256 ``53cdeba4...``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
     - Floor
   * - setup at SS, ``func``
     - +109.19 ps
     - +86.01 ps
     - +55.6 ps or +50.0 ps
   * - hold at FF, both modes
     - +8.07 ps
     - +7.79 ps
     - +6.0 ps
   * - ``shift`` setup at SS
     - +5.757 ns
     - +5.756 ns
     - clean
   * - clock insertion and skew at SS
     - 277.8 and 23.0 ps
     - 277.6 and 37.9 ps
     - 300 and 40 ps
   * - port registers from their mean, worst corner
     - 12.5 ps
     - 16.5 ps
     - 55.6 ps or 50.0 ps
   * - SLVT cells
     - 8.5%
     - 11.4%
     - 28%
   * - static drop, VDD and VSS
     - 0.93% and 1.15%
     - 1.03% and 1.28%
     - 2.4%
   * - standard-cell area
     - 8,873.5 um2
     - 9,011.6 um2
     - about 9,420 um2
   * - utilization
     - 52.7%
     - 53.0%
     - 53% within 1 point
   * - hold buffers
     - 554
     - 851
     -
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS

BIST passes on each grade's final netlist in sign-off's ``gatesim`` check
(``+test=bist`` and ``+test=bist_fault``). ``make clocked-registers``,
``make timing-correlation``, ``make backend-checks``, ``make ir-map`` and
``make power-groups`` pass for both grades.

Release
-------

Release 1.2 is commit ``f0dac3d``, which holds both records. From a clean
checkout of it, ``make signoff GRADE=1000`` gave SIGNOFF PASS on 28 checks in
16.5 minutes, with every figure equal to the record and the same DEF
(sha256 ``ac43ff98...``), and the project's own checks passed. ``make handoff
GRADE=1000`` passed in 28.5 minutes: the package reads back, and its models
stand within -0.72 to +0.35 ps of the source constraints at every port and
corner. ``signoff run --release`` with the lock gave SIGNOFF PASS on 29 for
each grade, in 12.6 and 14.2 minutes. Release 1.1's commit, ``4a8ad48``,
still builds to run 11's DEF, as does the 900 MHz part of 1.2.

Layout and drop of the 1 GHz grade
----------------------------------

The grade keeps 1.1's floorplan. Its routed layout (``make layout-image
GRADE=1000``) and its static drop at the virus window's power (``make ir-map
GRADE=1000``, 7.21 mV on VDD and 8.93 mV on VSS, worst at the tile queue's
macro) are drawn from run 12:

.. image:: ../doc/images/grade1000/layout.png
   :width: 480
   :alt: routed layout of the 1 GHz grade

.. image:: ../doc/images/grade1000/ir_drop_vdd.png
   :width: 480
   :alt: static drop on VDD of the 1 GHz grade

.. image:: ../doc/images/grade1000/ir_drop_vss.png
   :width: 480
   :alt: static drop on VSS of the 1 GHz grade

What was not checked
--------------------

* The SRAM views are typical only, so paths through the SRAMs and the power
  and IR figures of both grades are estimates, as sign-off notes.
* Step 2's levers (VT, the lane band's placement, sizing and mapping) and
  step 3's RTL changes were not tried, since step 1 met every floor. The
  lanes' adder leaves 109.7 ps at 1 GHz, so the grade has no margin study
  beyond that.
* The bench runs at 1.111 ns, the period that ``design.json`` gives, in both
  grades. Only the power workload runs at 1.000 ns. The bench's goals are in
  cycles and do not depend on the period.
* The margins were measured once, on run 12a. Run 12's own stage changes were
  not measured again.
* Hold buffers rose from 554 to 851 at 1 GHz. No aim was set for the grade,
  and their cause was not traced.
