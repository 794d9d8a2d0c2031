// Merge path stand-in for the infrastructure tests
module merge_path #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              test_enable,
  input  logic              pr_valid,
  output logic              pr_ready,
  input  logic [255:0]      pr_data,
  output logic              mo_valid,
  input  logic              mo_ready,
  output logic [159:0]      mo_data,
  output logic [7:0]        row_ce,
  output logic [7:0]        row_we,
  output logic [7:0][7:0]   row_addr,
  output logic [7:0][127:0] row_wdata,
  input  logic [7:0][127:0] row_rdata,
  output logic              slot_ce,
  output logic              slot_we,
  output logic [6:0]        slot_addr,
  output logic [63:0]       slot_wdata,
  input  logic [63:0]       slot_rdata,
  output logic              row_error
);

  logic ready_q;

  // ready from the first edge after reset, as the return port is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign pr_ready = ready_q & port_rst_n;

  // idle outputs
  assign mo_valid = 1'b0;
  assign mo_data = 160'd0;
  assign row_ce = 8'd0;
  assign row_we = 8'd0;
  assign row_addr = '0;
  assign row_wdata = '0;
  assign slot_ce = 1'b0;
  assign slot_we = 1'b0;
  assign slot_addr = 7'd0;
  assign slot_wdata = 64'd0;
  assign row_error = 1'b0;

endmodule
