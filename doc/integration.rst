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
word reaches the tile 4 ring cycles or more after the pulse (7 if the status
word changed less than 5 ring cycles before it). Parts of release
1.3 and earlier read 0 there. The rules are in :doc:`interface`, the
interface page of parts that read ``VERSION`` 0x0101. Parts that read 0x0100
are described by the interface page at the commit of release 1.3, and each
hand-off package holds its own part's page as ``canopus_ats_interface.rst``.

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

The 1 GHz grade draws more power, 62.0 mW against 55.4 mW in the virus window,
and its static drop is 1.02% on VDD and 1.27% on VSS at that power (run 20),
within the same 2.4% per rail.

Each reset is asserted asynchronously and released inside the tile. Keep each
clock running while its reset is low, because the logic behind the ports
clears on clock edges, and hold each reset low for at least 4 cycles of its
clock. Release takes 3 cycles of the domain's clock. A core reset alone keeps
the applied configuration. To return it to its reset values, as at power-up,
hold both resets low together for at least 4 ring cycles.

Compact part
~~~~~~~~~~~~

The compact part is the 900 MHz part's netlist in a shorter outline, for a
chip that has no room for the standard one. It is built with ``OUTLINE=compact``
(for example ``make handoff OUTLINE=compact``, into ``build/compact/handoff``),
and its package holds the same files under the same names.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard 900 MHz part
     - Compact part
   * - Die
     - 262.4 x 164.7 um
     - 262.4 x 158.76 um
   * - West pins, south to north
     - y = 3.1 to 161.6 um, ``core_clk`` at 120.3 um
     - y = 3.0 to 155.7 um, ``core_clk`` at 116.0 um
   * - Bump array assumed by the IR run
     - centred, south-west bump at (31.2, 32.35) um, the north row 32.35 um
       below the north edge
     - the north row 32.35 um below the north edge, south-west bump at
       (31.2, 26.41) um
   * - LEF abstract, GDS, DEF, netlist, SPEF, models, written constraints,
       scan chains
     - of its own layout
     - of its own layout

Everything else is the same in both parts: the pin order and the position of
every north pin, the register map and ``VERSION`` (0x0101), every port
budget, the clocks and resets, and the test protocol (16 core chains and one
ring chain, shifted at 100 MHz with ``test_mode`` and ``scan_en`` high). The
chains are stitched by placement, so the order of the registers on each chain
differs, and you must take the scan DEF and chain table of the part that you
place. Both parts face the array with their north edge, so a floorplan that
takes either part keeps that edge on one line. The compact part's IR run
therefore hangs the bump rows from the north edge at the standard part's
distance, and either part sees the same bumps where the standard part's north
edge would lie.

Wide-memory part
~~~~~~~~~~~~~~~~

The wide-memory part is a drop-in for the compact part, with its partial rows
in four ``fakeram7_256x256`` macros instead of eight ``fakeram_256x128``, so
the tile holds 8 SRAMs. It is built with ``MEMORY=wide`` (for example ``make
handoff MEMORY=wide``, into ``build/wide/handoff``), and its package holds the
same files under the same names.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact part
     - Wide-memory part
   * - Partial-row macros
     - 8 ``fakeram_256x128`` in mirrored pairs
     - 4 ``fakeram7_256x256``, each with a pin channel of its own
   * - ``BIST_FAIL`` bits 4 to 11
     - partial-row macros 0 to 7
     - halves of wide macros 0 to 3, bit 4 + 2j + h for half h of macro j
       (:doc:`interface`, Memory test)
   * - LEF abstract, GDS, DEF, netlist, SPEF, models, written constraints,
       scan chains
     - of its own layout
     - of its own layout
   * - SRAM power in the IR analysis
     - the views' 2.55 mW a macro
     - 5.0 mW a wide macro, the views' 2.55 mW and 2.45 mW added, as the
       specification estimates
   * - Scan cells, longest chain (run 20)
     - 10,266, 636 cells
     - 10,393, 644 cells, so a load takes 644 shift cycles

