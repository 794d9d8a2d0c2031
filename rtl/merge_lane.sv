// Merge and scale lane
module merge_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                advance,
  input  logic [31:0]         element,
  input  logic [1:0][127:0]   stored,
  input  logic                pick_word,
  input  logic [1:0]          pick_element,
  input  logic                high_is_a,
  input  logic [31:0]         gain,
  input  logic                pass,
  input  logic [31:0]         scale,
  input  logic                zero,
  output logic [31:0]         merged,
  output logic [31:0]         result
);

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (gclk)
  );

  // wait for the stored word and the gain
  logic [5:0][31:0] arriving;

  always_ff @(posedge gclk) begin
    arriving[0] <= element;
    for (int i = 1; i < 6; i++)
      arriving[i] <= arriving[i-1];
  end

  // pick the stored element and order by maximum, a passed partial taking the high side
  logic [31:0] stored_element;
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] gain_q;

  assign stored_element = stored[pick_word][32*pick_element +: 32];

  always_ff @(posedge gclk) begin
    low    <= high_is_a ? arriving[5] : stored_element;
    high   <= high_is_a ? stored_element : arriving[5];
    gain_q <= gain;
  end

  // scale the lower partial
  logic [31:0] weighted;
  logic [31:0] weighted_q;
  logic [31:0] high_1;
  logic [31:0] high_2;

  fp_mul u_weight (
    .clk (gclk),
    .a   (low),
    .b   (gain_q),
    .y   (weighted)
  );

  always_ff @(posedge gclk) begin
    high_1     <= high;
    high_2     <= high_1;
    weighted_q <= weighted;
  end

  // add to the higher partial
  logic [31:0] sum;
  logic [31:0] high_3;

  fp_add u_merge (
    .clk (gclk),
    .a   (high_2),
    .b   (weighted_q),
    .y   (sum)
  );

  always_ff @(posedge gclk) begin
    high_3 <= high_2;
    merged <= pass ? high_3 : sum;
  end

  // wait for the reciprocal
  logic [2:0][31:0] waiting;
  logic [31:0]      scale_a;
  logic [31:0]      scale_b;
  logic             zero_1;
  logic             zero_2;

  always_ff @(posedge gclk) begin
    waiting[0] <= merged;
    waiting[1] <= waiting[0];
    waiting[2] <= waiting[1];
    scale_a    <= waiting[2];
    scale_b    <= scale;
    zero_1     <= zero;
    zero_2     <= zero_1;
  end

  // normalize
  logic [31:0] scaled;

  fp_mul u_scale (
    .clk (gclk),
    .a   (scale_a),
    .b   (scale_b),
    .y   (scaled)
  );

  always_ff @(posedge gclk)
    result <= zero_2 ? 32'd0 : scaled;

endmodule
