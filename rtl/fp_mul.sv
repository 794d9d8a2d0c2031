// FP32 multiplier
module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mant;
  logic [35:0] low_product;
  logic [35:0] high_product;

  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;
  logic [8:0]  exp_sum_q;
  logic [35:0] low_q;
  logic [35:0] high_q;

  // classify operands, subnormals read as zero
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf  = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan  = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan  = b[30:23] == 8'hff && b[22:0] != 23'd0;

  // split the significand product in two halves
  assign a_mant       = {1'b1, a[22:0]};
  assign low_product  = a_mant * b[11:0];
  assign high_product = a_mant * {1'b1, b[22:12]};

  always_ff @(posedge clk) begin
    sign_q    <= a[31] ^ b[31];
    nan_q     <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    inf_q     <= a_inf || b_inf;
    zero_q    <= a_zero || b_zero;
    exp_sum_q <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    low_q     <= low_product;
    high_q    <= high_product;
  end

  logic [47:0]       product;
  logic signed [10:0] exponent;
  logic [23:0]       mant;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [10:0] final_exp;

  // sum the halves and normalize
  assign product  = {12'd0, low_q} + {high_q, 12'd0};
  assign exponent = $signed({2'b00, exp_sum_q}) - 11'sd127;
  always_comb begin
    if (product[47]) begin
      mant   = product[47:24];
      guard  = product[23];
      sticky = |product[22:0];
    end else begin
      mant   = product[46:23];
      guard  = product[22];
      sticky = |product[21:0];
    end
  end

  // round to nearest even
  assign round_up  = guard && (sticky || mant[0]);
  assign rounded   = mant + {23'd0, round_up};
  assign final_exp = exponent + {10'd0, product[47]} + {10'd0, !rounded[23]};

  always_comb begin
    if (nan_q)
      y = 32'h7fc00000;
    else if (inf_q)
      y = {sign_q, 8'hff, 23'd0};
    else if (zero_q || final_exp <= 11'sd0)
      y = {sign_q, 31'd0};
    else if (final_exp >= 11'sd255)
      y = {sign_q, 8'hff, 23'd0};
    else
      y = {sign_q, final_exp[7:0], rounded[22:0]};
  end

endmodule
