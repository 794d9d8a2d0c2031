09 Hand-off views and release 1.0.1
===================================

Release 1.0 was signed off, but its hand-off views did not time as the tile
signs off. The Liberty models read 20 to 41 ps more slack at the ports than
the netlist, and the written SDC read hold 2.5 ps worse at FF on ``pr_data``.
This run traced each fault, mended the views without touching the layout, and
added a comparison of every port to ``make handoff``.

Causes
------

**Models.** The views session reads the source constraints without
``set_driving_cell``, so the derates, the SRAMs' 10% among them, are in the
session when the model is written. The smallest case
(``tests/cases/views``, ``make views-cases``) shows what the model writer does
with them. Six cells, one flop, 5% derates:

.. list-table:: Slack of the six-cell case (ps)
   :header-rows: 1

   * - Path
     - Flat, no derate
     - Flat, derated
     - Model written derated
   * - setup from ``din``
     - 902.03
     - 897.98
     - 897.98
   * - hold from ``din``
     - 71.60
     - 67.28
     - 67.28
   * - setup to ``dout``
     - 735.06
     - 726.81
     - 735.03
   * - hold to ``dout``
     - 260.05
     - 252.05
     - 260.05

The setup and hold checks carry the derates. The clock-to-output arcs do
not, and a model written without derates has the same arcs. A chip's
design-wide cell derate reaches the model's instance and supplies them.

The rest of the old gap came from the read, not the model. Its wrapper put
the budgets against the ideal clock at the tile's pin, while the source
constraints count them from a reference register 268 to 312 ps later at SS,
derated late for setup and early for hold. There is no reconvergence credit
on these paths (0.00 in the reports), because the external launch has no
clock path, so none of the gap is reconvergence pessimism. Clock uncertainty
(33 ps setup, 8 ps hold) stood in both the wrapper's and the netlist's
constraints, so none of the gap came from it either. The model holds
neither, and the chip's constraints must give the uncertainty. The wrapper
also left out the source constraints' driving cell and the 10 fF on inputs. That moved the clock pin's driver from 20.2 ps to
4.2 ps and made the outputs 16 ps optimistic. With the driving cell and
loads but no derate on the instance, the outputs were still at least
11.0 ps optimistic in setup.

**Written SDC.** The views stage wrote the SDC once, in the model's SS
session, whose constraints have no ``set_driving_cell``. The written SDC so
had no driving cell on any port. Timed against the source constraints at SS,
its inputs read 28.7 to 33.3 ps more setup slack and 19.3 to 23.5 ps less
hold slack, which is where the -2.5 ps hold on ``pr_data`` at FF came from.
The reference register that it named arrives at FF only 0.30 ps from the
registers' mean (169.02 against 169.33 ps), far less than the gap. Written
from the full source constraints, what remains is the choice of register.
The router's helper chose a different one than the sign-off timer does:

.. list-table:: Written SDC against the source constraints (ps)
   :header-rows: 1

   * - Constraints read at FF
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - written at SS by the timer
     - ±3.21
     - ±2.28
     - ±11.35
     - ±10.22
   * - written at each corner by the router
     - ±1.72
     - ±1.10
     - none timed
     - none timed
   * - written at each corner by the timer
     - 0.00
     - 0.00
     - 0.00
     - 0.00

In ``shift`` mode the router's reference register sat behind a clock gate
whose SE is held at 1, which the timer leaves unclocked, so the ports that
named it had no timed path. One file for the three corners, with the
register nearest the mean at all of them, was 2.4 ps off at TT in ``func``
mode and 11.4 ps off at FF in ``shift`` mode, so each mode now has a file per
corner.

**Corners in one session.** The earlier read's loading was not kept, so it
could not be checked. Three readings were tried. With the corners defined
and each library and SPEF read for its own corner under one set of
constraints, the tile's models and netlist give every corner exactly the
slack of that corner alone (every port, setup and hold, differs by
0.00 ps). With the corners as scenes of their own modes, the six-cell case
shows two faults of the timer:

.. list-table:: Two modes of the six-cell case (slack, ps)
   :header-rows: 1

   * - Reading
     - light, to ``r1/D``
     - light, to ``dout``
     - heavy, to ``r1/D``
     - heavy, to ``dout``
   * - each alone
     - 902.03
     - 735.06
     - 702.03
     - 633.19
   * - scenes defined after both reads
     - 902.03
     - 758.42
     - 702.03
     - 758.42
   * - scene defined after each read
     - 702.03
     - 633.19
     - none
     - none

As scenes, the port loads of both modes are dropped. A scene defined
between two reads takes the later mode.

The first run of the three-corner check failed: five handshake outputs
(``wi_ready``, ``wi_long_ready``, ``td_valid``, ``pr_ready``, ``mo_valid``)
read 17 to 35 ps more setup slack at SS than SS alone. The three-corner
session took its slack from ``report_slack`` and the single one from the
pin's slack property. In a session of SS alone, ``report_slack`` gives
``wi_ready`` 238.85 ps where ``report_checks`` and the property give
203.59 ps, on the path from ``u_bist.busy`` through the reset gate. Both
sessions now take ``report_slack``, and agree. The reason ``report_slack``
differs was not traced.

Fixes
-----

* ``flow/views.tcl`` writes the model and SPEF of each corner in a session of
  its own, and the netlist and abstract once.
