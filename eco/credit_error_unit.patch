diff -ruN a/dispatch/dispatch_tb.sv b/dispatch/dispatch_tb.sv
--- a/dispatch/dispatch_tb.sv	2026-12-22 06:55:59.979694474 +0000
+++ b/dispatch/dispatch_tb.sv	2026-12-22 06:54:48.094129986 +0000
@@ -32,6 +32,7 @@
   logic [5:0]   tile_waddr;
   logic [63:0]  tile_wdata;
   logic         item_error;
+  logic         credit_error;
 
   dispatch_path dut (
     .clk(clk),
@@ -60,7 +61,8 @@
     .tile_we(tile_we),
     .tile_waddr(tile_waddr),
     .tile_wdata(tile_wdata),
-    .item_error(item_error)
+    .item_error(item_error),
+    .credit_error(credit_error)
   );
 
   // test selection
@@ -112,6 +114,7 @@
   bit  hold_all = 1'b0;
   int  long_percent = 50;
   bit  expect_error = 1'b0;
+  bit  expect_credit_error = 1'b0;
   bit  check_share = 1'b0;
 
   // item stimulus, one queue per class
@@ -783,6 +786,10 @@
     ready_percent = 0;
     add_short(8);
     repeat (100) @(posedge clk);
+    if (credit_error) begin
+      fail("credit_error set before the stray pulses");
+    end
+    expect_credit_error = 1'b1;
     for (int i = 0; i < 8; i++) begin
       @(negedge clk);
       force td_credit = 8'hFF;
@@ -795,6 +802,67 @@
     drain(20000);
   endtask
 
