Integration notes
=================

``canopus_ats`` is delivered as one flat hardened block. The accelerator
carries 16 of them, one in front of each attention array. Each tile connects
to the batch manager on ``wi_``, to its array on ``td_`` and ``pr_``, to
the merged-row receiver on ``mo_``, and to the configuration ring that runs
through all 16 tiles. The behaviour at the pins is given in :doc:`interface`.
This page says what you must provide around the tile.

Pins
----

The four wide ports lie on the long north edge in the attention array's pin
order, west to east, each bus in ascending bit order:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Count
   * - ``wi_``
     - ``wi_valid``, ``wi_ready``, ``wi_long_ready``, ``wi_data[0]`` to
       ``[127]``
     - 131
   * - ``td_``
     - ``td_valid``, ``td_ready``, ``td_data[0]`` to ``[191]``,
       ``td_credit[0]`` to ``[7]``
     - 202
   * - ``pr_``
     - ``pr_valid``, ``pr_ready``, ``pr_data[0]`` to ``[255]``
     - 258
   * - ``mo_``
     - ``mo_valid``, ``mo_ready``, ``mo_data[0]`` to ``[159]``
     - 162

The west edge holds the test pins, the ring ports, both clocks and both
resets, 74 pins in all, spread evenly from y = 3.1 um to y = 161.6 um:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, south to north
     - Count
   * - test
     - ``scan_in[0]`` to ``[16]``, ``scan_out[0]`` to ``[16]``, ``scan_en``,
       ``test_mode``
     - 36
   * - ring input
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``
     - 17
   * - clocks and resets
     - ``core_rst_n``, ``core_clk`` (y = 120.3 um), ``ring_clk``,
       ``ring_rst_n``
     - 4
   * - ring output
     - ``ring_out_valid``, ``ring_out_data[0]`` to ``[15]``
     - 17

``core_clk`` sits at the height of the lane band, where the tile's clock tree
starts, so bring the chip's clock to that point. The pin-order file
(``flow/pin_order.txt``) that the floorplan reads holds the exact order, and
the LEF abstract shows the positions.

The tile routes signals on M1 to M7 and power on M8 and M9, so you can route
nothing of the chip over it.

Batch manager
-------------

``wi_ready`` is an ordinary ready. ``wi_long_ready`` is registered, so the
manager may present a long item (more than 16 rows) in cycle c+1 only if
``wi_long_ready`` was high in cycle c. One-tile items keep flowing while the
long region is full. A long item presented against this rule can be dropped,
and it sets ``ITEM_ERROR``.

A split item must have a chunk length of 1 and 2 to 4 parts. A partial slot
can be reused only once the merged row of its last sequence has started to
leave on ``mo_``. Rows leave ``mo_`` in the order the array finishes them, so
match them by their tag (sequence and row position), not by order.

Attention array
---------------

The array must be reset with the tile's core, from the same ``core_rst_n``. A
credit pulse or row beat from before a core reset would otherwise arrive after
it, and the tile would count it against tiles it no longer has. In the same
way the array keeps its state across a BIST run, which is why BIST is refused
once any item has entered since the last core reset.

From release 1.3.1, ``CREDIT_ERROR`` (``STATUS[6]``) means that some slot
pulsed ``td_credit`` with no tile outstanding, outside the cycle of a transfer
to that slot. Set right after a core reset, it means that the array was not
reset with the tile. It clears at a core reset or BIST run, as ``ITEM_ERROR``
and ``ROW_ERROR`` do, and a read of ``STATUS`` shows it once the read's command
word reaches the tile two ring cycles or more after the pulse. Parts of release
1.3 and earlier read 0 there. :doc:`interface` of release 1.3.1 has the rules,
in the copy that ``make change-source`` writes to ``build/change/src/doc``.

Each slot k returns one credit by a one-cycle pulse on ``td_credit[k]`` per
finished tile, and returns the rows of a tile as described under Returned rows
in :doc:`interface`. Set ``SLOT_CREDITS`` to the number of tiles an array slot
can hold.

Configuration ring
------------------

The ring runs from the ring controller through the 16 tiles in a chain, and
the last tile's ``ring_out_`` returns to the controller. The tiles are
identical and have no ID strap. A frame reaches a tile by its hop count: tile n
of the chain, counting the first after the controller as 0, executes the frames
sent with hop count n. Its response passes the rest of the chain unchanged.

.. list-table::
   :header-rows: 1

   * - Tile in the chain
     - Hop count of its frames
   * - first after the controller
     - 0
   * - n
     - n
   * - last
     - 15

