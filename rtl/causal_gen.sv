// Causal offset generator
module causal_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_enable,
  input  logic         tile_capture,
  input  logic [63:0]  tile_word,
  input  logic [27:0]  tile_control,
  input  logic         tile_long,
  input  logic [2:0]   tile_slot,
  output logic [1:0]   output_queued,
  output logic         sent_valid,
  output logic [2:0]   sent_slot,
  output logic         td_valid,
  input  logic         td_ready,
  output logic [191:0] td_data
);

  localparam int DescriptorBits = 177;

  logic                      input_valid;
  logic                      input_clock;
  logic [63:0]               input_word;
  logic [27:0]               input_control;
  logic                      input_long;
  logic [2:0]                input_slot;
  logic                      advance;

  logic [63:0]               source_word;
  logic [27:0]               source_control;
  logic                      source_long;
  logic [2:0]                source_slot;
  logic [15:0]               position;
  logic [15:0]               kv_start;
  logic [15:0]               kv_length;
  logic [4:0]                rows;
  logic [15:0]               kv_end;
  logic [17:0]               span;
  logic                      behind;
  logic [15:0]               limit_base;
  logic [63:0]               offsets;
  logic [DescriptorBits-1:0] descriptor;

  logic                      front_valid;
  logic                      front_clock;
  logic                      front_load;
  logic [DescriptorBits-1:0] front_data;
  logic [2:0]                front_slot;
  logic                      back_valid;
  logic                      back_clock;
  logic                      back_load;
  logic [63:0]               back_word;
  logic [27:0]               back_control;
  logic                      back_long;
  logic [2:0]                back_slot;
  logic [15:0]               back_base;
  logic [3:0]                back_reach;
  logic [15:0]               source_base;
  logic [3:0]                source_reach;
  logic [3:0]                input_reach;
  logic                      ready_seen;
  logic                      shown_valid;
  logic [2:0]                shown_slot;

  // input register, loaded in the read data cycle
  clock_gate u_input_gate (
    .clk(clk),
    .enable(tile_capture),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= tile_word;
    input_control <= tile_control;
    input_long <= tile_long;
    input_slot <= tile_slot;
  end

  assign advance = input_valid & ~back_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tile_capture | (input_valid & ~advance);
    end
  end

  // causal limits
  assign position = input_word[31:16];
  assign kv_start = input_word[47:32];
  assign kv_length = input_word[63:48];
  assign kv_end = kv_start + kv_length - 16'd1;
  assign span = {2'b00, kv_start} + {2'b00, kv_length} + {2'b11, ~position};
  assign behind = span[17];
  assign limit_base = behind ? kv_end : position;
  assign input_reach = behind ? 4'd0 : ((|span[16:4]) ? 4'd15 : span[3:0]);

  // The second buffer entry keeps the tile with its limit base and reach, and the offsets are expanded on
  // the way into the first.
  assign source_word = back_valid ? back_word : input_word;
  assign source_control = back_valid ? back_control : input_control;
  assign source_long = back_valid ? back_long : input_long;
  assign source_slot = back_valid ? back_slot : input_slot;
  assign source_base = back_valid ? back_base : limit_base;
  assign source_reach = back_valid ? back_reach : input_reach;
  assign rows = source_control[4:0];

  for (genvar row = 0; row < 16; row++) begin : g_offset
    logic [3:0] offset;

    always_comb begin
      if (5'(row) >= rows) begin
        offset = 4'd0;
      end else if ({1'b0, source_reach} > 5'(row)) begin
        offset = 4'(row);
      end else begin
        offset = source_reach;
      end
    end

    assign offsets[4 * row +: 4] = offset;
  end

  // descriptor fields below the reserved bits
  assign descriptor = {
    source_control[27],
    4'd0,
    source_control[26:15],
    offsets,
    source_long,
    source_control[14:0],
    source_base,
    source_word
  };

  // two-entry output buffer
  assign front_load = ~front_valid | td_ready;
  assign back_load = advance & front_valid & ~td_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      if (front_load) begin
        front_valid <= back_valid | advance;
        back_valid <= 1'b0;
      end else if (back_load) begin
        back_valid <= 1'b1;
      end
    end
  end

  clock_gate u_front_gate (
    .clk(clk),
    .enable(front_load & (back_valid | advance)),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(front_clock)
  );

  always_ff @(posedge front_clock) begin
    front_data <= descriptor;
    front_slot <= source_slot;
  end

  clock_gate u_back_gate (
    .clk(clk),
    .enable(back_load),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(back_clock)
  );

  always_ff @(posedge back_clock) begin
    back_word <= input_word;
    back_control <= input_control;
    back_long <= input_long;
    back_slot <= input_slot;
    back_base <= limit_base;
    back_reach <= input_reach;
  end

  assign td_valid = front_valid & port_rst_n;
  assign td_data = {12'd0, front_slot, front_data};

  // transfers seen one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      shown_valid <= 1'b0;
    end else begin
      ready_seen <= td_ready;
      shown_valid <= front_valid;
    end
  end

  always_ff @(posedge clk) begin
    shown_slot <= front_slot;
  end

  assign sent_valid = shown_valid & ready_seen;
  assign sent_slot = shown_slot;
  assign output_queued = {1'b0, input_valid} + {1'b0, front_valid} + {1'b0, back_valid};

endmodule
