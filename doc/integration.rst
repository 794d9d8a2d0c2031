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
     - parasitics extracted from the routed tile, one file per corner
     - views stage
   * - ``canopus_ats_ss.lib``, ``_tt``, ``_ff``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own
     - views stage
   * - ``canopus_ats.lef``
     - abstract with the pins, routing obstructions and the M9 power straps
     - views stage
   * - ``canopus_ats_func.sdc``, ``_shift.sdc``
     - the constraints of each mode as the tool writes them out, with every
       port budget expanded
     - views stage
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

Reading the package
~~~~~~~~~~~~~~~~~~~

``make handoff`` ends by reading the package as you would, with
``scripts/read_handoff.tcl`` in fresh timing sessions. It reads the abstract
and each Liberty model under a one-instance wrapper, and the netlist with the
SPEF and the written SDC of the ``func`` mode at each corner, and fails on a
missing file, a read or link error, a loaded net without parasitics, or a
port that differs between the abstract, the model and the netlist. It does
not read the GDS, the database or the ``shift`` SDC, and it does not judge
slack. Note the following when you use the views:

* Read each corner in a session of its own. With the three models loaded as
  corners of one session, every corner but the first gave wrong slack (SS
  setup 124.0 ps against 232.0 ps alone), and the netlist behaved the same way.
* The Liberty models leave out the 5% OCV derates. At SS they were 20 to 41 ps
  more optimistic than the netlist with its SPEF on the same port paths (setup
  from ``wi_data[0]`` 407.4 ps against 367.8 ps, hold 75.9 ps against
  35.3 ps), so keep that margin at the chip level or time the tile flat.
* Timed with the written SDC, the netlist showed hold of +0.4 ps at TT and
  -2.5 ps at FF on ``pr_data`` inputs, where sign-off, which reads the source
  constraints at each corner, passes every port. The cause was not traced. The
  written SDC ties each port budget to a fixed reference register, which is
  the likely one. Use the source constraints for hold at the fast corners.

These figures come from ``make handoff`` on the layout of run 08.

What you must not do
--------------------

* Reuse a partial slot before the merged row of its last sequence has started
  to leave on ``mo_``.
* Present a long item in a cycle after one in which ``wi_long_ready`` was low.
* Start BIST after traffic. Reset the core first, then start BIST before the
  first work item.
* Reset the array apart from the tile's core.
* Send a write between an apply and its response.
