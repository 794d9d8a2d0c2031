// Reference arithmetic for the merge benches
package merge_reference;

  localparam logic [31:0] QUIET_NAN      = 32'h7fc00000;
  localparam logic [31:0] MINUS_INFINITY = 32'hff800000;
  localparam logic [31:0] LOG2E          = 32'h3fb8aa3b;

  function automatic bit is_nan(input logic [31:0] x);
    return x[30:23] == 8'hff && x[22:0] != 0;
  endfunction

  function automatic bit is_inf(input logic [31:0] x);
    return x[30:23] == 8'hff && x[22:0] == 0;
  endfunction

  function automatic bit is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  // round sign * magnitude * 2^scale to FP32, exponent range unbounded, then flush or saturate
  function automatic logic [31:0] round_value(input bit sign, input logic [127:0] magnitude, input int scale);
    int          top;
    int          shift;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;
    int          biased;
    if (magnitude == 0)
      return {sign, 31'd0};
    top = 0;
    for (int i = 0; i < 128; i++)
      if (magnitude[i])
        top = i;
    shift = top - 23;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
      if (kept == (128'd1 << 24)) begin
        kept  = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = magnitude << (-shift);
    end
    biased = scale + shift + 23 + 127;
    if (biased <= 0)
      return {sign, 31'd0};
    if (biased >= 255)
      return {sign, 8'hff, 23'd0};
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [31:0] ref_mul(input logic [31:0] a, input logic [31:0] b);
    bit sign;
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if ((is_inf(a) && is_zero(b)) || (is_inf(b) && is_zero(a)))
      return QUIET_NAN;
    if (is_inf(a) || is_inf(b))
      return {sign, 8'hff, 23'd0};
    if (is_zero(a) || is_zero(b))
      return {sign, 31'd0};
    return round_value(sign, 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]}),
                       int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic logic [31:0] ref_add(input logic [31:0] a, input logic [31:0] b);
    logic signed [127:0] x;
    logic signed [127:0] y;
    logic signed [127:0] total;
    int                  low;
    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_inf(a) && is_inf(b))
      return a[31] == b[31] ? a : QUIET_NAN;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;
    if (is_zero(a) && is_zero(b))
      return {a[31] & b[31], 31'd0};
    if (is_zero(a))
      return b;
    if (is_zero(b))
      return a;
    // a tiny addend only moves a value that already sits exactly on the grid by far less than a quarter ulp
    if (int'(a[30:23]) - int'(b[30:23]) > 60)
      return a;
    if (int'(b[30:23]) - int'(a[30:23]) > 60)
      return b;
    low = a[30:23] < b[30:23] ? int'(a[30:23]) : int'(b[30:23]);
    x = 128'({1'b1, a[22:0]}) << (int'(a[30:23]) - low);
    y = 128'({1'b1, b[22:0]}) << (int'(b[30:23]) - low);
    if (a[31])
      x = -x;
    if (b[31])
      y = -y;
    total = x + y;
    if (total == 0)
      return 32'd0;
    if (total < 0)
      return round_value(1'b1, 128'(-total), low - 150);
    return round_value(1'b0, 128'(total), low - 150);
  endfunction

  function automatic logic [31:0] ref_sub(input logic [31:0] a, input logic [31:0] b);
    return ref_add(a, {~b[31], b[30:0]});
  endfunction

  // signed magnitude as an integer, zeros of both signs equal
  function automatic longint signed_magnitude(input logic [31:0] x);
    if (is_zero(x))
      return 0;
    return x[31] ? -longint'(x[30:0]) : longint'(x[30:0]);
  endfunction

  function automatic bit ref_greater(input logic [31:0] a, input logic [31:0] b);
    if (is_nan(a) || is_nan(b))
      return 0;
    return signed_magnitude(a) > signed_magnitude(b);
  endfunction

  function automatic int exp2_table(input int k);
    return int'($floor(8388608.0 * $pow(2.0, real'(k) / 64.0) + 0.5));
  endfunction

  function automatic logic [31:0] ref_exp2(input logic [31:0] t);
    longint mant;
    longint fixed;
    longint n;
    longint f;
    int     k;
    int     j;
    longint s;
    int     e;
    if (is_nan(t))
      return QUIET_NAN;
    if (!t[31] || is_zero(t))
      return 32'h3f800000;
    if (signed_magnitude(t) < -longint'(32'h42fc0000))
      return 32'd0;
    mant = longint'({1'b1, t[22:0]});
    e    = int'(t[30:23]);
    if (e >= 134)
      fixed = -(mant << (e - 134));
    else if (134 - e > 24)
      fixed = -1;
    else
      fixed = -((mant + (64'd1 << (134 - e)) - 1) >> (134 - e));
    n = fixed >>> 16;
    f = fixed - n * 65536;
    k = int'(f >> 10);
    j = int'(f & 1023);
    s = longint'(exp2_table(k)) + ((longint'(exp2_table(k + 1) - exp2_table(k)) * j) >> 10);
    return {1'b0, 8'(n + 127), 23'(s - 8388608)};
  endfunction

  function automatic logic [31:0] ref_recip(input logic [31:0] x);
    logic [127:0] mant;
    logic [127:0] seed;
    logic [127:0] product;
    logic [127:0] defect;
    logic [127:0] estimate;
    int           k;
    int           e;
    int           biased;
    logic [22:0]  fraction;
    if (is_nan(x))
      return QUIET_NAN;
    if (is_zero(x))
      return 32'h7f800000;
    if (is_inf(x))
      return {x[31], 31'd0};
    mant     = 128'({1'b1, x[22:0]});
    e        = int'(x[30:23]);
    k        = int'((mant >> 17) & 63);
    seed     = (128'd1 << 31) / 128'(2 * k + 129);
    product  = mant * seed;
    defect   = (128'd1 << 48) - product;
    estimate = (seed * defect) >> 47;
    if (estimate >= (128'd1 << 23)) begin
      biased   = 253 - e;
      fraction = 23'(estimate - (128'd1 << 23));
    end else begin
      biased   = 252 - e;
      fraction = 23'(2 * estimate - (128'd1 << 23));
    end
    if (biased <= 0)
      return {x[31], 31'd0};
    return {x[31], 8'(biased), fraction};
  endfunction

endpackage
