// FP32 adder
module fp_add (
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
  logic        special;
  logic [31:0] special_value;
  logic        a_larger;
  logic [31:0] greater;
  logic [31:0] lesser;
  logic [7:0]  shift;
  logic [26:0] greater_mant;
  logic [26:0] lesser_mant;
  logic [26:0] aligned;
  logic        shifted_out;
  logic [27:0] sum;

  // classify operands, subnormals read as zero
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf  = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan  = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan  = b[30:23] == 8'hff && b[22:0] != 23'd0;

  // pick results that need no arithmetic
  always_comb begin
    special       = 1'b1;
    special_value = 32'h7fc00000;
    if (a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]))
      special_value = 32'h7fc00000;
    else if (a_inf)
      special_value = a;
    else if (b_inf)
      special_value = b;
    else if (a_zero && b_zero)
      special_value = {a[31] && b[31], 31'd0};
    else if (a_zero)
      special_value = b;
    else if (b_zero)
      special_value = a;
    else
      special = 1'b0;
  end

  // order by magnitude
  assign a_larger = a[30:0] >= b[30:0];
  assign greater      = a_larger ? a : b;
  assign lesser    = a_larger ? b : a;
  assign shift    = greater[30:23] - lesser[30:23];

  // align the smaller significand, keeping a sticky bit
  assign greater_mant   = {1'b1, greater[22:0], 3'b000};
  assign lesser_mant = {1'b1, lesser[22:0], 3'b000};
  always_comb begin
    if (shift >= 8'd27) begin
      aligned     = 27'd0;
      shifted_out = 1'b1;
    end else begin
      aligned     = lesser_mant >> shift;
      shifted_out = (lesser_mant & ~({27{1'b1}} << shift)) != 27'd0;
    end
  end

  always_comb begin
    if (greater[31] != lesser[31])
      sum = {1'b0, greater_mant} - {1'b0, aligned[26:1], aligned[0] | shifted_out};
    else
      sum = {1'b0, greater_mant} + {1'b0, aligned[26:1], aligned[0] | shifted_out};
  end

  logic        special_q;
  logic [31:0] special_value_q;
  logic        sign_q;
  logic [7:0]  exp_q;
  logic [27:0] sum_q;

  always_ff @(posedge clk) begin
    special_q       <= special;
    special_value_q <= special_value;
    sign_q          <= greater[31];
    exp_q           <= greater[30:23];
    sum_q           <= sum;
  end

  logic [4:0]         leading;
  logic [26:0]        normal;
  logic signed [9:0]  exponent;
  logic [23:0]        mant;
  logic               round_up;
  logic [23:0]        rounded;
  logic signed [9:0]  final_exp;

  // count leading zeros below the carry bit
  always_comb begin
    leading = 5'd0;
    for (int i = 0; i <= 26; i++)
      if (sum_q[i])
        leading = 5'(26 - i);
  end

  // normalize
  always_comb begin
    if (sum_q[27]) begin
      normal   = {sum_q[27:2], sum_q[1] | sum_q[0]};
      exponent = $signed({2'b00, exp_q}) + 10'sd1;
    end else begin
      normal   = sum_q[26:0] << leading;
      exponent = $signed({2'b00, exp_q}) - $signed({5'd0, leading});
    end
  end

  // round to nearest even
  assign mant      = normal[26:3];
  assign round_up  = normal[2] && (normal[1] || normal[0] || mant[0]);
  assign rounded   = mant + {23'd0, round_up};
  assign final_exp = exponent + {9'd0, !rounded[23]};

  always_comb begin
    if (special_q)
      y = special_value_q;
    else if (sum_q == 28'd0)
      y = 32'd0;
    else if (final_exp <= 10'sd0)
      y = {sign_q, 31'd0};
    else if (final_exp >= 10'sd255)
      y = {sign_q, 8'hff, 23'd0};
    else
      y = {sign_q, final_exp[7:0], rounded[22:0]};
  end

endmodule