Everything else is the compact part's: the die, the pin order and the place
of every pin, the register map and ``VERSION`` (0x0101), every port budget,
the clocks and resets, the test protocol (16 core chains and one ring chain),
and the bump array that the IR run assumes. A BIST run takes as long, and
each bit of ``BIST_FAIL`` covers the same words of the store as in the other
parts. The chains are stitched by placement, so take the scan DEF and chain
table of the wide part's own package.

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
``build/handoff`` (``build/grade1000/handoff`` for the 1 GHz grade). It runs the flow to GDS, writes the views, runs sign-off's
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
   * - ``canopus_ats_shift_ss.lib``, ``_tt``, ``_ff``
     - timing models of the ``shift`` mode, from release 1.3.2
     - views stage
   * - ``canopus_ats_model_shift_ss.sdc``, ``_tt``, ``_ff``
     - the ``shift`` budgets restated for the ``shift`` model of the same
       corner
     - views stage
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
   * - ``canopus_ats_scan.def``
     - the scan chains in a ``SCANCHAINS`` section, from release 1.3.2
     - ``scripts/write_scan_def.py``
   * - ``canopus_ats_scan.txt``
     - the chain table, the registers off the chains with their reasons, and
       the test setup, from release 1.3.2
     - ``scripts/write_scan_def.py``
   * - ``canopus_ats_interface.rst``
     - the interface page and register map of the part in the package, from
       release 1.3.2
     - ``doc/interface.rst``
   * - ``ir_drop_vdd.png``, ``ir_drop_vss.png``
     - static IR drop maps of the power-virus window, in mV, with the worst
       point marked
     - sign-off's power and IR checks, drawn by ``scripts/ir_map.py``
   * - ``ir_drop.txt``
     - worst and mean drop of each rail, with its place
     - ``scripts/ir_map.py``

The kit's SRAM macros come with abstracts and typical timing only, so the
tile's SRAM timing and power figures, and the IR maps, are estimates.

From release 1.4 the ``shift`` constraints hold only ``test_mode``, high at
its port, and time ``scan_en`` as an input against both clocks. Releases
1.0.2 to 1.3.2 held scan enable high at the ``SE`` pin of every scan flop,
which left those pins untimed, and 1.0 and 1.0.1 held ``scan_en`` high at the
port, which also held the test enable of every clock gate high. A stock timer
passes no clock edge through such a gate, so with those files the 8,851
registers behind the gates had no check in ``shift`` mode.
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

.. list-table:: Reference arrival after the clock pin (ps), release 1.9, 900 MHz from run 19 and 1 GHz from run 20
   :header-rows: 1

   * - Grade and corner
     - ``core_clk`` early
     - ``core_clk`` late
     - ``ring_clk`` early
     - ``ring_clk`` late
   * - 900 MHz, SS
     - 266.5
     - 310.7
     - 73.1
     - 85.5
   * - 900 MHz, TT
     - 198.6
     - 230.6
     - 52.4
     - 61.1
   * - 900 MHz, FF
     - 160.3
     - 185.6
     - 40.8
     - 47.3
   * - 1 GHz, SS
     - 263.3
     - 306.5
     - 74.7
     - 87.4
   * - 1 GHz, TT
     - 190.0
     - 220.8
     - 53.6
     - 62.6
   * - 1 GHz, FF
     - 150.7
     - 174.0
     - 41.9
     - 48.7

The ``shift`` constraints pick the same reference registers, so the
``shift`` model's constraints hold the same arrivals.

``canopus_ats_model_CORNER.sdc`` holds all of this for a top that holds one
instance with the tile's port names. It also holds the source constraints'
driving cell (``BUFx4_ASAP7_75t_L``) and 10 fF on every port. The reset
bounds to the outputs are a reference arrival shorter there, because the
output delays already hold it.

