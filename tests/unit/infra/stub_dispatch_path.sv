// Dispatch path stand-in for the infrastructure tests
module dispatch_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_enable,
  input  logic         bist_request,
  input  logic [2:0]   reserved_slots,
  input  logic [3:0]   long_share,
  input  logic [2:0]   slot_credits,
  input  logic         wi_valid,
  output logic         wi_ready,
  output logic         wi_long_ready,
  input  logic [127:0] wi_data,
  output logic         td_valid,
  input  logic         td_ready,
  output logic [191:0] td_data,
  input  logic [7:0]   td_credit,
  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [127:0] queue_wdata,
  input  logic [127:0] queue_rdata,
  output logic         tile_re,
  output logic [5:0]   tile_raddr,
  input  logic [63:0]  tile_rdata,
  output logic         tile_we,
  output logic [5:0]   tile_waddr,
  output logic [63:0]  tile_wdata,
  output logic         item_error,
  output logic         item_arrived,
  output logic         credit_error
);

  logic arrived_q;
  logic credit_error_q;
  logic request_q;

  // The top refuses a memory test after a work item, so the stub reports each transfer a cycle late, as the
  // work queue does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= 1'b0;
    end else begin
      arrived_q <= wi_valid & wi_ready;
    end
  end

  // The stub holds no tile, so every credit pulse is a stray one and sets the sticky error, as in the unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error_q <= 1'b0;
    end else if (|td_credit) begin
      credit_error_q <= 1'b1;
    end
  end

  // close the port for the cycle after a BIST request, as the queue does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= bist_request;
    end
  end

  // ready whenever the port is out of reset and open, as an empty queue is
  assign wi_ready = port_rst_n & ~request_q;
  assign wi_long_ready = port_rst_n & ~request_q;
  assign item_arrived = arrived_q;
  assign credit_error = credit_error_q;

  // idle outputs
  assign td_valid = 1'b0;
  assign td_data = 192'd0;
  assign queue_ce = 1'b0;
  assign queue_we = 1'b0;
  assign queue_addr = 8'd0;
  assign queue_wdata = 128'd0;
  assign tile_re = 1'b0;
  assign tile_raddr = 6'd0;
  assign tile_we = 1'b0;
  assign tile_waddr = 6'd0;
  assign tile_wdata = 64'd0;
  assign item_error = 1'b0;

endmodule
