// Two launch registers into a reset gate, smallest case
module crpr_tags (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire c1, c2, c3, c4, c5, c6, c7, c8, c9, c10;
  wire busy_q, busy_1, busy_2, ready_q, ready_1, reset_1, gated, capture_q;
  BUFx2_ASAP7_75t_L trunk1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L trunk2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L trunk3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L trunk4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_L trunk5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_L trunk6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_L trunk7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_L trunk8 (.A(c7), .Y(c8));
  BUFx2_ASAP7_75t_L leaf1 (.A(c8), .Y(c9));
  BUFx2_ASAP7_75t_L leaf2 (.A(c9), .Y(c10));
  DFFHQNx1_ASAP7_75t_L busy (.CLK(c8), .D(din), .QN(busy_q));
  DFFHQNx1_ASAP7_75t_L ready (.CLK(c10), .D(busy_q), .QN(ready_q));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(c10), .D(ready_q), .QN(capture_q));
  BUFx2_ASAP7_75t_L busy_buffer1 (.A(busy_q), .Y(busy_1));
  BUFx2_ASAP7_75t_L busy_buffer2 (.A(busy_1), .Y(busy_2));
  BUFx2_ASAP7_75t_L ready_buffer (.A(ready_q), .Y(ready_1));
  BUFx2_ASAP7_75t_L reset_buffer (.A(rst_n), .Y(reset_1));
  AND3x1_ASAP7_75t_L gate (.A(busy_2), .B(ready_1), .C(reset_1), .Y(gated));
  BUFx2_ASAP7_75t_L out_buffer (.A(gated), .Y(dout));
endmodule
