// Shared exponent, denominator and reciprocal
module merge_scalar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             advance,
  input  logic             start,
  input  logic             row,
  input  logic [31:0]      max_a,
  input  logic [31:0]      sum_a,
  input  logic [31:0]      max_b,
  input  logic [31:0]      sum_b,
  input  logic             merge,
  output logic             lo_is_b,
  output logic             a_empty,
  output logic             b_empty,
  output logic [1:0][31:0] gain,
  output logic [31:0]      max_out,
  output logic [31:0]      sum_out,
  output logic [1:0]       zero,
  output logic [1:0][31:0] recip
);

  localparam logic [31:0] MINUS_INFINITY = 32'hff800000;
  localparam logic [31:0] LOG2E          = 32'h3fb8aa3b;

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (gclk)
  );

  // track the header through the stages
  logic [15:1] valid;
  logic [15:1] rows;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= '0;
      rows  <= '0;
    end else begin
      valid <= {valid[14:1], start};
      rows  <= {rows[14:1], row};
    end
  end

  // compare maxima, IEEE order with zeros equal and NaN unordered
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value[30:23] == 8'd0)
      return 32'h80000000;
    else if (value[31])
      return ~value;
    else
      return value | 32'h80000000;
  endfunction

  logic a_nan;
  logic b_nan;
  logic b_greater;

  assign a_nan     = max_a[30:23] == 8'hff && max_a[22:0] != 23'd0;
  assign b_nan     = max_b[30:23] == 8'hff && max_b[22:0] != 23'd0;
  assign b_greater = !a_nan && !b_nan && order_key(max_b) > order_key(max_a);

  logic [31:0] max_high;
  logic [31:0] sum_high;
  logic [31:0] sum_low;

  always_ff @(posedge gclk) begin
    lo_is_b  <= !b_greater;
    a_empty  <= max_a == MINUS_INFINITY;
    b_empty  <= max_b == MINUS_INFINITY;
    max_high <= b_greater ? max_b : max_a;
    sum_high <= b_greater ? sum_b : sum_a;
    sum_low  <= b_greater ? sum_a : sum_b;
  end

  // subtract the maxima and make the difference non-positive
  // Rounding is symmetric, so -|m_a - m_b| equals m_lo - m_hi except for the sign of a zero, which exp2 ignores.
  logic [31:0] difference;
  logic [31:0] difference_q;

  fp_add u_difference (
    .clk (gclk),
    .a   (max_a),
    .b   ({~max_b[31], max_b[30:0]}),
    .y   (difference)
  );

  always_ff @(posedge gclk) begin
    if (difference[30:23] == 8'hff && difference[22:0] != 23'd0)
      difference_q <= difference;
    else
      difference_q <= {1'b1, difference[30:0]};
  end

  // scale by log2(e)
  logic [31:0] argument;
  logic [31:0] argument_q;

  fp_mul u_argument (
    .clk (gclk),
    .a   (difference_q),
    .b   (LOG2E),
    .y   (argument)
  );

  always_ff @(posedge gclk)
    argument_q <= argument;

  // raise 2 to the argument for the gain of the lower partial
  logic [31:0] gain_now;
  logic [31:0] gain_q;

  fp_exp2 u_exp2 (
    .clk (gclk),
    .t   (argument_q),
    .y   (gain_now)
  );

  always_ff @(posedge gclk) begin
    gain_q <= gain_now;
    if (valid[7])
      gain[rows[7]] <= gain_now;
  end

  // merge the sums
  logic [31:0] weighted;
  logic [31:0] weighted_q;
  logic [31:0] denominator;

  fp_mul u_weight (
    .clk (gclk),
    .a   (gain_q),
    .b   (sum_low),
    .y   (weighted)
  );

  always_ff @(posedge gclk)
    weighted_q <= weighted;

  fp_add u_denominator (
    .clk (gclk),
    .a   (sum_high),
    .b   (weighted_q),
    .y   (denominator)
  );

  // choose the merged or passed partial
  always_ff @(posedge gclk) begin
    if (merge && b_empty) begin
      max_out <= max_a;
      sum_out <= sum_a;
    end else if (!merge || a_empty) begin
      max_out <= max_b;
      sum_out <= sum_b;
    end else begin
      max_out <= max_high;
      sum_out <= denominator;
    end
  end

  // apply the zero rule for the normalization
  always_ff @(posedge gclk)
    if (valid[12])
      zero[rows[12]] <= sum_out[30:23] == 8'd0 || max_out == MINUS_INFINITY;

  // invert the sum
  logic [31:0] reciprocal;

  fp_recip u_recip (
    .clk (gclk),
    .x   (sum_out),
    .y   (reciprocal)
  );

  always_ff @(posedge gclk)
    if (valid[15])
      recip[rows[15]] <= reciprocal;

endmodule
