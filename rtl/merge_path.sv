// Return port, merge and normalization
module merge_path #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              test_enable,
  input  logic              pr_valid,
  output logic              pr_ready,
  input  logic [255:0]      pr_data,
  output logic              mo_valid,
  input  logic              mo_ready,
  output logic [159:0]      mo_data,
  output logic [7:0]        row_ce,
  output logic [7:0]        row_we,
  output logic [7:0][7:0]   row_addr,
  output logic [7:0][127:0] row_wdata,
  input  logic [7:0][127:0] row_rdata,
  output logic              slot_ce,
  output logic              slot_we,
  output logic [6:0]        slot_addr,
  output logic [63:0]       slot_wdata,
  input  logic [63:0]       slot_rdata,
  output logic              row_error
);

  localparam int BEAT_CYCLES = 8 / LANES;
  localparam int BUSY_BITS   = $clog2(BEAT_CYCLES);
  localparam int INDEX_BITS  = $clog2(128 / LANES);
  localparam int GROUP       = 4 / LANES;
  localparam int STAGES      = 17;

  logic advance;

  // register the return port
  logic         port_valid;
  logic [255:0] port_data;
  logic         ready_q;
  logic         ready_taken;
  logic         accepted;

  always_ff @(posedge clk) begin
    port_valid <= pr_valid;
    port_data  <= pr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_taken <= 1'b0;
    else
      ready_taken <= ready_q;
  end

  assign pr_ready = ready_q && port_rst_n;
  assign accepted = port_valid && ready_taken;

  // count accepted beats, 0 for the header and 1 to 16 for data
  function automatic logic [4:0] following(input logic [4:0] index);
    return index == 5'd16 ? 5'd0 : index + 5'd1;
  endfunction

  logic [4:0] arrival_index;
  logic [4:0] arrival_next;

  assign arrival_next = accepted ? following(arrival_index) : arrival_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_index <= 5'd0;
    else
      arrival_index <= arrival_next;
  end

  // take from the skid entry first
  logic                 skid_valid;
  logic [4:0]           skid_index;
  logic [255:0]         skid_data;
  logic                 head_valid;
  logic [4:0]           head_index;
  logic [255:0]         head_data;
  logic                 head_header;
  logic [BUSY_BITS-1:0] busy;
  logic                 take;
  logic                 take_header;
  logic                 take_data;

  assign head_valid  = skid_valid || accepted;
  assign head_index  = skid_valid ? skid_index : arrival_index;
  assign head_data   = skid_valid ? skid_data : port_data;
  assign head_header = head_index == 5'd0;
  assign take        = advance && head_valid && (head_header || busy == '0);
  assign take_header = take && head_header;
  assign take_data   = take && !head_header;

  // hold a beat the lanes cannot take yet
  logic       skid_load;
  logic       skid_next;
  logic [4:0] skid_index_next;
  logic       skid_gclk;

  assign skid_load       = !skid_valid && accepted && !take;
  assign skid_next       = skid_valid ? !take : skid_load;
  assign skid_index_next = skid_valid ? skid_index : arrival_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;
    if (skid_load)
      skid_index <= arrival_index;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk)
    if (skid_load)
      skid_data <= port_data;

  // count cycles until the lanes take the next data beat
  logic [BUSY_BITS-1:0] busy_next;

  always_comb begin
    if (take_data)
      busy_next = BUSY_BITS'(BEAT_CYCLES - 1);
    else if (advance && busy != '0)
      busy_next = busy - 1'b1;
    else
      busy_next = busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= '0;
    else
      busy <= busy_next;
  end

  // register ready
  // Raise ready only when a beat arriving next can enter the lanes straight from the port register, whether or
  // not a beat arrives now, so beats never wait ahead of the lanes and the beat latency stays fixed. The skid
  // entry then only catches a beat that meets a stall, and one entry is enough.
  logic                 advance_next;
  logic                 pending;
  logic [4:0]           pending_index;
  logic [BUSY_BITS-1:0] busy_after;
  logic                 ready_next;

  always_comb begin
    pending       = skid_next || ready_q;
    pending_index = skid_next ? skid_index_next : arrival_next;
    busy_after    = (advance_next && busy_next != '0) ? busy_next - 1'b1 : busy_next;
    if (pending)
      ready_next = advance_next && (pending_index == 5'd0 || busy_next == '0)
                   && (following(pending_index) == 5'd0 || (pending_index == 5'd0 && busy_after == '0));
    else
      ready_next = arrival_next == 5'd0 || busy_after == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  // hold the header
  logic        row;
  logic        header_row;
  logic [31:0] header_max;
  logic [31:0] header_sum;
  logic [15:0] header_sequence;
  logic [15:0] header_position;
  logic [5:0]  header_slot;
  logic        header_split;
  logic [2:0]  header_parts;
  logic        header_gclk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    if (take_header) begin
      header_max      <= head_data[31:0];
      header_sum      <= head_data[63:32];
      header_sequence <= head_data[79:64];
      header_position <= head_data[95:80];
      header_slot     <= head_data[101:96];
      header_split    <= head_data[102];
      header_parts    <= head_data[105:103];
      header_row      <= !row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row <= 1'b0;
    else if (take_header)
      row <= !row;
  end

  // track the header through the stages
  logic [12:1] header_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      header_stage <= '0;
    else if (advance)
      header_stage <= {header_stage[11:1], take_header};
  end

  // keep a context for each of two rows in flight
  logic [1:0][31:0] context_tag;
  logic [1:0][5:0]  context_slot;
  logic [1:0]       context_read;
  logic [1:0]       context_write_back;
  logic [1:0]       context_emit;
  logic [1:0]       context_pass;
  logic [1:0]       context_high_is_a;

  always_ff @(posedge header_gclk) begin
    if (take_header) begin
      context_tag[!row]  <= {head_data[79:64], head_data[95:80]};
      context_slot[!row] <= head_data[101:96];
    end
  end

  // decide the outcome once the slot state is back
  logic [63:0] sums_word;
  logic [37:0] info_word;
  logic [63:0] occupied;
  logic        scalar_lo_is_b;
  logic        a_empty;
  logic        b_empty;
  logic        is_occupied;
  logic        match;
  logic        is_merge;
  logic        is_store;
  logic        is_final;
  logic        is_drop;
  logic [2:0]  arrivals;
  logic        merge_lo;
  logic        compute;
  logic        take_a;

  assign is_occupied = occupied[header_slot];
  assign match       = info_word[15:0] == header_sequence && info_word[31:16] == header_position;
  assign is_merge    = header_split && is_occupied && match;
  assign is_store    = header_split && !is_occupied;
  assign is_drop     = header_split && is_occupied && !match;
  assign arrivals    = info_word[37:35] + 3'd1;
  assign is_final    = is_merge && arrivals >= info_word[34:32];
  assign merge_lo    = is_merge && scalar_lo_is_b;
  assign compute     = is_merge && !a_empty && !b_empty;
  assign take_a      = is_merge && b_empty;

  logic        decide;
  logic        row_merge;
  logic        row_store;
  logic        row_final;
  logic        row_drop;
  logic        row_write_back;
  logic [37:0] row_info;

  assign decide = advance && header_stage[3];

  // gate the outcome registers, which load once a row
  logic decide_gclk;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (decide_gclk)
  );

  always_ff @(posedge decide_gclk) begin
    if (decide) begin
      context_read[header_row]       <= is_merge;
      context_write_back[header_row] <= is_store || (is_merge && !is_final);
      context_emit[header_row]       <= !header_split || is_final;
      context_pass[header_row]       <= !compute;
      context_high_is_a[header_row]  <= compute ? merge_lo : take_a;
    end
  end

  always_ff @(posedge decide_gclk) begin
    if (!rst_n) begin
      row_merge      <= 1'b0;
      row_store      <= 1'b0;
      row_final      <= 1'b0;
      row_drop       <= 1'b0;
      row_write_back <= 1'b0;
    end else if (decide) begin
      row_merge      <= is_merge;
      row_store      <= is_store;
      row_final      <= is_final;
      row_drop       <= is_drop;
      row_write_back <= is_store || (is_merge && !is_final);
    end
  end

  always_ff @(posedge decide_gclk) begin
    if (decide) begin
      if (is_store)
        row_info <= {3'd1, header_parts, header_position, header_sequence};
      else
        row_info <= {arrivals, info_word[34:0]};
    end
  end

  // update the slot bookkeeping
  logic settle;

  assign settle = advance && header_stage[4];

  logic settle_gclk;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (settle),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (settle_gclk)
  );

  always_ff @(posedge settle_gclk) begin
    if (!rst_n) begin
      occupied  <= '0;
      row_error <= 1'b0;
    end else if (settle) begin
      if (row_store)
        occupied[header_slot] <= 1'b1;
      if (row_final)
        occupied[header_slot] <= 1'b0;
      if (row_drop)
        row_error <= 1'b1;
    end
  end

  // access slot state, reading sums with the header and info next, writing info at stage 4 and sums at stage 12
  logic        state_read;
  logic        state_write;
  logic [6:0]  state_addr;
  logic [63:0] state_wdata;
  logic [31:0] max_out;
  logic [31:0] sum_out;

  always_comb begin
    state_read  = 1'b0;
    state_write = 1'b0;
    state_addr  = {header_slot, 1'b1};
    state_wdata = {26'd0, row_info};
    if (take_header) begin
      state_read = head_data[102];
      state_addr = {head_data[101:96], 1'b0};
    end else if (advance && header_stage[1]) begin
      state_read = header_split;
    end else if (settle) begin
      state_write = row_write_back;
    end else if (advance && header_stage[12]) begin
      state_write = row_write_back;
      state_addr  = {header_slot, 1'b0};
      state_wdata = {sum_out, max_out};
    end
  end

  // compute the shared scalars
  logic [1:0][31:0] gain;
  logic [1:0]       zero;
  logic [1:0][31:0] recip;

  merge_scalar u_scalar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .advance     (advance),
    .start       (take_header),
    .row         (!row),
    .max_a       (sums_word[31:0]),
    .sum_a       (sums_word[63:32]),
    .max_b       (header_max),
    .sum_b       (header_sum),
    .merge       (row_merge),
    .lo_is_b     (scalar_lo_is_b),
    .a_empty     (a_empty),
    .b_empty     (b_empty),
    .gain        (gain),
    .max_out     (max_out),
    .sum_out     (sum_out),
    .zero        (zero),
    .recip       (recip)
  );

  // hold the data beat and step through its elements
  logic                  beat_gclk;
  logic [255:0]          beat_data;
  logic [3:0]            beat_number;
  logic                  beat_row;
  logic                  element_active;
  logic [BUSY_BITS-1:0]  element_sub;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take_data),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (beat_gclk)
  );

  always_ff @(posedge beat_gclk)
    if (take_data)
      beat_data <= head_data;

  always_ff @(posedge clk) begin
    if (take_data) begin
      beat_number <= 4'(head_index - 5'd1);
      beat_row    <= row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_active <= 1'b0;
      element_sub    <= '0;
    end else if (take_data) begin
      element_active <= 1'b1;
      element_sub    <= '0;
    end else if (advance && element_active) begin
      element_active <= element_sub != BUSY_BITS'(BEAT_CYCLES - 1);
      element_sub    <= element_sub + 1'b1;
    end
  end

  // track elements through the lane stages
  logic                      gclk;
  logic [STAGES:1]           stage_valid;
  logic [STAGES:1]           stage_row;
  logic [11:1][INDEX_BITS-1:0] stage_index;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], element_active};
    stage_row   <= {stage_row[STAGES-1:1], beat_row};
    stage_index <= {stage_index[10:1], INDEX_BITS'({beat_number, element_sub})};
  end

  // read the stored partial at stage 2, one word every four elements
  logic                        row_read;
  logic                        row_write;
  logic [LANES-1:0][1:0][127:0] stored;
`ifdef CANOPUS_WIDE_MEMORY
  logic [LANES-1:0][255:0]     write_data;
`else
  logic [LANES-1:0][127:0]     write_data;
`endif
  logic [LANES-1:0][31:0]      merged;
  logic [LANES-1:0][31:0]      result;

  assign row_read = advance && stage_valid[2] && stage_index[2][1:0] == 2'd0 && context_read[stage_row[2]];

`ifdef CANOPUS_WIDE_MEMORY
  // gather write-back words at stage 11, both halves of a wide word
  // The wide macros have no write mask, so a lane holds seven elements and writes all eight with the last.
  logic [LANES-1:0][6:0][31:0] gathered;
  logic                        write_element;

  assign write_element = stage_valid[11] && context_write_back[stage_row[11]];
  assign row_write     = advance && write_element && stage_index[11][2:0] == 3'd7;

  for (genvar word = 0; word < 7; word++) begin : g_gather
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && write_element && stage_index[11][2:0] == word),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk)
      for (int lane = 0; lane < LANES; lane++)
        gathered[lane][word] <= merged[lane];
  end

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      write_data[lane] = {merged[lane], gathered[lane]};

