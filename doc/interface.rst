Canopus-ATS interface
=====================

This page gives everything that can be seen at the pins of ``canopus_ats``: the
ports, the frame formats of the four wide ports, the configuration ring and its
registers, and the outcome wherever two requests meet on one resource. You can
verify the tile from this page and the merge arithmetic in
:doc:`arithmetic` alone. Bit ranges are inclusive and little-endian, and a
field ``[a:b]`` of a bus is an unsigned integer unless the table says FP32.

Ports
-----

Every wide port is valid/ready. A transfer happens in a cycle where valid and
ready are both high at the rising edge of ``core_clk``. Valid may fall again
without a transfer, and data may change while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``wi_valid``, ``wi_data``
     - in
     - 1, 128
     - core
     - work item from the batch manager
   * - ``wi_ready``
     - out
     - 1
     - core
     - the queue can take a one-tile item
   * - ``wi_long_ready``
     - out
     - 1
     - core
     - the queue can take a long item (see below)
   * - ``td_valid``, ``td_data``
     - out
     - 1, 192
     - core
     - tile descriptor to the attention array
   * - ``td_ready``
     - in
     - 1
     - core
     - the array takes the descriptor
   * - ``td_credit``
     - in
     - 8
     - core
     - bit k pulses for one cycle when array slot k finishes a tile
   * - ``pr_valid``, ``pr_data``
     - in
     - 1, 256
     - core
     - returned row beat from the array
   * - ``pr_ready``
     - out
     - 1
     - core
     - the tile takes the beat
   * - ``mo_valid``, ``mo_data``
     - out
     - 1, 160
     - core
     - merged and normalized row beat
   * - ``mo_ready``
     - in
     - 1
     - core
     - the receiver takes the beat
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - configuration ring word in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - configuration ring word out
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     -
     - 900 MHz core clock, 100 MHz ring clock, asynchronous to each other
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     -
     - active-low resets, asserted asynchronously
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable; test mode (clock gates open while shifting)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     -
     - chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``

Every input lands in a flip-flop before any logic, except ``td_ready`` and
``mo_ready``, which drive the load enable of a two-entry output buffer, and the
clock, reset and test pins. Every output comes from a flip-flop through at most
the reset gate described under `Resets`_. Each bit of ``scan_out`` is low
while ``test_mode`` is low.

Work item
---------

A work item is one chunk of one sequence's queries against a range of its keys.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - sequence
     - sequence number, returned in the row header and the merged tag
   * - ``[31:16]``
     - query start
     - position of the first query row
   * - ``[47:32]``
     - chunk length
     - query rows in the item, 1 to 65,535
   * - ``[63:48]``
     - KV start
     - index of the first key the item covers
   * - ``[79:64]``
     - KV length
     - number of keys the item covers, 1 or more
   * - ``[85:80]``
     - partial slot
     - slot of the partial-state store used by a split item
   * - ``[86]``
     - split
     - the item is one part of a sequence whose keys are split over several items
   * - ``[89:87]``
     - parts
     - number of parts of a split sequence, 2 to 4
   * - ``[127:90]``
     - reserved
     - ignored

An item of at most 16 rows is a one-tile item; a decode is always one. Row
positions wrap modulo 65,536. A longer
item is a long item. ``KV start`` plus ``KV length`` must not exceed 65,536.

An item is bad, and is dropped at the port without a tile, when its chunk length
or KV length is 0, when it is split with a chunk length other than 1, or when it
is split with parts outside 2 to 4. A dropped item sets the sticky flag
``ITEM_ERROR`` in ``STATUS``.

The queue holds 128 one-tile items and 128 long items. ``wi_ready`` is high when
the queue can take a one-tile item in this cycle. ``wi_ready`` can be low for
single cycles while the queue has room, when the queue's SRAM port serves the
splitter, and in the cycle after a BIST request reaches the core (see `Memory
test`_). ``wi_long_ready`` is a
registered flag with its own rule, because the batch manager cannot react
within one cycle: the manager may present a long item in cycle c+1 only if
``wi_long_ready`` was high in cycle c. ``wi_long_ready`` high in cycle c
promises room for long items transferred in cycles c and c+1. A long item is
transferred by ``wi_valid`` and ``wi_ready`` like any other, so one-tile items
keep flowing while the long region is full. A long item that arrives against
this rule and finds no room is dropped and sets ``ITEM_ERROR``.

