// ICGx2_ASAP7_75t_L simulation model
module ICGx2_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // latch the enable while the clock is low
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
