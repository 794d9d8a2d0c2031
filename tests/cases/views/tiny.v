// Smallest case for the hand-off views
module tiny (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire c1, c2, c3, d1, d2, q, o1;
  BUFx2_ASAP7_75t_L cb1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L cb2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L cb3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L db1 (.A(din), .Y(d1));
  BUFx2_ASAP7_75t_L db2 (.A(d1), .Y(d2));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(c3), .D(d2), .QN(q));
  BUFx2_ASAP7_75t_L ob1 (.A(q), .Y(o1));
  BUFx2_ASAP7_75t_L ob2 (.A(o1), .Y(dout));
endmodule