Both modes
^^^^^^^^^^

From release 1.3.2 the package holds a Liberty model of each mode at each
corner, and constraints for each model. Time ``func`` and ``shift`` in
sessions of their own. Both libraries of a corner define a cell named
``canopus_ats``, so a session must read only the library of the mode that it
times.

.. list-table::
   :header-rows: 1

   * - Mode
     - Model (library)
     - Model constraints
     - Netlist constraints
   * - ``func``
     - ``canopus_ats_CORNER.lib`` (``canopus_ats_CORNER``)
     - ``canopus_ats_model_CORNER.sdc``
     - ``canopus_ats_func_CORNER.sdc``
   * - ``shift``
     - ``canopus_ats_shift_CORNER.lib`` (``canopus_ats_shift_CORNER``)
     - ``canopus_ats_model_shift_CORNER.sdc``
     - ``canopus_ats_shift_CORNER.sdc``

CORNER is ``ss``, ``tt`` or ``ff``. Read the model constraints of the corner
that you time, because each counts the port budgets from that corner's
reference arrival. The derate and the clock uncertainty that the ``func``
model needs apply to the ``shift`` model in the same way.

In ``func`` mode, read ``canopus_ats_CORNER.lib`` and restate
``canopus_ats_model_CORNER.sdc`` for each instance. Hold ``scan_en`` and ``test_mode`` at 0 on the tile's pins.
``core_clk`` runs at the period of the grade and ``ring_clk`` at 10 ns.

In ``shift`` mode, read ``canopus_ats_shift_CORNER.lib`` and restate
``canopus_ats_model_shift_CORNER.sdc`` for each instance. Both clocks run at
10 ns. Hold ``test_mode`` at 1 on the tile's pin and time ``scan_en`` as an
input, as the tile's model constraints do: against ``core_clk`` and, with
``-add_delay``, against ``ring_clk``, each with the scan ports' budget. The
model checks ``scan_en`` at every ``SE`` pin and clock gate test enable
against the clock of its cell. If you hold ``scan_en`` at the pin, those
checks go away.

.. list-table:: Arcs of the ``shift`` model at each corner
   :header-rows: 1

   * - Pins
     - Arcs
     - Clock
   * - ``scan_in[0]`` to ``[15]``
     - setup and hold
     - ``core_clk``
   * - ``scan_in[16]``
     - setup and hold
     - ``ring_clk``
   * - ``scan_out[0]`` to ``[15]``
     - clock to output
     - ``core_clk``
   * - ``scan_out[16]``
     - clock to output
     - ``ring_clk``
   * - ``scan_en``
     - setup and hold at the ``SE`` pins and the clock gates' test enable
     - ``core_clk`` and ``ring_clk``
   * - ``test_mode``
     - none, as it is held at 1
     -
   * - functional ports
     - as in the ``func`` model
     - as in the ``func`` model

The scan ports and ``scan_en`` have a budget of 2 ns, a fifth of the period,
in and out. The functional ports keep the budgets of the ``func`` mode
(444 ps, 555 ps, and 4 ns on the ring), now within the 10 ns period, and each
reset is bounded to 10 ns.

If you time the netlist instead of the model, read
``canopus_ats_shift_CORNER.sdc``, or the source constraints with
``SIGNOFF_MODE`` set to ``shift``. Never hold ``scan_en`` at the tile's port
or at the ``SE`` pins, as noted above.

The reset bounds are set without the clock's latency, so on the netlist the
bound into each reset synchronizer counts from the clock pin. The model's
check arc at ``core_rst_n`` and ``ring_rst_n`` already takes off the
synchronizer's clock insertion, so from release 1.4 the model constraints
bound each reset into its clock shorter by that insertion (their header
gives it, 255.1 ps for ``core_clk`` at SS at 900 MHz). Restate those lines as
they are. The model then reads the netlist's reset recovery within +1.46 ps
at every corner (runs 19 and 20). Releases up to 1.3.2 lacked them, and their models
read the recovery 234 ps too optimistically.

