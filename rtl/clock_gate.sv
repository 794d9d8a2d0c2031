// Clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gclk
);

  logic open;

  // Keep the gate open in reset, so synchronous resets reach the gated flops.
  assign open = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_cell (
    .GCLK(gclk),
    .ENA(open),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