Each tile delays a frame by 2 ring cycles, so any response reaches the
controller 32 ring cycles after its frame left. A frame is two words in
consecutive cycles, and the controller must not pause between the two. After an
apply, wait for its response before the next write.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports
     - Outside delay, in and out
   * - ``core_clk``
     - 1.111 ns at SS
     - ``td_``, ``pr_``, ``mo_``
     - 444 ps
   * - ``core_clk``
     - 1.111 ns at SS
     - ``wi_``
     - 555 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - ``ring_in_``, ``ring_out_``
     - 4 ns

The budgets count from the mean arrival of the tile's clock at its port
registers, and the Liberty views carry the port timing with the tile's
clock tree. In scan shift both clocks run at 10 ns.

Speed grades
~~~~~~~~~~~~

The tile comes in two grades of one design. The 900 MHz part runs
``core_clk`` at 1.111 ns. The 1 GHz grade runs it at 1.000 ns and needs
nothing else of you: pins, outline, abstract, power grid, ring clock, scan
shift and every outside budget above are the same, so each port's inside
budget is 111 ps shorter (412 ps behind ``wi_``, 523 ps behind ``td_``,
``pr_`` and ``mo_``).

``make handoff`` builds the 900 MHz part's package, and ``make handoff
GRADE=1000`` the 1 GHz grade's, into ``build/grade1000/handoff``. Every view
in a package is of its grade: the models, the written constraints and the
model constraints carry that grade's period, and the package's
``canopus_ats.sdc`` sets ``GRADE`` to it. If you read the source constraints
from the repository instead, set the Tcl or environment variable ``GRADE`` to
1000 for the 1 GHz part, since they default to 900.

The 1 GHz grade draws more power, 65.0 mW against 58.5 mW in the virus window,
and its static drop is 1.03% on VDD and 1.28% on VSS at that power (run 12),
within the same 2.4% per rail.

Each reset is asserted asynchronously and released inside the tile. Keep each
clock running while its reset is low, because the logic behind the ports
clears on clock edges, and hold each reset low for at least 4 cycles of its
clock. Release takes 3 cycles of the domain's clock. A core reset alone keeps
the applied configuration. To return it to its reset values, as at power-up,
hold both resets low together for at least 4 ring cycles.

Power
-----

VDD and VSS are M9 straps, fed from one bump array on a 50 um pitch with VDD
and VSS alternating. A feed point is where an M9 strap crosses a bump's 16 um
landing pad, and the IR sign-off assumes the array over the tile as planned
in :doc:`specification` (Power grid). If the chip places the tile at another
offset to the bump array, the IR run must be repeated.

The tile holds its static drop to 2.4% per rail at the power-virus run's own
power. That limit is the tile's alone, measured from the bump pads. Any drop
in the package or above the pads adds to it.

Hand-off package
----------------

``make handoff`` builds the package from a clean checkout into
``build/handoff``. It runs the flow to GDS, writes the views, runs sign-off's
power and IR checks on the result, and draws the IR maps.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``canopus_ats.gds``
     - the routed tile, with the SRAMs as black boxes of their LEF size
     - GDS stage (``flow/stream_gds.py``)
   * - ``canopus_ats.odb``
     - the routed database, after ECO, fill and taps
     - finish stage (``flow/finish.tcl``)
   * - ``canopus_ats.def``
     - the routed design in DEF
     - finish stage
   * - ``canopus_ats.v``
     - the netlist, scan chains stitched, without fill, decap and taps
     - views stage (``flow/views.tcl``)
   * - ``canopus_ats_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the routed tile, extracted by OpenROAD with the
       platform's cut resistances as sign-off extracts them. The PDK has one
       set of extraction rules, and the three files are identical.
     - extraction (``flow/extract.tcl``), copied by the views stage
   * - ``canopus_ats_ss.lib``, ``_tt``, ``_ff``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own
     - views stage
   * - ``canopus_ats_model_ss.sdc``, ``_tt``, ``_ff``
     - the tile's port budgets restated for the model of the same corner,
       for a top that holds one instance
     - views stage (``flow/views_sdc.tcl``)
   * - ``canopus_ats.lef``
     - abstract with the pins, routing obstructions and the M9 power straps
     - views stage
   * - ``canopus_ats_func_ss.sdc``, ``_tt``, ``_ff``, and the same for
       ``shift``
     - the constraints of each mode at each corner as the timer writes them
       out, with every port budget expanded
     - views stage (``flow/views_sdc.tcl``)
   * - ``canopus_ats.sdc``
     - the source constraints, which select the mode by the Tcl variable
       ``SIGNOFF_MODE`` (``func`` or ``shift``)
     - ``constraints/canopus_ats.sdc``
   * - ``canopus_ats_pin_order.txt``
     - the pin order of both edges
     - ``scripts/make_pin_order.py``
   * - ``ir_drop_vdd.png``, ``ir_drop_vss.png``
     - static IR drop maps of the power-virus window, in mV, with the worst
       point marked
     - sign-off's power and IR checks, drawn by ``scripts/ir_map.py``
   * - ``ir_drop.txt``
     - worst and mean drop of each rail, with its place
     - ``scripts/ir_map.py``