``scan_en`` meets the same hazard between the clocks. Its budget against
``ring_clk`` also reaches the ``SE`` pins and test enables of the ``core_clk``
cells, and its budget against ``core_clk`` the ``SE`` pins of chain 16. These
paths fall under the crossings' bounds, which drop the capture clock's
latency, while the model's setup arcs at ``scan_en`` have already taken off
each cell's clock insertion. The ``shift`` model constraints therefore bound
each of the two paths on its own, launched by one clock, through ``scan_en``
and into the other clock, shorter than the crossing's bound. Because the
model keeps only its worst cell's arc, the amount is taken over every cell of
the capture clock, as the least slack plus early insertion less the least
slack. Their header gives it with the cells that set it:

.. list-table:: Shortening of ``scan_en``'s bounds in the ``shift`` model constraints (ps), runs 19 and 20
   :header-rows: 1

   * - Grade and corner
     - ``ring_clk`` into ``core_clk``
     - ``core_clk`` into ``ring_clk``
   * - 900 MHz, SS
     - 130.0
     - 51.3
   * - 900 MHz, TT
     - 98.8
     - 37.1
   * - 900 MHz, FF
     - 82.2
     - 29.2
   * - 1 GHz, SS
     - 120.2
     - 52.6
   * - 1 GHz, TT
     - 92.1
     - 38.1
   * - 1 GHz, FF
     - 74.6
     - 30.1

Restate those two lines with your instance's ``scan_en`` pin in place of the
port, for example ``-through [get_pins u_tile/scan_en]``. The model then reads
both paths within -0.16 to +1.51 ps of the netlist. The model constraints of
release 1.4 lack them, and with those the model reads the paths up to 139.6 ps
(``ring_clk`` into ``core_clk``) and 54.3 ps (the other way) too
optimistically at SS.

The ``shift`` constraints time ``scan_en`` into every ``SE`` pin and clock
gate test enable, and ``make test-timing`` reports those checks, as described
under Scan chains and test below.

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
   * - model, ``func`` and ``shift`` modes
     - 2 ps
     - 15 ps
   * - written constraints, ``func`` and ``shift``
     - 2 ps
     - 2 ps

From release 1.3.2 each corner's ``shift`` model is compared with the
netlist under the source constraints in ``shift`` mode, and the 34 scan ports
are compared on the model in both modes. In ``func`` the model still holds
the setup and hold checks of ``scan_in`` at the scan flops' ``SI`` pins, and
``test_mode`` holds every ``scan_out`` low. ``scripts/read_handoff.tcl`` also
fails where a ``shift`` model lacks a scan arc or has one at ``test_mode``.
A port that a mode holds constant counts as one without a path,
and a slack that can't be read fails the comparison.

.. list-table:: Worst difference of the models from the source constraints (ps), 900 MHz from run 19 and 1 GHz from run 20
   :header-rows: 1

   * - Grade and corner
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - 900 MHz, SS
     - -0.56 to +1.20
     - -0.51 to +0.22
     - -0.59 to +1.20
     - -0.51 to +0.67
   * - 900 MHz, TT
     - -0.69 to +1.15
     - -0.33 to +0.14
     - -0.69 to +1.16
     - -0.33 to +0.36
   * - 900 MHz, FF
     - -0.66 to +1.22
     - -0.29 to +0.15
     - -0.66 to +1.27
     - -0.29 to +0.24
   * - 1 GHz, SS
     - -0.52 to +1.43
     - -0.49 to +0.32
     - -0.52 to +1.43
     - -0.49 to +0.49
   * - 1 GHz, TT
     - -0.58 to +1.36
     - -0.42 to +0.18
     - -0.73 to +1.38
     - -0.42 to +0.25
   * - 1 GHz, FF
     - -0.46 to +1.46
     - -0.30 to +0.15
     - -0.62 to +1.51
     - -0.30 to +0.27

