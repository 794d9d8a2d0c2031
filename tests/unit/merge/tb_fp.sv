// Floating-point unit bench
module tb_fp;
  import merge_reference::*;

  import "DPI-C" function int unsigned host_add(input int unsigned a, input int unsigned b);
  import "DPI-C" function int unsigned host_mul(input int unsigned a, input int unsigned b);

  logic        clk = 1'b0;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_y;
  logic [31:0] exp_t;
  logic [31:0] exp_y;
  logic [31:0] recip_x;
  logic [31:0] recip_y;

  fp_mul   u_mul   (.clk(clk), .a(mul_a), .b(mul_b), .y(mul_y));
  fp_add   u_add   (.clk(clk), .a(add_a), .b(add_b), .y(add_y));
  fp_exp2  u_exp2  (.clk(clk), .t(exp_t), .y(exp_y));
  fp_recip u_recip (.clk(clk), .x(recip_x), .y(recip_y));

  int errors = 0;
  int checks = 0;
  int host_checks = 0;

  // corner operands
  logic [31:0] corners[] = '{
    32'h00000000, 32'h80000000, 32'h00000001, 32'h807fffff, 32'h00400000, 32'h00800000, 32'h80800000,
    32'h00800001, 32'h3f800000, 32'hbf800000, 32'h3f800001, 32'h3fffffff, 32'h40000000, 32'h7f7fffff,
    32'hff7fffff, 32'h7f800000, 32'hff800000, 32'h7fc00000, 32'hffc00000, 32'h7f800001, 32'h7fffffff,
    32'h3f000000, 32'h34000000, 32'h33800000, 32'h4b800000, 32'h1f800000, 32'h5f800000, 32'h20000000,
    32'h42fc0000, 32'hc2fc0000, 32'hc2fc0001, 32'hc2fbffff, 32'hc3000000, 32'hbf000000, 32'hb3800000,
    32'hc1200000, 32'h00ffffff, 32'h01000000
  };

  function automatic logic [31:0] random_float(input int mode);
    logic [31:0] value;
    value = $urandom;
    case (mode % 8)
      0: value = corners[$urandom_range(0, corners.size() - 1)];
      1: value[30:23] = 8'($urandom_range(100, 154));
      2: value[22:0] = value[22:0] & ~23'((1 << $urandom_range(0, 23)) - 1);
      3: value[30:23] = 8'($urandom_range(0, 3));
      4: value[30:23] = 8'($urandom_range(250, 255));
      default: ;
    endcase
    return value;
  endfunction

  // operands that sit near each other, for cancellation and ties
  function automatic logic [31:0] near(input logic [31:0] x);
    logic [31:0] value;
    value = x;
    case ($urandom_range(0, 5))
      0: value = {~x[31], x[30:0]};
      1: value = {~x[31], x[30:0] + 31'($urandom_range(0, 3)) - 31'd1};
      2: value = {x[31], x[30:23] - 8'($urandom_range(0, 26)), 23'($urandom) & ~23'((1 << $urandom_range(0, 23)) - 1)};
      3: value = {~x[31], x[30:23] - 8'($urandom_range(0, 2)), 23'($urandom)};
      4: value = {1'b0, 8'(254 - x[30:23] + $urandom_range(0, 2)), 23'($urandom) & 23'h7c0000};
      default: value = {x[31], x[30:23], ~x[22:0]};
    endcase
    return value;
  endfunction

  task automatic check(input string what, input logic [31:0] a, input logic [31:0] b,
                       input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %s(%08h, %08h) = %08h, expected %08h", what, a, b, got, want);
    end
  endtask

  // the host is correctly rounded wherever the result is a normal number
  task automatic check_host(input string what, input logic [31:0] a, input logic [31:0] b,
                            input logic [31:0] want, input logic [31:0] host);
    if (host[30:23] > 8'd1 && host[30:23] < 8'd254) begin
      host_checks++;
      if (want !== host) begin
        errors++;
        if (errors <= 20)
          $display("FAIL reference %s(%08h, %08h) = %08h, host %08h", what, a, b, want, host);
      end
    end
  endtask

  always #5 clk = ~clk;

  logic [31:0] mul_queue[$];
  logic [31:0] add_queue[$];
  logic [31:0] exp_queue[$];
  logic [31:0] recip_queue[$];
  logic [31:0] mul_args[$];
  logic [31:0] add_args[$];
  logic [31:0] exp_args[$];
  logic [31:0] recip_args[$];

  task automatic apply(input logic [31:0] ma, input logic [31:0] mb, input logic [31:0] aa, input logic [31:0] ab,
                       input logic [31:0] t, input logic [31:0] x);
    logic [31:0] want;
    mul_a = ma;
    mul_b = mb;
    add_a = aa;
    add_b = ab;
    exp_t = t;
    recip_x = x;
    want = ref_mul(ma, mb);
    check_host("mul", ma, mb, want, host_mul(ma, mb));
    mul_queue.push_back(want);
    mul_args.push_back(ma);
    mul_args.push_back(mb);
    want = ref_add(aa, ab);
    check_host("add", aa, ab, want, host_add(aa, ab));
    add_queue.push_back(want);
    add_args.push_back(aa);
    add_args.push_back(ab);
    exp_queue.push_back(ref_exp2(t));
    exp_args.push_back(t);
    recip_queue.push_back(ref_recip(x));
    recip_args.push_back(x);
  endtask

  task automatic compare;
    logic [31:0] a;
    logic [31:0] b;
    if (mul_queue.size() >= 1) begin
      a = mul_args.pop_front();
      b = mul_args.pop_front();
      check("mul", a, b, mul_y, mul_queue.pop_front());
      a = add_args.pop_front();
      b = add_args.pop_front();
      check("add", a, b, add_y, add_queue.pop_front());
      a = exp_args.pop_front();
      check("exp2", a, 0, exp_y, exp_queue.pop_front());
    end
    if (recip_queue.size() >= 3) begin
      a = recip_args.pop_front();
      check("recip", a, 0, recip_y, recip_queue.pop_front());
    end
  endtask

  int count;
  logic [31:0] x;
  logic [31:0] t;

  initial begin
    if (!$value$plusargs("count=%d", count))
      count = 400000;
    $display("fp bench: %0d random vectors", count);
    @(negedge clk);
    // every corner pair
    foreach (corners[i])
      foreach (corners[j]) begin
        apply(corners[i], corners[j], corners[i], corners[j], corners[i] | 32'h80000000, corners[j]);
        @(negedge clk);
        compare();
      end
    $display("fp bench: corner pairs done, %0d errors", errors);
    // random operands of every class
    for (int i = 0; i < count; i++) begin
      x = random_float(i);
      t = {1'b1, 8'($urandom_range(100, 133)), 23'($urandom)};
      if (i % 4 == 1)
        t = {1'b1, 8'($urandom_range(0, 255)), 23'($urandom)};
      if (i % 4 == 2)
        t = {1'b1, 8'h85, 23'h7c0000 + 23'($urandom_range(0, 32767)) - 23'd16384};
      apply(x, i % 3 == 0 ? near(x) : random_float(i / 8), x, i % 2 == 0 ? near(x) : random_float(i / 8), t,
            random_float(i / 3));
      @(negedge clk);
      compare();
    end
    $display("fp bench: random done, %0d errors", errors);
    // every reciprocal significand of one binade
    for (int m = 0; m < (1 << 23); m += 1) begin
      apply(32'h3f800000, 32'h3f800000, 32'h0, 32'h0, {1'b1, 8'd120, 23'(m)}, {1'b0, 8'd127, 23'(m)});
      @(negedge clk);
      compare();
    end
    repeat (4) begin
      apply(0, 0, 0, 0, 0, 0);
      @(negedge clk);
      compare();
    end
    $display("fp bench: %0d checks, %0d against the host, %0d errors", checks, host_checks, errors);
    if (errors != 0 || host_checks < count / 4)
      $fatal(1, "fp bench FAILED");
    $display("fp bench PASSED");
    $finish;
  end

endmodule