Tiles and dispatch
------------------

Each item is cut into tiles of 16 query rows in order; the last tile of an item
holds the remaining rows. Tile t of an item covers rows at positions
``query start + 16t`` onwards.

Every tile descriptor is 192 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - sequence
     - from the item
   * - ``[31:16]``
     - row position
     - position of the tile's first row, ``query start + 16t``
   * - ``[47:32]``
     - KV start
     - from the item
   * - ``[63:48]``
     - KV length
     - from the item
   * - ``[79:64]``
     - limit base
     - causal limit of row 0
   * - ``[84:80]``
     - rows
     - rows in the tile, 1 to 16
   * - ``[90:85]``
     - partial slot
     - from the item
   * - ``[91]``
     - split
     - from the item
   * - ``[94:92]``
     - parts
     - from the item
   * - ``[95]``
     - long
     - the tile comes from a long item
   * - ``[159:96]``
     - limit offsets
     - 4 bits per row, row r at ``[96+4r +: 4]``
   * - ``[175:160]``
     - tile index
     - t, counting from 0 within the item
   * - ``[176]``
     - last
     - the last tile of its item
   * - ``[179:177]``
     - array slot
     - the slot that takes the tile, 0 to 7
   * - ``[191:180]``
     - reserved
     - 0

The causal limit of row r is the index of the last key that the row may see:
``limit(r) = min(row position + r, KV start + KV length - 1)``. The sum
``row position + r`` is not wrapped. The descriptor
carries ``limit base = limit(0)`` and ``limit offset(r) = limit(r) - limit(0)``,
which is at most 15. Offsets of rows beyond ``rows`` are 0. A row whose limit
lies below ``KV start`` sees no key of the item; the array returns it as an
empty partial.

The array has 8 slots. Each slot takes tiles against credits and finishes them
in order, returning one credit by a one-cycle pulse on ``td_credit[k]``. A
tile counts against its slot's credits, load and long flag from its choice. A
credit pulse of slot k ends the oldest tile transferred to slot k before the
pulse's cycle. A slot with ``SLOT_CREDITS`` tiles counted against it takes no
more. A pulse that finds no tile transferred to its slot before the pulse's
cycle and not yet ended is ignored and sets the sticky flag ``CREDIT_ERROR``
in ``STATUS``, unless a tile is transferred to that slot in the same cycle
(see `Where requests meet`_). Several slots may pulse in one cycle, and each
is judged on its own.

Each slot also carries a load, the sum over the tiles that count against it of
``rows * ceil(KV length / 64)``. A core reset clears every slot's credits and
load and restarts the ``LONG_SHARE`` count.

Choice of tile and slot:

#. A slot is open to a one-tile tile if it has a free credit and no long tile
   outstanding. A slot is open to a long tile if it has a free credit and its
   index is at least ``RESERVED_SLOTS``.
#. The oldest one-tile tile goes first if it has an open slot, unless the
   oldest long tile has an open slot and ``LONG_SHARE`` one-tile tiles have gone
   since the last long tile while a long tile waited with an open slot. The
   long tile goes then. A long tile with an open slot also goes when no
   one-tile tile waits or none has an open slot.
#. The tile goes to the open slot with the least load, the lowest index on a
   tie.

The credit-compare and next-slot select loop takes two cycles, so at most one
tile is chosen every two cycles. After ``td_ready`` has been low, the output
buffer can hand over two waiting tiles in consecutive cycles. A choice sees every dispatch before it and
every credit pulse at least 3 cycles before it, and the tile leaves on
``td_`` at least 4 cycles after the choice, with at most 5 other tiles
leaving between the choice and its own transfer. Tiles of one class leave in the
order of their items and rows; between the classes the order is free. Once
``td_valid`` is high it stays high, with the same data, until the transfer or a
core reset.

Returned rows
-------------

The array returns each query row of each tile as one header beat followed by 16
data beats on ``pr_``. Beats of two rows never interleave. The header is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31:0]``
     - max
     - FP32 running maximum of the row's scores
   * - ``[63:32]``
     - sum
     - FP32 running sum of ``exp(score - max)``
   * - ``[79:64]``
     - sequence
     - from the tile descriptor
   * - ``[95:80]``
     - row position
     - the row's own position, ``row position + r`` of the descriptor
   * - ``[101:96]``
     - partial slot
     - from the tile descriptor
   * - ``[102]``
     - split
     - from the tile descriptor
   * - ``[105:103]``
     - parts
     - from the tile descriptor
   * - ``[255:106]``
     - reserved
     - ignored