The written constraints of both modes read exactly the source constraints'
slack (0.00 ps) at every port and corner in runs 19 and 20.

The rows include one for ``scan_en`` against each clock, one for each of its
budgets into the other clock's cells (``scan_en@ring_clk>core_clk`` and
``scan_en@core_clk>ring_clk``, setup alone, since the crossings have no hold
check), and one for each reset into its synchronizers. The two crossing rows
read -0.16 to +0.68 ps and +0.94 to +1.51 ps from the netlist at every corner
of both grades with the bounds above, and the second is the most optimistic
row. In runs 19 and 20 ``scan_en`` read -0.34 to +0.45 ps from the netlist,
``core_rst_n`` +0.21 to +0.32 ps and ``ring_rst_n`` +1.15 to +1.46 ps. The
models read less slack than the netlist at the ``mo_`` outputs in ``func``
and at ``scan_out`` in ``shift`` setup. In run 10 the model read up to
4.85 ps less hold at ``mo_ready``, with the router's own extraction in the
views.

It then loads the models and the netlist under the SS constraints as three
corners of one session, and fails where a corner differs by more than
0.05 ps from that corner alone under the same constraints. In runs 19 and 20 every
port of both modes agreed exactly in both grades.

``make views-bad-inputs`` shows the comparison failing on a model written
without the derates (up to 29.55 ps optimistic at SS in run 11), on written
constraints whose ``core_clk`` budgets count from an SRAM's clock pin, which
leads the registers, in place of the reference register (up to 19.45 ps off
in setup and 14.46 ps in hold at FF), on the ``func`` model served as the
``shift`` model (36 misses at ``scan_en`` and the ``scan_out`` ports, run 14)
and on ``shift`` model constraints with chain 3's budget made 20 ps
optimistic (``scan_in[3]`` 20.02 ps over in setup and 20.10 ps in hold,
run 14). It fails as well at TT on ``shift`` model constraints without
``scan_en``'s bound from ``ring_clk`` into ``core_clk`` (+109.02 ps) and with
its bound the other way 20 ps longer (+21.19 ps), on ``scan_en``'s
``ring_clk`` budget made 20 ps optimistic, which the row into ``core_clk``
also reads (+20.28 ps), and on written constraints that make ``scan_en``'s
paths from ``ring_clk`` into ``core_clk`` false, where that row has no slack.

Scan chains and test
--------------------

The tile holds 17 scan chains of SDFH scan flops, 10,266 cells in all. Chains
0 to 15 shift on ``core_clk`` and chain 16 on ``ring_clk``, every cell on the
rising edge. The 30 spare scan flops of release 1.3 are on the chains like any
other register. Each cell passes its ``QN`` to the ``SI`` of the next, so a bit is
inverted once at every cell, and the chains hold no lock-up latch, lock-up
flop or other inversion. A chain of even length passes a bit from ``scan_in``
to ``scan_out`` unchanged, and one of odd length inverts it. Each ``scan_out``
is the last cell's ``QN`` through an AND with ``test_mode``, so it is low
whenever ``test_mode`` is low.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in``
     - ``scan_out``
     - Clock, edge
     - Length
     - From ``scan_in`` to ``scan_out``
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``core_clk``, rising
     - 635
     - inverted
   * - 1 to 15
     - ``scan_in[k]``
     - ``scan_out[k]``
     - ``core_clk``, rising
     - 636
     - unchanged
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - ``ring_clk``, rising
     - 91
     - inverted

