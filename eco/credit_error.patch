diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-22 03:17:03.553047056 +0000
+++ b/doc/interface.rst	2026-12-22 03:17:09.868534921 +0000
@@ -239,10 +239,13 @@
 
 The array has 8 slots. Each slot takes tiles against credits and finishes them
 in order, returning one credit by a one-cycle pulse on ``td_credit[k]``. The
-tile counts a tile as outstanding on slot k from its transfer on ``td_`` until
-the next credit pulse of slot k; a slot with ``SLOT_CREDITS`` outstanding tiles
-takes no more. A pulse on a slot with no outstanding tile is ignored. Several
-slots may pulse in one cycle.
+tile counts a tile as outstanding on slot k from the cycle after its transfer
+on ``td_`` until the next credit pulse of slot k, and a slot with
+``SLOT_CREDITS`` outstanding tiles takes no more. A pulse on a slot with no
+outstanding tile is ignored and sets the sticky flag ``CREDIT_ERROR`` in
+``STATUS``, unless a tile is transferred to that slot in the same cycle (see
+`Where requests meet`_). Several slots may pulse in one cycle, and each is
+judged on its own.
 
 Each slot also carries a load, the sum over its outstanding tiles of
 ``rows * ceil(KV length / 64)``. A tile's load is added at its dispatch and
@@ -465,7 +468,8 @@
    * - 0x10
      - ``STATUS``
      - ``[0]`` BIST done, ``[1]`` BIST pass, ``[2]`` BIST refused, ``[3]`` BIST
-       busy, ``[4]`` ``ITEM_ERROR``, ``[5]`` ``ROW_ERROR``
+       busy, ``[4]`` ``ITEM_ERROR``, ``[5]`` ``ROW_ERROR``, ``[6]``
+       ``CREDIT_ERROR``
      - 0
      - read only
    * - 0x11
@@ -476,14 +480,20 @@
    * - 0x1F
      - ``VERSION``
      - ``[15:0]``
-     - 0x0100
-     - read only
+     - 0x0101
+     - read only, the revision of this register map, with the major number in
+       ``[15:8]`` and the minor in ``[7:0]``
 
 Writes to read-only or unused addresses change nothing; reads of unused
 addresses return 0. The staged registers 0x00 to 0x03 read back their staged
 values. They act on the tile only after an apply frame, within 20 core cycles
 of the ring edge that samples the frame's data word. Send no write between an apply and its response.
 
+The error flags in ``STATUS`` are sticky and cross from the core clock. A read
+whose command word reaches the tile 2 or more ring cycles after the bad item's
+transfer on ``wi_`` or the stray pulse on ``td_credit`` shows ``ITEM_ERROR`` or
+``CREDIT_ERROR`` set. An earlier read may not.
+
 Memory test
 -----------
 
@@ -496,10 +506,10 @@
 A BIST frame is refused, and ``STATUS`` shows refused and not busy, if any work
 item has been transferred on ``wi_`` since the last core reset and before the
 start request reaches the core clock domain. Every BIST frame first clears
-done, pass and ``BIST_FAIL``, whether it is refused or not. The tile then
-goes on as before. Start BIST only after a core reset, before traffic, because
-the array keeps its state across a BIST run and the tile would lose track of
-its credits and row framing.
+done, pass and ``BIST_FAIL``, whether it is refused or not, and a refused frame
+clears no error flag. The tile then goes on as before. Start BIST only after a
+core reset, before traffic, because the array keeps its state across a BIST
+run and the tile would lose track of its credits and row framing.
 
 .. list-table::
    :header-rows: 1
@@ -536,9 +546,9 @@
    * - core reset alone
      - queues, tiles in flight, credits, loads, partial slots, ``STATUS`` and
        ``BIST_FAIL`` are cleared (a BIST run clears the queues and the error
-       flags in the same way). The applied configuration is kept. The array
-       is reset with the core, so no credit or row from before the reset
-       counts after it
+       flags ``ITEM_ERROR``, ``ROW_ERROR`` and ``CREDIT_ERROR`` in the same
+       way). The applied configuration is kept. The array is reset with the
+       core, so no credit or row from before the reset counts after it
    * - ring reset alone
      - staged registers return to their reset values and a frame in progress is
        lost. The applied configuration and the core are unchanged. Frames whose
@@ -549,7 +559,10 @@
        values of the registers table
 
 The core takes a transfer in the first cycle that its ready is high after
-reset. ``test_mode`` and ``scan_en`` high together hold every clock gate open.
+reset. ``td_credit`` is not sampled while ``core_rst_n`` is low, in the 3 core
+cycles after it rises, or during a BIST run. A pulse there is lost and sets no
+flag. From the first cycle in which ``wi_ready`` can be high, every pulse
+counts. ``test_mode`` and ``scan_en`` high together hold every clock gate open.
 The last stage of each reset synchronizer is on a scan chain, so scan controls
 the internal resets in test mode without a bypass of the synchronizers.
 