Data beat b (0 to 15) carries the unnormalized output elements ``8b`` to
``8b+7`` of the row as FP32, element ``8b+k`` at ``[32k +: 32]``. A partial
whose max is minus infinity is empty: its sum and elements are taken as zero.

An unsplit row is normalized at once: it leaves on ``mo_`` as
``O * (1 / sum)``. A split row goes to its partial slot:

.. list-table::
   :header-rows: 1

   * - Slot holds
     - Outcome
   * - nothing
     - the row is stored with its max, sum, sequence, row position and parts,
       and one arrival. The parts field of later rows is ignored
   * - the same sequence and row position
     - the row is merged into the slot and the arrivals go up by one; when they
       reach the stored parts, the merged row is normalized, leaves on ``mo_``
       and the slot is empty again
   * - another sequence or row position
     - the row is dropped, and ``ROW_ERROR`` is set in ``STATUS``

The merge and the normalization are those of :doc:`arithmetic`, bit for bit.
The order in which the parts of one sequence arrive is free, and the merged
result depends on it only through rounding. The batch manager must not reuse
a slot before the merged row of its last sequence has started to leave on
``mo_``.

Rows of one slot must arrive at least one row time apart, which the port
enforces: a data beat is accepted only when the lanes can take it, so a row
takes ``128 / LANES`` cycles, and the header takes a spare cycle within the
previous row's time.

Merged rows
-----------

A row leaves on ``mo_`` as 32 beats of 4 elements each, in element order, with
no beat of another row between them. Each beat is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[127:0]``
     - elements
     - FP32 elements ``4j`` to ``4j+3`` of the row in beat j, element ``4j+k`` at
       ``[32k +: 32]``
   * - ``[143:128]``
     - row position
     - from the row header
   * - ``[159:144]``
     - sequence
     - from the row header

Rows leave in the order their last part was accepted on ``pr_``, which is the
order in which the array's slots finished them, not the order of dispatch.
Without back-pressure, a data beat's last elements leave at most 24 cycles
after the beat was accepted.

Configuration ring
------------------

The ring carries 16-bit words at 100 MHz through the 16 tiles of the
accelerator in a chain. A frame is two words in consecutive valid cycles: a
command word and a data word. A lone word followed by an idle cycle never
acts, so framing starts again after every idle cycle. Frames may follow each
other with no idle cycle, and the words of such a run pair up in order.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - ``[7:0]``
     - register address
   * - ``[11:8]``
     - operation
   * - ``[15:12]``
     - hop count

A tile that receives a frame with a hop count other than 0 forwards it with the
hop count less one. A frame with hop count 0 is for this tile, which executes
it and sends a response frame in its place, with operation 8, hop count 0, the
same address and the data below. A response frame is forwarded unchanged,
whatever its hop count. Every word leaves on ``ring_out_`` exactly 2 ring
cycles after it arrived. The command word leaves before the tile has seen
whether a data word follows, so a lone command word is forwarded as a command
word with its hop count changed, and the next tile does not act on it either.
A lone command word with hop count 0 leaves as a response command word
(operation 8, hop count 0, same address).

