// Smallest case of a gated register
module gated (clk, enable, test_enable, din, dout);
  input clk;
  input enable;
  input test_enable;
  input din;
  output dout;
  wire gclk;
  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(gclk), .D(din), .QN(dout));
endmodule