@@ -565,8 +578,10 @@
      - the rule under `Tiles and dispatch`_ decides; order across classes is free
    * - two tiles could take the last credit of one slot
      - one goes; the choice sees every earlier dispatch
-   * - a credit pulse in the cycle of a dispatch to the same slot
-     - both count; the pulse ends the oldest outstanding tile
+   * - a credit pulse in the cycle of a transfer on ``td_`` to the same slot
+     - the pulse ends the oldest tile transferred before that cycle. With no
+       such tile it is ignored and is not an error, and the tile just
+       transferred stays outstanding
    * - two parts of one split sequence
      - merged in arrival order, at least one row time apart
    * - a part for a slot that holds another sequence
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-22 03:17:03.553096419 +0000
+++ b/doc/specification.rst	2026-12-22 03:17:09.868788987 +0000
@@ -133,7 +133,10 @@
 it picks one tile and one slot against the credits and loads of the 8 array
 slots. ``causal_gen`` adds the row limits and the descriptor leaves through a
 two-entry skid buffer on ``td_``. Credit pulses on ``td_credit`` return to the
-balancer.
+balancer. A pulse on a slot with no outstanding tile ends nothing and sets the
+sticky flag ``CREDIT_ERROR``, which crosses to the ring with the other status
+bits. The one exception, a pulse in the cycle of a transfer to its own slot, is
+under Where requests meet in :doc:`interface`.
 
 A returned row enters through the ``pr_`` port register, where its header is
 decoded. The slot state is read, and ``merge_scalar`` computes ``g`` and, for
@@ -874,3 +877,9 @@
 RTL freeze is declared. ``LANES`` is 4, set from the first synthesis count
 (55,677 cells against 41,722 at ``LANES`` = 2), and the outline above is fixed.
 A later RTL change needs a reason from a report, a review or a failing test.
+
+The RTL has changed once since freeze, by the change order of release 1.3.1. A
+stray credit pulse used to be dropped without a trace, so an array that
+returned more credits than it had taken tiles went unseen. The change adds
+``CREDIT_ERROR`` to ``STATUS`` and raises ``VERSION`` to 0x0101, and it is
+built from spare cells on the routed base of 1.3 (see Spare cells).
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-22 03:17:03.549572260 +0000
+++ b/model/README.rst	2026-12-22 03:17:09.869009521 +0000
@@ -65,7 +65,13 @@
 slots, and the items through ``accept`` in their order of arrival. Then
 ``run`` returns the sequence of ``(tile, slot)`` choices made while no credit
 returns, ending when no tile can go. ``credit`` ends the oldest outstanding
-tile of a slot, and ``choose`` makes one choice at a time.
+tile of a slot, or sets ``credit_error`` when the slot has none, as ``accept``
+sets ``item_error`` for a bad item. ``choose`` makes one choice at a time.
+
+The model has no cycles, so a credit always comes after the choices made
+before it, as a pulse does at least one cycle after the transfers it may end.
+A pulse in the cycle of a transfer to its own slot, which ends nothing and is
+no error, is therefore not modelled.
 
 The model reads two rules of the dispatch policy as follows. When the oldest
 one-tile tile has no open slot, a long tile with an open slot goes, and this
diff -ruN a/model/dispatch.py b/model/dispatch.py
--- a/model/dispatch.py	2026-12-22 03:17:03.549662239 +0000
+++ b/model/dispatch.py	2026-12-22 03:17:09.869134415 +0000
@@ -153,6 +153,7 @@
     long_queue: list = field(default_factory=list)
     passed: int = 0
     item_error: bool = False
+    credit_error: bool = False
 
     def accept(self, item):
         if item.bad():
@@ -178,6 +179,8 @@
         """End the oldest outstanding tile of a slot"""
         if self.slots[index].outstanding:
             self.slots[index].outstanding.pop(0)
+        else:
+            self.credit_error = True
 
     def choose(self):
         """Dispatch one tile; gives (tile, slot) or None when nothing can go"""
diff -ruN a/model/test_dispatch.py b/model/test_dispatch.py
--- a/model/test_dispatch.py	2026-12-22 03:17:03.549839752 +0000
+++ b/model/test_dispatch.py	2026-12-22 03:17:09.869271612 +0000
@@ -186,7 +186,9 @@
             dispatcher.accept(short_item(number))
         self.assertEqual(len(dispatcher.run()), 8)
         dispatcher.credit(5)
+        self.assertFalse(dispatcher.credit_error)
         dispatcher.credit(5)
+        self.assertTrue(dispatcher.credit_error)
         tile, slot = dispatcher.choose()
         self.assertEqual(slot, 5)
         self.assertEqual(tile.sequence, 8)
