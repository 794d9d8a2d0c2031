// Tile splitter and balancer
module tile_balancer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [2:0]   reserved_slots,
  input  logic [3:0]   long_share,
  input  logic [2:0]   slot_credits,
  input  logic [127:0] item_data,
  input  logic         item_return,
  input  logic         item_return_long,
  output logic         take_short,
  output logic         take_long,
  output logic         tile_re,
  output logic [5:0]   tile_raddr,
  input  logic [63:0]  tile_rdata,
  output logic         tile_we,
  output logic [5:0]   tile_waddr,
  output logic [63:0]  tile_wdata,
  input  logic [7:0]   td_credit,
  output logic         tile_capture,
  output logic [27:0]  tile_control,
  output logic         tile_long,
  output logic [2:0]   tile_slot,
  input  logic [1:0]   output_queued,
  input  logic         sent_valid,
  input  logic [2:0]   sent_slot,
  output logic         credit_error
);

  localparam int Slots = 8;
  localparam int Depth = 4;
  localparam int Pairs = Slots * (Slots - 1) / 2;

  // Record word 1 holds rows [4:0], partial slot [10:5], split [11], parts [14:12], tile index [26:15],
  // last [27] and load [42:28]. Word 0 is the first 64 bits of the descriptor.
  localparam int ControlBits = 28;
  localparam int WordBits = 43;

  logic                data_unused;

  logic [1:0]          item_valid;
  logic [1:0]          item_last;
  logic [1:0]          item_capture;
  logic [1:0]          item_advance;
  logic [63:0]         item_word0 [2];
  logic [ControlBits-1:0] item_word1 [2];
  logic [14:0]         item_load [2];

  logic                write_phase;
  logic                write_class;
  logic [14:0]         write_load;
  logic [1:0]          write_candidate;
  logic                pick_any;
  logic                pick_long;
  logic [1:0]          record_start;
  logic [1:0]          record_done;
  logic [1:0]          record_free;
  logic [1:0]          record_fetch;
  logic [3:0]          write_record [2];
  logic [3:0]          fetch_record [2];
  logic [4:0]          occupancy [2];
  logic [4:0]          available [2];

  logic [1:0]          head_valid;
  logic [1:0]          head_pending;
  logic [1:0]          head_need;
  logic [WordBits-1:0] head_word [2];
  logic [3:0]          head_record [2];
  logic                fetch_any;
  logic                fetch_class;

  logic [7:0]          credit_register;
  logic [Slots-1:0]    credit_stray;
  logic [2:0]          limit;
  logic [3:0]          share;
  logic [Slots-1:0]    slot_free;
  logic [Slots-1:0]    slot_long_held;
  logic [15:0]         slot_load [Slots];
  logic [Slots-1:0]    open_short;
  logic [Slots-1:0]    open_long;
  logic [1:0]          head_available;
  logic                short_ready;
  logic                long_ready;
  logic                choose_long;
  logic                choose;
  logic [2:0]          in_flight;
  logic [Pairs-1:0]    load_order;

  logic                commit;
  logic                commit_long;
  logic                commit_waited;
  logic [Slots-1:0]    choose_mask;
  logic [Slots-1:0]    choose_win;
  logic [Slots-1:0]    win;
  logic [2:0]          win_index;
  logic [14:0]         tile_load;
  logic [3:0]          passed;

  logic                dispatch_read;
  logic                dispatch_clock;
  logic [3:0]          dispatch_record;

  assign data_unused = ^{item_data[127:90], tile_rdata[63:WordBits]};

  function automatic logic [10:0] block_count(input logic [15:0] kv_length);
    return {1'b0, kv_length[15:6]} + {10'd0, |kv_length[5:0]};
  endfunction

  // one-tile item register
  logic        short_valid;
  logic        short_clock;
  logic [15:0] short_sequence;
  logic [15:0] short_position;
  logic [4:0]  short_rows;
  logic [15:0] short_kv_start;
  logic [15:0] short_kv_length;
  logic [9:0]  short_flags;

  assign item_capture[0] = item_return & ~item_return_long;
  assign item_advance[0] = write_phase & ~write_class;

  clock_gate u_short_gate (
    .clk(clk),
    .enable(item_capture[0]),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(short_clock)
  );

  // Take read data in its only valid cycle.
  always_ff @(posedge short_clock) begin
    short_sequence <= item_data[15:0];
    short_position <= item_data[31:16];
    short_rows <= item_data[36:32];
    short_kv_start <= item_data[63:48];
    short_kv_length <= item_data[79:64];
    short_flags <= item_data[89:80];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_valid <= 1'b0;
    end else if (item_capture[0]) begin
      short_valid <= 1'b1;
    end else if (item_advance[0]) begin
      short_valid <= 1'b0;
    end
  end

  assign item_valid[0] = short_valid;
  assign item_last[0] = 1'b1;
  assign item_load[0] = 15'(short_rows) * 15'(block_count(short_kv_length));
  assign item_word0[0] = {short_kv_length, short_kv_start, short_position, short_sequence};
  assign item_word1[0] = {1'b1, 12'd0, short_flags, short_rows};

  // long item register
  logic        long_valid;
  logic        long_clock;
  logic [15:0] long_sequence;
  logic [15:0] long_position;
  logic [15:0] long_remaining;
  logic [15:0] long_kv_start;
  logic [15:0] long_kv_length;
  logic [9:0]  long_flags;
  logic [11:0] long_index;
  logic [4:0]  long_rows;

  assign item_capture[1] = item_return & item_return_long;
  assign item_advance[1] = write_phase & write_class;

  clock_gate u_long_gate (
    .clk(clk),
    .enable(item_capture[1] | item_advance[1]),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(long_clock)
  );

  // Take read data in its only valid cycle; otherwise step to the next tile.
  always_ff @(posedge long_clock) begin
    if (item_capture[1]) begin
      long_sequence <= item_data[15:0];
      long_position <= item_data[31:16];
      long_remaining <= item_data[47:32];
      long_kv_start <= item_data[63:48];
      long_kv_length <= item_data[79:64];
      long_flags <= item_data[89:80];
      long_index <= 12'd0;
    end else begin
      long_position <= long_position + 16'd16;
      long_remaining <= long_remaining - 16'd16;
      long_index <= long_index + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_valid <= 1'b0;
    end else if (item_capture[1]) begin
      long_valid <= 1'b1;
    end else if (item_advance[1] & item_last[1]) begin
      long_valid <= 1'b0;
    end
  end

  assign long_rows = (|long_remaining[15:4]) ? 5'd16 : long_remaining[4:0];
  assign item_valid[1] = long_valid;
  assign item_last[1] = ~(|long_remaining[15:5]) & ~(long_remaining[4] & (|long_remaining[3:0]));
  assign item_load[1] = 15'(long_rows) * 15'(block_count(long_kv_length));
  assign item_word0[1] = {long_kv_length, long_kv_start, long_position, long_sequence};
  assign item_word1[1] = {item_last[1], long_index, long_flags, long_rows};

  // record writer
  assign write_candidate[0] = item_valid[0] & (occupancy[0] != 5'd16) & ~write_phase;
  assign write_candidate[1] = item_valid[1] & (occupancy[1] != 5'd16) & ~write_phase;
  assign pick_any = |write_candidate;
  assign pick_long = write_candidate[1] & (~write_candidate[0] | (occupancy[1] < occupancy[0]));
  assign record_start[0] = pick_any & ~pick_long;
  assign record_start[1] = pick_any & pick_long;
  assign record_done[0] = write_phase & ~write_class;
  assign record_done[1] = write_phase & write_class;

  assign tile_we = pick_any | write_phase;

  always_comb begin
    if (write_phase) begin
      tile_waddr = {write_class, write_record[write_class], 1'b1};
      tile_wdata = {{(64 - WordBits){1'b0}}, write_load, item_word1[write_class]};
    end else begin
      tile_waddr = {pick_long, write_record[pick_long], 1'b0};
      tile_wdata = item_word0[pick_long];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      write_load <= item_load[pick_long];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      write_class <= 1'b0;
    end else begin
      write_phase <= pick_any;
      if (pick_any) begin
        write_class <= pick_long;
      end
    end
  end

  // item requests to the work queue
  assign take_short = ~item_capture[0]
                    & (~item_valid[0] | ((record_start[0] | record_done[0]) & item_last[0]));
  assign take_long = ~item_capture[1]
                   & (~item_valid[1] | ((record_start[1] | record_done[1]) & item_last[1]));

  // tile-queue read port
  assign head_need = ~head_valid & ~head_pending & {available[1] != 5'd0, available[0] != 5'd0};

  always_comb begin
    fetch_any = 1'b0;
    fetch_class = 1'b0;
    if (dispatch_read) begin
      fetch_any = 1'b0;
    end else if (commit) begin
      if (head_need[~commit_long]) begin
        fetch_any = 1'b1;
        fetch_class = ~commit_long;
      end else if (available[commit_long] != 5'd0) begin
        fetch_any = 1'b1;
        fetch_class = commit_long;
      end
    end else if (head_need[0]) begin
      fetch_any = 1'b1;
      fetch_class = 1'b0;
    end else if (head_need[1]) begin
      fetch_any = 1'b1;
      fetch_class = 1'b1;
    end
  end

  assign record_fetch[0] = fetch_any & ~fetch_class;
  assign record_fetch[1] = fetch_any & fetch_class;
  assign record_free[0] = dispatch_read & ~tile_long;
  assign record_free[1] = dispatch_read & tile_long;

  assign tile_re = dispatch_read | fetch_any;

  always_comb begin
    if (dispatch_read) begin
      tile_raddr = {tile_long, dispatch_record, 1'b0};
    end else begin
      tile_raddr = {fetch_class, fetch_record[fetch_class], 1'b1};
    end
  end

  // queue regions and heads
  for (genvar region = 0; region < 2; region++) begin : g_region
    logic [3:0]          pending_record;
    logic                head_clock;
    logic [WordBits-1:0] word;
    logic [3:0]          record;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_record[region] <= 4'd0;
        fetch_record[region] <= 4'd0;
        occupancy[region] <= 5'd0;
        available[region] <= 5'd0;
        head_valid[region] <= 1'b0;
        head_pending[region] <= 1'b0;
      end else begin
        if (record_done[region]) begin
          write_record[region] <= write_record[region] + 4'd1;
        end
        if (record_fetch[region]) begin
          fetch_record[region] <= fetch_record[region] + 4'd1;
        end
        occupancy[region] <= occupancy[region] + {4'd0, record_start[region]} - {4'd0, record_free[region]};
        available[region] <= available[region] + {4'd0, record_done[region]} - {4'd0, record_fetch[region]};
        head_pending[region] <= record_fetch[region];
        if (head_pending[region]) begin
          head_valid[region] <= 1'b1;
        end else if (commit & (commit_long == region[0])) begin
          head_valid[region] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (record_fetch[region]) begin
        pending_record <= fetch_record[region];
      end
    end

    clock_gate u_head_gate (
      .clk(clk),
      .enable(head_pending[region]),
      .test_enable(test_enable),
      .rst_n(rst_n),
      .gclk(head_clock)
    );

    always_ff @(posedge head_clock) begin
      word <= tile_rdata[WordBits-1:0];
      record <= pending_record;
    end

    assign head_word[region] = word;
    assign head_record[region] = record;
  end

  // credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_register <= 8'd0;
    end else begin
      credit_register <= td_credit;
    end
  end

  // per-slot credits, loads and outstanding tiles
  assign limit = (slot_credits == 3'd0) ? 3'd1 : (slot_credits > 3'd4) ? 3'd4 : slot_credits;
  assign tile_load = head_word[commit_long][42:28];

  for (genvar slot = 0; slot < Slots; slot++) begin : g_slot
    logic [2:0]  count;
    logic [2:0]  sent;
    logic [16:0] load;
    logic [16:0] load_kept;
    logic [16:0] load_pushed;
    logic [15:0] entry [Depth];
    logic        entry_clock;
    logic        pop;
    logic        push;
    logic        arrive;
    logic [2:0]  place;
    logic [Depth-1:0] held;

    assign pop = credit_register[slot] & (sent != 3'd0);
    assign push = win[slot];
    assign arrive = sent_valid & (sent_slot == slot[2:0]);
    assign place = count - {2'd0, pop};

    // A pulse in the cycle of a transfer to its own slot is no error, although it ends nothing, because sent
    // counts the tile only from the next edge.
    assign credit_stray[slot] = credit_register[slot] & (sent == 3'd0) & ~arrive;

    assign load_kept = load - (pop ? {2'd0, entry[0][14:0]} : 17'd0);
    assign load_pushed = load_kept + {2'd0, tile_load};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd0;
        sent <= 3'd0;
        load <= 17'd0;
      end else begin
        count <= place + {2'd0, push};
        sent <= sent + {2'd0, arrive} - {2'd0, pop};
        load <= push ? load_pushed : load_kept;
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(push | pop),
      .test_enable(test_enable),
      .rst_n(rst_n),
      .gclk(entry_clock)
    );

    // Entries shift toward the head when a credit ends the oldest tile.
    always_ff @(posedge entry_clock) begin
      for (int i = 0; i < Depth; i++) begin
        if (push & (place == 3'(i))) begin
          entry[i] <= {commit_long, tile_load};
        end else if (pop & (i < Depth - 1)) begin
          entry[i] <= entry[(i + 1) % Depth];
        end
      end
    end

    for (genvar i = 0; i < Depth; i++) begin : g_held
      assign held[i] = entry[i][15] & (count > 3'(i));
    end

    assign slot_free[slot] = count < limit;
    assign slot_long_held[slot] = |held;
    assign slot_load[slot] = load[15:0];
  end

  // sticky credit error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error <= 1'b0;
    end else if (|credit_stray) begin
      credit_error <= 1'b1;
    end
  end

  // first cycle of the choice
  assign share = (long_share == 4'd0) ? 4'd1 : long_share;
  assign open_short = slot_free & ~slot_long_held;

  for (genvar slot = 0; slot < Slots; slot++) begin : g_open
    assign open_long[slot] = slot_free[slot] & (4'(slot) >= {1'b0, reserved_slots});
  end

  assign head_available = head_valid | head_pending;
  assign short_ready = head_available[0] & (|open_short);
  assign long_ready = head_available[1] & (|open_long);
  assign choose_long = long_ready & (~short_ready | (passed >= share));
  assign in_flight = {2'd0, dispatch_read | tile_capture} + {1'b0, output_queued};
  assign choose = ~commit & (in_flight <= 3'd2) & (short_ready | long_ready);

  // Only the upper triangle is compared, so a tie goes to the lower index.
  for (genvar first = 0; first < Slots; first++) begin : g_order_row
    for (genvar second = first + 1; second < Slots; second++) begin : g_order
      localparam int Pair = first * (2 * Slots - first - 1) / 2 + (second - first - 1);
      assign load_order[Pair] = slot_load[first] <= slot_load[second];
    end
  end

  // slot select
  assign choose_mask = choose_long ? open_long : open_short;

  for (genvar slot = 0; slot < Slots; slot++) begin : g_win
    logic [Slots-1:0] beaten;

    for (genvar other = 0; other < Slots; other++) begin : g_beat
      if (other == slot) begin : g_self
        assign beaten[other] = 1'b0;
      end else if (slot < other) begin : g_above
        localparam int Pair = slot * (2 * Slots - slot - 1) / 2 + (other - slot - 1);
        assign beaten[other] = choose_mask[other] & ~load_order[Pair];
      end else begin : g_below
        localparam int Pair = other * (2 * Slots - other - 1) / 2 + (slot - other - 1);
        assign beaten[other] = choose_mask[other] & load_order[Pair];
      end
    end

    assign choose_win[slot] = choose & choose_mask[slot] & ~(|beaten);
  end

  // second cycle of the choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      win <= '0;
    end else begin
      commit <= choose;
      win <= choose_win;
    end
  end

  always_ff @(posedge clk) begin
    commit_long <= choose_long;
    commit_waited <= long_ready;
  end

  assign win_index[0] = win[1] | win[3] | win[5] | win[7];
  assign win_index[1] = win[2] | win[3] | win[6] | win[7];
  assign win_index[2] = win[4] | win[5] | win[6] | win[7];

  // long share count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= 4'd0;
    end else if (commit) begin
      if (commit_long) begin
        passed <= 4'd0;
      end else if (commit_waited & (passed != 4'd15)) begin
        passed <= passed + 4'd1;
      end
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_read <= 1'b0;
      tile_capture <= 1'b0;
    end else begin
      dispatch_read <= commit;
      tile_capture <= dispatch_read;
    end
  end

  clock_gate u_dispatch_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    tile_long <= commit_long;
    tile_slot <= win_index;
    dispatch_record <= head_record[commit_long];
    tile_control <= head_word[commit_long][ControlBits-1:0];
  end

endmodule