`else
  // gather write-back words at stage 11
  logic [LANES-1:0][2:0][31:0] gathered;
  logic                        write_element;

  assign write_element = stage_valid[11] && context_write_back[stage_row[11]];
  assign row_write     = advance && write_element && stage_index[11][1:0] == 2'd3;

  // Each gathered word has a gate of its own, because the words hold still while no row is written back.
  for (genvar word = 0; word < 3; word++) begin : g_gather
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && write_element && stage_index[11][1:0] == word),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk)
      for (int lane = 0; lane < LANES; lane++)
        gathered[lane][word] <= merged[lane];
  end

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      write_data[lane] = {merged[lane], gathered[lane][2], gathered[lane][1], gathered[lane][0]};

`endif
  partial_store #(.LANES(LANES)) u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .state_read  (state_read),
    .state_write (state_write),
    .state_addr  (state_addr),
    .state_wdata (state_wdata),
    .sums_word   (sums_word),
    .info_word   (info_word),
    .row_read    (row_read),
    .row_write   (row_write),
    .row_slot    (context_slot[stage_row[2]]),
    .row_word    (stage_index[2][INDEX_BITS-1:2]),
    .write_slot  (context_slot[stage_row[11]]),
    .write_word  (stage_index[11][INDEX_BITS-1:2]),
    .write_data  (write_data),
    .stored      (stored),
    .row_ce      (row_ce),
    .row_we      (row_we),
    .row_addr    (row_addr),
    .row_wdata   (row_wdata),
    .row_rdata   (row_rdata),
    .slot_ce     (slot_ce),
    .slot_we     (slot_we),
    .slot_addr   (slot_addr),
    .slot_wdata  (slot_wdata),
    .slot_rdata  (slot_rdata)
  );

  // merge in the lanes, lane i taking elements i, i + LANES, ...
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    merge_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .advance      (advance),
      .element      (beat_data[32*(lane + LANES*int'(element_sub)) +: 32]),
      .stored       (stored[lane]),
      .pick_word    (stage_index[6][2]),
      .pick_element (stage_index[6][1:0]),
      .high_is_a    (context_high_is_a[stage_row[6]]),
      .gain         (gain[stage_row[6]]),
      .pass         (context_pass[stage_row[10]]),
      .scale        (recip[stage_row[14]]),
      .zero         (zero[stage_row[14]]),
      .merged       (merged[lane]),
      .result       (result[lane])
    );
  end

  // form merged beats of four elements at stage 17
  logic         emit;
  logic         push;
  logic [159:0] push_data;

  assign emit = stage_valid[STAGES] && context_emit[stage_row[STAGES]];

  if (GROUP == 1) begin : g_direct
    assign push      = advance && emit;
    assign push_data = {context_tag[stage_row[STAGES]], 128'(result)};
  end else begin : g_paired
    logic [LANES-1:0][31:0] first_half;
    logic [STAGES:12]       odd;

    always_ff @(posedge gclk) begin
      odd <= {odd[STAGES-1:12], stage_index[11][0]};
      if (emit && !odd[STAGES])
        first_half <= result;
    end

    assign push      = advance && emit && odd[STAGES];
    assign push_data = {context_tag[stage_row[STAGES]], 64'(result), 64'(first_half)};
  end

  // buffer two merged beats, the head loaded by mo_ready
  logic [1:0]         out_valid;
  logic [1:0]         out_valid_next;
  logic [1:0][159:0]  out_data;
  logic               load_head;
  logic               load_spare;
  logic               spare_gclk;

  assign load_head  = mo_ready || !out_valid[0];
  assign load_spare = push && (!load_head || out_valid[1]);

  always_comb begin
    if (load_head) begin
      out_valid_next[0] = out_valid[1] || push;
      out_valid_next[1] = out_valid[1] && push;
    end else begin
      out_valid_next[0] = 1'b1;
      out_valid_next[1] = out_valid[1] || push;
    end
  end

  assign advance_next = !(out_valid_next[0] && out_valid_next[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      advance   <= 1'b1;
    end else begin
      out_valid <= out_valid_next;
      advance   <= advance_next;
    end
  end

  always_ff @(posedge clk)
    if (load_head)
      out_data[0] <= out_valid[1] ? out_data[1] : push_data;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (spare_gclk)
  );

  always_ff @(posedge spare_gclk)
    if (load_spare)
      out_data[1] <= push_data;

  assign mo_valid = out_valid[0] && port_rst_n;
  assign mo_data  = out_data[0];

  // check that no beat lands on a full skid entry
  always_ff @(posedge clk)
    assert (!(rst_n && skid_valid && accepted));

endmodule