diff -ruN a/rtl/canopus_ats.sv b/rtl/canopus_ats.sv
--- a/rtl/canopus_ats.sv	2026-12-22 03:17:03.547953265 +0000
+++ b/rtl/canopus_ats.sv	2026-12-22 03:17:09.869428076 +0000
@@ -46,6 +46,7 @@
   logic [2:0]         slot_credits;
   logic               item_error;
   logic               row_error;
+  logic               credit_error;
 
   logic               bist_start;
   logic               bist_busy;
@@ -130,7 +131,8 @@
     .bist_busy(bist_busy),
     .bist_fail(bist_fail),
     .item_error(item_error),
-    .row_error(row_error)
+    .row_error(row_error),
+    .credit_error(credit_error)
   );
 
   // Work items are seen a cycle late, in the queue's port register.
@@ -187,7 +189,8 @@
     .tile_waddr(tile_waddr),
     .tile_wdata(tile_wdata),
     .item_error(item_error),
-    .item_arrived(item_arrived)
+    .item_arrived(item_arrived),
+    .credit_error(credit_error)
   );
 
   // merge side
diff -ruN a/rtl/canopus_pkg.sv b/rtl/canopus_pkg.sv
--- a/rtl/canopus_pkg.sv	2026-12-22 03:17:03.548044265 +0000
+++ b/rtl/canopus_pkg.sv	2026-12-22 03:17:09.869583087 +0000
@@ -28,6 +28,6 @@
   localparam logic [2:0] RESERVED_SLOTS_RESET = 3'd1;
   localparam logic [3:0] LONG_SHARE_RESET = 4'd4;
   localparam logic [2:0] SLOT_CREDITS_RESET = 3'd2;
-  localparam logic [15:0] VERSION = 16'h0100;
+  localparam logic [15:0] VERSION = 16'h0101;
 
 endpackage
diff -ruN a/rtl/cfg_ring.sv b/rtl/cfg_ring.sv
--- a/rtl/cfg_ring.sv	2026-12-22 03:17:03.548147098 +0000
+++ b/rtl/cfg_ring.sv	2026-12-22 03:17:09.869718440 +0000
@@ -22,7 +22,8 @@
   input  logic        bist_busy,
   input  logic [11:0] bist_fail,
   input  logic        item_error,
-  input  logic        row_error
+  input  logic        row_error,
+  input  logic        credit_error
 );
 
   // ring side
@@ -52,8 +53,8 @@
   logic [2:0]  slot_credits_staged;
   logic        apply_toggle;
   logic        bist_toggle;
-  logic [5:0]  status_core;
-  logic [5:0]  status_ring;
+  logic [6:0]  status_core;
+  logic [6:0]  status_ring;
   logic [11:0] fail_ring;
 
   // core side
@@ -67,6 +68,7 @@
   logic        bist_seen;
   logic        item_error_q;
   logic        row_error_q;
+  logic        credit_error_q;
 
   // land the ring inputs
   always_ff @(posedge ring_clk) begin
