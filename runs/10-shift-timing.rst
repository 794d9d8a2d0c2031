10 Shift-mode timing and release 1.0.2
======================================

Release 1.0.1 signed off ``shift`` mode at +5.76 ns setup and +6.5 ps hold.
This run measured which registers and scan inputs that mode actually times,
mended the constraints and the flow so that every register is timed through
its clock gate in both modes, restitched the chains, and signed off again.

The finding
-----------

In ``shift`` the constraints held ``scan_en`` and ``test_mode`` at 1 at the
ports. Their AND is the test enable of all 30 clock gates. The timer passes no
clock edge through a gate whose ``SE`` or ``ENA`` is held at 1, which the
two-cell case in ``tests/cases/clock_gate`` shows (``make clock-gate-case``):

.. code-block:: text

   held_enable: SE held 1  r1 unclocked paths to r1/D 0, check_setup lists {dout}
   held_enable: ENA held 1 r1 unclocked paths to r1/D 0, check_setup lists {dout}
   held_enable: SE held 0  r1 clocked   paths to r1/D 1, check_setup lists {}
   held_enable: both free  r1 clocked   paths to r1/D 1, check_setup lists {}

``check_setup -verbose`` names only the unconstrained output, never the
unclocked register.

The count below was taken by ``scripts/clocked_registers.tcl`` (``make
clocked-registers``) on the routed layout of 1.0.1, with its netlist and
extracted SPEF, the kit's Liberty and the committed constraints of 1.0.1,
one mode and corner a session. FF and SS gave the same counts.

.. list-table:: Registers with a clock and scan inputs that are timed ends, 1.0.1
   :header-rows: 1

   * - Group
     - Registers
     - Clocked, ``func``
     - Clocked, ``shift``
   * - ``core_clk`` behind a gate
     - 8,851
     - 8,851
     - 0
   * - ``core_clk`` ungated (SRAMs included)
     - 1,292
     - 1,292
     - 1,292
   * - ``ring_clk``
     - 105
     - 105
     - 105
   * - scan inputs timed (``SI``)
     - 10,211
     - 10,211
     - 1,004

By chain, ``shift`` mode clocked 116, 173, 182, 38, 10, 108, 63, 101, 2, 76,
10, 156, 3, 0, 0 and 237 of the 632 or 633 flops of chains 0 to 15, and all
85 of chain 16 on ``ring_clk``. Chains 13 and 14 had no clocked flop at all.

Two things were not as the plan assumed:

* Sign-off's own session clocked every register. Its timing reports of run 09
  list 10,236 clock sinks with an arrival and 21,873 setup ends in both
  modes, at SS and FF alike, and its reports reach gated registers such as
  ``u_merge.u_store.buffer_data[140]`` in ``shift`` mode. The ``shift``
  figures that sign-off gave for 1.0 and 1.0.1 therefore did cover the gated
  registers. What did not were the router's timing, the hand-off's written
  ``shift`` constraints and any stock timer that reads them. Sign-off's
  ``constrained`` check passed on those constraints.
* In ``func`` mode the timer keeps the ``SI`` setup and hold checks although
  ``SE`` is held at 0, so all 10,211 scan inputs were timed there, and the
  flow's functional hold repair had already put 1,705 buffers on scan paths
  alone.

The fix
-------

**Constraints.** ``test_mode`` is held at 1 at its port and scan enable at 1 at
each scan flop's ``SE`` pin, and the ``scan_en`` port stays free, so the gates'
test enable is free and each gate passes the clock. The scan shift simulation
drives ``scan_en`` and ``test_mode`` to 1, which gives every held pin the
value that the constraints hold, and the check reads those values in its
session: ``test_mode`` 1, all 10,211 scan ``SE`` pins 1, no gate pin at 1.
``func`` times exactly as before: on the layout of 1.0.1 the old and new
constraints give the same 22,239 setup and 22,197 hold ends at SS and at FF,
every slack equal to the femtosecond.