+  // Hold td_ready high and pulse one slot in the cycle that the offered tile is transferred.
+  task automatic transfer_with_pulse(input bit own_slot, output int slot, output int pulsed);
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while (!td_valid && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!td_valid) begin
+      fail("no tile offered for the credit pulse");
+      return;
+    end
+    slot = int'(td_data[179:177]);
+    pulsed = slot;
+    if (!own_slot) begin
+      for (int other = 7; other >= 0; other--) begin
+        if (other != slot && slot_due[other].size() == 0) begin
+          pulsed = other;
+        end
+      end
+    end
+    force td_ready = 1'b1;
+    force td_credit = 8'd1 << pulsed;
+    @(negedge clk);
+    release td_ready;
+    release td_credit;
+  endtask
+
+  task automatic run_credit_error();
+    int slot;
+    int pulsed;
+    slot_credits = 3'd1;
+    reserved_slots = 3'd0;
+    hold_all = 1'b1;
+    ready_percent = 0;
+
+    // own slot, which ends nothing and is no error
+    add_short(1);
+    transfer_with_pulse(1'b1, slot, pulsed);
+    repeat (10) @(posedge clk);
+    $display("pulse on slot %0d in the cycle of its own transfer: credit_error %0d", pulsed, credit_error);
+    if (credit_error) begin
+      fail("credit_error set by a pulse in the cycle of its own slot's transfer");
+    end
+
+    // another slot, which holds no tile
+    add_short(1);
+    transfer_with_pulse(1'b0, slot, pulsed);
+    repeat (10) @(posedge clk);
+    $display("pulse on idle slot %0d in the cycle of a transfer to slot %0d: credit_error %0d", pulsed, slot,
+             credit_error);
+    if (!credit_error) begin
+      fail("credit_error clear after a pulse on an idle slot");
+    end
+    expect_credit_error = 1'b1;
+    ready_percent = 100;
+    hold_all = 1'b0;
+    drain(20000);
+  endtask
+
   task automatic run_limits();
     int total;
     int limit;
@@ -900,6 +968,7 @@
       "share": run_share();
       "credit_latency": run_credit_latency();
       "stray_credit": run_stray_credit();
+      "credit_error": run_credit_error();
       "bad": run_bad();
       "limits": run_limits();
       "reset": run_reset();
@@ -908,6 +977,9 @@
     if (item_error != expect_error) begin
       fail($sformatf("item_error %0d, expected %0d", item_error, expect_error));
     end
+    if (credit_error != expect_credit_error) begin
+      fail($sformatf("credit_error %0d, expected %0d", credit_error, expect_credit_error));
+    end
     $display("tiles %0d of %0d, choices %0d, most tiles held by one slot %0d", tiles_seen, tiles_expected,
              choices, slot_outstanding_max);
     if (errors == 0) begin
diff -ruN a/dispatch/run.sh b/dispatch/run.sh
--- a/dispatch/run.sh	2026-12-22 06:55:59.979807927 +0000
+++ b/dispatch/run.sh	2026-12-22 06:54:48.094742244 +0000
@@ -59,7 +59,7 @@
     echo "FAIL  $name (exit $status, $log)"
     grep -E 'ERROR|FAIL' "$log" | head -5
   fi
-  grep -E '^FIGURE|^long|^decodes|^LONG_SHARE' "$log" | sed 's/^/      /'
+  grep -E '^FIGURE|^long|^decodes|^LONG_SHARE|^pulse' "$log" | sed 's/^/      /'
 }
 
 # directed scenarios
@@ -73,6 +73,7 @@
 run share_2 +test=share +share=2
 run credit_latency +test=credit_latency
 run stray_credit +test=stray_credit
+run credit_error +test=credit_error
 run bad +test=bad
 run reset +test=reset
 
diff -ruN a/infra/infra_tb.sv b/infra/infra_tb.sv
--- a/infra/infra_tb.sv	2026-12-22 06:55:59.979920969 +0000
+++ b/infra/infra_tb.sv	2026-12-22 06:54:29.720882247 +0000
@@ -8,7 +8,7 @@
   localparam int RING_LATENCY = 2;
 
   // Check VERSION against the register map, not against the package that the RTL reads.
-  localparam logic [15:0] EXPECTED_VERSION = 16'h0100;
+  localparam logic [15:0] EXPECTED_VERSION = 16'h0101;
 
   logic         core_clk = 1'b0;
   logic         ring_clk = 1'b0;
@@ -620,6 +620,54 @@
     check(status == 16'h0003, $sformatf("STATUS %h after BIST", status));
   endtask
 
+  task automatic test_credit_error();
+    int busy_cycles;
+    logic [15:0] status;
+    logic [15:0] fail;
+
+    $display("test credit error: a stray credit pulse sets STATUS[6] until a core reset or BIST");
+    core_rst_n = 1'b0;
+    core_edges(5);
+    core_rst_n = 1'b1;
+    core_edges(10);
+    expect_register(ADDR_STATUS, 16'h0000);
+
+    // pulse a slot that holds no tile
+    @(posedge core_clk);
+    #0.1;
+    td_credit = 8'h20;
+    @(posedge core_clk);
+    #0.1;
+    td_credit = 8'h00;
+    ring_edges(2);
+    expect_register(ADDR_STATUS, 16'h0040);
+
+    // sticky and read only
+    write_register(ADDR_STATUS, 16'h0000, 16'h0040);
+    core_edges(40);
+    expect_register(ADDR_STATUS, 16'h0040);
+
+    // a core reset clears it, and pulses while the pin is low are lost
+    core_rst_n = 1'b0;
+    core_edges(3);
+    td_credit = 8'hff;
+    core_edges(2);
+    td_credit = 8'h00;
+    core_edges(2);
+    core_rst_n = 1'b1;
+    core_edges(10);
+    expect_register(ADDR_STATUS, 16'h0000);
+
+    // a BIST run clears it
+    td_credit = 8'h01;
+    core_edges(1);
+    td_credit = 8'h00;
+    ring_edges(2);
+    expect_register(ADDR_STATUS, 16'h0040);
+    run_bist(busy_cycles, status, fail);
+    check(status == 16'h0003, $sformatf("STATUS %h after BIST", status));
+  endtask
+
   // sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "all";
@@ -640,6 +688,7 @@
     if (test_name == "all" || test_name == "core_reset") test_core_reset();
     if (test_name == "all" || test_name == "bist") test_bist();
     if (test_name == "all" || test_name == "refused") test_refused();
+    if (test_name == "all" || test_name == "credit_error") test_credit_error();
     if (test_name == "break_idle") test_break_idle();
 
     ring_edges(4);
diff -ruN a/infra/run.sh b/infra/run.sh
--- a/infra/run.sh	2026-12-22 06:55:59.980158384 +0000
+++ b/infra/run.sh	2026-12-22 06:54:29.721826207 +0000
@@ -92,6 +92,7 @@
 run core_reset pass infra_tb +test=core_reset
 run bist pass infra_tb +test=bist
 run refused pass infra_tb +test=refused
+run credit_error pass infra_tb +test=credit_error
 run fault_queue pass infra_tb +test=bist +sram_fault=fakeram_256x64 +expect_fail=003
 run fault_tile pass infra_tb +test=bist +sram_fault=fakeregfile_64x64 +expect_fail=004
 run fault_slot pass infra_tb +test=bist +sram_fault=fakeram7_128x64 +expect_fail=008
diff -ruN a/infra/stub_dispatch_path.sv b/infra/stub_dispatch_path.sv
--- a/infra/stub_dispatch_path.sv	2026-12-22 06:55:59.979965683 +0000
+++ b/infra/stub_dispatch_path.sv	2026-12-22 06:54:14.660310403 +0000
@@ -27,10 +27,12 @@
   output logic [5:0]   tile_waddr,
   output logic [63:0]  tile_wdata,
   output logic         item_error,
-  output logic         item_arrived
+  output logic         item_arrived,
+  output logic         credit_error
 );
 
   logic arrived_q;
+  logic credit_error_q;
 
   // The top refuses a memory test after a work item, so the stub reports each transfer a cycle late, as the
   // work queue does.
@@ -42,10 +44,20 @@
     end
   end
 
+  // The stub holds no tile, so every credit pulse is a stray one and sets the sticky error, as in the unit.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_error_q <= 1'b0;
+    end else if (|td_credit) begin
+      credit_error_q <= 1'b1;
+    end
+  end
+
   // ready whenever the port is out of reset, as an empty queue is
   assign wi_ready = port_rst_n;
   assign wi_long_ready = port_rst_n;
   assign item_arrived = arrived_q;
+  assign credit_error = credit_error_q;
 
   // idle outputs
   assign td_valid = 1'b0;