The package describes the chains in two files, both written after the flow
from the final netlist and the chain list of the stitching stage. Each chain
is checked against the netlist before it is written: every cell must exist
with its ``SI`` and ``QN``, each cell's ``QN`` must reach the next cell's
``SI`` through buffers and pairs of inverters alone, and the chain must start
at its ``scan_in`` port and end at its ``scan_out`` gate. Each cell's ``SE``
must come from ``scan_en`` and its clock from the chain's clock port.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``canopus_ats_scan.def``
     - DEF 5.8 with a ``SCANCHAINS`` section alone. Chain ``chain_k`` has
       ``+ PARTITION core_clk_rising`` (or ``ring_clk_rising`` for chain 16),
       ``+ START PIN scan_in[k]``, an ``+ ORDERED`` list of its cells from
       ``scan_in`` to ``scan_out``, each with ``( IN SI ) ( OUT QN )``, and
       ``+ STOP PIN scan_out[k]``. Instance names are spelled as in
       ``canopus_ats.def``.
   * - ``canopus_ats_scan.txt``
     - the chain table, the count of registers by cell, every register off
       the chains with its reason, what the tester drives in shift and what
       a top's timing holds in shift

To load the chains, read the LEFs and ``canopus_ats.def``, then
``read_def -incremental canopus_ats_scan.def``. OpenROAD stops with ODB-0421
if any instance or pin of the scan DEF is missing from the layout. The
package's own read-back does exactly this and then compares every chain's
partition, length and order with the chain table.

Driving the chains in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold the following pins for as long as you shift. Every other input except
``scan_in`` is free in shift, because it reaches only ``D`` pins, which
``SE`` overrides, and clock gate enables, which the test enable overrides.

.. list-table::
   :header-rows: 1

   * - Pin
     - Value in shift
     - Why
   * - ``test_mode``
     - 1
     - with ``scan_en``, opens all 37 clock gates, and lets each chain reach
       its ``scan_out``
   * - ``scan_en``
     - 1
     - selects ``SI`` at every scan cell
   * - ``core_rst_n``, ``ring_rst_n``
     - 1
     - released, so that the first two stages of each reset synchronizer,
       which are off the chains, hold 1 and the internal resets come from the
       third stages on the chains alone
   * - ``core_clk``, ``ring_clk``
     - 10 ns clocks, in phase
     - ``core_clk`` shifts chains 0 to 15 and ``ring_clk`` shifts chain 16

Pulse both clocks together for 636 cycles a load, the length of the longest
chain, and lead the shorter chains with fill bits (1 for the 635-cell chain and
545 for chain 16). No scan path crosses between the two clocks, so you can
also pulse them apart. Change ``scan_in`` while the clocks are low and strobe
``scan_out`` before the next rising edge. The scan ports have a fifth of the
shift period, 2 ns, outside the tile, counted from the same reference arrival
as the other port budgets.

Timing a top in shift
~~~~~~~~~~~~~~~~~~~~~

Hold ``test_mode`` at 1 at its port, and time ``scan_en`` as an input against
both clocks, with 0 to 2 ns after the reference arrival of each, as the
package's ``shift`` constraints do. Don't hold scan enable at the port or at
the ``SE`` pins of the 10,266 scan cells. Held, it leaves the ``SE`` pins
untimed, and held at the port it also holds the test enable of every clock
gate high. A timer passes no clock edge through a gate whose enable is held
high, so every register behind a clock gate would go untimed, which was the
fault of release 1.0.1. Both clocks are 10 ns in the ``shift`` constraints.

Scan enable reaches its pins through a tree of equal depth inside the tile,
so the top sees one input pin with the ``shift`` model's setup and hold
arcs. Inside the tile, ``scan_en`` takes 141.5 to 454.8 ps from the port to
its pins at FF and 255.0 to 726.7 ps at SS at 900 MHz (run 19).

Registers off the chains
~~~~~~~~~~~~~~~~~~~~~~~~