**Flow.** The clock-tree and routing stages repair ``func`` and then switch
the session to ``shift`` and repair it, setup only where it misses. The first
try repaired ``shift`` setup as well, and at 10 ns the repair gave back area,
removing 79 buffers that the functional repair had put in, so setup repair
in ``shift`` runs only on a miss. The ECO stage times ``shift`` on its extraction and stops under
its hold margin. A mode switch drops the constraints and parasitics, and the
first switch read the constraints before any parasitics. They then picked a
reference register that the clock reaches about 20 ps before the mean, and
``shift`` read input hold at 7.47 ps. The switch now reads the parasitics
first.

**Stitching.** With the gated registers timed, the buffers on scan paths were
counted by hop. Between flops of one gate's branch, 7,543 hops took 50
buffers. Between the branches of two gates, 2,651 hops took 1,634. Such hops
share little clock path, so the 5% derates on the rest leave them short at FF.
Each chain's region is now stitched branch by branch, and the branches in
bands of their centres.

.. list-table:: Hops between chained flops and the buffers on them, at FF
   :header-rows: 1

   * - Hop
     - 1.0.1 hops
     - 1.0.1 buffers
     - 1.0.2 hops
     - 1.0.2 buffers
   * - within one gate's branch
     - 7,543
     - 50
     - 10,091
     - 206
   * - between two branches
     - 2,651
     - 1,634
     - 103
     - 37

Most of the 206 came with the ECO's wider hold margin below.

**Knock-on fixes.** The new placement put six SRAM clock buffers on one tree
net, and one round of aiming left four SRAMs under 10 ps ahead of their
registers. The clock-tree stage now aims and resizes up to three rounds until
every lead lies in 10 to 50 ps (it took three). Setup is repaired towards
100 ps at SS, since an unchanged flow read +72.5 ps after the ECO. The first
whole sign-off of the new layout read +5.95 ps hold at FF on
``gen_row[2]`` ``wd_in[26]``, under the +6.0 ps floor, so the ECO's hold
margin rose from 9 to 11 ps (441 buffers).

