// FP32 base-2 exponent for non-positive arguments
module fp_exp2 (
  input  logic        clk,
  input  logic [31:0] t,
  output logic [31:0] y
);

  logic               is_nan;
  logic               is_one;
  logic               is_zero;
  logic [7:0]         shift;
  logic signed [24:0] negated;
  logic signed [23:0] scaled;
  logic [5:0]         index;
  logic [23:0]        base;
  logic [17:0]        step;

  // classify the argument
  assign is_nan  = t[30:23] == 8'hff && t[22:0] != 23'd0;
  assign is_one  = !t[31] || t[30:23] == 8'd0;
  assign is_zero = t[30:0] > 31'h42fc0000;

  // convert to fixed point with 16 fraction bits, rounding towards minus infinity
  assign shift   = 8'd134 - t[30:23];
  assign negated = -$signed({1'b0, 1'b1, t[22:0]});
  assign scaled  = shift > 8'd24 ? -24'sd1 : 24'(negated >>> shift);
  assign index   = scaled[15:10];

  // look up 2^(k/64) and the step to the next entry
  always_comb begin
    case (index)
      6'd0: begin base = 24'h800000; step = 18'h164d2; end
      6'd1: begin base = 24'h8164d2; step = 18'h168b5; end
      6'd2: begin base = 24'h82cd87; step = 18'h16ca2; end
      6'd3: begin base = 24'h843a29; step = 18'h1709a; end
      6'd4: begin base = 24'h85aac3; step = 18'h1749f; end
      6'd5: begin base = 24'h871f62; step = 18'h178ad; end
      6'd6: begin base = 24'h88980f; step = 18'h17cc6; end
      6'd7: begin base = 24'h8a14d5; step = 18'h180ed; end
      6'd8: begin base = 24'h8b95c2; step = 18'h1851d; end
      6'd9: begin base = 24'h8d1adf; step = 18'h1895b; end
      6'd10: begin base = 24'h8ea43a; step = 18'h18da2; end
      6'd11: begin base = 24'h9031dc; step = 18'h191f7; end
      6'd12: begin base = 24'h91c3d3; step = 18'h19658; end
      6'd13: begin base = 24'h935a2b; step = 18'h19ac5; end
      6'd14: begin base = 24'h94f4f0; step = 18'h19f3d; end
      6'd15: begin base = 24'h96942d; step = 18'h1a3c3; end
      6'd16: begin base = 24'h9837f0; step = 18'h1a856; end
      6'd17: begin base = 24'h99e046; step = 18'h1acf4; end
      6'd18: begin base = 24'h9b8d3a; step = 18'h1b1a0; end
      6'd19: begin base = 24'h9d3eda; step = 18'h1b658; end
      6'd20: begin base = 24'h9ef532; step = 18'h1bb1f; end
      6'd21: begin base = 24'ha0b051; step = 18'h1bff2; end
      6'd22: begin base = 24'ha27043; step = 18'h1c4d3; end
      6'd23: begin base = 24'ha43516; step = 18'h1c9c1; end
      6'd24: begin base = 24'ha5fed7; step = 18'h1cebd; end
      6'd25: begin base = 24'ha7cd94; step = 18'h1d3c7; end
      6'd26: begin base = 24'ha9a15b; step = 18'h1d8df; end
      6'd27: begin base = 24'hab7a3a; step = 18'h1de05; end
      6'd28: begin base = 24'had583f; step = 18'h1e33a; end
      6'd29: begin base = 24'haf3b79; step = 18'h1e87d; end
      6'd30: begin base = 24'hb123f6; step = 18'h1edce; end
      6'd31: begin base = 24'hb311c4; step = 18'h1f32f; end
      6'd32: begin base = 24'hb504f3; step = 18'h1f89f; end
      6'd33: begin base = 24'hb6fd92; step = 18'h1fe1d; end
      6'd34: begin base = 24'hb8fbaf; step = 18'h203ac; end
      6'd35: begin base = 24'hbaff5b; step = 18'h20949; end
      6'd36: begin base = 24'hbd08a4; step = 18'h20ef6; end
      6'd37: begin base = 24'hbf179a; step = 18'h214b3; end
      6'd38: begin base = 24'hc12c4d; step = 18'h21a80; end
      6'd39: begin base = 24'hc346cd; step = 18'h2205d; end
      6'd40: begin base = 24'hc5672a; step = 18'h2264b; end
      6'd41: begin base = 24'hc78d75; step = 18'h22c49; end
      6'd42: begin base = 24'hc9b9be; step = 18'h23257; end
      6'd43: begin base = 24'hcbec15; step = 18'h23877; end
      6'd44: begin base = 24'hce248c; step = 18'h23ea8; end
      6'd45: begin base = 24'hd06334; step = 18'h244ea; end
      6'd46: begin base = 24'hd2a81e; step = 18'h24b3d; end
      6'd47: begin base = 24'hd4f35b; step = 18'h251a2; end
      6'd48: begin base = 24'hd744fd; step = 18'h25819; end
      6'd49: begin base = 24'hd99d16; step = 18'h25ea2; end
      6'd50: begin base = 24'hdbfbb8; step = 18'h2653d; end
      6'd51: begin base = 24'hde60f5; step = 18'h26bea; end
      6'd52: begin base = 24'he0ccdf; step = 18'h272aa; end
      6'd53: begin base = 24'he33f89; step = 18'h2797e; end
      6'd54: begin base = 24'he5b907; step = 18'h28063; end
      6'd55: begin base = 24'he8396a; step = 18'h2875d; end
      6'd56: begin base = 24'heac0c7; step = 18'h28e69; end
      6'd57: begin base = 24'hed4f30; step = 18'h2958a; end
      6'd58: begin base = 24'hefe4ba; step = 18'h29cbd; end
      6'd59: begin base = 24'hf28177; step = 18'h2a406; end
      6'd60: begin base = 24'hf5257d; step = 18'h2ab62; end
      6'd61: begin base = 24'hf7d0df; step = 18'h2b2d4; end
      6'd62: begin base = 24'hfa83b3; step = 18'h2ba59; end
      6'd63: begin base = 24'hfd3e0c; step = 18'h2c1f4; end
      default: begin base = 24'h800000; step = 18'h0; end
    endcase
  end

  logic [1:0]  kind_q;
  logic [7:0]  exponent_q;
  logic [23:0] base_q;
  logic [17:0] step_q;
  logic [9:0]  fraction_q;

  always_ff @(posedge clk) begin
    if (is_nan)
      kind_q <= 2'd3;
    else if (is_one)
      kind_q <= 2'd2;
    else if (is_zero)
      kind_q <= 2'd1;
    else
      kind_q <= 2'd0;
    exponent_q <= scaled[23:16] + 8'd127;
    base_q     <= base;
    step_q     <= step;
    fraction_q <= scaled[9:0];
  end

  logic [17:0] interpolated;
  logic [22:0] fraction;

  // interpolate between table entries
  assign interpolated = 18'(({10'd0, step_q} * {18'd0, fraction_q}) >> 10);
  assign fraction     = 23'(base_q + {6'd0, interpolated});

  always_comb begin
    case (kind_q)
      2'd3:    y = 32'h7fc00000;
      2'd2:    y = 32'h3f800000;
      2'd1:    y = 32'd0;
      default: y = {1'b0, exponent_q, fraction};
    endcase
  end

endmodule