.. list-table::
   :header-rows: 1

   * - Operation
     - Name
     - Action
     - Response data
   * - 1
     - write
     - writes the data word to a staged configuration register
     - the register's new value
   * - 2
     - read
     - reads a register
     - its value
   * - 3
     - apply
     - copies all staged registers into the core's applied configuration
     - 0
   * - 4
     - BIST
     - starts the memory test
     - 0
   * - 8
     - response
     - forwarded unchanged
     -
   * - others
     - none
     - nothing
     - 0

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``CONTROL``
     - ``[0]`` idle read
     - 0
     - every SRAM reads on each cycle that it is otherwise idle
   * - 0x01
     - ``RESERVED_SLOTS``
     - ``[2:0]``
     - 1
     - array slots 0 to N-1 take only one-tile tiles
   * - 0x02
     - ``LONG_SHARE``
     - ``[3:0]``
     - 4
     - one-tile tiles that may pass a waiting long tile; 0 acts as 1
   * - 0x03
     - ``SLOT_CREDITS``
     - ``[2:0]``
     - 2
     - tiles each array slot can hold; 0 acts as 1, above 4 as 4
   * - 0x10
     - ``STATUS``
     - ``[0]`` BIST done, ``[1]`` BIST pass, ``[2]`` BIST refused, ``[3]`` BIST
       busy, ``[4]`` ``ITEM_ERROR``, ``[5]`` ``ROW_ERROR``, ``[6]``
       ``CREDIT_ERROR``
     - 0
     - read only
   * - 0x11
     - ``BIST_FAIL``
     - ``[11:0]``
     - 0
     - read only; a bit per SRAM that failed, in the order of the table below
   * - 0x1F
     - ``VERSION``
     - ``[15:0]``
     - 0x0101
     - read only, the revision of this register map, with the major number in
       ``[15:8]`` and the minor in ``[7:0]``

Writes to read-only or unused addresses change nothing; reads of unused
addresses return 0. The staged registers 0x00 to 0x03 read back their staged
values. They act on the tile only after an apply frame, within 20 core cycles
of the ring edge that samples the frame's data word. Send no write between an apply and its response.

``STATUS`` and ``BIST_FAIL`` are held in the core as one word, which crosses
to the ring whole. Every read of either register shows the word as it stood at
one core edge, never a mix of an old and a new state. The ring takes a change
of the word while the previous change is still on its way only after it, so
each delay below in ring cycles grows to 7 when the word changed less than 5
ring cycles before the event. The delays hold in ``func`` mode.

The error flags are sticky. A read whose command word reaches the tile 4 or
more ring cycles after the bad item's transfer on ``wi_``, the stray pulse on
``td_credit`` or the header beat of the dropped row on ``pr_`` shows
``ITEM_ERROR``, ``CREDIT_ERROR`` or ``ROW_ERROR`` set. An earlier read may
not.

Memory test
-----------

A BIST frame runs March C- on all SRAMs at once (12, or 8 in the wide-memory
part), at the core clock, in about 2,600 core cycles. While it runs the functional units are held in reset,
so ``wi_ready``, ``wi_long_ready``, ``pr_ready``, ``td_valid`` and ``mo_valid``
stay low, and they come out of it empty. ``STATUS`` shows busy, then done with
pass or fail, and the bits stay until the next start or core reset. A read
whose command word reaches the tile 3 or more ring cycles after the ring edge
that samples the BIST frame's data word shows busy or refused. A read whose
command word reaches the tile 4 or more ring cycles after the readies rise at
the end of the run shows done with pass or fail.

Counting from the ring edge after the one that samples the BIST frame's data
word, the start request reaches the core at the 4th or 5th core edge.
``wi_ready`` and ``wi_long_ready`` are low in the core cycle after that edge.
At the next edge the frame is refused if any work item has been transferred on
``wi_`` since the last core reset, up to and including the edge of the request.
``STATUS`` then shows refused and not busy, and the readies return. Otherwise
the run starts and the readies stay low until its end, so an item presented in
that cycle waits for the end of the run. No item is lost either way. Every BIST
frame clears done, pass and ``BIST_FAIL`` at the edge that sets busy or
refused, and a refused frame clears no error flag. The tile then goes on as
before. A BIST frame whose start reaches the core during a run is ignored, and
``STATUS`` does not change. ``pr_``, ``td_`` and ``mo_`` carry nothing when a
run starts, because no item has been transferred since the core reset. Start
BIST only after a core reset, before traffic, because the array keeps its state
across a BIST run and the tile would lose track of its credits and row framing.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - SRAM
   * - 0, 1
     - work queue, low and high half
   * - 2
     - tile queue
   * - 3
     - slot state
   * - 4 to 11
     - partial rows 0 to 7

The wide-memory part has four wide partial-row macros, and bits 4 to 11 name
their halves. Half h of wide macro j holds what partial-row macro 2j + h holds
in the other parts, so each bit covers the same words of the store in every
part.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - SRAM in the wide-memory part
   * - 0 to 3
     - as in the other parts
   * - 4, 5
     - wide partial-row macro 0, bits 127 to 0 and 255 to 128
   * - 6, 7
     - wide partial-row macro 1, bits 127 to 0 and 255 to 128
   * - 8, 9
     - wide partial-row macro 2, bits 127 to 0 and 255 to 128
   * - 10, 11
     - wide partial-row macro 3, bits 127 to 0 and 255 to 128