* ``flow/views_sdc.tcl`` runs in the sign-off timer. It writes the
  constraints of each mode at each corner. It also writes
  ``canopus_ats_model_CORNER.sdc``, the written ``func`` constraints with
  each reference pin replaced by its arrival and the reset bounds to the
  outputs shortened by it. The source's driving cell, loads and derates stay.
* ``scripts/compare_views.py`` and ``scripts/port_slack.tcl`` time every port
  of the three views at each corner and fail outside the integration notes'
  tolerances. With ``--together`` they load the models and the netlist as
  three corners of one session under the SS constraints and hold each corner
  to 0.05 ps of that corner alone. ``make handoff`` runs both.
* ``make prerequisites`` checks ``requirements.txt`` and the commands within
  seconds, before ``make signoff`` and ``make handoff``.

Results
-------

.. list-table:: Model against the netlist under the source constraints (ps)
   :header-rows: 1

   * - Corner
     - Before, setup and hold
     - After, setup
     - After, hold
   * - SS
     - 20 to 41 optimistic
     - -0.56 to +0.23
     - -0.45 to +0.01
   * - TT
     - not measured
     - -0.76 to +0.10
     - -0.38 to +0.04
   * - FF
     - not measured
     - -0.61 to +0.17
     - -0.34 to +0.09

Bad inputs, ``make views-bad-inputs``::

  compare_views: model func     SS  setup  lowest    -0.56 mo_valid             highest   +29.29 mo_ready             FAIL
  compare_views: model func     SS  hold   lowest    -0.45 mo_data[145]         highest   +21.21 wi_data[60]          FAIL
  compare_views: FAIL: 750 port checks outside the tolerance
  compare_views: written func   FF  setup  lowest    -3.21 mo_data[102]         highest    +3.21 mo_ready             FAIL
  compare_views: written shift  FF  setup  lowest   -11.35 pr_data[118]         highest   +11.35 mo_data[49]          FAIL
  compare_views: FAIL: 2500 port checks outside the tolerance

With a Python that has neither matplotlib nor numpy first on the path,
``make signoff`` stopped in 0.09 s::

  prerequisites: Python package matplotlib==3.11.2 is not installed for /tmp/nompl/bin/python3
  prerequisites: Python package numpy==2.4.6 is not installed for /tmp/nompl/bin/python3
  prerequisites: FAIL: install with 'python3 -m pip install -r requirements.txt' and put the tools on PATH
  make: *** [Makefile:16: prerequisites] Error 1

As an order-only prerequisite the check first came after the flow in
``make -n signoff``. It now comes first among the prerequisites.

Release run
-----------

Commit ``d39c292`` was cloned fresh with an empty build folder, and
``make signoff`` and then ``make handoff`` ran in it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``make signoff``
     - 18.9 min
     - SIGNOFF PASS, 28 checks, and every project check passed
   * - ``make handoff``
     - 17.2 min
     - package read PASS, per-corner comparison PASS, three-corner check
       PASS

The sign-off figures equal run 08's, since the layout is unchanged::

  SIGNOFF PASS canopus_ats: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: ... synth_cells=54633 die_area_um2=43217 cell_area_um2=9009.4 power_mw=58.225
           setup_slack_ns=0.095356 hold_slack_ns=0.006493 ...
  clock_report: core_clk 10131 flops, insertion 289.4 ps, skew 25.4 ps (278.8 to 304.1)
  ir_map: VDD: worst drop 6.48 mV (0.93% of 0.70 V) at 15.6 63.0 um (u_tile_ram.u_macro)
  ir_map: VSS: worst drop 8.03 mV (1.15% of 0.70 V) at 15.6 63.0 um (u_tile_ram.u_macro)

The hand-off's comparison, from the same clone::

  compare_views: model func     SS  setup  lowest    -0.56 mo_valid             highest    +0.23 pr_data[56]          pass
  compare_views: model func     TT  setup  lowest    -0.76 mo_valid             highest    +0.10 ring_out_data[11]    pass
  compare_views: model func     FF  setup  lowest    -0.61 mo_valid             highest    +0.17 ring_out_data[11]    pass
  compare_views: model func     FF  hold   lowest    -0.34 mo_data[151]         highest    +0.09 wi_ready             pass
  compare_views: written func   FF  hold   lowest    +0.00 mo_data[0]           highest    +0.00 mo_data[0]           pass
  compare_views: written shift  FF  setup  lowest    +0.00 core_rst_n           highest    +0.00 core_rst_n           pass
  compare_views: PASS
  compare_views: model func x3  FF  setup  lowest    +0.00 core_rst_n           highest    +0.00 core_rst_n           pass
  compare_views: PASS

Then ``signoff run signoff/canopus_ats.toml --release`` ran in the project's
checkout at the same commit, with the lock beside it, in 14.7 min::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS canopus_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

* The model is not compared at the 34 scan ports, which it has no arc for.
  No ``shift``-mode model is written.
* The three-corner check compares two readings of the same constraints with
  each other, not with sign-off, and ``report_slack`` is optimistic on five
  outputs in both.
* The comparison uses the views' own SPEF. Sign-off extracts its own, and the
  written constraints read worst setup 88.0 ps at SS on that SPEF against
  sign-off's 95.4 ps. The port comparison is unaffected, since both sides
  read the same SPEF.
