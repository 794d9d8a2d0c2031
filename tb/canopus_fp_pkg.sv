// Merge arithmetic on integers
`timescale 1ns/1ps
package canopus_fp_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [31:0] MINUS_INFINITY = 32'hFF800000;
  localparam logic [31:0] FP_ONE = 32'h3F800000;
  localparam logic [31:0] LOG2E = 32'h3FB8AA3B;

  // 2^23 * 2^(k/64), rounded, k from 0 to 64
  localparam logic [24:0] EXP_TABLE [0:64] = '{
    25'd8388608, 25'd8479954, 25'd8572295, 25'd8665641, 25'd8760003, 25'd8855394,
    25'd8951823, 25'd9049301, 25'd9147842, 25'd9247455, 25'd9348154, 25'd9449948,
    25'd9552851, 25'd9656875, 25'd9762032, 25'd9868333, 25'd9975792, 25'd10084422,
    25'd10194234, 25'd10305242, 25'd10417458, 25'd10530897, 25'd10645571, 25'd10761494,
    25'd10878679, 25'd10997140, 25'd11116891, 25'd11237946, 25'd11360319, 25'd11484025,
    25'd11609078, 25'd11735492, 25'd11863283, 25'd11992466, 25'd12123055, 25'd12255067,
    25'd12388516, 25'd12523418, 25'd12659789, 25'd12797645, 25'd12937002, 25'd13077877,
    25'd13220286, 25'd13364245, 25'd13509772, 25'd13656884, 25'd13805598, 25'd13955931,
    25'd14107901, 25'd14261526, 25'd14416824, 25'd14573813, 25'd14732511, 25'd14892937,
    25'd15055111, 25'd15219050, 25'd15384775, 25'd15552304, 25'd15721658, 25'd15892855,
    25'd16065917, 25'd16240863, 25'd16417715, 25'd16596492, 25'd16777216};

  // classify
  function automatic logic [31:0] flush_subnormal(input logic [31:0] a);
    if (a[30:23] == 8'd0)
      return {a[31], 31'd0};
    return a;
  endfunction

  function automatic bit is_nan(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 23'd0;
  endfunction

  function automatic bit is_infinity(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] == 23'd0;
  endfunction

  function automatic bit is_zero(input logic [31:0] a);
    return a[30:23] == 8'd0;
  endfunction

  // Round value * 2^scale to 24 bits, ties to even, then flush or overflow.
  function automatic logic [31:0] round_pack(input bit sign, input logic [127:0] value, input int scale);
    int top;
    int shift;
    int biased;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;

    top = 127;
    while (top > 0 && !value[top])
      top--;

    if (top > 23) begin
      shift = top - 23;
      kept = value >> shift;
      rest = value & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 128'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift++;
      end
      scale = scale + shift;
    end else begin
      kept = value << (23 - top);
      scale = scale - (23 - top);
    end

    biased = scale + 150;
    if (biased <= 0)
      return {sign, 31'd0};
    if (biased >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] a_in, input logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] swap;
    logic [127:0] aligned_big;
    logic [127:0] aligned_small;
    logic [127:0] total;
    int distance;
    bit sign;

    a = flush_subnormal(a_in);
    b = flush_subnormal(b_in);

    // special operands
    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_infinity(a) && is_infinity(b))
      return (a[31] != b[31]) ? QUIET_NAN : a;
    if (is_infinity(a))
      return a;
    if (is_infinity(b))
      return b;
    if (is_zero(a) && is_zero(b))
      return {a[31] & b[31], 31'd0};
    if (is_zero(a))
      return b;
    if (is_zero(b))
      return a;

    // order by exponent
    if (a[30:23] < b[30:23]) begin
      swap = a;
      a = b;
      b = swap;
    end
    distance = int'(a[30:23]) - int'(b[30:23]);

    // A smaller addend below 2^-26 of an ulp cannot move the rounded result.
    if (distance > 50)
      return a;

    aligned_big = {104'd0, 1'b1, a[22:0]} << distance;
    aligned_small = {104'd0, 1'b1, b[22:0]};
    if (a[31] == b[31]) begin
      total = aligned_big + aligned_small;
      sign = a[31];
    end else if (aligned_big >= aligned_small) begin
      total = aligned_big - aligned_small;
      sign = a[31];
    end else begin
      total = aligned_small - aligned_big;
      sign = b[31];
    end

    if (total == 128'd0)
      return 32'h00000000;
    return round_pack(sign, total, int'(b[30:23]) - 150);
  endfunction

  function automatic logic [31:0] fp_sub(input logic [31:0] a, input logic [31:0] b);
    return fp_add(a, {~b[31], b[30:0]});
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] a_in, input logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic [127:0] product;
    bit sign;

    a = flush_subnormal(a_in);
    b = flush_subnormal(b_in);
    sign = a[31] ^ b[31];

    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if ((is_infinity(a) && is_zero(b)) || (is_zero(a) && is_infinity(b)))
      return QUIET_NAN;
    if (is_infinity(a) || is_infinity(b))
      return {sign, 8'hFF, 23'd0};
    if (is_zero(a) || is_zero(b))
      return {sign, 31'd0};

    product = 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]});
    return round_pack(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  // IEEE greater-than after the subnormal rule
  function automatic bit fp_greater(input logic [31:0] a_in, input logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    longint key_a;
    longint key_b;

    a = flush_subnormal(a_in);
    b = flush_subnormal(b_in);
    if (is_nan(a) || is_nan(b))
      return 1'b0;
    key_a = a[31] ? -longint'(a[30:0]) : longint'(a[30:0]);
    key_b = b[31] ? -longint'(b[30:0]) : longint'(b[30:0]);
    return key_a > key_b;
  endfunction

  function automatic logic [31:0] fp_exp2(input logic [31:0] t_in);
    logic [31:0] t;
    logic [23:0] significand;
    logic [24:0] low;
    logic [24:0] high;
    logic [24:0] result;
    int shift;
    int whole;
    int fraction;
    int index;
    int step;
    longint scaled;

    t = flush_subnormal(t_in);
    if (is_nan(t))
      return QUIET_NAN;
    if (!t[31] || is_zero(t))
      return FP_ONE;
    // below -126.0, minus infinity included
    if (t[30:0] > 31'h42FC0000)
      return 32'h00000000;

    // floor(t * 65536); the exponent is at most 133 here
    significand = {1'b1, t[22:0]};
    shift = 134 - int'(t[30:23]);
    if (shift > 24)
      scaled = -1;
    else
      scaled = -((longint'(significand) + (longint'(1) << shift) - 1) >>> shift);

    whole = int'(scaled >>> 16);
    fraction = int'(scaled & 64'hFFFF);
    index = fraction >> 10;
    step = fraction & 1023;
    low = EXP_TABLE[index];
    high = EXP_TABLE[index + 1];
    result = low + 25'((longint'(high - low) * longint'(step)) >> 10);
    return {1'b0, 8'(whole + 127), result[22:0]};
  endfunction

  function automatic logic [31:0] fp_recip(input logic [31:0] l_in);
    logic [31:0] l;
    logic [127:0] significand;
    logic [127:0] seed;
    logic [127:0] product;
    logic [127:0] error;
    logic [127:0] estimate;
    logic [127:0] fraction;
    int index;
    int biased;

    l = flush_subnormal(l_in);
    if (is_nan(l))
      return QUIET_NAN;
    if (is_zero(l))
      return 32'h7F800000;
    if (is_infinity(l))
      return {l[31], 31'd0};

    significand = {104'd0, 1'b1, l[22:0]};
    index = int'((significand >> 17) & 128'd63);
    seed = (128'd1 << 31) / 128'(2 * index + 129);
    product = significand * seed;
    error = (128'd1 << 48) - product;
    estimate = (seed * error) >> 47;

    if (estimate >= (128'd1 << 23)) begin
      biased = 253 - int'(l[30:23]);
      fraction = estimate - (128'd1 << 23);
    end else begin
      biased = 252 - int'(l[30:23]);
      fraction = (estimate << 1) - (128'd1 << 23);
    end
    if (biased <= 0)
      return {l[31], 31'd0};
    return {l[31], biased[7:0], fraction[22:0]};
  endfunction

  // Scale factor for the merge of a partial whose max is lower
  function automatic logic [31:0] merge_gain(input logic [31:0] max_low, input logic [31:0] max_high);
    return fp_exp2(fp_mul(fp_sub(max_low, max_high), LOG2E));
  endfunction

  function automatic logic [31:0] merge_term(input logic [31:0] high, input logic [31:0] gain, input logic [31:0] low);
    return fp_add(high, fp_mul(gain, low));
  endfunction

  // Element of a normalized row; reciprocal is recip(sum)
  function automatic logic [31:0] normalize(input logic [31:0] element, input logic [31:0] reciprocal,
                                            input bit zero_row);
    if (zero_row)
      return 32'h00000000;
    return fp_mul(element, reciprocal);
  endfunction

  // A row leaves as zeros when empty or when its sum is a zero
  function automatic bit row_is_zero(input logic [31:0] max, input logic [31:0] sum);
    return max == MINUS_INFINITY || is_zero(sum);
  endfunction

endpackage