@@ -137,7 +139,7 @@
       ADDR_RESERVED_SLOTS: read_value = {13'd0, reserved_slots_staged};
       ADDR_LONG_SHARE: read_value = {12'd0, long_share_staged};
       ADDR_SLOT_CREDITS: read_value = {13'd0, slot_credits_staged};
-      ADDR_STATUS: read_value = {10'd0, status_ring};
+      ADDR_STATUS: read_value = {9'd0, status_ring};
       ADDR_BIST_FAIL: read_value = {4'd0, fail_ring};
       ADDR_VERSION: read_value = VERSION;
       default: read_value = 16'd0;
@@ -212,9 +214,9 @@
   assign ring_out_valid = out_valid & ring_port_rst_n & ring_rst_n;
 
   // status into the ring domain
-  assign status_core = {row_error_q, item_error_q, bist_busy, bist_refused, bist_pass, bist_done};
+  assign status_core = {credit_error_q, row_error_q, item_error_q, bist_busy, bist_refused, bist_pass, bist_done};
 
-  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_status_sync
+  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_status_sync
     sync_cell u_sync (
       .clk(ring_clk),
       .d(status_core[bit_index]),
@@ -283,9 +285,11 @@
     if (!core_rst_n) begin
       item_error_q <= 1'b0;
       row_error_q <= 1'b0;
+      credit_error_q <= 1'b0;
     end else begin
       item_error_q <= item_error;
       row_error_q <= row_error;
+      credit_error_q <= credit_error;
     end
   end
 
diff -ruN a/rtl/dispatch_path.sv b/rtl/dispatch_path.sv
--- a/rtl/dispatch_path.sv	2026-12-22 03:17:03.548261963 +0000
+++ b/rtl/dispatch_path.sv	2026-12-22 03:17:09.869870155 +0000
@@ -27,7 +27,8 @@
   output logic [5:0]   tile_waddr,
   output logic [63:0]  tile_wdata,
   output logic         item_error,
-  output logic         item_arrived
+  output logic         item_arrived,
+  output logic         credit_error
 );
 
   logic        take_short;
@@ -90,7 +91,8 @@
     .tile_slot(tile_slot),
     .output_queued(output_queued),
     .sent_valid(sent_valid),
-    .sent_slot(sent_slot)
+    .sent_slot(sent_slot),
+    .credit_error(credit_error)
   );
 
   // causal limits and descriptor port
diff -ruN a/rtl/tile_balancer.sv b/rtl/tile_balancer.sv
--- a/rtl/tile_balancer.sv	2026-12-22 03:17:03.549040934 +0000
+++ b/rtl/tile_balancer.sv	2026-12-22 03:17:09.870006000 +0000
@@ -24,7 +24,8 @@
   output logic [2:0]   tile_slot,
   input  logic [1:0]   output_queued,
   input  logic         sent_valid,
-  input  logic [2:0]   sent_slot
+  input  logic [2:0]   sent_slot,
+  output logic         credit_error
 );
 
   localparam int Slots = 8;
@@ -70,6 +71,7 @@
   logic                fetch_class;
 
   logic [7:0]          credit_register;
+  logic [Slots-1:0]    credit_stray;
   logic [2:0]          limit;
   logic [3:0]          share;
   logic [Slots-1:0]    slot_free;
@@ -383,6 +385,10 @@
     assign arrive = sent_valid & (sent_slot == slot[2:0]);
     assign place = count - {2'd0, pop};
 
+    // A pulse in the cycle of a transfer to its own slot is no error, although it ends nothing, because sent
+    // counts the tile only from the next edge.
+    assign credit_stray[slot] = credit_register[slot] & (sent == 3'd0) & ~arrive;
+
     assign load_kept = load - (pop ? {2'd0, entry[0][14:0]} : 17'd0);
     assign load_pushed = load_kept + {2'd0, tile_load};
 
@@ -426,6 +432,15 @@
     assign slot_load[slot] = load[15:0];
   end
 
+  // sticky credit error
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_error <= 1'b0;
+    end else if (|credit_stray) begin
+      credit_error <= 1'b1;
+    end
+  end
+
   // first cycle of the choice
   assign share = (long_share == 4'd0) ? 4'd1 : long_share;
   assign open_short = slot_free & ~slot_long_held;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 03:17:03.549211154 +0000
+++ b/tb/README.rst	2026-12-22 03:17:09.870193421 +0000
@@ -113,24 +113,30 @@
      - Random gaps and back-pressure on every port, 80 split sequences in all
        64 partial slots with reuse and parts in any order, empty partials,
        zero sums, bad items, two parts for a slot that holds another sequence
-       or row position, and credit pulses on idle slots. Run it with two
-       seeds.
-     - Every beat exactly once and bit-exact, ``ITEM_ERROR`` and
-       ``ROW_ERROR`` set, credits counted across ignored pulses.
+       or row position, and credit pulses on idle slots. Then a core reset and
+       two pulses on idle slots in the cycle of a transfer, first to the same
+       slot and then to another. Run it with two seeds.
+     - Every beat exactly once and bit-exact, ``ITEM_ERROR``, ``ROW_ERROR``
+       and ``CREDIT_ERROR`` set, credits counted across ignored pulses. The
+       pulse in the cycle of its own slot's transfer leaves ``CREDIT_ERROR``
+       clear and the pulse beside another slot's transfer sets it.
    * - ``core_reset``
-     - Applies a configuration, stalls ``td_`` and ``mo_`` in mid-traffic and
-       asserts ``core_rst_n`` between clock edges, with an item presented all
-       through the reset. Then a fill of the array, traffic, a scan shift in
+     - Applies a configuration, pulses an idle slot, stalls ``td_`` and
+       ``mo_`` in mid-traffic and asserts ``core_rst_n`` between clock edges,
+       with an item presented all through the reset. Then a fill of the array, traffic, a scan shift in
        test mode and both resets with ``test_mode`` still high. Last, a core
-       reset under ``LONG_SHARE`` 12 with no reserved slot, and both classes
-       queued behind an array held full.
+       reset under ``LONG_SHARE`` 12 with no reserved slot, a pulse on an idle
+       slot in the first cycle of ``wi_ready``, and both classes queued behind
+       an array held full.
      - Every ready and valid low right after the reset edge and while the
        reset is low, the item taken in the first cycle ``wi_ready`` is high,
-       ``STATUS`` cleared and the applied configuration kept. The port checks
+       ``CREDIT_ERROR`` set before the reset, all seven ``STATUS`` bits
+       cleared by it and the applied configuration kept. The port checks
        rest from the scan shift until both resets, because the shift
        scrambles every register of a stitched netlist. After the last reset,
        exactly 12 one-tile tiles go ahead of the first long tile, because the
-       count of one-tile tiles that passed a long tile starts from zero.
+       count of one-tile tiles that passed a long tile starts from zero, and
+       the pulse in the first cycle of ``wi_ready`` sets ``CREDIT_ERROR``.
    * - ``ring_reset``
      - Asserts ``ring_rst_n`` between the two words of a write while core
        traffic runs, sends frames during the reset and inside the 4-cycle
@@ -148,14 +154,18 @@
        forwarding 2 ring cycles later, and the effect of each applied
        ``RESERVED_SLOTS``, ``SLOT_CREDITS`` and ``LONG_SHARE`` (see below).
    * - ``bist``
-     - BIST after reset, traffic, then a BIST frame in mid-traffic.
-     - Busy, then done and pass, ``BIST_FAIL`` clear, every port ready and
+     - A pulse on an idle slot, BIST after reset with another pulse while it
+       is busy, traffic, then a pulse on an idle slot and a BIST frame in
+       mid-traffic.
+     - ``STATUS`` 0x0040 before the run, then busy, done and pass with
+       ``CREDIT_ERROR`` cleared, ``BIST_FAIL`` clear, every port ready and
        valid low while BIST ran, and the second frame refused with done, pass
-       and ``BIST_FAIL`` cleared while traffic goes on. ``FIGURE bist_cycles``.
+       and ``BIST_FAIL`` cleared and ``CREDIT_ERROR`` kept while traffic goes
+       on. ``FIGURE bist_cycles``.
    * - ``bist_fault``
      - The same BIST with ``+sram_fault=fakeram_256x128``, then a core reset.
-     - Done without pass, ``BIST_FAIL`` exactly 0x0FF0, both cleared by the
-       reset.
+     - ``CREDIT_ERROR`` cleared by the run, done without pass, ``BIST_FAIL``
+       exactly 0x0FF0, both cleared by the reset.
    * - ``vectors``
      - Plays every row of ``tests/cases/merge_cases.hex`` through the ports,
        parts in file order. Checks the bench arithmetic against the exponent,
@@ -173,8 +183,10 @@
   with the causal limits recomputed, reserved bits zero and a valid array
   slot. ``td_data`` holds still while ``td_valid`` waits.
 * Credits: a slot never takes a tile with ``SLOT_CREDITS`` tiles outstanding,
-  counting every pulse before the transfer. Long tiles stay off reserved
-  slots, and a one-tile tile never goes to a slot with a long tile
+  counting every pulse before the transfer. A pulse ends the oldest tile
+  transferred before its own cycle. On a slot with none it is an error,
+  unless a tile goes to that slot in the same cycle. Long tiles stay off
+  reserved slots, and a one-tile tile never goes to a slot with a long tile
   outstanding.
 * The least-loaded open slot, lowest index on a tie, wherever no credit pulse
   fell in the window in which the choice may have been made.
@@ -186,7 +198,8 @@
   bench's merge and normalization of the rows accepted on ``pr_``, and never
   ahead of the data beat it depends on. No beat is lost, repeated or extra,
   and every row is out before the run ends.
-* ``STATUS`` error flags at the end equal to what the run provoked.
+* ``STATUS`` error flags at the end equal to what the run provoked,
+  ``CREDIT_ERROR`` among them.
 
 Where the specification leaves the timing open, the bench takes these bounds.
 A slot choice is assumed to be made no earlier than six transfers or 24 cycles
@@ -196,6 +209,43 @@
 accepted. After a stall of ``td_ready``, the output buffer may hand over two
 tiles in consecutive cycles.
 
+Credit error checks
+-------------------
+
+These checks cover ``CREDIT_ERROR`` in ``STATUS`` and ``VERSION`` 0x0101.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Check
+   * - every run
+     - The dispatch monitor sets the expected ``CREDIT_ERROR`` for a pulse on
+       a slot with no tile transferred before its cycle and no transfer to
+       that slot in it, and the end-of-run ``STATUS`` read compares bit 6 with
+       it.
+   * - ``stalls``
+     - ``CREDIT_ERROR`` set after the pulses on idle slots 0, 3 and 6.
+       ``STATUS`` 0x0000 after a core reset. A pulse in the cycle of its slot's
+       only transfer leaves the flag clear, and the array's own credit for
+       that tile later leaves it clear too. A pulse on an idle slot in the
+       cycle of a transfer to the next slot sets it. The bench checks that
+       each pulse fell in the transfer's cycle.
+   * - ``core_reset``
+     - ``CREDIT_ERROR`` set before the reset in mid-traffic, ``STATUS[6:0]``
+       clear after it. A pulse on idle slot 7 in the first cycle of
+       ``wi_ready`` after the last reset sets the flag. The bench checks that
+       ``wi_ready`` was low in the cycle before the pulse and high with it.
+   * - ``bist``, ``bist_fault``
+     - ``STATUS`` 0x0040 after a pulse on idle slot 2. A pulse on slot 5 while
+       BIST is busy is dropped, and the flag is clear once the run is done.
+   * - ``bist``
+     - After a pulse on an idle slot in mid-traffic, the refused BIST frame
+       leaves ``CREDIT_ERROR`` as the monitor expects it.
+   * - ``ring``
+     - ``VERSION`` reads 0x0101 on a read, in a write's response and in a
+       back-to-back read.
+
 Not checked here
 ----------------
 
diff -ruN a/tb/canopus_ats_tb.sv b/tb/canopus_ats_tb.sv
--- a/tb/canopus_ats_tb.sv	2026-12-22 03:17:03.549277398 +0000
+++ b/tb/canopus_ats_tb.sv	2026-12-22 03:17:09.870521627 +0000
@@ -162,6 +162,7 @@
 
   bit item_error_expected = 1'b0;
   bit row_error_expected = 1'b0;
+  bit credit_error_expected = 1'b0;
   int unsigned items_accepted = 0;
   bit count_blocked_short = 1'b0;
   int unsigned short_while_blocked = 0;
@@ -250,6 +251,8 @@
   int unsigned transfer_history[$];
   int unsigned last_transfer_cycle = 0;
   int unsigned last_pulse_cycle = 0;
+  int unsigned stray_pulse_cycle = 0;
+  int unsigned transfer_pulse_cycle = 0;
   int unsigned reset_release_cycle = 0;
   bit descriptor_waiting = 1'b0;
   logic [191:0] waiting_descriptor;
@@ -433,6 +436,9 @@
   bit scan_scramble = 1'b0;
 
   always @(posedge core_clk) begin : dispatch_monitor
+    bit slot_idle[SLOTS];
+    int transfer_slot;
+
     if (core_rst_n && !scan_scramble) begin
       // held descriptor
       if (td_valid) begin
@@ -449,7 +455,13 @@
         descriptor_waiting = 1'b0;
       end
 
+      // A pulse sees only the tiles transferred before its own cycle.
+      for (int k = 0; k < SLOTS; k++)
+        slot_idle[k] = slot_loads[k].size() == 0;
+      transfer_slot = -1;
+
       if (td_valid && td_ready) begin
+        transfer_slot = descriptor_slot(td_data);
         if (trace)
           note($sformatf("td_ slot %0d %s sequence %0d row %0d rows %0d tile %0d", descriptor_slot(td_data),
                          td_data[95] ? "long" : "one-tile", td_data[15:0], td_data[31:16], td_data[84:80],
@@ -463,9 +475,16 @@
         if (td_credit[k]) begin
           last_pulse_cycle = cycle;
           slot_pulses[k].push_back(cycle);
-          if (slot_loads[k].size() > 0) begin
+          if (!slot_idle[k]) begin
             void'(slot_loads[k].pop_front());
             void'(slot_longs[k].pop_front());
+          end else if (k == transfer_slot) begin
+            transfer_pulse_cycle = cycle;
+            note($sformatf("credit pulse on slot %0d in the cycle of its only tile's transfer, ignored", k));
+          end else begin
+            credit_error_expected = 1'b1;
+            stray_pulse_cycle = cycle;
+            note($sformatf("credit pulse on slot %0d with no tile outstanding", k));
           end
         end
       for (int k = 0; k < SLOTS; k++)
@@ -1213,6 +1232,8 @@
       fail($sformatf("STATUS ITEM_ERROR is %0d, expected %0d", value[STATUS_ITEM_ERROR], item_error_expected));
     if (value[STATUS_ROW_ERROR] !== row_error_expected)
       fail($sformatf("STATUS ROW_ERROR is %0d, expected %0d", value[STATUS_ROW_ERROR], row_error_expected));
+    if (value[STATUS_CREDIT_ERROR] !== credit_error_expected)
+      fail($sformatf("STATUS CREDIT_ERROR is %0d, expected %0d", value[STATUS_CREDIT_ERROR], credit_error_expected));
     if (test_name != "bist" && value[3:0] !== 4'd0)
       fail($sformatf("STATUS BIST bits %01x without a BIST run", value[3:0]));
   endtask
@@ -1243,6 +1264,7 @@
     merged_beat = 0;
     item_error_expected = 1'b0;
     row_error_expected = 1'b0;
+    credit_error_expected = 1'b0;
     base_max.delete();
   endtask
 
@@ -1786,7 +1808,7 @@
       end
     join
 
-    // credit pulses on idle slots are ignored
+    // credit pulses on idle slots are ignored and set CREDIT_ERROR
     wait_drained(30000, "stalls");
     for (int k = 0; k < SLOTS; k += 3)
       spurious_credit[k] = 1'b1;
@@ -1796,6 +1818,67 @@
       send_item(random_unsplit($urandom_range(16, 1), 1'b1));
     wait_cycles(300);
     array_hold = 1'b0;
+    wait_drained(30000, "stalls before the pulses in a transfer cycle");
+    check_status_errors();
+    transfer_cycle_pulses();
+  endtask
+
+  // Pulse an idle slot in the cycle of a transfer, first to that slot and then to another one.
+  task automatic transfer_cycle_pulses();
+    int slot;
+    int other;
+    logic [15:0] value;
+
+    // clear the flag that the pulses before set
+    pulse_core_reset(6, random_unsplit(1, 1'b1), 0);
+    traffic_stop = 1'b0;
+    td_ready_percent = 0;
+    wait_cycles(8);
+    read_status(value);
+    if (value !== 16'h0000)
+      fail($sformatf("stalls: STATUS %04x after the core reset, expected 0000", value));
+
+    // a pulse in the cycle of its slot's only tile's transfer ends nothing and is no error
+    array_hold = 1'b1;
+    send_item(random_unsplit(4, 1'b1));
+    wait (td_valid);
+    slot = descriptor_slot(td_data);
+    td_ready_percent = 100;
+    spurious_credit[slot] = 1'b1;
+    wait_cycles(6);
+    if (transfer_pulse_cycle != last_transfer_cycle)
+      fail($sformatf("bench: pulse on slot %0d not in the cycle of the transfer (cycle %0d)", slot,
+                     last_transfer_cycle));
+    read_status(value);
+    note($sformatf("pulse on slot %0d in cycle %0d, the cycle of its only tile's transfer: STATUS %04x", slot,
+                   transfer_pulse_cycle, value));
+    if (value[STATUS_CREDIT_ERROR])
+      fail("stalls: CREDIT_ERROR set by a pulse in the cycle of the transfer of its slot's only tile");
+
+    // the tile stays outstanding, so the array's own credit for it is no error either
+    array_hold = 1'b0;
+    wait_drained(5000, "stalls after the pulse in the transfer cycle");
+    check_status_errors();
+
+    // a pulse on an idle slot in the cycle of a transfer to another slot is an error
+    td_ready_percent = 0;
+    array_hold = 1'b1;
+    send_item(random_unsplit(4, 1'b1));
+    wait (td_valid);
+    slot = descriptor_slot(td_data);
+    other = (slot + 1) % SLOTS;
+    td_ready_percent = 100;
+    spurious_credit[other] = 1'b1;
+    wait_cycles(6);
+    if (stray_pulse_cycle != last_transfer_cycle)
+      fail($sformatf("bench: pulse on slot %0d not in the cycle of the transfer to slot %0d (cycle %0d)", other, slot,
+                     last_transfer_cycle));
+    read_status(value);
+    note($sformatf("pulse on idle slot %0d in cycle %0d, the cycle of a transfer to slot %0d: STATUS %04x", other,
+                   stray_pulse_cycle, slot, value));
+    if (!value[STATUS_CREDIT_ERROR])
+      fail("stalls: no CREDIT_ERROR for a pulse on an idle slot in the cycle of a transfer to another slot");
+    array_hold = 1'b0;
   endtask
 
   // Hold a sequence in a free slot, send it a foreign part, then finish the sequence.
@@ -1852,6 +1935,7 @@
     ring_configure(0, 2, 2, 3);
     setting = applied;
     send_item(random_bad());
+    spurious_credit[SLOTS - 1] = 1'b1;
 
     // traffic, then every port stalled
     traffic_stop = 1'b0;
@@ -1862,6 +1946,8 @@
     read_status(value);
     if (!value[STATUS_ITEM_ERROR])
       fail("core_reset: ITEM_ERROR not set before the reset");
+    if (!value[STATUS_CREDIT_ERROR])
+      fail("core_reset: CREDIT_ERROR not set before the reset");
     for (int i = 0; i < 40; i++)
       send_item(random_unsplit($urandom_range(16, 1), 1'b1));
     wait_cycles(20);
@@ -1885,7 +1971,7 @@
                      cycle - release_cycle));
     wait_drained(5000, "core_reset probe");
     read_status(value);
-    if (value[5:0] != 6'd0)
+    if (value[6:0] != 7'd0)
       fail($sformatf("core_reset: STATUS %04x after the core reset, expected flags clear", value));
 
     // the applied configuration survives
@@ -1962,6 +2048,7 @@
     int short_before;
     int long_before;
     int waited;
+    logic [15:0] value;
 
     ring_configure(0, 0, share, 2);
     wait_drained(5000, "long share after a reset, before the reset");
@@ -1972,7 +2059,25 @@
     rowless_cycles = 1;
     credit_delay_min = 0;
     credit_delay_max = 1;
+
+    // Pulse an idle slot in the first cycle of wi_ready after the release. The pulse is driven from the edge
+    // before, when wi_ready is still low, so the bench checks both levels.
+    wait_cycles(2);
+    #(period_ns * 0.5);
+    if (wi_ready)
+      fail("core_reset: wi_ready high 2 cycles after the release");
+    spurious_credit[SLOTS - 1] = 1'b1;
+    wait_cycles(1);
+    #(period_ns * 0.5);
+    if (!wi_ready || !td_credit[SLOTS - 1])
+      fail($sformatf("bench: wi_ready %0d and the pulse %0d in the third cycle after the release, expected both",
+                     wi_ready, td_credit[SLOTS - 1]));
     wait_cycles(8);
+    read_status(value);
+    note($sformatf("pulse on slot %0d in the first cycle of wi_ready after the release: STATUS %04x", SLOTS - 1,
+                   value));
+    if (!value[STATUS_CREDIT_ERROR])
+      fail("core_reset: no CREDIT_ERROR for a pulse in the first cycle of wi_ready after a reset");
 
     // hold a one-tile tile in every credit
     array_hold = 1'b1;
@@ -2280,11 +2385,19 @@
     int unsigned start_cycle;
     bit seen_busy;
     logic [11:0] expected_fail;
+    int idle_slot;
 
     expected_fail = fault_bits(sram_fault);
     if (expect_fail && expected_fail == 12'h000)
       fail($sformatf("bist_fault: no fault plusarg that names a macro (+sram_fault=%s)", sram_fault));
 
+    // a stray pulse before the run sets CREDIT_ERROR
+    spurious_credit[2] = 1'b1;
+    wait_cycles(10);
+    read_status(value);
+    if (value !== 16'h0040)
+      fail($sformatf("bist: STATUS %04x after a pulse on an idle slot, expected 0040", value));
+
     // BIST after reset with no traffic
     port_watch = 1'b1;
     start_cycle = cycle;
@@ -2295,8 +2408,10 @@
       sent = $realtime;
       read_status(value);
       if (value[STATUS_BIST_BUSY]) begin
-        if (!seen_busy)
+        if (!seen_busy) begin
           first_busy = $realtime;
+          spurious_credit[5] = 1'b1;
+        end
         seen_busy = 1'b1;
         last_busy_sent = sent;
       end
@@ -2314,6 +2429,11 @@
       fail("bist: busy together with done");
     if (value[STATUS_BIST_PASS] !== !expect_fail)
       fail($sformatf("bist: pass bit %0d, expected %0d", value[STATUS_BIST_PASS], !expect_fail));
+
+    // The run clears the flag, and drops the pulse sent while it was busy.
+    if (value[STATUS_CREDIT_ERROR])
+      fail("bist: CREDIT_ERROR still set after the run");
+    credit_error_expected = 1'b0;
     ring_expect_register(REG_BIST_FAIL, {4'd0, expected_fail}, "BIST_FAIL");
 
     // ports low while BIST ran
@@ -2334,11 +2454,27 @@
       split_traffic(20, 30, 0, 10, 8);
       begin
         wait (rows_out > 6);
+
+        // a stray pulse first, whose flag the refused frame must keep
+        idle_slot = -1;
+        while (idle_slot < 0) begin
+          for (int k = 0; k < SLOTS; k++)
+            if (slot_loads[k].size() == 0)
+              idle_slot = k;
+          if (idle_slot < 0)
+            wait_cycles(1);
+        end
+        spurious_credit[idle_slot] = 1'b1;
+        wait_cycles(4);
         ring_send(make_frame(0, OP_BIST, 8'h00, 16'h0000, 16'h0000, RING_EXACT), unused);
         wait_cycles(100);
         read_status(value);
+        note($sformatf("BIST frame in mid-traffic after a pulse on idle slot %0d: STATUS %04x", idle_slot, value));
         if (value[3:0] != 4'b0100)
           fail($sformatf("bist: STATUS %04x after a BIST frame in mid-traffic, expected refused alone", value));
+        if (value[STATUS_CREDIT_ERROR] !== credit_error_expected)
+          fail($sformatf("bist: CREDIT_ERROR %0d after a refused BIST frame, expected %0d", value[STATUS_CREDIT_ERROR],
+                         credit_error_expected));
         ring_expect_register(REG_BIST_FAIL, 16'd0, "BIST_FAIL after a refused start");
       end
     join
diff -ruN a/tb/canopus_tb_pkg.sv b/tb/canopus_tb_pkg.sv
--- a/tb/canopus_tb_pkg.sv	2026-12-22 03:17:03.549450963 +0000
+++ b/tb/canopus_tb_pkg.sv	2026-12-22 03:17:09.870990516 +0000
@@ -27,7 +27,7 @@
   localparam logic [7:0] REG_BIST_FAIL = 8'h11;
   localparam logic [7:0] REG_VERSION = 8'h1F;
 
-  localparam logic [15:0] VERSION_VALUE = 16'h0100;
+  localparam logic [15:0] VERSION_VALUE = 16'h0101;
 
   localparam int STATUS_BIST_DONE = 0;
   localparam int STATUS_BIST_PASS = 1;
@@ -35,6 +35,7 @@
   localparam int STATUS_BIST_BUSY = 3;
   localparam int STATUS_ITEM_ERROR = 4;
   localparam int STATUS_ROW_ERROR = 5;
+  localparam int STATUS_CREDIT_ERROR = 6;
 
   typedef struct packed {
     logic [15:0] control;
