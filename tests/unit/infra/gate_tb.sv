// Clock gate and synchronizer testbench
`timescale 1ns/1ps

module gate_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gclk;
  logic [7:0] source = 8'd0;
  logic [7:0] gated;
  logic [7:0] plain;
  logic       async_in = 1'b0;
  logic       synced;
  logic       reset_pin = 1'b0;
  logic       sync_rst_n;
  int         errors = 0;
  int         gated_edges = 0;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(gclk)
  );

  sync_cell u_sync (
    .clk(clk),
    .d(async_in),
    .q(synced)
  );

  reset_sync u_reset (
    .clk(clk),
    .rst_n(reset_pin),
    .sync_rst_n(sync_rst_n)
  );

  always #5 clk = ~clk;

  // a counter on the plain clock feeds flops on both clocks
  always_ff @(posedge clk) source <= source + 8'd1;
  always_ff @(posedge clk) plain <= source;

  always_ff @(posedge gclk) begin
    if (!rst_n) gated <= 8'd0;
    else gated <= source;
  end

  always @(posedge gclk) gated_edges++;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  task automatic edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    $display("gate_tb: clock gate, synchronizer, reset synchronizer");

    // reset opens the gate
    edges(3);
    check(gated == 8'd0, "gated flop not reset through a closed gate");
    rst_n = 1'b1;
    gated_edges = 0;
    edges(10);
    check(gated_edges == 0, $sformatf("%0d gated edges while disabled", gated_edges));

    // enabled gate tracks the plain flop
    enable = 1'b1;
    edges(1);
    gated_edges = 0;
    edges(10);
    check(gated_edges == 10, $sformatf("%0d gated edges of 10", gated_edges));
    check(gated == plain, $sformatf("gated flop %0d differs from plain flop %0d", gated, plain));

    // test enable opens it
    enable = 1'b0;
    test_enable = 1'b1;
    edges(1);
    gated_edges = 0;
    edges(5);
    check(gated_edges == 5, "test enable does not open the gate");
    test_enable = 1'b0;
    edges(1);
    gated_edges = 0;
    edges(5);
    check(gated_edges == 0, "gate open after test enable");

    // two-flop synchronizer
    #2;
    async_in = 1'b1;
    edges(1);
    check(synced == 1'b0, "synchronizer passed in one edge");
    edges(1);
    check(synced == 1'b1, "synchronizer slower than two edges");

    // reset synchronizer: assert at the next edge, release after three edges
    edges(3);
    check(sync_rst_n == 1'b0, "reset synchronizer released with the pin low");
    #2;
    reset_pin = 1'b1;
    edges(2);
    check(sync_rst_n == 1'b0, "reset synchronizer released after two edges");
    edges(1);
    check(sync_rst_n == 1'b1, "reset synchronizer held after three edges");
    #2;
    reset_pin = 1'b0;
    #0.001;
    check(sync_rst_n == 1'b1, "reset synchronizer asserted between edges");
    edges(1);
    check(sync_rst_n == 1'b0, "reset synchronizer did not assert at the next edge");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