Resets
------

Each reset is asserted asynchronously and released in its own clock domain
after 3 cycles of that clock. The logic behind a port enters reset at the next
clock edge, but its ready and valid outputs are gated by the reset pin itself.
After ``core_rst_n`` rises, ``wi_ready`` and ``wi_long_ready`` can first be
high after the 3rd core edge, and ``pr_ready`` after the 4th. Both clocks must
run while a reset is low, because every other flip-flop resets synchronously,
and a reset must stay low for at least 4 cycles of its clock. ``ring_clk`` may
stop while ``ring_rst_n`` is high and no frame is on the ring. The core runs
on with its applied configuration. For the applied configuration to clear, the
two resets must be low together for at least 4 ring cycles. ``wi_ready``, ``wi_long_ready``, ``pr_ready``,
``td_valid`` and ``mo_valid`` fall in the same instant as ``core_rst_n`` and
stay low while it is low. ``ring_out_valid`` does likewise with
``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset alone
     - queues, tiles in flight, credits, loads, partial slots, ``STATUS`` and
       ``BIST_FAIL`` are cleared (a BIST run clears the queues and the error
       flags ``ITEM_ERROR``, ``ROW_ERROR`` and ``CREDIT_ERROR`` in the same
       way). The applied configuration is kept. The array is reset with the
       core, so no credit or row from before the reset counts after it. An
       apply frame takes effect during a core reset. A BIST frame whose start
       reaches the core while it is in reset is lost, and ``STATUS`` stays
       clear
   * - ring reset alone
     - staged registers return to their reset values. A ring reset before the
       response of a frame has left ``ring_out_`` may lose that frame whole.
       The applied configuration and the core are unchanged. Frames whose
       command word arrives while ``ring_rst_n`` is low, or within 4 ring
       cycles after it rises, are dropped whole, data word included. The tile
       frames every word on ``ring_in_``, in reset or not, so framing goes on
       after them
   * - both resets low together
     - as both of the above, and the applied configuration returns to the reset
       values of the registers table

A read of ``STATUS`` or ``BIST_FAIL`` whose command word is sampled 4 or more
ring cycles after ``core_rst_n`` falls shows the cleared state or a later one.
An earlier read may show the whole state from before the reset.

Cycles after a reset pin rises are counted from the first edge of its clock
that samples it high. A pin that rises within the setup time of an edge may be
seen one edge later, which moves the release, the drop window and the first
ready by one cycle. After a scan test, assert both resets together before
functional use, because scan leaves every register in a shifted state, the
applied configuration and the status word included.

The core takes a transfer in the first cycle that its ready is high after
reset. ``td_credit`` is not sampled while ``core_rst_n`` is low, in the 3 core
cycles after it rises, or during a BIST run. A pulse there is lost and sets no
flag. From the first cycle in which ``wi_ready`` can be high, every pulse
counts. ``test_mode`` and ``scan_en`` high together hold every clock gate open.
The last stage of each reset synchronizer is on a scan chain, so scan controls
the internal resets in test mode without a bypass of the synchronizers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a one-tile and a long tile both ready for dispatch
     - the rule under `Tiles and dispatch`_ decides; order across classes is free
   * - two tiles could take the last credit of one slot
     - one goes; the choice sees every earlier dispatch
   * - a credit pulse in the cycle of a transfer on ``td_`` to the same slot
     - the pulse ends the oldest tile transferred before that cycle. With no
       such tile it is ignored and is not an error, and the tile just
       transferred keeps counting against the slot
   * - two parts of one split sequence
     - merged in arrival order, at least one row time apart
   * - a part for a slot that holds another sequence
     - dropped, ``ROW_ERROR`` set
   * - a read of the partial store and a write-back in one SRAM and cycle
     - the write waits in a one-word buffer; the result is as if written first
   * - apply while tiles are in flight
     - the new settings apply to choices made after the apply; tiles
       already dispatched keep their slots
   * - BIST against traffic
     - refused, see `Memory test`_
   * - core reset in mid-transfer
     - the transfer in that cycle does not happen; see `Resets`_