The netlist holds 10,279 registers: the 10,266 scan cells and 13 others. The
37 clock gates and the SRAM macros are not counted as registers. The
description names each of the 13 with its reason, and its writer fails if a
register is neither on a chain nor explained.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Reason
   * - first stage of the synchronizer into ``ring_clk`` (the status toggle,
       ``u_ring.u_status_load_sync``)
     - 1
     - may go metastable, so it stays off the chains; its second stage is on
       chain 16
   * - first stages of the synchronizers into ``core_clk`` (ring reset,
       apply toggle, BIST toggle, and the ring's status answer
       ``u_ring.u_status_taken_sync``)
     - 4
     - the same, with each second stage on chain 1
   * - first and second stages of the core and ring reset synchronizers
     - 4
     - cleared at once by ``core_rst_n`` or ``ring_rst_n``, and no scan flop
       of the kit has a clear; each third stage is on a chain and controls
       the internal reset in test mode
   * - spare first stages of release 1.3
     - 4
     - unused, with ``D`` tied and ``QN`` open. From release 1.7
       ``CREDIT_ERROR`` crosses into ``ring_clk`` with the other error flags
       in the status word, so the spare that release 1.3.1 used for it stays
       free.

Capture and scan enable
~~~~~~~~~~~~~~~~~~~~~~~

The tile's constraints time shift alone. Two further paths matter to a test
program, and ``make test-timing`` measures both on the package's netlist with
its SPEF, at SS and FF.

Pulse one clock per capture cycle, ``core_clk`` or ``ring_clk``, never both
at one edge. With both at one edge, 15 paths from ``ring_clk`` into
``core_clk`` miss hold in every part (runs 19 and 20), by 103.6 to 118.8 ps at FF
and 160.5 to 181.6 ps at SS at 900 MHz, and by 95.4 to 111.5 ps at FF and
139.5 to 164.9 ps at SS at 1 GHz:
the first stages of four synchronizers and 11 configuration registers.
Shift is not affected, since no chain crosses between the clocks. Hold both
resets high for at least two edges of each clock before the first capture,
because the first two stages of each reset synchronizer are off the chains.

Change ``scan_en`` as the other scan inputs, from the rising edge of the
shift clocks until 2 ns after it. The ``shift`` constraints time it into every
``SE`` pin and clock gate test enable against the clock of its cell. In runs
19 and 20 the worst hold there is +106.32 ps at FF at 900 MHz and +122.48 ps at
1 GHz, and the 91 ``SE`` pins of chain 16 have +199.84 and +180.84 ps
against ``ring_clk``. Setup has over 7 ns to spare. With both clocks on one
capture edge, ``scan_en`` as budgeted from ``ring_clk`` reaches 638 ``SE``
pins of the core at FF under the 6.0 ps floor at 900 MHz, down to -13.14 ps,
and 185 at SS. It reaches none at 1 GHz or in the wide-memory part, and in the
compact part 448 at FF, down to -3.29 ps, and 16 at SS. That is one more
reason to pulse one clock per capture cycle.

How the description is checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-description`` writes the two files into ``build/scan`` (or the
grade's or the change's build folder) and reads the scan DEF back over the
layout. The shift test then simulates the final netlist from these two files
alone. It drives the pins and clocks of the shift table, shifts 14 loads of
636 cycles and a flush, and after each load compares the state of every
listed cell with the bit that the description places there. Each cell takes
its own number as a code, one bit a load, so two cells that the description
swaps differ in at least one load. Every ``scan_out`` bit is compared as well.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - description of the release 1.9 layout at 900 MHz (run 19)
     - read back, 17 chains and 10,266 cells; shift test passes with 143,724
       cell states and 151,914 ``scan_out`` bits checked
   * - scan DEF with a missing instance, and with a missing pin
     - read-back fails with ODB-0421
   * - description with two neighbouring cells of chain 3 swapped
     - shift test fails on both cells
   * - description with chain 5 a cell short in both files
     - shift test fails on 1,283 ``scan_out`` bits of chain 5

The three bad inputs were last run on the release 1.4 layout (run 15).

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
