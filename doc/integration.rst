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
     - ``wi_valid``, ``wi_ready``, ``wi_data[0]`` to ``[127]``,
       ``wi_long_ready``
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

The pin-order file that the floorplan reads holds the exact positions, and the
LEF abstract shows them. The west edge holds the ring ports, ``core_clk`` (at
the middle of the edge), ``ring_clk``, both resets and the test pins, 74 pins
in all.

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

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed tile
   * - LEF
     - abstract with the pins, routing obstructions and the M9 power straps
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - Netlist
     - Verilog with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed tile
   * - SDC
     - one per mode, ``func`` and ``shift``

The kit's SRAM macros come with abstracts and typical timing only, so the
tile's SRAM timing and power figures are estimates.

What you must not do
--------------------

* Reuse a partial slot before the merged row of its last sequence has started
  to leave on ``mo_``.
* Present a long item in a cycle after one in which ``wi_long_ready`` was low.
* Start BIST after traffic. Reset the core first, then start BIST before the
  first work item.
* Reset the array apart from the tile's core.
* Send a write between an apply and its response.