**View comparison.** The hand-off comparison read the three-corner session's
port slack from ``report_slack``, which read the reset-gated handshake
outputs 17 to 35 ps more optimistic than their worst path. With CRPR on and
the clocks propagated, the timer keeps one arrival at such a port for each
launch clock pin: at ``wi_ready`` at SS, ``u_bist.busy`` (630.98 ps),
``u_core_reset.third_stage`` (611.12 ps) and
``u_dispatch.u_queue.ready_register`` (595.72 ps), all against a required
time of 834.57 ps. ``report_slack`` merges them as it merges arrivals and
kept the largest setup slack, 238.85 ps, where the worst path has 203.59 ps.
The seven-cell case ``tests/cases/views/crpr_tags`` shows 20.82 ps of the
same, which goes away without CRPR or without the derates, and stays without
the reference pin, the reset's bound or its false path. The pin's
``slack_max`` property agreed with the worst path, so the one-corner
comparison had been right, and the three-corner one agreed only because its
reference read the same way. Both now take each port's slack from its worst
path by ``find_timing_paths``. On the views of 1.0.1 the one-corner figures
stayed within 0.01 ps, the three-corner session still agreed to 0.00 ps, and
the two bad inputs still failed: a model without derates by up to +29.29 ps,
and the SS constraints at FF by 3.21 ps in ``func`` and 11.35 ps in
``shift`` mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (run 09)
     - 1.0.2 (run 10)
   * - registers clocked in ``shift``, stock timer, SS and FF
     - 1,397 of 10,248
     - 10,248 of 10,248
   * - scan inputs timed in ``shift``
     - 1,004 of 10,211
     - 10,211 of 10,211
   * - buffers on scan paths alone
     - 1,705
     - 210 (127 before the ECO's margin rose to 11 ps)
   * - hold buffers, clock tree / global route / ECO
     - 1,063 / 262 / not counted
     - 675 / 70 / 441
   * - ``shift``-only hold buffers
     - not timed
     - 0 and 0
   * - setup at SS, ``func`` (sign-off)
     - +95.4 ps
     - +123.4 ps
   * - hold at FF, ``func`` and ``shift`` (sign-off)
     - +6.5 ps
     - +8.4 ps
   * - setup at SS, ``shift`` (sign-off)
     - +5.76 ns
     - +5.75 ns
   * - worst ``SI`` hold at FF (sign-off)
     - not read
     - +9.8 ps
   * - clock insertion and skew at SS
     - 289.4 and 25.4 ps
     - 279.1 and 31.3 ps
   * - SLVT share
     - 1.2%
     - 5.1%
   * - cells after routing
     - 60,476
     - 59,019

The worst ``shift`` paths at sign-off:

.. code-block:: text

   FF hold   +8.37 ps  u_merge.u_store.buffer_data[41]/QN -> gen_row[0].u_row_ram.u_macro/wd_in[41]
   FF hold   +9.76 ps  u_merge.u_store.stored[254]/QN -> u_merge.u_store.stored[250]/SI (worst scan input)
   SS hold  +21.08 ps  scan_in[3] -> u_dispatch.u_balancer.g_slot[4].entry[3][4]/SI
   SS setup  +5.753 ns u_ring_reset.third_stage/QN -> ring_out_valid (output)

Sign-off runs
-------------

``signoff run --record`` on the layout of ``bd66169`` gave SIGNOFF PASS on 28
checks and wrote ``runs/signoff.csv``. From a fresh clone of ``bd66169``, with
``build`` a link to an empty folder, the flow rebuilt the same layout (equal
DEF and netlist) and ``make signoff`` passed in 20.3 minutes, the figures
within the record's bounds:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 848 s
   PASS  constrained  19 of 19 items passed, 848 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  record       25 of 25 items passed, 0 s
   figures: ... power_mw=58.305 period_ns=1.111 setup_slack_ns=0.12338 hold_slack_ns=0.008374 ...
   SIGNOFF PASS canopus_ats: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   clocked_registers: PASS: func at FF
   clocked_registers: PASS: shift at SS

The project's own checks passed with it: the clock report, utilization
(52.8%), SLVT share, the scan flush through all 17 chains, the four-state
reset run, the IR map and ``make clocked-registers`` in both modes at SS, TT
and FF. ``make handoff`` then passed in 27.6 minutes. The models were within
-4.85 to +0.20 ps of the netlist under the source constraints, the written
constraints and the three-corner session agreed to 0.00 ps.
``signoff run --release`` in the project's checkout, with the lock, gave
SIGNOFF PASS on 29 checks in 15.6 minutes.

CI (``.ci/run``) passed on ``4bcde80`` in 359 s and on ``27b49d6`` in
351 s, each in a fresh clone with an empty home folder.

``make clocked-registers-bad-input`` runs the check on the ``shift``
constraints of 1.0.1 restated (``tests/cases/clock_gate/port_held.sdc``). On
this layout it fails at SS, TT and FF with 8,851 registers unclocked, 30
gate pins held at 1 and 8,865 scan inputs untimed, and ``func`` passes.
``make views-bad-inputs`` fails the view comparison on a model without
derates (+31.84 ps at SS) and on written constraints counted from an SRAM
clock pin (8.54 ps in setup and 5.23 ps in hold at FF). The corner swap that
served before no longer fails: the SS and FF constraints name the same
reference register here, and the TT constraints read at FF were 1.24 ps off,
inside the 2 ps tolerance.

What went unchecked
-------------------

* How sign-off's session clocks the registers behind a held gate was not
  traced. The project's check holds the constraints to what a stock timer
  sees, and does not test sign-off.
* A session can switch mode once, so the ECO stage times ``shift`` and stops
  on a miss rather than repair it.
* ``shift`` setup is timed at the 10 ns shift clock only; the capture cycle
  at speed is not a target.
* The scan shift simulation runs without delays, so it shows no hold miss.
* The timer crashes on a pin's arrival before it has timed the design once;
  the check times it first.
* The comparison of ``func`` endpoints and slacks under the old and new
  constraints was run once, by a session that listed every end's worst slack
  in each file, and is not kept as a check of the project.
