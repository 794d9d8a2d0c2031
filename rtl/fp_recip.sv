// FP32 reciprocal, one Newton step from a seed table
module fp_recip (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] y
);

  logic [1:0]  kind;
  logic [23:0] mant;
  logic [23:0] seed;
  logic [31:0] low_product;
  logic [31:0] middle_product;
  logic [31:0] high_product;

  // classify the operand
  always_comb begin
    if (x[30:23] == 8'hff && x[22:0] != 23'd0)
      kind = 2'd3;
    else if (x[30:23] == 8'd0)
      kind = 2'd2;
    else if (x[30:23] == 8'hff)
      kind = 2'd1;
    else
      kind = 2'd0;
  end

  // look up the seed 2^31 / (2k + 129)
  always_comb begin
    case (x[22:17])
      6'd0: seed = 24'hfe03f8;
      6'd1: seed = 24'hfa232c;
      6'd2: seed = 24'hf6603d;
      6'd3: seed = 24'hf2b9d6;
      6'd4: seed = 24'hef2eb7;
      6'd5: seed = 24'hebbdb2;
      6'd6: seed = 24'he865ac;
      6'd7: seed = 24'he52598;
      6'd8: seed = 24'he1fc78;
      6'd9: seed = 24'hdee95c;
      6'd10: seed = 24'hdbeb61;
      6'd11: seed = 24'hd901b2;
      6'd12: seed = 24'hd62b80;
      6'd13: seed = 24'hd3680d;
      6'd14: seed = 24'hd0b69f;
      6'd15: seed = 24'hce168a;
      6'd16: seed = 24'hcb8727;
      6'd17: seed = 24'hc907da;
      6'd18: seed = 24'hc6980c;
      6'd19: seed = 24'hc4372f;
      6'd20: seed = 24'hc1e4bb;
      6'd21: seed = 24'hbfa02f;
      6'd22: seed = 24'hbd6910;
      6'd23: seed = 24'hbb3ee7;
      6'd24: seed = 24'hb92143;
      6'd25: seed = 24'hb70fbb;
      6'd26: seed = 24'hb509e6;
      6'd27: seed = 24'hb30f63;
      6'd28: seed = 24'hb11fd3;
      6'd29: seed = 24'haf3add;
      6'd30: seed = 24'had602b;
      6'd31: seed = 24'hab8f69;
      6'd32: seed = 24'ha9c84a;
      6'd33: seed = 24'ha80a80;
      6'd34: seed = 24'ha655c4;
      6'd35: seed = 24'ha4a9cf;
      6'd36: seed = 24'ha3065e;
      6'd37: seed = 24'ha16b31;
      6'd38: seed = 24'h9fd809;
      6'd39: seed = 24'h9e4cad;
      6'd40: seed = 24'h9cc8e1;
      6'd41: seed = 24'h9b4c6f;
      6'd42: seed = 24'h99d722;
      6'd43: seed = 24'h9868c8;
      6'd44: seed = 24'h97012e;
      6'd45: seed = 24'h95a025;
      6'd46: seed = 24'h944580;
      6'd47: seed = 24'h92f113;
      6'd48: seed = 24'h91a2b3;
      6'd49: seed = 24'h905a38;
      6'd50: seed = 24'h8f1779;
      6'd51: seed = 24'h8dda52;
      6'd52: seed = 24'h8ca29c;
      6'd53: seed = 24'h8b7034;
      6'd54: seed = 24'h8a42f8;
      6'd55: seed = 24'h891ac7;
      6'd56: seed = 24'h87f780;
      6'd57: seed = 24'h86d905;
      6'd58: seed = 24'h85bf37;
      6'd59: seed = 24'h84a9f9;
      6'd60: seed = 24'h839930;
      6'd61: seed = 24'h828cbf;
      6'd62: seed = 24'h81848d;
      6'd63: seed = 24'h808080;
      default: seed = 24'h0;
    endcase
  end

  // multiply the seed in three parts
  assign mant           = {1'b1, x[22:0]};
  assign low_product    = mant * seed[7:0];
  assign middle_product = mant * seed[15:8];
  assign high_product   = mant * seed[23:16];

  logic [1:0]  kind_1;
  logic        sign_1;
  logic [7:0]  exp_1;
  logic [23:0] seed_1;
  logic [31:0] low_1;
  logic [31:0] middle_1;
  logic [31:0] high_1;

  always_ff @(posedge clk) begin
    kind_1 <= kind;
    sign_1 <= x[31];
    exp_1  <= x[30:23];
    seed_1 <= seed;
    low_1    <= low_product;
    middle_1 <= middle_product;
    high_1   <= high_product;
  end

  // form the error 2^47 - M * R, which fits 42 bits
  logic [41:0] error;

  assign error = 42'(48'h8000_0000_0000 - {16'd0, low_1} - {8'd0, middle_1, 8'd0} - {high_1, 16'd0});

  logic [1:0]  kind_2;
  logic        sign_2;
  logic [7:0]  exp_2;
  logic [23:0] seed_2;
  logic [41:0] error_2;

  always_ff @(posedge clk) begin
    kind_2  <= kind_1;
    sign_2  <= sign_1;
    exp_2   <= exp_1;
    seed_2  <= seed_1;
    error_2 <= error;
  end

  // multiply the correction in two halves
  logic [44:0]        correction_low;
  logic signed [45:0] correction_high;

  assign correction_low  = seed_2 * error_2[20:0];
  assign correction_high = $signed({1'b0, seed_2}) * $signed(error_2[41:21]);

  logic [1:0]         kind_3;
  logic               sign_3;
  logic [7:0]         exp_3;
  logic [23:0]        seed_3;
  logic [44:0]        correction_low_3;
  logic signed [45:0] correction_high_3;

  always_ff @(posedge clk) begin
    kind_3            <= kind_2;
    sign_3            <= sign_2;
    exp_3             <= exp_2;
    seed_3            <= seed_2;
    correction_low_3  <= correction_low;
    correction_high_3 <= correction_high;
  end

  logic signed [66:0] correction;
  logic [23:0]        estimate;
  logic signed [9:0]  exponent;
  logic [22:0]        fraction;

  // add the correction, Y = R + floor(R * (2^47 - P) / 2^47)
  assign correction = $signed({22'd0, correction_low_3}) + ($signed({{21{correction_high_3[45]}}, correction_high_3}) <<< 21);
  assign estimate   = seed_3 + 24'(correction >>> 47);

  always_comb begin
    if (estimate[23]) begin
      exponent = 10'sd253 - $signed({2'b00, exp_3});
      fraction = estimate[22:0];
    end else begin
      exponent = 10'sd252 - $signed({2'b00, exp_3});
      fraction = {estimate[21:0], 1'b0};
    end
  end

  always_comb begin
    case (kind_3)
      2'd3:    y = 32'h7fc00000;
      2'd2:    y = 32'h7f800000;
      2'd1:    y = {sign_3, 31'd0};
      default: y = exponent <= 10'sd0 ? {sign_3, 31'd0} : {sign_3, exponent[7:0], fraction};
    endcase
  end

endmodule
