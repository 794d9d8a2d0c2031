// Clock gate model for unit benches
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gclk
);

  logic open_q;

  always_latch
    if (!clk)
      open_q = enable || test_enable || !rst_n;

  assign gclk = clk && open_q;

endmodule