The kit's SRAM macros come with abstracts and typical timing only, so the
tile's SRAM timing and power figures, and the IR maps, are estimates.

From release 1.0.2 the ``shift`` constraints hold ``test_mode`` high at its
port and scan enable high at the SE pin of each of the 10,211 scan flops,
and leave the ``scan_en`` port free. Those of 1.0 and 1.0.1 held ``scan_en``
high at the port, which also held the test enable of all 30 clock gates
high. A stock timer passes no clock edge through such a gate, so with those
files the 8,851 registers behind the gates had no check in ``shift`` mode.
If you restate the tile's ``shift`` constraints at the top, hold the same
pins, and never hold a gate's ``SE`` or ``ENA`` high. The ``func``
constraints are unchanged.

Timing the tile from the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the source constraints count from the clock's arrival
at a reference register, the one nearest the mean arrival of the tile's
registers at that corner. Each written SDC names the register that the
source constraints choose at its corner, so you must read the file of the
corner that you time. One file for all three corners, with the register
nearest the mean at every corner, was 2.4 ps off at TT in ``func`` mode and
11.4 ps off at FF in ``shift`` mode.

The Liberty model of a corner carries the tile's internal delays with the 5%
OCV derates and the SRAMs' 10% on its setup and hold checks. Its
clock-to-output arcs carry no derate, since the model writer leaves the
derates out of them. When you time the model you must therefore apply:

* a cell-delay derate of 0.95 early and 1.05 late to the tile's instance,
  which a design-wide ``set_timing_derate`` gives;
* clock uncertainty of 33 ps for setup and 8 ps for hold, which no model
  holds;
* the port budgets counted from the reference arrival below, which is the
  clock's arrival at the reference register after the ``core_clk`` or
  ``ring_clk`` pin, early for hold and late for setup.

.. list-table:: Reference arrival after the clock pin (ps), runs 11 and 12
   :header-rows: 1

   * - Grade and corner
     - ``core_clk`` early
     - ``core_clk`` late
     - ``ring_clk`` early
     - ``ring_clk`` late
   * - 900 MHz, SS
     - 255.4
     - 297.7
     - 74.8
     - 87.7
   * - 900 MHz, TT
     - 195.1
     - 226.7
     - 53.9
     - 63.0
   * - 900 MHz, FF
     - 157.8
     - 182.5
     - 42.0
     - 48.8
   * - 1 GHz, SS
     - 255.1
     - 298.9
     - 74.3
     - 87.1
   * - 1 GHz, TT
     - 191.5
     - 223.3
     - 53.4
     - 62.4
   * - 1 GHz, FF
     - 158.3
     - 183.0
     - 41.7
     - 48.3

``canopus_ats_model_CORNER.sdc`` holds all of this for a top that holds one
instance with the tile's port names. It also holds the source constraints'
driving cell (``BUFx4_ASAP7_75t_L``) and 10 fF on every port. The reset
bounds to the outputs are a reference arrival shorter there, because the
output delays already hold it.

You can load the models, or the netlist with its SPEF, as three corners of
one session: define the corners, and read every library and SPEF with
``-corner`` for its own corner. The session then gives each corner exactly
the slack of a session of that corner alone under the same constraints. It
holds one set of constraints only, though, and the budgets of the other
corners are off by the difference in reference arrival (in run 09 the SS
constraints read at FF were 3.2 ps off in ``func`` mode and 11.4 ps in
``shift`` mode; in run 10 the TT constraints read at FF were 1.24 ps off).
Check the tile's budgets one corner a session. Do not load the corners as
scenes of their own modes. The timer then dropped every mode's port loads,
and a scene defined before the next mode's constraints were read took that
mode's constraints (``tests/cases/views/scene_loads.tcl``).

