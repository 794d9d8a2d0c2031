// Joint inputs case
module joint_inputs (
    input  wire clk,
    input  wire d,
    output wire q_same,
    output wire q_split,
    output wire q_nor
);
    wire launched;
    wire shared;
    wire near;
    wire far;
    wire same;
    wire split;
    wire nor_out;

    DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launched));

    // one net on both inputs
    BUFx2_ASAP7_75t_L spread (.A(launched), .Y(shared));
    NAND2xp5_ASAP7_75t_L same_gate (.A(shared), .B(shared), .Y(same));
    DFFHQNx1_ASAP7_75t_L same_capture (.CLK(clk), .D(same), .QN(q_same));

    // one signal on two nets
    BUFx2_ASAP7_75t_L near_buffer (.A(launched), .Y(near));
    BUFx4_ASAP7_75t_L far_buffer (.A(launched), .Y(far));
    NAND2xp5_ASAP7_75t_L split_gate (.A(near), .B(far), .Y(split));
    DFFHQNx1_ASAP7_75t_L split_capture (.CLK(clk), .D(split), .QN(q_split));

    // one signal into a NOR
    NOR2xp33_ASAP7_75t_L nor_gate (.A(near), .B(far), .Y(nor_out));
    DFFHQNx1_ASAP7_75t_L nor_capture (.CLK(clk), .D(nor_out), .QN(q_nor));
endmodule