Take port slack from the worst path, as ``report_checks`` finds it to an
output or from an input, and not from ``report_slack``. With CRPR on, a port
that two launch registers on different clock leaves reach keeps an arrival
for each, and ``report_slack`` gives the larger setup slack of the two. On the
reset-gated handshake outputs (``wi_ready``, ``wi_long_ready``, ``td_valid``,
``pr_ready``, ``mo_valid``) it read 17 to 35 ps more setup slack than the
worst path in run 09 (``wi_ready`` at SS: 238.85 ps against 203.59 ps from
``u_bist.busy``). ``make views-cases`` shows the same on seven cells, where
``report_slack`` reads 20.82 ps more than the worst path until CRPR or the
derates are taken away. A pin's ``slack_max`` property agreed with the worst
path.

Checking the package
~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends by reading the package as you would. First
``scripts/read_handoff.tcl`` reads the abstract, each model under a
one-instance wrapper and the netlist with its SPEF, and fails on a missing
file, a read or link error, a loaded net without parasitics, or a port that
differs between the abstract, the model and the netlist. Then
``scripts/compare_views.py`` times every port at SS, TT and FF, each corner in
sessions of its own, in three ways: the model under its wrapper and its
constraints, the netlist under the written constraints, and the netlist under
the source constraints. It compares the worst setup and hold slack at each
port, each from its worst path, with the source constraints and fails
outside these tolerances:

.. list-table::
   :header-rows: 1

   * - View
     - More slack than the source constraints
     - Less slack than the source constraints
   * - model, ``func`` mode
     - 2 ps
     - 15 ps
   * - written constraints, ``func`` and ``shift``
     - 2 ps
     - 2 ps

The model holds no arc from a scan port, because scan enable is low in
``func`` mode, so the 34 scan ports are compared in ``shift`` mode on the
netlist only. A port that a mode holds constant counts as one without a path,
and a slack that can't be read fails the comparison.

.. list-table:: Worst difference from the source constraints (ps), runs 11 and 12
   :header-rows: 1

   * - Grade and corner
     - Model setup
     - Model hold
     - Written setup
     - Written hold
   * - 900 MHz, SS
     - -0.49 to +0.19
     - -0.49 to +0.02
     - 0.00
     - 0.00
   * - 900 MHz, TT
     - -0.66 to +0.18
     - -0.34 to +0.06
     - 0.00
     - 0.00
   * - 900 MHz, FF
     - -0.55 to +0.19
     - -0.30 to +0.08
     - 0.00
     - 0.00
   * - 1 GHz, SS
     - -0.72 to +0.35
     - -0.38 to +0.09
     - 0.00
     - 0.00
   * - 1 GHz, TT
     - -0.66 to +0.31
     - -0.33 to +0.16
     - 0.00
     - 0.00
   * - 1 GHz, FF
     - -0.55 to +0.16
     - -0.27 to +0.03
     - 0.00
     - 0.00

The model's largest differences are at ``mo_valid`` in setup and at
``mo_data[144]`` and ``ring_out_data[7]`` in hold, where it reads less slack
than the netlist. In run 10 the model read up to 4.85 ps less hold at
``mo_ready``, with the router's own extraction in the views.

It then loads the models and the netlist under the SS constraints as three
corners of one session, and fails where a corner differs by more than
0.05 ps from that corner alone under the same constraints. In run 11 every
port agreed exactly.

``make views-bad-inputs`` shows the comparison failing on a model written
without the derates (up to 29.55 ps optimistic at SS in run 11) and on
written constraints whose ``core_clk`` budgets count from an SRAM's clock
pin, which leads the registers, in place of the reference register (up to
19.45 ps off in setup and 14.46 ps in hold at FF).

Spare cells
-----------

From release 1.3 each grade's layout holds 454 spare cells in 28 groups, laid
out as the specification's Spare cells section describes. They are part of
the netlist and the views, so you see them as instances named ``spare_*``
whose inputs are tied and whose outputs are open, and the spare flip-flops as
sinks of the tile's own clock trees and scan chains. They draw leakage and
clock power (the flip-flops' clock pins), which the release's power figures
already hold.

A later fix to a tile whose base layers are made is a change of metal and
vias alone, built from these spares on the released database. It keeps every
cell, the pins, the outline, the clock tree and the M8 and M9 grid as they
are, so your floorplan, power grid and pin connections stay valid, and only
the tile's netlist, parasitics and timing views change. Use the views of the
release you build, and tell the parts apart by ``VERSION``.

What you must not do
--------------------

* Reuse a partial slot before the merged row of its last sequence has started
  to leave on ``mo_``.
* Present a long item in a cycle after one in which ``wi_long_ready`` was low.
* Start BIST after traffic. Reset the core first, then start BIST before the
  first work item.
* Reset the array apart from the tile's core.
* Send a write between an apply and its response.
