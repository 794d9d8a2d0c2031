// Canopus-ATS top-level testbench
`timescale 1ns/1ps

module canopus_ats_tb;
  import canopus_fp_pkg::*;
  import canopus_tb_pkg::*;

  localparam int LANES = canopus_pkg::LANES;
  localparam int ROW_CYCLES = 128 / LANES;
  localparam int EXPECT_DEPTH = 1024;
  localparam int CASE_WORDS = 649;
  localparam int CASE_LIMIT = 512;

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;
  string sram_fault = "";
  string sram_fault_half = "";
  bit trace = 1'b0;
  bit options_ready = 1'b0;

  // pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic wi_valid = 1'b0;
  logic [127:0] wi_data = '0;
  logic wi_ready;
  logic wi_long_ready;
  logic td_valid;
  logic [191:0] td_data;
  logic td_ready = 1'b0;
  logic [7:0] td_credit = '0;
  logic pr_valid = 1'b0;
  logic [255:0] pr_data = '0;
  logic pr_ready;
  logic mo_valid;
  logic [159:0] mo_data;
  logic mo_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  canopus_ats dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .wi_valid(wi_valid),
    .wi_data(wi_data),
    .wi_ready(wi_ready),
    .wi_long_ready(wi_long_ready),
    .td_valid(td_valid),
    .td_data(td_data),
    .td_ready(td_ready),
    .td_credit(td_credit),
    .pr_valid(pr_valid),
    .pr_data(pr_data),
    .pr_ready(pr_ready),
    .mo_valid(mo_valid),
    .mo_data(mo_data),
    .mo_ready(mo_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and counters

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sram_fault=%s", sram_fault));
    void'($value$plusargs("sram_fault_half=%s", sram_fault_half));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    options_ready = 1'b1;

    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // Start the ring clock off the core grid so that the two stay asynchronous.
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ---------------------------------------------------------------------------
  // Error reporting

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %t)", text, cycle, $realtime);
    if (errors >= 20)
      $fatal(1, "BENCH FAIL: stopped after %0d errors", errors);
  endfunction

  function automatic void note(input string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration as the core applies it

  config_t staged = CONFIG_RESET;
  config_t applied = CONFIG_RESET;
  config_t applied_before = CONFIG_RESET;
  int unsigned config_change_cycle = 0;
  int unsigned config_settle_cycle = 0;

  // 0: previous values, 1: applied values, 2: either
  function automatic int config_for_choice(input int unsigned window_start, input int unsigned presented);
    if (presented <= config_change_cycle)
      return 0;
    if (window_start >= config_settle_cycle)
      return 1;
    return 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Batch manager

  item_t short_queue[$];
  item_t long_queue[$];
  item_t presented_item;
  bit presenting = 1'b0;
  int wi_gap_percent = 0;
  int prefer_long_percent = 50;

  bit item_error_expected = 1'b0;
  bit row_error_expected = 1'b0;
  bit credit_error_expected = 1'b0;
  int unsigned items_accepted = 0;
  bit count_blocked_short = 1'b0;
  int unsigned short_while_blocked = 0;
  int unsigned ready_low_cycles = 0;
  int unsigned accept_low_cycles = 0;
  int unsigned accept_cycle = 0;
  realtime ready_rise_time = 0.0;

  tile_t short_tiles[$];
  tile_t long_tiles[$];

  function automatic item_t make_item(input item_fields_t fields, input bit rowless);
    item_t item;
    item.data = pack_item(fields, {$urandom, 6'($urandom)});
    item.is_long = fields.chunk_length > 16'd16;
    item.bad = item_is_bad(fields);
    item.rowless = rowless;
    return item;
  endfunction

  function automatic void send_item(input item_t item);
    if (item.is_long)
      long_queue.push_back(item);
    else
      short_queue.push_back(item);
  endfunction

  function automatic void accept_item(input item_t item);
    item_fields_t fields;
    tile_t tile;

    items_accepted++;
    accept_cycle = cycle;
    accept_low_cycles = ready_low_cycles;
    if (count_blocked_short && !item.is_long && !wi_long_ready && long_queue.size() > 0)
      short_while_blocked++;
    fields = unpack_item(item.data);
    if (item.bad) begin
      if (!item_error_expected)
        status_event($realtime, STATUS_CHANGE_CYCLES);
      item_error_expected = 1'b1;
      return;
    end
    for (int t = 0; t < tile_count(fields); t++) begin
      tile.descriptor = expected_descriptor(fields, t);
      tile.rowless = item.rowless;
      tile.decode = fields.chunk_length == 16'd1;
      tile.accept_cycle = cycle;
      if (item.is_long)
        long_tiles.push_back(tile);
      else
        short_tiles.push_back(tile);
    end
  endfunction

  always @(posedge wi_ready)
    ready_rise_time = $realtime;

  always @(posedge core_clk) begin : batch_manager
    bit take_long;
    bit long_allowed;

    if (!wi_ready)
      ready_low_cycles++;
    if (wi_valid && wi_ready) begin
      if (trace)
        note($sformatf("wi_ sequence %0d rows %0d", presented_item.data[15:0], presented_item.data[47:32]));
      accept_item(presented_item);
      if (presented_item.is_long)
        void'(long_queue.pop_front());
      else
        void'(short_queue.pop_front());
      presenting = 1'b0;
    end

    // A long item may be presented only after a cycle with wi_long_ready high.
    long_allowed = wi_long_ready && long_queue.size() > 0;
    presenting = 1'b0;
    if ($urandom_range(99) >= wi_gap_percent) begin
      take_long = long_allowed && (short_queue.size() == 0 || $urandom_range(99) < prefer_long_percent);
      if (take_long) begin
        presented_item = long_queue[0];
        presenting = 1'b1;
      end else if (short_queue.size() > 0) begin
        presented_item = short_queue[0];
        presenting = 1'b1;
      end
    end
    wi_valid <= presenting;
    wi_data <= presenting ? presented_item.data : 128'($urandom);
  end

  // ---------------------------------------------------------------------------
  // Dispatch scoreboard

  int slot_loads[SLOTS][$];
  bit slot_longs[SLOTS][$];
  int unsigned slot_pulses[SLOTS][$];
  int unsigned transfer_history[$];
  int unsigned last_transfer_cycle = 0;
  int unsigned last_pulse_cycle = 0;
  int unsigned stray_pulse_cycle = 0;
  int unsigned transfer_pulse_cycle = 0;
  int unsigned reset_release_cycle = 0;
  bit descriptor_waiting = 1'b0;
  logic [191:0] waiting_descriptor;
  int unsigned waiting_since = 0;
  int td_ready_percent = 100;
  int td_ready_run = 0;

  int unsigned tiles_dispatched = 0;
  int unsigned tiles_dispatched_long = 0;
  int unsigned tiles_dispatched_short = 0;
  int unsigned choices_checked = 0;
  int unsigned share_checks = 0;
  int share_run = 0;
  int share_run_max = 0;
  int unsigned decode_wait_max = 0;
  int unsigned issue_spacing_min = 32'hFFFFFFFF;
  int unsigned issue_spacing_count = 0;
  int unsigned issue_spacing_sum = 0;
  bit issue_measure = 1'b0;

  function automatic bit slot_has_long(input int slot);
    foreach (slot_longs[slot][i])
      if (slot_longs[slot][i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int slot_load(input int slot);
    int total;
    total = 0;
    foreach (slot_loads[slot][i])
      total += slot_loads[slot][i];
    return total;
  endfunction

  function automatic int pulses_since(input int slot, input int unsigned start);
    int count;
    count = 0;
    foreach (slot_pulses[slot][i])
      if (slot_pulses[slot][i] >= start)
        count++;
    return count;
  endfunction

  function automatic void check_dispatch(input logic [191:0] seen);
    tile_t expected;
    logic [191:0] masked;
    string difference;
    int slot;
    bit is_long;
    int credits;
    int reserved;
    int share;
    int which;
    int unsigned window_start;
    config_t chosen;
    int best;
    int best_load;
    int load;
    bit open_slot;
    bit long_waits;

    slot = descriptor_slot(seen);
    is_long = seen[95];
    masked = seen;
    masked[ARRAY_SLOT_LSB +: ARRAY_SLOT_BITS] = '0;

    // field check against the oldest tile of the class
    if (is_long ? long_tiles.size() == 0 : short_tiles.size() == 0) begin
      fail($sformatf("td_: unexpected %s tile %048x", is_long ? "long" : "one-tile", seen));
      return;
    end
    // Read the head and delete it apart: Verilator 5.046 merges an if/else of two assigning pops of
    // wide structs into one statement that pops both queues.
    if (is_long) begin
      expected = long_tiles[0];
      long_tiles.delete(0);
    end else begin
      expected = short_tiles[0];
      short_tiles.delete(0);
    end
    difference = descriptor_difference(masked, expected.descriptor);
    if (difference != "")
      fail($sformatf("td_: %s tile of sequence %0d differs (seen/expected):%s", is_long ? "long" : "one-tile",
                     expected.descriptor[15:0], difference));

    // Two-cycle loop: the output buffer may empty back to back after td_ready was low, so check the spacing
    // once td_ready has stayed high for longer than the buffer takes to drain.
    if (tiles_dispatched > 0 && cycle - last_transfer_cycle < 2 && td_ready_run >= 8)
      fail($sformatf("td_: transfers %0d cycles apart with td_ready high for %0d cycles", cycle - last_transfer_cycle,
                     td_ready_run));
    if (issue_measure && tiles_dispatched > 0) begin
      if (cycle - last_transfer_cycle < issue_spacing_min)
        issue_spacing_min = cycle - last_transfer_cycle;
      issue_spacing_sum += cycle - last_transfer_cycle;
      issue_spacing_count++;
    end

    // The choice was made after an unknown pipeline delay: assume it came at most six transfers or 24 cycles
    // ahead, and credit pulses up to 3 cycles before that may or may not have been seen.
    window_start = (transfer_history.size() >= 6) ? transfer_history[transfer_history.size() - 6] : reset_release_cycle;
    if (cycle > 24 && cycle - 24 < window_start)
      window_start = cycle - 24;
    window_start = (window_start > reset_release_cycle + 3) ? window_start - 3 : reset_release_cycle;
    which = config_for_choice(window_start, waiting_since);
    chosen = (which == 0) ? applied_before : applied;
    credits = credits_of(chosen);
    reserved = reserved_of(chosen);
    share = share_of(chosen);
    if (which == 2) begin
      credits = (credits_of(applied_before) > credits_of(applied)) ? credits_of(applied_before) : credits_of(applied);
      reserved = (reserved_of(applied_before) < reserved_of(applied)) ? reserved_of(applied_before) : reserved_of(applied);
    end

    // dispatch rules
    if (slot_loads[slot].size() >= credits)
      fail($sformatf("td_: slot %0d given a tile with %0d outstanding and %0d credits", slot,
                     slot_loads[slot].size(), credits));
    if (is_long && slot < reserved)
      fail($sformatf("td_: long tile on reserved slot %0d (%0d reserved)", slot, reserved));
    if (!is_long && slot_has_long(slot))
      fail($sformatf("td_: one-tile tile of sequence %0d on slot %0d behind a long tile", seen[15:0], slot));

    // least-loaded open slot, when no credit pulse can have been missed
    if (which != 2 && last_pulse_cycle < window_start && tiles_dispatched > 0) begin
      best = -1;
      best_load = 0;
      for (int k = 0; k < SLOTS; k++) begin
        open_slot = slot_loads[k].size() < credits && (is_long ? k >= reserved : !slot_has_long(k));
        load = slot_load(k);
        if (open_slot && (best < 0 || load < best_load)) begin
          best = k;
          best_load = load;
        end
      end
      choices_checked++;
      if (best >= 0 && best != slot)
        fail($sformatf("td_: tile to slot %0d (load %0d), least-loaded open slot is %0d (load %0d)", slot,
                       slot_load(slot), best, best_load));
    end

    // long share
    if (is_long) begin
      share_run = 0;
    end else if (which != 2) begin
      long_waits = 1'b0;
      if (long_tiles.size() > 0 && long_tiles[0].accept_cycle + 64 <= window_start)
        for (int k = reserved; k < SLOTS; k++)
          if (slot_loads[k].size() + pulses_since(k, window_start) < credits)
            long_waits = 1'b1;
      if (long_waits) begin
        share_run++;
        share_checks++;
        if (share_run > share_run_max)
          share_run_max = share_run;
        if (share_run > share)
          fail($sformatf("td_: one-tile tile %0d in a row while a long tile waited with an open slot (share %0d)",
                         share_run, share));
      end
    end

    if (expected.decode && cycle - expected.accept_cycle > decode_wait_max)
      decode_wait_max = cycle - expected.accept_cycle;

    // account the tile
    slot_loads[slot].push_back(tile_load(seen));
    slot_longs[slot].push_back(is_long);
    tiles_dispatched++;
    if (is_long)
      tiles_dispatched_long++;
    else
      tiles_dispatched_short++;
    last_transfer_cycle = cycle;
    transfer_history.push_back(cycle);
    if (transfer_history.size() > 8)
      void'(transfer_history.pop_front());
    array_take_tile(seen, expected.rowless);
  endfunction

  // Scan shift in test mode scrambles every register, so the port checks rest until both resets.
  bit scan_scramble = 1'b0;

  always @(posedge core_clk) begin : dispatch_monitor
    bit slot_idle[SLOTS];
    int transfer_slot;

    if (core_rst_n && !scan_scramble) begin
      // held descriptor
      if (td_valid) begin
        if (!descriptor_waiting) begin
          descriptor_waiting = 1'b1;
          waiting_descriptor = td_data;
          waiting_since = cycle;
        end else if (td_data != waiting_descriptor) begin
          fail("td_: data changed while td_valid waited for td_ready");
          waiting_descriptor = td_data;
        end
      end else if (descriptor_waiting) begin
        fail("td_: td_valid fell before the transfer");
        descriptor_waiting = 1'b0;
      end

      // A pulse sees only the tiles transferred before its own cycle.
      for (int k = 0; k < SLOTS; k++)
        slot_idle[k] = slot_loads[k].size() == 0;
      transfer_slot = -1;

      if (td_valid && td_ready) begin
        transfer_slot = descriptor_slot(td_data);
        if (trace)
          note($sformatf("td_ slot %0d %s sequence %0d row %0d rows %0d tile %0d", descriptor_slot(td_data),
                         td_data[95] ? "long" : "one-tile", td_data[15:0], td_data[31:16], td_data[84:80],
                         td_data[175:160]));
        check_dispatch(td_data);
        descriptor_waiting = 1'b0;
      end

      // credit pulses end the oldest tile of a slot
      for (int k = 0; k < SLOTS; k++)
        if (td_credit[k]) begin
          last_pulse_cycle = cycle;
          slot_pulses[k].push_back(cycle);
          if (!slot_idle[k]) begin
            void'(slot_loads[k].pop_front());
            void'(slot_longs[k].pop_front());
          end else if (k == transfer_slot) begin
            transfer_pulse_cycle = cycle;
            note($sformatf("credit pulse on slot %0d in the cycle of its only tile's transfer, ignored", k));
          end else begin
            if (!credit_error_expected)
              status_event($realtime, STATUS_CHANGE_CYCLES);
            credit_error_expected = 1'b1;
            stray_pulse_cycle = cycle;
            note($sformatf("credit pulse on slot %0d with no tile outstanding", k));
          end
        end
      for (int k = 0; k < SLOTS; k++)
        while (slot_pulses[k].size() > 0 && slot_pulses[k][0] + 200 < cycle)
          void'(slot_pulses[k].pop_front());
    end
    td_ready_run = td_ready ? td_ready_run + 1 : 0;
    td_ready <= $urandom_range(99) < td_ready_percent;
  end

  // ---------------------------------------------------------------------------
  // Attention array model

  // tiles held by each slot; only the oldest one is worked on
  logic [191:0] array_tiles[SLOTS][$];
  bit array_rowless[SLOTS][$];
  int unsigned array_ready[SLOTS][$];
  bit head_started[SLOTS];
  int unsigned head_ready[SLOTS];
  int head_row[SLOTS];
  int unsigned credit_due[SLOTS][$];
  bit spurious_credit[SLOTS];

  bit array_hold = 1'b0;
  bit array_hold_long = 1'b0;
  int tile_delay_min = 2;
  int tile_delay_max = 6;
  int rowless_cycles = 4;
  int credit_delay_min = 1;
  int credit_delay_max = 3;
  int beat_gap_percent = 0;
  int row_gap_min = 1;
  int row_gap_cycles = 0;
  int row_gap_percent = 0;
  int empty_percent = 0;
  int zero_sum_percent = 0;
  bit rows_in_slot_order = 1'b0;

  int row_slot = -1;
  bit window_watch = 1'b0;
  int unsigned array_idle_cycles = 0;
  int row_beat = 0;
  logic [255:0] row_beats[17];
  int unsigned row_gap_until = 0;
  int unsigned rows_sent = 0;

  // vector rows, found by sequence and row position
  logic [31:0] case_words[CASE_LIMIT * CASE_WORDS];
  int vector_rows[int unsigned][$];
  int vector_case[int unsigned];
  bit use_vectors = 1'b0;

  // split rows of one sequence share a base maximum
  logic [31:0] base_max[int unsigned];

  function automatic void array_take_tile(input logic [191:0] descriptor, input bit rowless);
    array_tiles[descriptor_slot(descriptor)].push_back(descriptor);
    array_rowless[descriptor_slot(descriptor)].push_back(rowless);
    array_ready[descriptor_slot(descriptor)].push_back(cycle + $urandom_range(tile_delay_max, tile_delay_min));
  endfunction

  function automatic void array_finish_tile(input int slot);
    credit_due[slot].push_back(cycle + $urandom_range(credit_delay_max, credit_delay_min));
    void'(array_tiles[slot].pop_front());
    void'(array_rowless[slot].pop_front());
    void'(array_ready[slot].pop_front());
    head_started[slot] = 1'b0;
    head_row[slot] = 0;
  endfunction

  function automatic logic [31:0] random_float(input int exponent_low, input int exponent_high, input bit positive);
    logic [31:0] value;
    value = $urandom;
    value[30:23] = 8'($urandom_range(exponent_high, exponent_low));
    if (positive)
      value[31] = 1'b0;
    return value;
  endfunction

  function automatic logic [31:0] random_sign();
    return {1'($urandom_range(1)), 31'd0};
  endfunction

  function automatic bit array_idle();
    if (row_slot >= 0)
      return 1'b0;
    for (int k = 0; k < SLOTS; k++)
      if (array_tiles[k].size() > 0 || credit_due[k].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void build_row(input int slot);
    logic [191:0] d;
    logic [255:0] header;
    logic [31:0] max;
    logic [31:0] sum;
    logic [31:0] element;
    int r;
    int limit;
    int unsigned key;
    int index;
    bit empty;

    d = array_tiles[slot][0];
    r = head_row[slot];
    limit = int'(d[79:64]) + int'(d[96 + 4 * r +: 4]);
    key = {d[15:0], 16'(int'(d[31:16]) + r)};

    header = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    header[79:64] = d[15:0];
    header[95:80] = 16'(int'(d[31:16]) + r);
    header[101:96] = d[90:85];
    header[102] = d[91];
    header[105:103] = d[94:92];

    if (use_vectors && vector_rows.exists(key) && vector_rows[key].size() > 0) begin
      index = vector_rows[key][0];
      vector_rows[key].delete(0);
      header[31:0] = case_words[index];
      header[63:32] = case_words[index + 1];
      for (int b = 0; b < DATA_BEATS; b++)
        for (int k = 0; k < 8; k++)
          row_beats[b + 1][32 * k +: 32] = case_words[index + 2 + 8 * b + k];
    end else begin
      // A row whose limit lies below the first key is empty.
      empty = limit < int'(d[47:32]) || $urandom_range(99) < empty_percent;
      if (d[91]) begin
        if (!base_max.exists(key))
          base_max[key] = random_float(124, 131, 1'b0) ^ random_sign();
        max = fp_add(base_max[key], random_float(120, 130, 1'b0) ^ random_sign());
      end else begin
        max = random_float(118, 133, 1'b0) ^ random_sign();
      end
      sum = random_float(127, 138, 1'b1);
      if ($urandom_range(99) < zero_sum_percent)
        sum = {$urandom_range(1) == 1, 31'd0};
      if (empty)
        max = MINUS_INFINITY;
      header[31:0] = max;
      header[63:32] = sum;
      for (int b = 0; b < DATA_BEATS; b++)
        for (int k = 0; k < 8; k++) begin
          element = random_float(110, 140, 1'b0) ^ random_sign();
          row_beats[b + 1][32 * k +: 32] = element;
        end
    end
    row_beats[0] = header;
  endfunction

  function automatic void array_reset();
    for (int k = 0; k < SLOTS; k++) begin
      array_tiles[k].delete();
      array_rowless[k].delete();
      array_ready[k].delete();
      head_started[k] = 1'b0;
      head_row[k] = 0;
      credit_due[k].delete();
      spurious_credit[k] = 1'b0;
    end
    row_slot = -1;
    row_beat = 0;
  endfunction

  always @(posedge core_clk) begin : array_model
    int candidates[$];
    int pick;
    logic [7:0] pulses;

    if (!core_rst_n || scan_scramble) begin
      array_reset();
      pr_valid <= 1'b0;
      td_credit <= '0;
    end else begin
      // accepted beat
      if (pr_valid && pr_ready && row_slot >= 0) begin
        return_beat(row_beat, pr_data);
        row_beat++;
        if (row_beat == 17) begin
          rows_sent++;
          head_row[row_slot]++;
          if (head_row[row_slot] == int'(array_tiles[row_slot][0][84:80]))
            array_finish_tile(row_slot);
          row_slot = -1;
          row_beat = 0;
          row_gap_until = cycle;
          if ($urandom_range(99) < row_gap_percent)
            row_gap_until = cycle + $urandom_range(row_gap_cycles, row_gap_min);
        end
      end

      // Start and finish tiles in order. A tile gets ready after its own delay from arrival, so the next
      // tile of a slot can follow the previous one at once.
      for (int k = 0; k < SLOTS; k++)
        if (array_tiles[k].size() > 0 && row_slot != k) begin
          if (!head_started[k] && !array_hold && !(array_hold_long && array_tiles[k][0][95]) &&
              cycle >= array_ready[k][0]) begin
            head_started[k] = 1'b1;
            head_ready[k] = cycle + (array_rowless[k][0] ? rowless_cycles : 0);
          end
          if (head_started[k] && array_rowless[k][0] && cycle >= head_ready[k])
            array_finish_tile(k);
        end

      // next row
      candidates.delete();
      if (row_slot < 0 && cycle >= row_gap_until) begin
        for (int k = 0; k < SLOTS; k++)
          if (array_tiles[k].size() > 0 && head_started[k] && !array_rowless[k][0] && cycle >= head_ready[k])
            candidates.push_back(k);
        if (candidates.size() > 0) begin
          pick = rows_in_slot_order ? candidates[0] : candidates[$urandom_range(candidates.size() - 1)];
          build_row(pick);
          row_slot = pick;
          row_beat = 0;
        end
      end

      if (window_watch && !(pr_valid && row_slot >= 0))
        array_idle_cycles++;

      // present the beat, with gaps where the run asks
      if (row_slot >= 0 && $urandom_range(99) >= beat_gap_percent) begin
        pr_valid <= 1'b1;
        pr_data <= row_beats[row_beat];
      end else begin
        pr_valid <= 1'b0;
        pr_data <= {8{$urandom}};
      end

      // credit pulses
      pulses = '0;
      for (int k = 0; k < SLOTS; k++)
        if (credit_due[k].size() > 0 && credit_due[k][0] <= cycle) begin
          pulses[k] = 1'b1;
          void'(credit_due[k].pop_front());
        end else if (spurious_credit[k]) begin
          pulses[k] = 1'b1;
          spurious_credit[k] = 1'b0;
        end
      td_credit <= pulses;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial-state reference and merged-row expectations

  bit store_busy[PARTIAL_SLOTS];
  logic [15:0] store_sequence[PARTIAL_SLOTS];
  logic [15:0] store_position[PARTIAL_SLOTS];
  int store_parts[PARTIAL_SLOTS];
  int store_arrivals[PARTIAL_SLOTS];
  logic [31:0] store_max[PARTIAL_SLOTS];
  logic [31:0] store_sum[PARTIAL_SLOTS];
  logic [31:0] store_elements[PARTIAL_SLOTS][ROW_ELEMENTS];

  typedef enum int {ROW_UNSPLIT, ROW_STORE, ROW_MERGE, ROW_FINAL, ROW_DROP} row_kind_t;

  row_kind_t row_kind;
  int row_partial_slot;
  bit row_high_is_new;
  bit row_new_empty;
  bit row_stored_empty;
  bit row_zero;
  logic [31:0] row_gain;
  logic [31:0] row_reciprocal;
  int row_expect;
  int unsigned rows_dropped = 0;
  int unsigned rows_stored = 0;

  logic [31:0] expect_elements[EXPECT_DEPTH][ROW_ELEMENTS];
  logic [15:0] expect_sequence[EXPECT_DEPTH];
  logic [15:0] expect_position[EXPECT_DEPTH];
  int expect_slot[EXPECT_DEPTH];
  bit expect_split[EXPECT_DEPTH];
  bit expect_beat_ready[EXPECT_DEPTH][DATA_BEATS];
  int unsigned expect_beat_cycle[EXPECT_DEPTH][DATA_BEATS];
  int unsigned expect_head = 0;
  int unsigned expect_tail = 0;

  function automatic int open_expectation(input logic [15:0] sequence_number, input logic [15:0] position,
                                          input int slot, input bit split);
    int id;
    id = expect_tail % EXPECT_DEPTH;
    if (expect_tail - expect_head >= EXPECT_DEPTH)
      fail("bench: merged-row expectation buffer full");
    expect_sequence[id] = sequence_number;
    expect_position[id] = position;
    expect_slot[id] = slot;
    expect_split[id] = split;
    for (int b = 0; b < DATA_BEATS; b++)
      expect_beat_ready[id][b] = 1'b0;
    expect_tail++;
    return id;
  endfunction

  function automatic void return_header(input logic [255:0] header);
    logic [31:0] max;
    logic [31:0] sum;
    logic [15:0] sequence_number;
    logic [15:0] position;
    int slot;
    bit split;
    int parts;
    logic [31:0] merged_max;
    logic [31:0] merged_sum;

    max = header[31:0];
    sum = header[63:32];
    sequence_number = header[79:64];
    position = header[95:80];
    slot = int'(header[101:96]);
    split = header[102];
    parts = int'(header[105:103]);
    row_partial_slot = slot;
    row_new_empty = max == MINUS_INFINITY;

    if (trace)
      note($sformatf("pr_ header sequence %0d position %0d slot %0d split %0d parts %0d max %08x sum %08x",
                     sequence_number, position, slot, split, parts, max, sum));

    if (!split) begin
      row_kind = ROW_UNSPLIT;
      row_zero = row_is_zero(max, sum);
      row_reciprocal = fp_recip(sum);
      row_expect = open_expectation(sequence_number, position, slot, 1'b0);
      return;
    end

    if (!store_busy[slot]) begin
      row_kind = ROW_STORE;
      store_busy[slot] = 1'b1;
      store_sequence[slot] = sequence_number;
      store_position[slot] = position;
      store_parts[slot] = parts;
      store_arrivals[slot] = 1;
      store_max[slot] = max;
      store_sum[slot] = sum;
      rows_stored++;
      return;
    end

    if (store_sequence[slot] != sequence_number || store_position[slot] != position) begin
      row_kind = ROW_DROP;
      rows_dropped++;
      if (!row_error_expected)
        status_event($realtime, STATUS_CHANGE_CYCLES);
      row_error_expected = 1'b1;
      return;
    end

    // merge of the stored partial a and the arriving partial b
    row_stored_empty = store_max[slot] == MINUS_INFINITY;
    if (row_new_empty) begin
      merged_max = store_max[slot];
      merged_sum = store_sum[slot];
    end else if (row_stored_empty) begin
      merged_max = max;
      merged_sum = sum;
    end else begin
      row_high_is_new = fp_greater(max, store_max[slot]);
      if (row_high_is_new) begin
        row_gain = merge_gain(store_max[slot], max);
        merged_max = max;
        merged_sum = merge_term(sum, row_gain, store_sum[slot]);
      end else begin
        row_gain = merge_gain(max, store_max[slot]);
        merged_max = store_max[slot];
        merged_sum = merge_term(store_sum[slot], row_gain, sum);
      end
    end
    store_max[slot] = merged_max;
    store_sum[slot] = merged_sum;
    store_arrivals[slot]++;
    if (store_arrivals[slot] >= store_parts[slot]) begin
      row_kind = ROW_FINAL;
      row_zero = row_is_zero(merged_max, merged_sum);
      row_reciprocal = fp_recip(merged_sum);
      row_expect = open_expectation(sequence_number, position, slot, 1'b1);
      store_busy[slot] = 1'b0;
    end else begin
      row_kind = ROW_MERGE;
    end
  endfunction

  function automatic void return_beat(input int beat, input logic [255:0] data);
    int b;
    int slot;
    int i;
    logic [31:0] element;
    logic [31:0] merged;

    if (beat == 0) begin
      return_header(data);
      return;
    end
    b = beat - 1;
    slot = row_partial_slot;
    for (int k = 0; k < 8; k++) begin
      i = 8 * b + k;
      element = data[32 * k +: 32];
      case (row_kind)
        ROW_UNSPLIT:
          expect_elements[row_expect][i] = normalize(element, row_reciprocal, row_zero);
        ROW_STORE:
          store_elements[slot][i] = element;
        ROW_MERGE, ROW_FINAL: begin
          if (row_new_empty)
            merged = store_elements[slot][i];
          else if (row_stored_empty)
            merged = element;
          else if (row_high_is_new)
            merged = merge_term(element, row_gain, store_elements[slot][i]);
          else
            merged = merge_term(store_elements[slot][i], row_gain, element);
          store_elements[slot][i] = merged;
          if (row_kind == ROW_FINAL)
            expect_elements[row_expect][i] = normalize(merged, row_reciprocal, row_zero);
        end
        default: ;
      endcase
    end
    if (row_kind == ROW_UNSPLIT || row_kind == ROW_FINAL) begin
      expect_beat_ready[row_expect][b] = 1'b1;
      expect_beat_cycle[row_expect][b] = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Merged-row receiver

  int mo_ready_percent = 100;
  int merged_beat = 0;
  int unsigned rows_out = 0;
  bit latency_measure = 1'b0;
  int unsigned beat_latency_max = 0;
  int unsigned row_first_cycle[$];
  realtime row_first_time[$];
  realtime row_last_time[$];
  bit slot_released[PARTIAL_SLOTS];
  bit vector_compare = 1'b0;
  int unsigned vector_rows_checked = 0;

  function automatic void check_merged_beat(input logic [159:0] data);
    int id;
    int b;
    int index;
    int unsigned key;
    logic [31:0] seen;
    logic [31:0] expected;

    if (expect_head == expect_tail) begin
      fail($sformatf("mo_: beat %08x with no merged row expected (sequence %0d, position %0d)", data[31:0],
                     data[159:144], data[143:128]));
      return;
    end
    id = expect_head % EXPECT_DEPTH;
    b = merged_beat / 2;
    if (data[159:144] != expect_sequence[id] || data[143:128] != expect_position[id])
      fail($sformatf("mo_: beat %0d tagged sequence %0d position %0d, expected %0d %0d", merged_beat,
                     data[159:144], data[143:128], expect_sequence[id], expect_position[id]));
    if (!expect_beat_ready[id][b]) begin
      fail($sformatf("mo_: beat %0d of sequence %0d left before its data beat was accepted", merged_beat,
                     expect_sequence[id]));
    end else begin
      for (int k = 0; k < 4; k++) begin
        index = 4 * merged_beat + k;
        seen = data[32 * k +: 32];
        expected = expect_elements[id][index];
        if (seen !== expected)
          fail($sformatf("mo_: sequence %0d position %0d element %0d is %08x, expected %08x", expect_sequence[id],
                         expect_position[id], index, seen, expected));
      end
      if (merged_beat % 2 == 1 && latency_measure && cycle - expect_beat_cycle[id][b] > beat_latency_max)
        beat_latency_max = cycle - expect_beat_cycle[id][b];
    end

    // reference vectors, where the run plays them
    key = {expect_sequence[id], expect_position[id]};
    if (vector_compare && vector_case.exists(key)) begin
      for (int k = 0; k < 4; k++) begin
        index = 4 * merged_beat + k;
        expected = case_words[vector_case[key] * CASE_WORDS + 521 + index];
        if (data[32 * k +: 32] !== expected)
          fail($sformatf("mo_: case %0d element %0d is %08x, the case file gives %08x", vector_case[key], index,
                         data[32 * k +: 32], expected));
      end
      if (merged_beat == MERGED_BEATS - 1)
        vector_rows_checked++;
    end

    if (merged_beat == 0) begin
      row_first_cycle.push_back(cycle);
      row_first_time.push_back($realtime);
      if (expect_split[id])
        slot_released[expect_slot[id]] = 1'b1;
    end
    merged_beat++;
    if (merged_beat == MERGED_BEATS) begin
      row_last_time.push_back($realtime);
      merged_beat = 0;
      expect_head++;
      rows_out++;
    end
  endfunction

  always @(posedge core_clk) begin : merged_receiver
    if (core_rst_n && !scan_scramble && mo_valid && mo_ready)
      check_merged_beat(mo_data);
    mo_ready <= $urandom_range(99) < mo_ready_percent;
  end

  // ---------------------------------------------------------------------------
  // Reset behaviour of the ports

  function automatic string core_ports_high();
    string text;
    text = "";
    if (wi_ready !== 1'b0)
      text = {text, " wi_ready"};
    if (wi_long_ready !== 1'b0)
      text = {text, " wi_long_ready"};
    if (pr_ready !== 1'b0)
      text = {text, " pr_ready"};
    if (td_valid !== 1'b0)
      text = {text, " td_valid"};
    if (mo_valid !== 1'b0)
      text = {text, " mo_valid"};
    return text;
  endfunction

  always @(posedge core_clk)
    if (!core_rst_n && options_ready && core_ports_high() != "")
      fail({"ports high while core_rst_n is low:", core_ports_high()});

  // BIST window watch
  bit port_watch = 1'b0;
  realtime port_high_times[$];

  always @(posedge core_clk)
    if (port_watch && core_rst_n && core_ports_high() != "")
      port_high_times.push_back($realtime);

  // ---------------------------------------------------------------------------
  // Scan outputs

  // Look 100 ps after every change, so that the AND with test_mode in front of each port of a stitched netlist
  // has settled when test_mode falls.
  initial begin : scan_out_watch
    wait (options_ready);
    forever begin
      #0.1;
      if (test_mode !== 1'b1 && scan_out !== '0)
        fail($sformatf("scan_out: %05x while test_mode is %b (scan_en %b)", scan_out, test_mode, scan_en));
      @(scan_out or test_mode);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration ring

  typedef enum int {RING_EXACT, RING_CAPTURE, RING_IGNORE, RING_ABSENT} ring_check_t;

  typedef struct packed {
    logic [15:0] command;
    logic [15:0] data;
    logic [15:0] response_data;
    logic lone;
    logic back_to_back;
    logic dropped;
    int check;
    int unsigned id;
    int unsigned not_before;
  } frame_t;

  frame_t ring_queue[$];
  frame_t ring_current;
  bit ring_second_word = 1'b0;
  bit ring_drove_valid = 1'b0;
  int unsigned ring_id_next = 1;
  int ring_expect_kind[int unsigned];
  logic [15:0] ring_expect_word[int unsigned];
  int unsigned ring_expect_id[int unsigned];
  bit ring_expect_last[int unsigned];
  logic [15:0] ring_captured[int unsigned];
  bit ring_done[int unsigned];
  int unsigned ring_ignore_until = 0;
  int unsigned ring_command_cycle[int unsigned];
  realtime ring_command_sampled[int unsigned];
  realtime ring_last_sampled = 0.0;

  function automatic void ring_expect(input int unsigned at, input int kind, input logic [15:0] word,
                                      input int unsigned id, input bit last);
    ring_expect_kind[at] = kind;
    ring_expect_word[at] = word;
    ring_expect_id[at] = id;
    ring_expect_last[at] = last;
  endfunction

  // Expected output words of a frame, two ring cycles after it arrives
  function automatic void ring_plan(input frame_t frame, input int unsigned at);
    logic [3:0] hop;
    logic [3:0] operation;
    int kind;
    hop = frame.command[15:12];
    operation = frame.command[11:8];
    kind = frame.check;
    if (frame.dropped) begin
      ring_expect(at, RING_ABSENT, '0, frame.id, frame.lone);
      if (!frame.lone)
        ring_expect(at + 1, RING_ABSENT, '0, frame.id, 1'b1);
    end else if (frame.lone) begin
      // A lone command word leaves before the tile knows it is alone.
      if (hop != 4'd0 && operation != OP_RESPONSE && kind != RING_IGNORE)
        ring_expect(at, RING_EXACT, frame.command - 16'h1000, frame.id, 1'b1);
      else
        ring_expect(at, RING_IGNORE, '0, frame.id, 1'b1);
    end else if (operation == OP_RESPONSE || hop != 4'd0) begin
      ring_expect(at, (kind == RING_IGNORE) ? RING_IGNORE : RING_EXACT,
                  (operation == OP_RESPONSE) ? frame.command : frame.command - 16'h1000, frame.id, 1'b0);
      ring_expect(at + 1, (kind == RING_IGNORE) ? RING_IGNORE : RING_EXACT, frame.data, frame.id, 1'b1);
    end else begin
      ring_expect(at, (kind == RING_IGNORE) ? RING_IGNORE : RING_EXACT, {4'd0, OP_RESPONSE, frame.command[7:0]},
                  frame.id, 1'b0);
      ring_expect(at + 1, kind, frame.response_data, frame.id, 1'b1);
    end
  endfunction

  always @(posedge ring_clk) begin : ring_agent
    int kind;
    int unsigned id;

    // check the output word
    if (!ring_rst_n && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while ring_rst_n is low");
    if (ring_expect_kind.exists(ring_cycle)) begin
      kind = ring_expect_kind[ring_cycle];
      id = ring_expect_id[ring_cycle];
      if (kind == RING_EXACT && (ring_out_valid !== 1'b1 || ring_out_data !== ring_expect_word[ring_cycle]))
        fail($sformatf("ring_out: word %04x (valid %0d), expected %04x", ring_out_data, ring_out_valid,
                       ring_expect_word[ring_cycle]));
      if (kind == RING_CAPTURE) begin
        if (ring_out_valid !== 1'b1)
          fail("ring_out: response data word missing");
        ring_captured[id] = ring_out_data;
      end
      if (kind == RING_ABSENT && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out: word %04x where a frame dropped in the ring reset window would leave",
                       ring_out_data));
      if (ring_expect_last[ring_cycle])
        ring_done[id] = 1'b1;
      ring_expect_kind.delete(ring_cycle);
      ring_expect_word.delete(ring_cycle);
      ring_expect_id.delete(ring_cycle);
      ring_expect_last.delete(ring_cycle);
    end else if (ring_out_valid === 1'b1 && ring_cycle > ring_ignore_until && ring_rst_n) begin
      fail($sformatf("ring_out: word %04x with no frame", ring_out_data));
    end

    // drive the next word
    if (ring_second_word) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_current.data;
      ring_second_word = 1'b0;
      ring_drove_valid = 1'b1;
    end else if (ring_queue.size() > 0 && ring_queue[0].not_before <= ring_cycle &&
                 (!ring_drove_valid || ring_queue[0].back_to_back)) begin
      ring_current = ring_queue[0];
      ring_queue.delete(0);
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_current.command;
      ring_command_cycle[ring_current.id] = ring_cycle;
      ring_command_sampled[ring_current.id] = $realtime + RING_PERIOD_NS;
      ring_plan(ring_current, ring_cycle + 3);
      ring_second_word = !ring_current.lone;
      ring_drove_valid = 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'($urandom);
      ring_drove_valid = 1'b0;
    end
  end

  task automatic ring_send(input frame_t frame, output logic [15:0] captured);
    frame.id = ring_id_next;
    ring_id_next++;
    ring_queue.push_back(frame);
    while (!ring_done.exists(frame.id))
      @(posedge ring_clk);
    captured = ring_captured.exists(frame.id) ? ring_captured[frame.id] : 16'hxxxx;
    ring_frame_finish(frame.id);
  endtask

  // Take the sampling time of a finished frame's command word and forget the frame.
  function automatic void ring_frame_finish(input int unsigned id);
    ring_last_sampled = ring_command_sampled[id];
    ring_done.delete(id);
    ring_captured.delete(id);
    ring_command_cycle.delete(id);
    ring_command_sampled.delete(id);
  endfunction

  function automatic frame_t make_frame(input int hop, input logic [3:0] operation, input logic [7:0] address,
                                        input logic [15:0] data, input logic [15:0] response, input int check);
    frame_t frame;
    frame.command = ring_command(hop, operation, address);
    frame.data = data;
    frame.response_data = response;
    frame.lone = 1'b0;
    frame.back_to_back = 1'b0;
    frame.dropped = 1'b0;
    frame.check = check;
    frame.id = 0;
    frame.not_before = 0;
    return frame;
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_send(make_frame(0, OP_READ, address, 16'($urandom), '0, RING_CAPTURE), value);
  endtask

  task automatic ring_expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("ring: %s at 0x%02x reads %04x, expected %04x", what, address, value, expected));
  endtask

  function automatic logic [15:0] staged_value(input logic [7:0] address);
    case (address)
      REG_CONTROL: return staged.control;
      REG_RESERVED_SLOTS: return staged.reserved_slots;
      REG_LONG_SHARE: return staged.long_share;
      REG_SLOT_CREDITS: return staged.slot_credits;
      REG_VERSION: return VERSION_VALUE;
      default: return 16'd0;
    endcase
  endfunction

  // Write a register; the response carries its new value.
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    logic [15:0] result;
    result = value & register_mask(address);
    case (address)
      REG_CONTROL: staged.control = result;
      REG_RESERVED_SLOTS: staged.reserved_slots = result;
      REG_LONG_SHARE: staged.long_share = result;
      REG_SLOT_CREDITS: staged.slot_credits = result;
      default: result = staged_value(address);
    endcase
    ring_send(make_frame(0, OP_WRITE, address, value, result, RING_EXACT), unused);
  endtask

  task automatic ring_apply();
    logic [15:0] unused;
    applied_before = applied;
    applied = staged;
    config_change_cycle = cycle;
    config_settle_cycle = 32'hFFFFFFFF;
    ring_send(make_frame(0, OP_APPLY, 8'h00, 16'($urandom), 16'h0000, RING_EXACT), unused);
    config_settle_cycle = cycle + 10;
    repeat (12) @(posedge core_clk);
  endtask

  task automatic ring_configure(input int control, input int reserved, input int share, input int credits);
    ring_write(REG_CONTROL, 16'(control));
    ring_write(REG_RESERVED_SLOTS, 16'(reserved));
    ring_write(REG_LONG_SHARE, 16'(share));
    ring_write(REG_SLOT_CREDITS, 16'(credits));
    ring_apply();
    note($sformatf("applied control %0d, reserved slots %0d, long share %0d, slot credits %0d", control, reserved,
                   share, credits));
  endtask

  task automatic read_status(output logic [15:0] value);
    ring_read(REG_STATUS, value);
  endtask

  // STATUS and BIST_FAIL cross to the ring as one word. A change shows in a read whose command word is sampled
  // a set number of ring cycles after its event, and 5 cycles later when it follows another change within
  // 5 ring cycles. Events are taken at the ports, so that window is widened by 5 ns for the core's own delay.
  realtime status_change_time = -1.0e6;
  realtime status_due = 0.0;

  function automatic void status_event(input realtime at, input int ring_cycles);
    realtime due;
    due = at + ring_cycles * RING_PERIOD_NS;
    if (at - status_change_time < STATUS_QUEUE_CYCLES * RING_PERIOD_NS + 5.0)
      due += STATUS_QUEUE_CYCLES * RING_PERIOD_NS;
    if (due > status_due)
      status_due = due;
    status_change_time = at;
  endfunction

  // Return 1 ns after the ring edge from which the next frame's command word is driven at the following edge and
  // sampled one edge later, no earlier than the given time. Queuing off the edge keeps the agent out of a race.
  task automatic wait_ring_command(input realtime earliest);
    do
      @(posedge ring_clk);
    while ($realtime + 2 * RING_PERIOD_NS < earliest - 0.001);
    #1.0;
  endtask

  task automatic read_status_from(input realtime earliest, output logic [15:0] value);
    wait_ring_command(earliest);
    read_status(value);
    if (ring_last_sampled < earliest - 0.001)
      fail($sformatf("bench: STATUS read sampled at %t, before %t", ring_last_sampled, earliest));
  endtask

  task automatic wait_status_due();
    wait_ring_command(status_due);
  endtask

  // STATUS error flags against what the run sent
  task automatic check_status_errors();
    logic [15:0] value;
    wait_status_due();
    read_status(value);
    if (value[STATUS_ITEM_ERROR] !== item_error_expected)
      fail($sformatf("STATUS ITEM_ERROR is %0d, expected %0d", value[STATUS_ITEM_ERROR], item_error_expected));
    if (value[STATUS_ROW_ERROR] !== row_error_expected)
      fail($sformatf("STATUS ROW_ERROR is %0d, expected %0d", value[STATUS_ROW_ERROR], row_error_expected));
    if (value[STATUS_CREDIT_ERROR] !== credit_error_expected)
      fail($sformatf("STATUS CREDIT_ERROR is %0d, expected %0d", value[STATUS_CREDIT_ERROR], credit_error_expected));
    if (test_name != "bist" && value[3:0] !== 4'd0)
      fail($sformatf("STATUS BIST bits %01x without a BIST run", value[3:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic bench_core_reset();
    status_event($realtime, STATUS_CHANGE_CYCLES);
    short_queue.delete();
    long_queue.delete();
    short_tiles.delete();
    long_tiles.delete();
    for (int k = 0; k < SLOTS; k++) begin
      slot_loads[k].delete();
      slot_longs[k].delete();
      slot_pulses[k].delete();
    end
    transfer_history.delete();
    descriptor_waiting = 1'b0;
    share_run = 0;
    array_reset();
    for (int s = 0; s < PARTIAL_SLOTS; s++) begin
      store_busy[s] = 1'b0;
      slot_released[s] = 1'b1;
    end
    partial_reset();
    expect_head = expect_tail;
    merged_beat = 0;
    item_error_expected = 1'b0;
    row_error_expected = 1'b0;
    credit_error_expected = 1'b0;
    base_max.delete();
  endtask

  // Assert core_rst_n between clock edges and check that the ports fall at once.
  // Mode 0 asserts the reset at once. Mode 1 holds td_ready low, and mode 2 holds td_ready and mo_ready
  // low, until every ready and valid that the stall leaves possible is high, for at most 600 cycles.
  task automatic pulse_core_reset(input int low_cycles, input item_t probe, input int mode);
    string high;
    int waited;
    bit ready;

    waited = 0;
    td_ready_percent = (mode == 0) ? td_ready_percent : 0;
    mo_ready_percent = (mode == 2) ? 0 : mo_ready_percent;
    ready = 1'b0;
    do begin
      @(posedge core_clk);
      #(period_ns * 0.37);
      waited++;
      if (mode == 1)
        ready = wi_ready && wi_long_ready && pr_ready && td_valid && mo_valid && wi_valid && pr_valid;
      else if (mode == 2)
        ready = wi_ready && wi_long_ready && td_valid && mo_valid && wi_valid && waited > 4;
    end while (mode != 0 && !ready && waited < 600);
    high = core_ports_high();
    traffic_stop = 1'b1;
    core_rst_n = 1'b0;
    #0.01;
    if (core_ports_high() != "")
      fail({"ports still high right after core_rst_n fell:", core_ports_high()});
    note($sformatf("core reset asserted with%s high", (high == "") ? " nothing" : high));
    bench_core_reset();
    if (mode != 0)
      send_item(probe);
    repeat (low_cycles) @(posedge core_clk);
    #(period_ns * 0.41);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Split sequences

  int unsigned sequence_next = 1;
  bit partial_active[PARTIAL_SLOTS];
  logic [15:0] partial_sequence[PARTIAL_SLOTS];
  logic [15:0] partial_position[PARTIAL_SLOTS];
  int partial_parts[PARTIAL_SLOTS];
  int partial_sent[PARTIAL_SLOTS];
  int partial_keys[PARTIAL_SLOTS][5];
  bit partial_hold[PARTIAL_SLOTS];

  function automatic void partial_reset();
    for (int s = 0; s < PARTIAL_SLOTS; s++) begin
      partial_active[s] = 1'b0;
      partial_hold[s] = 1'b0;
    end
  endfunction

  function automatic logic [15:0] new_sequence();
    logic [15:0] value;
    value = 16'(sequence_next);
    sequence_next++;
    return value;
  endfunction

  // Split keys 0 to position over the parts; one part may lie beyond the row.
  function automatic void start_sequence(input int slot, input int parts, input bit empty_part);
    int position;
    partial_active[slot] = 1'b1;
    slot_released[slot] = 1'b0;
    partial_sequence[slot] = new_sequence();
    position = $urandom_range(4000, 64);
    partial_position[slot] = 16'(position);
    partial_parts[slot] = parts;
    partial_sent[slot] = 0;
    partial_keys[slot][0] = 0;
    for (int p = 1; p < parts; p++)
      partial_keys[slot][p] = partial_keys[slot][p - 1] + 1 + $urandom_range(position / parts - 1);
    partial_keys[slot][parts] = position + 1;
    if (empty_part) begin
      partial_keys[slot][parts] = position + 1 + $urandom_range(200, 1);
      partial_keys[slot][parts - 1] = position + 1;
    end
  endfunction

  function automatic item_t split_part(input int slot, input int part);
    item_fields_t f;
    f.sequence_number = partial_sequence[slot];
    f.query_start = partial_position[slot];
    f.chunk_length = 16'd1;
    f.kv_start = 16'(partial_keys[slot][part]);
    f.kv_length = 16'(partial_keys[slot][part + 1] - partial_keys[slot][part]);
    f.partial_slot = 6'(slot);
    f.split = 1'b1;
    f.parts = 3'(partial_parts[slot]);
    return make_item(f, 1'b0);
  endfunction

  function automatic item_t random_unsplit(input int rows, input bit rowless);
    item_fields_t f;
    int start;
    f.sequence_number = new_sequence();
    start = $urandom_range(60000 - rows, 0);
    f.query_start = 16'(start);
    f.chunk_length = 16'(rows);
    f.kv_start = 16'($urandom_range(start + rows, 0) & ~32'h3);
    f.kv_length = 16'($urandom_range(start + rows + 40, int'(f.kv_start) + 1) - int'(f.kv_start));
    f.partial_slot = 6'($urandom);
    f.split = 1'b0;
    f.parts = 3'($urandom);
    return make_item(f, rowless);
  endfunction

  function automatic item_t random_bad();
    item_fields_t f;
    f = unpack_item(random_unsplit(4, 1'b1).data);
    case ($urandom_range(3))
      0: f.chunk_length = 16'd0;
      1: f.kv_length = 16'd0;
      2: begin
        f.split = 1'b1;
        f.chunk_length = 16'($urandom_range(40, 2));
        f.parts = 3'd2;
      end
      default: begin
        f.split = 1'b1;
        f.chunk_length = 16'd1;
        f.parts = ($urandom_range(1) == 1) ? 3'($urandom_range(1)) : 3'($urandom_range(7, 5));
      end
    endcase
    return make_item(f, 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit bench_drained();
    return short_queue.size() == 0 && long_queue.size() == 0 && !wi_valid && short_tiles.size() == 0 &&
           long_tiles.size() == 0 && array_idle() && expect_head == expect_tail && merged_beat == 0;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (!bench_drained() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!bench_drained())
      fail($sformatf("%s: not drained after %0d cycles (items %0d+%0d, tiles %0d+%0d, rows expected %0d)", what,
                     limit, short_queue.size(), long_queue.size(), short_tiles.size(), long_tiles.size(),
                     expect_tail - expect_head));
    wait_cycles(4);
  endtask

  task automatic wait_dispatch_quiet(input int quiet);
    while (cycle - last_transfer_cycle < quiet || td_valid)
      @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Fill the array with held tiles and count where they go

  task automatic fill_check(input config_t setting, input string what);
    int reserved;
    int credits;
    int long_before;
    int short_before;

    reserved = reserved_of(setting);
    credits = credits_of(setting);
    wait_drained(20000, {what, " before the fill"});
    array_hold = 1'b1;

    // long tiles fill the slots open to them
    long_before = tiles_dispatched_long;
    for (int i = 0; i < ((SLOTS - reserved) * credits) / 2 + 4; i++)
      send_item(random_unsplit($urandom_range(32, 17), 1'b1));
    wait_cycles(60);
    wait_dispatch_quiet(150);
    if (tiles_dispatched_long - long_before != (SLOTS - reserved) * credits)
      fail($sformatf("%s: %0d long tiles dispatched into a held array, expected %0d", what,
                     tiles_dispatched_long - long_before, (SLOTS - reserved) * credits));
    for (int k = 0; k < SLOTS; k++)
      if (slot_loads[k].size() != ((k >= reserved) ? credits : 0))
        fail($sformatf("%s: slot %0d holds %0d long tiles, expected %0d", what, k, slot_loads[k].size(),
                       (k >= reserved) ? credits : 0));

    // one-tile tiles take the reserved slots only
    short_before = tiles_dispatched_short;
    for (int i = 0; i < reserved * credits + 4; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    wait_cycles(60);
    wait_dispatch_quiet(150);
    if (tiles_dispatched_short - short_before != reserved * credits)
      fail($sformatf("%s: %0d one-tile tiles dispatched into a held array, expected %0d", what,
                     tiles_dispatched_short - short_before, reserved * credits));
    note($sformatf("%s: held array took %0d long and %0d one-tile tiles (reserved %0d, credits %0d)", what,
                   tiles_dispatched_long - long_before, tiles_dispatched_short - short_before, reserved, credits));

    array_hold = 1'b0;
    wait_drained(20000, {what, " after the fill"});
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic common_start();
    wait (options_ready);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench_core_reset();
    // Hold both resets for 5 ring cycles so that the applied configuration clears.
    #52.3;
    ring_rst_n = 1'b1;
    #(period_ns * 2.1);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle + 1;
    // The ring drops frames for 4 ring cycles after its reset.
    repeat (6) @(posedge ring_clk);
    wait_cycles(4);
    note($sformatf("run %s, seed %0d, core period %.3f ns, %0d lanes", test_name, seed, period_ns, LANES));
  endtask

  task automatic finish_run();
    wait_drained(40000, "end of run");
    check_status_errors();
    note($sformatf("items %0d, tiles %0d (%0d long), rows returned %0d, merged rows %0d, dropped %0d",
                   items_accepted, tiles_dispatched, tiles_dispatched_long, rows_sent, rows_out, rows_dropped));
    note($sformatf("slot choices checked %0d, long-share checks %0d", choices_checked, share_checks));
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload" && cycle >= 50000)
      fail($sformatf("workload: %0d cycles, the power-virus run must stay under 50000", cycle));
    if (errors > 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  endtask

  // Keep partial slots busy with split sequences and send their parts over time.
  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b0;

  task automatic split_traffic(input int sequences, input int unsplit_percent, input int bad_percent,
                               input int long_percent, input int spacing);
    int started;
    int slot;
    int parts;
    int pick;
    int choices[$];
    item_t item;

    started = 0;
    traffic_done = 1'b0;
    while (!traffic_stop && (started < sequences || partial_busy())) begin
      choices.delete();
      for (int s = 0; s < PARTIAL_SLOTS; s++)
        if (partial_active[s] && !partial_hold[s] && partial_sent[s] < partial_parts[s])
          choices.push_back(s);
      if (started < sequences)
        for (int s = 0; s < PARTIAL_SLOTS; s++)
          if (!partial_active[s] && slot_released[s])
            choices.push_back(s);

      if (choices.size() > 0 && short_queue.size() < 24) begin
        slot = choices[$urandom_range(choices.size() - 1)];
        if (!partial_active[slot]) begin
          parts = ($urandom_range(9) < 5) ? 2 : (($urandom_range(1) == 1) ? 3 : 4);
          start_sequence(slot, parts, $urandom_range(99) < empty_percent);
          started++;
        end
        item = split_part(slot, partial_sent[slot]);
        partial_sent[slot]++;
        if (partial_sent[slot] == partial_parts[slot])
          partial_active[slot] = 1'b0;
        send_item(item);

        pick = $urandom_range(99);
        if (pick < unsplit_percent)
          send_item(random_unsplit($urandom_range(4, 1), 1'b0));
        else if (pick < unsplit_percent + bad_percent)
          send_item(random_bad());
        else if (pick < unsplit_percent + bad_percent + long_percent)
          send_item(random_unsplit($urandom_range(40, 17), $urandom_range(9) != 0));
      end
      wait_cycles(spacing);
    end
    traffic_done = 1'b1;
  endtask

  function automatic bit partial_busy();
    for (int s = 0; s < PARTIAL_SLOTS; s++)
      if (partial_active[s])
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: workload

  task automatic run_workload();
    int parts[PARTIAL_SLOTS];
    int first_row;
    int last_row;
    int unsigned span;
    int row_cycles;
    item_fields_t f;
    int filler;

    ring_configure(1, 4, 4, 4);

    // preload every partial slot with all parts but the last
    empty_percent = 0;
    for (int s = 0; s < PARTIAL_SLOTS; s++) begin
      start_sequence(s, $urandom_range(4, 2), 1'b0);
      for (int p = 0; p < partial_parts[s] - 1; p++)
        send_item(split_part(s, p));
      partial_sent[s] = partial_parts[s] - 1;
    end
    wait_drained(30000, "preload");
    note($sformatf("preloaded %0d partial slots, %0d rows stored or merged", PARTIAL_SLOTS, rows_sent));

    // last parts back to back, with long fillers on wi_ and td_
    first_row = rows_out;
    tile_delay_min = 1;
    tile_delay_max = 2;
    credit_delay_min = 1;
    credit_delay_max = 1;
    for (int s = 0; s < PARTIAL_SLOTS; s++) begin
      send_item(split_part(s, partial_parts[s] - 1));
      partial_active[s] = 1'b0;
    end
    prefer_long_percent = 100;
    fork
      begin
        wait (rows_out > first_row);
        window_watch = 1'b1;
        wait (rows_out >= first_row + PARTIAL_SLOTS - 2);
        window_watch = 1'b0;
      end
      begin
        filler = 0;
        while (rows_out < first_row + PARTIAL_SLOTS) begin
          if (long_queue.size() < 4) begin
            send_item(random_unsplit($urandom_range(48, 17), 1'b1));
            filler++;
          end
          if (short_queue.size() < 2 && filler % 4 == 0)
            send_item(random_unsplit($urandom_range(16, 1), 1'b1));
          wait_cycles(1);
        end
      end
    join
    wait_drained(30000, "workload");

    // steady state between the second and the second-to-last merged row
    if (row_first_cycle.size() < first_row + PARTIAL_SLOTS)
      fail("workload: merged rows missing");
    else begin
      span = row_first_cycle[first_row + PARTIAL_SLOTS - 2] - row_first_cycle[first_row + 1];
      row_cycles = (span + PARTIAL_SLOTS - 4) / (PARTIAL_SLOTS - 3);
      $display("FIGURE window_start_ns %0d", longint'(row_first_time[first_row + 1]));
      $display("FIGURE window_end_ns %0d", longint'(row_last_time[first_row + PARTIAL_SLOTS - 2]));
      $display("FIGURE row_cycles %0d", row_cycles);
      $display("FIGURE lanes %0d", LANES);
      note($sformatf("merged rows in the window every %.2f cycles, %0d filler items, array idle %0d cycles",
                     real'(span) / (PARTIAL_SLOTS - 3), filler, array_idle_cycles));
      if (row_cycles > ROW_CYCLES)
        fail($sformatf("workload: a merged row every %0d cycles, the lanes allow %0d", row_cycles, ROW_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency

  task automatic run_latency();
    latency_measure = 1'b1;
    rows_in_slot_order = 1'b1;
    row_gap_percent = 100;
    row_gap_min = 60;
    row_gap_cycles = 60;
    for (int i = 0; i < 24; i++) begin
      send_item(random_unsplit($urandom_range(3, 1), 1'b0));
      wait_drained(5000, "latency, unsplit");
    end
    for (int i = 0; i < 16; i++) begin
      start_sequence(i, $urandom_range(4, 2), 1'b0);
      for (int p = 0; p < partial_parts[i]; p++) begin
        send_item(split_part(i, p));
        wait_drained(5000, "latency, split");
      end
      partial_active[i] = 1'b0;
    end
    $display("FIGURE beat_latency %0d", beat_latency_max);
    if (beat_latency_max > 24)
      fail($sformatf("latency: a data beat took %0d cycles to mo_, limit 24", beat_latency_max));
    if (beat_latency_max == 0)
      fail("latency: nothing measured");
  endtask

  // ---------------------------------------------------------------------------
  // Run: dispatch

  task automatic run_dispatch();
    ring_configure(0, 1, 4, 4);
    tile_delay_min = 1;
    tile_delay_max = 2;
    rowless_cycles = 2;
    credit_delay_min = 1;
    credit_delay_max = 1;
    for (int i = 0; i < 24; i++) begin
      send_item(random_unsplit($urandom_range(256, 129), 1'b1));
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    end
    wait (tiles_dispatched >= 20);
    issue_measure = 1'b1;
    wait (tiles_dispatched >= 220);
    issue_measure = 1'b0;
    wait_drained(20000, "dispatch");
    $display("FIGURE issue_cycles %0d", issue_spacing_min);
    note($sformatf("mean spacing %.2f cycles over %0d transfers", real'(issue_spacing_sum) / issue_spacing_count,
                   issue_spacing_count));
    if (issue_spacing_min != 2)
      fail($sformatf("dispatch: smallest spacing %0d cycles, the loop closes in 2", issue_spacing_min));
  endtask

  // ---------------------------------------------------------------------------
  // Run: mixed

  task automatic run_mixed();
    int long_sent;
    int unsigned full_since;
    int unsigned phase_start;
    int round;
    logic [15:0] status;
    bit region_full;

    array_hold_long = 1'b1;
    prefer_long_percent = 100;
    long_sent = 0;
    region_full = 1'b0;
    full_since = 0;
    phase_start = cycle;
    count_blocked_short = 1'b1;

    // long items whenever allowed, decodes at a steady rate
    fork
      while (!region_full && cycle - phase_start < 6000) begin
        if (long_queue.size() < 3) begin
          send_item(random_unsplit($urandom_range(64, 17), 1'b1));
          long_sent++;
        end
        wait_cycles(1);
        if (!wi_long_ready && long_queue.size() > 0) begin
          if (full_since == 0)
            full_since = cycle;
        end else begin
          full_since = 0;
        end
        if (full_since != 0 && cycle - full_since > 1200)
          region_full = 1'b1;
      end
      begin
        round = 0;
        while (!region_full && cycle - phase_start < 6000) begin
          wait (slot_released[round % 4]);
          start_sequence(round % 4, 2, 1'b0);
          send_item(split_part(round % 4, 0));
          send_item(random_unsplit(1, 1'b0));
          wait_cycles(24);
          send_item(split_part(round % 4, 1));
          partial_active[round % 4] = 1'b0;
          wait_cycles(160);
          round++;
        end
      end
    join
    count_blocked_short = 1'b0;
    note($sformatf("%0d long items sent; %0d one-tile items entered while long items waited for wi_long_ready",
                   long_sent, short_while_blocked));
    if (!region_full)
      fail("mixed: the long region never filled");
    if (short_while_blocked < 10)
      fail("mixed: one-tile items did not keep entering while the long region was full");
    wait_status_due();
    read_status(status);
    if (status[STATUS_ITEM_ERROR])
      fail("mixed: ITEM_ERROR set, a long item presented after wi_long_ready was dropped");
    if (long_tiles.size() == 0)
      fail("mixed: no long tile waiting");
    $display("FIGURE decode_wait_cycles %0d", decode_wait_max);
    if (decode_wait_max > 200)
      fail($sformatf("mixed: a decode waited %0d cycles for dispatch", decode_wait_max));

    // release the long tiles with decodes still flowing
    array_hold_long = 1'b0;
    rowless_cycles = 6;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send_item(random_unsplit($urandom_range(16, 1), $urandom_range(3) != 0));
          wait_cycles($urandom_range(12, 2));
        end
      end
    join
    wait_drained(30000, "mixed");
    note($sformatf("longest run of one-tile tiles past a waiting long tile: %0d (share %0d)", share_run_max,
                   share_of(applied)));
  endtask

  // ---------------------------------------------------------------------------
  // Run: stalls

  task automatic run_stalls();
    ring_configure(0, $urandom_range(2, 1), $urandom_range(5, 0), $urandom_range(4, 2));
    wi_gap_percent = 30;
    td_ready_percent = 70;
    mo_ready_percent = 60;
    beat_gap_percent = 20;
    row_gap_percent = 30;
    row_gap_cycles = 20;
    empty_percent = 4;
    zero_sum_percent = 2;
    tile_delay_min = 0;
    tile_delay_max = 30;
    credit_delay_min = 0;
    credit_delay_max = 8;

    fork
      split_traffic(80, 15, 4, 6, 3);
      begin
        // parts for a slot that holds another sequence or row position
        wait (rows_stored > 10);
        rogue_case(1'b0);
        wait (rows_stored > 40);
        rogue_case(1'b1);
      end
    join

    // credit pulses on idle slots are ignored and set CREDIT_ERROR
    wait_drained(30000, "stalls");
    for (int k = 0; k < SLOTS; k += 3)
      spurious_credit[k] = 1'b1;
    wait_cycles(10);
    array_hold = 1'b1;
    for (int i = 0; i < 40; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    wait_cycles(300);
    array_hold = 1'b0;
    wait_drained(30000, "stalls before the pulses in a transfer cycle");
    check_status_errors();
    transfer_cycle_pulses();
  endtask

  // Pulse an idle slot in the cycle of a transfer, first to that slot and then to another one.
  task automatic transfer_cycle_pulses();
    int slot;
    int other;
    logic [15:0] value;

    // clear the flag that the pulses before set
    pulse_core_reset(6, random_unsplit(1, 1'b1), 0);
    traffic_stop = 1'b0;
    td_ready_percent = 0;
    wait_cycles(8);
    wait_status_due();
    read_status(value);
    if (value !== 16'h0000)
      fail($sformatf("stalls: STATUS %04x after the core reset, expected 0000", value));

    // a pulse in the cycle of its slot's only tile's transfer ends nothing and is no error
    array_hold = 1'b1;
    send_item(random_unsplit(4, 1'b1));
    wait (td_valid);
    slot = descriptor_slot(td_data);
    td_ready_percent = 100;
    spurious_credit[slot] = 1'b1;
    wait_cycles(6);
    if (transfer_pulse_cycle != last_transfer_cycle)
      fail($sformatf("bench: pulse on slot %0d not in the cycle of the transfer (cycle %0d)", slot,
                     last_transfer_cycle));
    wait_status_due();
    read_status(value);
    note($sformatf("pulse on slot %0d in cycle %0d, the cycle of its only tile's transfer: STATUS %04x", slot,
                   transfer_pulse_cycle, value));
    if (value[STATUS_CREDIT_ERROR])
      fail("stalls: CREDIT_ERROR set by a pulse in the cycle of the transfer of its slot's only tile");

    // the tile stays outstanding, so the array's own credit for it is no error either
    array_hold = 1'b0;
    wait_drained(5000, "stalls after the pulse in the transfer cycle");
    check_status_errors();

    // a pulse on an idle slot in the cycle of a transfer to another slot is an error
    td_ready_percent = 0;
    array_hold = 1'b1;
    send_item(random_unsplit(4, 1'b1));
    wait (td_valid);
    slot = descriptor_slot(td_data);
    other = (slot + 1) % SLOTS;
    td_ready_percent = 100;
    spurious_credit[other] = 1'b1;
    wait_cycles(6);
    if (stray_pulse_cycle != last_transfer_cycle)
      fail($sformatf("bench: pulse on slot %0d not in the cycle of the transfer to slot %0d (cycle %0d)", other, slot,
                     last_transfer_cycle));
    wait_status_due();
    read_status(value);
    note($sformatf("pulse on idle slot %0d in cycle %0d, the cycle of a transfer to slot %0d: STATUS %04x", other,
                   stray_pulse_cycle, slot, value));
    if (!value[STATUS_CREDIT_ERROR])
      fail("stalls: no CREDIT_ERROR for a pulse on an idle slot in the cycle of a transfer to another slot");
    array_hold = 1'b0;
  endtask

  // Hold a sequence in a free slot, send it a foreign part, then finish the sequence.
  task automatic rogue_case(input bit same_sequence);
    int slot;
    int choices[$];
    item_fields_t f;
    int unsigned dropped_before;

    slot = -1;
    while (slot < 0) begin
      choices.delete();
      for (int s = 0; s < PARTIAL_SLOTS; s++)
        if (!partial_active[s] && slot_released[s] && !store_busy[s])
          choices.push_back(s);
      if (choices.size() > 0)
        slot = choices[$urandom_range(choices.size() - 1)];
      else
        wait_cycles(1);
    end
    start_sequence(slot, 3, 1'b0);
    partial_hold[slot] = 1'b1;
    send_item(split_part(slot, 0));
    partial_sent[slot] = 1;
    wait (store_busy[slot] && store_sequence[slot] == partial_sequence[slot]);

    dropped_before = rows_dropped;
    f = unpack_item(split_part(slot, 1).data);
    if (same_sequence)
      f.query_start = f.query_start + 16'd1;
    else
      f.sequence_number = new_sequence();
    send_item(make_item(f, 1'b0));
    note($sformatf("part of sequence %0d position %0d sent to slot %0d, which holds sequence %0d position %0d",
                   f.sequence_number, f.query_start, slot, partial_sequence[slot], partial_position[slot]));
    wait (rows_dropped > dropped_before);

    send_item(split_part(slot, 1));
    send_item(split_part(slot, 2));
    partial_sent[slot] = 3;
    partial_active[slot] = 1'b0;
    partial_hold[slot] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset

  task automatic run_core_reset();
    config_t setting;
    logic [15:0] value;
    item_t probe;
    int unsigned release_cycle;

    ring_configure(0, 2, 2, 3);
    setting = applied;
    send_item(random_bad());
    spurious_credit[SLOTS - 1] = 1'b1;

    // traffic, then every port stalled
    traffic_stop = 1'b0;
    fork
      split_traffic(24, 30, 0, 10, 6);
    join_none
    wait (rows_out > 12);
    wait_status_due();
    read_status(value);
    if (!value[STATUS_ITEM_ERROR])
      fail("core_reset: ITEM_ERROR not set before the reset");
    if (!value[STATUS_CREDIT_ERROR])
      fail("core_reset: CREDIT_ERROR not set before the reset");
    for (int i = 0; i < 40; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    wait_cycles(20);

    // reset in mid-traffic; the array resets with the core
    probe = random_unsplit(3, 1'b0);
    pulse_core_reset(6, probe, 1);
    wait (traffic_done);
    traffic_stop = 1'b0;
    td_ready_percent = 100;
    mo_ready_percent = 100;
    release_cycle = cycle;
    while (!wi_ready && cycle - release_cycle < 40)
      @(posedge core_clk);
    if (!wi_ready)
      fail("core_reset: wi_ready not high within 40 cycles of the release");
    else if (!wi_valid)
      fail("core_reset: bench did not present the probe item");
    else
      note($sformatf("probe item taken in the first cycle of wi_ready, %0d cycles after the release",
                     cycle - release_cycle));
    wait_drained(5000, "core_reset probe");
    wait_status_due();
    read_status(value);
    if (value[6:0] != 7'd0)
      fail($sformatf("core_reset: STATUS %04x after the core reset, expected flags clear", value));

    // the applied configuration survives
    fill_check(setting, "core_reset, configuration kept");

    // a second reset with mo_ back-pressured; no stale beat may leave after it
    traffic_stop = 1'b0;
    fork
      split_traffic(16, 30, 0, 0, 6);
    join_none
    wait (rows_out > 40);
    for (int i = 0; i < 40; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    wait_cycles(20);
    pulse_core_reset(6, random_unsplit(2, 1'b0), 2);
    wait (traffic_done);
    traffic_stop = 1'b0;
    td_ready_percent = 100;
    mo_ready_percent = 100;
    wait_drained(5000, "core_reset after the second reset");
    fork
      split_traffic(12, 30, 0, 0, 8);
    join

    // Test mode: shift with the clock gates open, then both resets while test_mode stays high.
    // Shifting scrambles every register, the applied configuration included, so both resets follow.
    wait_drained(5000, "core_reset before test mode");
    @(posedge core_clk);
    scan_scramble = 1'b1;
    ring_ignore_until = ring_cycle + 100000;
    test_mode <= 1'b1;
    wait_cycles(4);
    scan_en <= 1'b1;
    for (int i = 0; i < 40; i++) begin
      scan_in <= 17'($urandom);
      @(posedge core_clk);
    end
    scan_en <= 1'b0;
    scan_in <= '0;
    wait_cycles(2);
    #(period_ns * 0.3);
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    bench_core_reset();
    scan_scramble = 1'b0;
    staged = CONFIG_RESET;
    applied = CONFIG_RESET;
    applied_before = CONFIG_RESET;
    ring_ignore_until = ring_cycle + 10;
    wait_cycles(60);
    ring_rst_n = 1'b1;
    #(period_ns * 3.2);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle + 1;
    repeat (6) @(posedge ring_clk);
    note("test mode: scan shift, then both resets with test_mode high");
    ring_expect_register(REG_RESERVED_SLOTS, 16'd1, "RESERVED_SLOTS after test-mode resets");
    fork
      split_traffic(8, 30, 0, 0, 8);
    join
    wait_drained(5000, "core_reset in test mode");
    @(posedge core_clk);
    test_mode <= 1'b0;
    wait_cycles(4);

    // check that the long-share count restarts with the core
    share_after_reset(12);
  endtask

  // Fill every credit with held one-tile tiles, queue long and one-tile tiles behind them, then release the
  // array. No slot is reserved, so every freed slot is open to both classes and exactly the share of one-tile
  // tiles must go ahead of the first long tile.
  task automatic share_after_reset(input int share);
    int short_before;
    int long_before;
    int waited;
    logic [15:0] value;

    ring_configure(0, 0, share, 2);
    wait_drained(5000, "long share after a reset, before the reset");
    pulse_core_reset(6, random_unsplit(1, 1'b1), 0);
    traffic_stop = 1'b0;
    tile_delay_min = 0;
    tile_delay_max = 1;
    rowless_cycles = 1;
    credit_delay_min = 0;
    credit_delay_max = 1;

    // Pulse an idle slot in the first cycle of wi_ready after the release. The pulse is driven from the edge
    // before, when wi_ready is still low, so the bench checks both levels.
    wait_cycles(2);
    #(period_ns * 0.5);
    if (wi_ready)
      fail("core_reset: wi_ready high 2 cycles after the release");
    spurious_credit[SLOTS - 1] = 1'b1;
    wait_cycles(1);
    #(period_ns * 0.5);
    if (!wi_ready || !td_credit[SLOTS - 1])
      fail($sformatf("bench: wi_ready %0d and the pulse %0d in the third cycle after the release, expected both",
                     wi_ready, td_credit[SLOTS - 1]));
    wait_cycles(8);
    wait_status_due();
    read_status(value);
    note($sformatf("pulse on slot %0d in the first cycle of wi_ready after the release: STATUS %04x", SLOTS - 1,
                   value));
    if (!value[STATUS_CREDIT_ERROR])
      fail("core_reset: no CREDIT_ERROR for a pulse in the first cycle of wi_ready after a reset");

    // hold a one-tile tile in every credit
    array_hold = 1'b1;
    short_before = tiles_dispatched_short;
    for (int i = 0; i < SLOTS * 2; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    waited = 0;
    while (tiles_dispatched_short - short_before < SLOTS * 2 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (tiles_dispatched_short - short_before != SLOTS * 2)
      fail($sformatf("core_reset: %0d one-tile tiles dispatched into an empty held array, expected %0d",
                     tiles_dispatched_short - short_before, SLOTS * 2));

    // queue both classes behind the full array
    for (int i = 0; i < 2; i++)
      send_item(random_unsplit($urandom_range(48, 17), 1'b1));
    for (int i = 0; i < share + 8; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    wait_cycles(150);

    // release and count the one-tile tiles ahead of the first long tile
    short_before = tiles_dispatched_short;
    long_before = tiles_dispatched_long;
    array_hold = 1'b0;
    waited = 0;
    while (tiles_dispatched_long == long_before && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("long share %0d after a core reset: %0d one-tile tiles went ahead of the first long tile", share,
                   tiles_dispatched_short - short_before));
    if (tiles_dispatched_long == long_before)
      fail("core_reset: no long tile dispatched after the held array was released");
    else if (tiles_dispatched_short - short_before != share)
      fail($sformatf("core_reset: %0d one-tile tiles went ahead of the first long tile after a core reset (share %0d)",
                     tiles_dispatched_short - short_before, share));
    wait_drained(5000, "long share after a reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: ring reset

  // Pulse ring_rst_n for low_cycles ring cycles and send the frames back to back, the first with its command
  // word sampled at ring edge first_edge after the release. Frames whose command word is sampled at edges 1 to
  // RING_RESET_WINDOW are expected to be dropped whole, and the others answered.
  task automatic window_frames(input frame_t frames[$], input int first_edge, input int low_cycles,
                               input real release_ns);
    int unsigned release_cycle;
    int unsigned ids[$];
    int edge_index;
    int sampled_edge;

    // assert the reset just after a ring edge
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    staged = CONFIG_RESET;
    release_cycle = ring_cycle + low_cycles;

    // A word driven at the edge that reads ring_cycle c is sampled at the edge that reads c + 1.
    foreach (frames[i]) begin
      edge_index = first_edge + 2 * i;
      frames[i].id = ring_id_next;
      ring_id_next++;
      frames[i].dropped = edge_index <= RING_RESET_WINDOW;
      frames[i].back_to_back = i > 0;
      frames[i].not_before = (i == 0) ? release_cycle + first_edge - 2 : 0;
      if (!frames[i].dropped && frames[i].command[11:8] == OP_WRITE)
        case (frames[i].command[7:0])
          REG_CONTROL: staged.control = frames[i].data & register_mask(REG_CONTROL);
          REG_RESERVED_SLOTS: staged.reserved_slots = frames[i].data & register_mask(REG_RESERVED_SLOTS);
          REG_LONG_SHARE: staged.long_share = frames[i].data & register_mask(REG_LONG_SHARE);
          REG_SLOT_CREDITS: staged.slot_credits = frames[i].data & register_mask(REG_SLOT_CREDITS);
          default: ;
        endcase
      ids.push_back(frames[i].id);
      ring_queue.push_back(frames[i]);
    end

    // release between ring edges
    repeat (low_cycles) @(posedge ring_clk);
    #(release_ns);
    ring_rst_n = 1'b1;

    // every frame answered or dropped, at the planned edges
    foreach (ids[i]) begin
      while (!ring_done.exists(ids[i]))
        @(posedge ring_clk);
      sampled_edge = int'(ring_command_cycle[ids[i]]) - int'(release_cycle) + 2;
      if (sampled_edge != first_edge + 2 * i)
        fail($sformatf("bench: command word of frame %0d sampled at ring edge %0d after the release, planned %0d",
                       i, sampled_edge, first_edge + 2 * i));
      ring_frame_finish(ids[i]);
    end
  endtask

  // Read back the staged registers that the frames in the window may have written.
  task automatic check_staged(input string what);
    ring_expect_register(REG_CONTROL, staged.control, {"CONTROL ", what});
    ring_expect_register(REG_RESERVED_SLOTS, staged.reserved_slots, {"RESERVED_SLOTS ", what});
    ring_expect_register(REG_LONG_SHARE, staged.long_share, {"LONG_SHARE ", what});
    ring_expect_register(REG_SLOT_CREDITS, staged.slot_credits, {"SLOT_CREDITS ", what});
  endtask

  task automatic reset_window_frames();
    frame_t frames[$];
    frame_t frame;

    // A read of VERSION at edges 4 and 5 is dropped whole, and the read of RESERVED_SLOTS right behind it is
    // answered. Its data word 0x0102 would write LONG_SHARE if it were taken as a command word.
    frames.push_back(make_frame(0, OP_READ, REG_VERSION, 16'h0102, VERSION_VALUE, RING_EXACT));
    frames.push_back(make_frame(0, OP_READ, REG_RESERVED_SLOTS, 16'h0000, 16'h0001, RING_EXACT));
    window_frames(frames, 4, 5, 1.0);
    repeat (8) @(posedge ring_clk);
    ring_expect_register(REG_LONG_SHARE, 16'd4, "LONG_SHARE after a frame dropped at ring edge 4");
    note("ring reset: frame at ring edges 4 and 5 dropped, frame at 6 and 7 answered");

    // Writes back to back from each edge after the release. Each data word is itself a write command, to
    // show a frame whose data word is taken for a command word.
    for (int first = 1; first <= RING_RESET_WINDOW + 2; first++) begin
      frames.delete();
      frame = make_frame(0, OP_WRITE, REG_CONTROL, 16'h0103, 16'h0001, RING_EXACT);
      frames.push_back(frame);
      frame = make_frame(0, OP_WRITE, REG_RESERVED_SLOTS, 16'h0102, 16'h0002, RING_EXACT);
      frames.push_back(frame);
      frame = make_frame(0, OP_WRITE, REG_LONG_SHARE, 16'h0103, 16'h0003, RING_EXACT);
      frames.push_back(frame);
      frame = make_frame(0, OP_WRITE, REG_SLOT_CREDITS, 16'h0101, 16'h0001, RING_EXACT);
      frames.push_back(frame);
      window_frames(frames, first, 4 + first % 4, 0.7 + 1.3 * first);
      check_staged($sformatf("after back-to-back writes from ring edge %0d", first));
      note($sformatf("ring reset: back-to-back writes from ring edge %0d after the release, %0d dropped", first,
                     (first <= RING_RESET_WINDOW) ? (RING_RESET_WINDOW - first) / 2 + 1 : 0));
    end
  endtask

  task automatic run_ring_reset();
    config_t setting;
    logic [15:0] unused;
    frame_t frame;
    int unsigned base;

    reset_window_frames();
    ring_configure(0, 2, 2, 3);
    setting = applied;
    ring_write(REG_CONTROL, 16'd1);
    ring_write(REG_RESERVED_SLOTS, 16'd5);
    ring_write(REG_SLOT_CREDITS, 16'd1);

    traffic_stop = 1'b0;
    fork
      split_traffic(30, 30, 0, 10, 10);
    join_none

    // reset between the command and the data word of a frame
    wait (rows_out > 6);
    frame = make_frame(0, OP_WRITE, REG_LONG_SHARE, 16'd7, 16'd7, RING_IGNORE);
    frame.id = 32'hFFFF0000;
    ring_queue.push_back(frame);
    while (ring_in_valid !== 1'b1)
      @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    #0.01;
    if (ring_out_valid !== 1'b0)
      fail("ring_reset: ring_out_valid still high right after ring_rst_n fell");
    staged = CONFIG_RESET;
    ring_ignore_until = ring_cycle + 12;
    note("ring reset asserted between the words of a write frame");

    // a frame while the reset is low is dropped
    frame = make_frame(0, OP_WRITE, REG_RESERVED_SLOTS, 16'd6, 16'd6, RING_IGNORE);
    frame.id = 32'hFFFF0001;
    ring_queue.push_back(frame);
    repeat (4) @(posedge ring_clk);

    // A write whose command arrives 2 cycles after the release is dropped; a read
    // whose command arrives 5 cycles after it, the first cycle past the window, works.
    #1.0;
    base = ring_cycle;
    frame = make_frame(0, OP_WRITE, REG_LONG_SHARE, 16'd9, 16'd9, RING_IGNORE);
    frame.id = 32'hFFFF0002;
    frame.not_before = base + 1;
    ring_queue.push_back(frame);
    ring_ignore_until = base + 8;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    frame = make_frame(0, OP_READ, REG_LONG_SHARE, 16'd0, 16'd4, RING_EXACT);
    frame.not_before = base + 4;
    ring_send(frame, unused);
    ring_done.delete(32'hFFFF0000);
    ring_done.delete(32'hFFFF0001);
    ring_done.delete(32'hFFFF0002);

    // a write whose command arrives 4 cycles after a second release is dropped
    ring_write(REG_LONG_SHARE, 16'd11);
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    staged = CONFIG_RESET;
    ring_ignore_until = ring_cycle + 14;
    repeat (4) @(posedge ring_clk);
    #1.0;
    base = ring_cycle;
    frame = make_frame(0, OP_WRITE, REG_LONG_SHARE, 16'd13, 16'd13, RING_IGNORE);
    frame.id = 32'hFFFF0003;
    frame.not_before = base + 3;
    ring_queue.push_back(frame);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    frame = make_frame(0, OP_READ, REG_LONG_SHARE, 16'd0, 16'd4, RING_EXACT);
    frame.not_before = base + 6;
    ring_send(frame, unused);
    ring_done.delete(32'hFFFF0003);

    // staged registers back to reset values
    ring_expect_register(REG_CONTROL, 16'd0, "CONTROL after ring reset");
    ring_expect_register(REG_RESERVED_SLOTS, 16'd1, "RESERVED_SLOTS after ring reset");
    ring_expect_register(REG_LONG_SHARE, 16'd4, "LONG_SHARE after ring reset");
    ring_expect_register(REG_SLOT_CREDITS, 16'd2, "SLOT_CREDITS after ring reset");
    wait (traffic_done);

    // applied configuration and core unchanged
    fill_check(setting, "ring_reset, configuration kept");

    // both resets together clear the applied configuration
    @(posedge core_clk);
    #(period_ns * 0.3);
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    bench_core_reset();
    staged = CONFIG_RESET;
    applied = CONFIG_RESET;
    applied_before = CONFIG_RESET;
    ring_ignore_until = ring_cycle + 10;
    wait_cycles(60);
    ring_rst_n = 1'b1;
    #(period_ns * 3.2);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle + 1;
    repeat (6) @(posedge ring_clk);
    ring_expect_register(REG_SLOT_CREDITS, 16'd2, "SLOT_CREDITS after both resets");
    fill_check(CONFIG_RESET, "both resets, configuration cleared");
  endtask

  // ---------------------------------------------------------------------------
  // Run: ring

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] unused;
    frame_t frame;
    config_t setting;

    // reset values and read-only registers
    ring_expect_register(REG_VERSION, VERSION_VALUE, "VERSION");
    ring_expect_register(REG_CONTROL, 16'd0, "CONTROL reset");
    ring_expect_register(REG_RESERVED_SLOTS, 16'd1, "RESERVED_SLOTS reset");
    ring_expect_register(REG_LONG_SHARE, 16'd4, "LONG_SHARE reset");
    ring_expect_register(REG_SLOT_CREDITS, 16'd2, "SLOT_CREDITS reset");
    ring_expect_register(REG_STATUS, 16'd0, "STATUS reset");
    ring_expect_register(REG_BIST_FAIL, 16'd0, "BIST_FAIL reset");
    ring_expect_register(8'h05, 16'd0, "unused address");
    ring_expect_register(8'h20, 16'd0, "unused address");
    ring_expect_register(8'hFF, 16'd0, "unused address");

    // writes keep only the defined bits
    ring_write(REG_CONTROL, 16'hFFFF);
    ring_write(REG_RESERVED_SLOTS, 16'hFFFA);
    ring_write(REG_LONG_SHARE, 16'h1235);
    ring_write(REG_SLOT_CREDITS, 16'h000F);
    ring_expect_register(REG_CONTROL, 16'h0001, "CONTROL");
    ring_expect_register(REG_RESERVED_SLOTS, 16'h0002, "RESERVED_SLOTS");
    ring_expect_register(REG_LONG_SHARE, 16'h0005, "LONG_SHARE");
    ring_expect_register(REG_SLOT_CREDITS, 16'h0007, "SLOT_CREDITS");
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_BIST_FAIL, 16'hFFFF);
    ring_write(REG_VERSION, 16'h1234);
    ring_write(8'h07, 16'hBEEF);
    ring_expect_register(REG_VERSION, VERSION_VALUE, "VERSION after a write");
    ring_expect_register(REG_STATUS, 16'd0, "STATUS after a write");
    ring_expect_register(8'h07, 16'd0, "unused address after a write");

    // undefined operations answer 0 and change nothing
    ring_send(make_frame(0, 4'd0, REG_CONTROL, 16'h0000, 16'h0000, RING_EXACT), unused);
    ring_send(make_frame(0, 4'd5, REG_RESERVED_SLOTS, 16'h0003, 16'h0000, RING_EXACT), unused);
    ring_send(make_frame(0, 4'd15, REG_LONG_SHARE, 16'h0009, 16'h0000, RING_EXACT), unused);
    ring_expect_register(REG_RESERVED_SLOTS, 16'h0002, "RESERVED_SLOTS after undefined operations");

    // frames for other tiles and responses pass through
    for (int hop = 1; hop < 16; hop++)
      ring_send(make_frame(hop, OP_WRITE, REG_RESERVED_SLOTS, 16'($urandom), '0, RING_EXACT), unused);
    ring_send(make_frame(2, OP_READ, REG_VERSION, 16'h5555, '0, RING_EXACT), unused);
    ring_send(make_frame(1, OP_APPLY, 8'h00, 16'h0000, '0, RING_EXACT), unused);
    ring_send(make_frame(3, OP_BIST, 8'h00, 16'h0000, '0, RING_EXACT), unused);
    for (int i = 0; i < 6; i++)
      ring_send(make_frame((i < 3) ? 0 : $urandom_range(15, 1), OP_RESPONSE, 8'($urandom), 16'($urandom), '0,
                           RING_EXACT), unused);
    ring_expect_register(REG_RESERVED_SLOTS, 16'h0002, "RESERVED_SLOTS after forwarded writes");
    ring_expect_register(REG_STATUS, 16'd0, "STATUS after a forwarded BIST");

    // a lone word is dropped and framing restarts
    frame = make_frame(0, OP_WRITE, REG_RESERVED_SLOTS, 16'd0, 16'd0, RING_IGNORE);
    frame.lone = 1'b1;
    ring_send(frame, unused);
    ring_expect_register(REG_RESERVED_SLOTS, 16'h0002, "RESERVED_SLOTS after a lone word");
    frame = make_frame(2, OP_WRITE, REG_RESERVED_SLOTS, 16'd0, 16'd0, RING_EXACT);
    frame.lone = 1'b1;
    ring_send(frame, unused);
    ring_expect_register(REG_RESERVED_SLOTS, 16'h0002, "RESERVED_SLOTS after a lone forwarded word");

    // back-to-back frames
    frame = make_frame(0, OP_READ, REG_LONG_SHARE, 16'd0, 16'h0005, RING_EXACT);
    ring_queue.push_back(frame);
    frame = make_frame(4, OP_READ, REG_LONG_SHARE, 16'h1111, '0, RING_EXACT);
    frame.back_to_back = 1'b1;
    ring_queue.push_back(frame);
    frame = make_frame(0, OP_READ, REG_VERSION, 16'd0, VERSION_VALUE, RING_EXACT);
    frame.back_to_back = 1'b1;
    ring_send(frame, unused);

    // the staged values act only after an apply
    fill_check(CONFIG_RESET, "ring, reset configuration");
    ring_configure(0, 3, 1, 4);
    fill_check(applied, "ring, 3 reserved and 4 credits");
    ring_configure(0, 0, 0, 0);
    fill_check(applied, "ring, none reserved and credits 0");
    ring_configure(0, 1, 0, 7);
    fill_check(applied, "ring, credits 7");

    // long share 1 and then 3 while both classes wait
    share_phase(1);
    share_phase(3);
  endtask

  // Let both classes wait with every credit taken, then free the credits and hold the long tiles as they
  // come, so that one-tile tiles and long tiles compete until the long slots are full.
  task automatic share_phase(input int share);
    int long_before;
    int short_before;

    ring_configure(0, 2, share, 4);
    tile_delay_min = 0;
    tile_delay_max = 1;
    rowless_cycles = 1;
    credit_delay_min = 0;
    credit_delay_max = 1;
    array_hold = 1'b1;
    short_before = tiles_dispatched_short;
    for (int i = 0; i < SLOTS * 4; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    while (tiles_dispatched_short - short_before < SLOTS * 4)
      @(posedge core_clk);
    for (int i = 0; i < 12; i++)
      send_item(random_unsplit($urandom_range(128, 64), 1'b1));
    for (int i = 0; i < 120; i++)
      send_item(random_unsplit($urandom_range(16, 1), 1'b1));
    wait_cycles(150);

    share_run_max = 0;
    long_before = tiles_dispatched_long;
    array_hold_long = 1'b1;
    array_hold = 1'b0;
    while (tiles_dispatched_long - long_before < (SLOTS - 2) * 4)
      @(posedge core_clk);
    note($sformatf("long share %0d: longest run of one-tile tiles past a waiting long tile %0d", share,
                   share_run_max));
    if (share_run_max != share)
      fail($sformatf("ring: long share %0d applied, the longest run past a waiting long tile was %0d", share,
                     share_run_max));
    array_hold_long = 1'b0;
    wait_drained(20000, "long share");
  endtask

  // ---------------------------------------------------------------------------
  // Run: BIST

  function automatic logic [11:0] fault_bits(input string macro);
    if (macro == "fakeram_256x64")
      return 12'h003;
    if (macro == "fakeregfile_64x64")
      return 12'h004;
    if (macro == "fakeram7_128x64")
      return 12'h008;
    if (macro == "fakeram_256x128")
      return 12'hFF0;
    // bit 4 + 2j + h is half h of wide macro j
    if (macro == "fakeram7_256x256") begin
      if (sram_fault_half == "")
        return 12'hFF0;
      if (sram_fault_half == "low")
        return 12'h550;
      if (sram_fault_half == "high")
        return 12'hAA0;
    end
    return 12'h000;
  endfunction

  // Judge a STATUS read in a BIST run as a whole state, numbered in the order of the run: the value before, busy
  // with the old error flags, busy, and the result. The run clears the error flags a cycle after it sets busy.
  function automatic int bist_state(input logic [15:0] value, input logic [15:0] status_before,
                                    input logic [15:0] result);
    if (value === status_before)
      return 0;
    if (value === ((status_before & 16'h0070) | 16'h0008))
      return 1;
    if (value === 16'h0008)
      return 2;
    if (value === result)
      return 3;
    return -1;
  endfunction

  task automatic run_bist(input bit expect_fail);
    logic [15:0] value;
    logic [15:0] status_before;
    logic [15:0] result;
    logic [15:0] unused;
    realtime first_busy;
    realtime last_busy_sent;
    realtime sent;
    realtime busy_due;
    realtime done_due;
    realtime data_sampled;
    int unsigned start_cycle;
    bit seen_busy;
    int state;
    int stage;
    logic [11:0] expected_fail;
    int idle_slot;

    expected_fail = fault_bits(sram_fault);
    if (sram_fault_half != "" && sram_fault_half != "low" && sram_fault_half != "high")
      fail($sformatf("bist_fault: +sram_fault_half=%s names no half, expected low or high", sram_fault_half));
    if (expect_fail && expected_fail == 12'h000)
      fail($sformatf("bist_fault: no fault plusarg that names a macro (+sram_fault=%s)", sram_fault));

    // a stray pulse before the run sets CREDIT_ERROR
    spurious_credit[2] = 1'b1;
    wait_cycles(10);
    wait_status_due();
    read_status(value);
    if (value !== 16'h0040)
      fail($sformatf("bist: STATUS %04x after a pulse on an idle slot, expected 0040", value));
    status_before = value;
    result = expect_fail ? 16'h0001 : 16'h0003;

    // BIST after reset with no traffic
    port_watch = 1'b1;
    start_cycle = cycle;
    ring_send(make_frame(0, OP_BIST, 8'h00, 16'h0000, 16'h0000, RING_EXACT), unused);
    data_sampled = ring_last_sampled + RING_PERIOD_NS;
    status_event(data_sampled, STATUS_START_CYCLES);
    busy_due = status_due;
    done_due = 0.0;
    seen_busy = 1'b0;
    stage = 0;
    value = status_before;
    while (!(value[STATUS_BIST_DONE] && !value[STATUS_BIST_BUSY]) && cycle - start_cycle < 20000) begin
      sent = $realtime;
      read_status(value);
      state = bist_state(value, status_before, result);

      // The readies rise once, at the end of the run.
      if (done_due == 0.0 && ready_rise_time > data_sampled) begin
        status_event(ready_rise_time, STATUS_CHANGE_CYCLES);
        done_due = status_due;
      end

      if (state < 0)
        fail($sformatf("bist: STATUS %04x is no state of the run (%04x, busy, %04x)", value, status_before, result));
      else if (state < stage)
        fail($sformatf("bist: STATUS %04x after a later state of the run", value));
      else
        stage = state;
      if (state == 0 && ring_last_sampled >= busy_due)
        fail($sformatf("bist: STATUS %04x in a read sampled %.1f ns after the BIST frame's data word, expected busy",
                       value, ring_last_sampled - data_sampled));
      if (state != 3 && done_due != 0.0 && ring_last_sampled >= done_due)
        fail($sformatf("bist: STATUS %04x in a read sampled %.1f ns after the readies rose, expected %04x", value,
                       ring_last_sampled - ready_rise_time, result));

      if (state == 1 || state == 2) begin
        if (!seen_busy) begin
          first_busy = $realtime;
          spurious_credit[5] = 1'b1;
        end
        seen_busy = 1'b1;
        last_busy_sent = sent;
      end
      if (value[STATUS_BIST_REFUSED])
        fail("bist: refused after a core reset with no traffic");
    end
    port_watch = 1'b0;
    note($sformatf("BIST done after %0d core cycles, STATUS %04x", cycle - start_cycle, value));
    $display("FIGURE bist_cycles %0d", cycle - start_cycle);
    if (!value[STATUS_BIST_DONE])
      fail($sformatf("bist: not done within 20000 cycles, STATUS %04x", value));
    else if (value !== result)
      fail($sformatf("bist: STATUS %04x at the end of the run, expected %04x", value, result));
    if (!seen_busy)
      fail("bist: STATUS never showed busy");

    // The run clears the flag, and drops the pulse sent while it was busy.
    credit_error_expected = 1'b0;
    ring_expect_register(REG_BIST_FAIL, {4'd0, expected_fail}, "BIST_FAIL");

    // ports low while BIST ran
    foreach (port_high_times[i])
      if (port_high_times[i] > first_busy && port_high_times[i] < last_busy_sent - 50.0)
        fail($sformatf("bist: a port ready or valid was high at %t while BIST ran", port_high_times[i]));
    if (expect_fail) begin
      // a core reset clears the results
      pulse_core_reset(6, random_bad(), 0);
      wait_cycles(20);
      wait_status_due();
      ring_expect_register(REG_STATUS, 16'd0, "STATUS after a core reset");
      ring_expect_register(REG_BIST_FAIL, 16'd0, "BIST_FAIL after a core reset");
      return;
    end

    // traffic after BIST, then a refused BIST in mid-traffic
    fork
      split_traffic(20, 30, 0, 10, 8);
      begin
        wait (rows_out > 6);

        // a stray pulse first, whose flag the refused frame must keep
        idle_slot = -1;
        while (idle_slot < 0) begin
          for (int k = 0; k < SLOTS; k++)
            if (slot_loads[k].size() == 0)
              idle_slot = k;
          if (idle_slot < 0)
            wait_cycles(1);
        end
        spurious_credit[idle_slot] = 1'b1;
        wait_cycles(4);
        ring_send(make_frame(0, OP_BIST, 8'h00, 16'h0000, 16'h0000, RING_EXACT), unused);
        status_event(ring_last_sampled + RING_PERIOD_NS, STATUS_START_CYCLES);
        wait_status_due();
        read_status(value);
        note($sformatf("BIST frame in mid-traffic after a pulse on idle slot %0d: STATUS %04x", idle_slot, value));
        if (value[3:0] != 4'b0100)
          fail($sformatf("bist: STATUS %04x after a BIST frame in mid-traffic, expected refused alone", value));
        if (value[STATUS_CREDIT_ERROR] !== credit_error_expected)
          fail($sformatf("bist: CREDIT_ERROR %0d after a refused BIST frame, expected %0d", value[STATUS_CREDIT_ERROR],
                         credit_error_expected));
        ring_expect_register(REG_BIST_FAIL, 16'd0, "BIST_FAIL after a refused start");
      end
    join

    // an item presented around the core edge at which the start request arrives
    for (int edges = 8; edges <= 12; edges++)
      bist_against_item(edges);
  endtask

  // After a core reset, send a BIST frame and present one item the given number of core edges after the ring
  // edge that samples the frame's data word. The item is either taken before the run, which it then refuses,
  // or after the run. Its tile leaves in both cases.
  task automatic bist_against_item(input int edges);
    item_fields_t fields;
    frame_t frame;
    logic [15:0] value;
    logic [15:0] early;
    logic [15:0] expected;
    realtime data_sampled;
    realtime early_sampled;
    int unsigned data_ring_cycle;
    int unsigned data_cycle;
    int unsigned low_before;
    int unsigned accepted_before;
    int unsigned waited;
    int transfer_edge;
    bit ran;
    string when;

    pulse_core_reset(6, random_unsplit(1, 1'b1), 0);
    wait_cycles(8);
    wait_status_due();
    read_status(value);
    if (value !== 16'h0000)
      fail($sformatf("bist: STATUS %04x after a core reset, expected 0000", value));

    fields.sequence_number = new_sequence();
    fields.query_start = 16'd200;
    fields.chunk_length = 16'd1;
    fields.kv_start = 16'd0;
    fields.kv_length = 16'd64;
    fields.partial_slot = 6'd0;
    fields.split = 1'b0;
    fields.parts = 3'd0;

    // BIST frame, then the ring edge that samples its data word
    frame = make_frame(0, OP_BIST, 8'h00, 16'h0000, 16'h0000, RING_EXACT);
    frame.id = ring_id_next;
    ring_id_next++;
    frame.not_before = ring_cycle + 2;
    data_ring_cycle = frame.not_before + 2;
    ring_queue.push_back(frame);
    do
      @(posedge ring_clk);
    while (ring_cycle < data_ring_cycle);
    if (ring_in_valid !== 1'b1 || ring_in_data !== 16'h0000 || ring_command_cycle[frame.id] != frame.not_before)
      fail("bench: BIST frame not on ring_in at the planned edges");
    data_sampled = $realtime;
    data_cycle = cycle;
    status_event(data_sampled, STATUS_START_CYCLES);
    low_before = ready_low_cycles;
    accepted_before = items_accepted;

    // present the item and read STATUS as soon as busy or refused must show
    fork
      begin
        repeat (edges) @(posedge core_clk);
        #(period_ns * 0.5);
        send_item(make_item(fields, 1'b1));
        waited = 0;
        while (items_accepted == accepted_before && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
      end
      begin
        read_status_from(status_due, early);
        early_sampled = ring_last_sampled;
      end
    join
    while (!ring_done.exists(frame.id))
      @(posedge ring_clk);
    ring_frame_finish(frame.id);
    if (items_accepted == accepted_before) begin
      fail($sformatf("bist: item driven at core edge %0d after the BIST frame's data word never taken", edges + 1));
      return;
    end

    // taken before the run or after it
    ran = accept_low_cycles - low_before >= 2000;
    transfer_edge = int'(accept_cycle - data_cycle) + 1;
    expected = ran ? 16'h0008 : 16'h0004;
    if (ran)
      when = "after the run";
    else
      when = "before the run";
    note($sformatf("BIST frame, item driven at core edge %0d after its data word and taken at edge %0d %s", edges + 1,
                   transfer_edge, when));
    note($sformatf("STATUS %04x in a read sampled %.1f ns after the BIST frame's data word", early,
                   early_sampled - data_sampled));
    if (early !== expected)
      fail($sformatf("bist: item taken at core edge %0d after the BIST data word %s: STATUS %04x, expected %04x",
                     transfer_edge, when, early, expected));

    // result of the run or of the refusal
    if (ran) begin
      status_event(ready_rise_time, STATUS_CHANGE_CYCLES);
      expected = 16'h0003;
    end
    wait_status_due();
    read_status(value);
    if (value !== expected)
      fail($sformatf("bist: STATUS %04x after the item taken at core edge %0d, expected %04x", value, transfer_edge,
                     expected));
    wait_drained(500, $sformatf("bist, item taken at core edge %0d after the BIST frame's data word", transfer_edge));
  endtask

  // ---------------------------------------------------------------------------
  // Run: vectors

  logic [31:0] other_words[16384];

  // Own arithmetic and descriptors against the case files, then the items through the ports
  task automatic check_unit_cases();
    int count;
    int mismatches;
    logic [31:0] result;
    logic [127:0] item;
    logic [191:0] expected;
    item_fields_t fields;
    int tiles;
    int played;

    // exponent and reciprocal pairs
    for (int file = 0; file < 2; file++) begin
      for (int i = 0; i < 16384; i++)
        other_words[i] = 32'hFFFFFFFF;
      if (file == 0)
        $readmemh("tests/cases/exp2_cases.hex", other_words);
      else
        $readmemh("tests/cases/recip_cases.hex", other_words);
      count = 0;
      mismatches = 0;
      while (count < 8192 && !(other_words[2 * count] == 32'hFFFFFFFF && other_words[2 * count + 1] == 32'hFFFFFFFF))
      begin
        result = (file == 0) ? fp_exp2(other_words[2 * count]) : fp_recip(other_words[2 * count]);
        if (result !== other_words[2 * count + 1]) begin
          mismatches++;
          if (mismatches < 4)
            fail($sformatf("vectors: %s(%08x) is %08x in the bench, %08x in the case file", (file == 0) ? "exp2" :
                           "recip", other_words[2 * count], result, other_words[2 * count + 1]));
        end
        count++;
      end
      note($sformatf("%0d %s cases checked against the bench arithmetic", count, (file == 0) ? "exp2" : "recip"));
      if (count < 100)
        fail("vectors: exponent or reciprocal case file missing or short");
    end

    // descriptors
    for (int i = 0; i < 16384; i++)
      other_words[i] = 32'hFFFFFFFF;
    $readmemh("tests/cases/descriptor_cases.hex", other_words);
    count = 0;
    mismatches = 0;
    played = 0;
    while (count < 1400 && other_words[11 * count + 4] != 32'hFFFFFFFF) begin
      item = {other_words[11 * count + 3], other_words[11 * count + 2], other_words[11 * count + 1],
              other_words[11 * count]};
      expected = {other_words[11 * count + 10], other_words[11 * count + 9], other_words[11 * count + 8],
                  other_words[11 * count + 7], other_words[11 * count + 6], other_words[11 * count + 5]};
      fields = unpack_item(item);
      if (expected_descriptor(fields, int'(other_words[11 * count + 4])) !== expected) begin
        mismatches++;
        if (mismatches < 4)
          fail($sformatf("vectors: descriptor case %0d differs from the bench:%s", count,
                         descriptor_difference(expected_descriptor(fields, int'(other_words[11 * count + 4])),
                                               expected)));
      end
      // play each short item once, at its first record
      if (other_words[11 * count + 4] == 0 && tile_count(fields) <= 8) begin
        send_item(make_item(fields, 1'b1));
        played++;
      end
      count++;
    end
    note($sformatf("%0d descriptor cases checked, %0d of their items sent", count, played));
    if (count < 100)
      fail("vectors: descriptor case file missing or short");

    // item verdicts
    for (int i = 0; i < 16384; i++)
      other_words[i] = 32'hFFFFFFFF;
    $readmemh("tests/cases/item_cases.hex", other_words);
    count = 0;
    played = 0;
    while (count < 1000 && other_words[5 * count + 4] != 32'hFFFFFFFF) begin
      item = {other_words[5 * count + 3], other_words[5 * count + 2], other_words[5 * count + 1], other_words[5 * count]};
      fields = unpack_item(item);
      tiles = item_is_bad(fields) ? 0 : tile_count(fields);
      if (item_is_bad(fields) != other_words[5 * count + 4][0] || (fields.chunk_length > 16'd16) !=
          other_words[5 * count + 4][1] || tiles != int'(other_words[5 * count + 4][31:16]))
        fail($sformatf("vectors: item case %0d verdict %08x, the bench finds bad %0d and %0d tiles", count,
                       other_words[5 * count + 4], item_is_bad(fields), tiles));
      if (tiles <= 64) begin
        send_item(make_item(fields, 1'b1));
        played++;
      end
      count++;
    end
    note($sformatf("%0d item cases checked, %0d sent", count, played));
    if (count < 10)
      fail("vectors: item case file missing or short");
    wait_drained(30000, "vectors, descriptor and item cases");
  endtask

  task automatic run_vectors();
    int cases;
    int parts;
    int base;
    int batch_start;
    int slot;
    int unsigned key;
    logic [31:0] own;
    logic [31:0] stored_max;
    logic [31:0] stored_sum;
    logic [31:0] gain;
    logic [31:0] elements[ROW_ELEMENTS];
    int mismatches;

    for (int i = 0; i < CASE_LIMIT * CASE_WORDS; i++)
      case_words[i] = 32'hFFFFFFFF;
    $readmemh("tests/cases/merge_cases.hex", case_words);
    cases = 0;
    while (cases < CASE_LIMIT && case_words[cases * CASE_WORDS] >= 1 && case_words[cases * CASE_WORDS] <= 4)
      cases++;
    note($sformatf("%0d merge cases read", cases));
    if (cases == 0) begin
      fail("vectors: no case in tests/cases/merge_cases.hex");
      return;
    end

    // own arithmetic against the file
    mismatches = 0;
    for (int c = 0; c < cases; c++) begin
      base = c * CASE_WORDS;
      parts = int'(case_words[base]);
      stored_max = case_words[base + 1];
      stored_sum = case_words[base + 2];
      for (int i = 0; i < ROW_ELEMENTS; i++)
        elements[i] = case_words[base + 3 + i];
      for (int p = 1; p < parts; p++)
        merge_into(stored_max, stored_sum, elements, case_words[base + 1 + 130 * p], case_words[base + 2 + 130 * p],
                   base + 3 + 130 * p);
      for (int i = 0; i < ROW_ELEMENTS; i++) begin
        own = normalize(elements[i], fp_recip(stored_sum), row_is_zero(stored_max, stored_sum));
        if (own !== case_words[base + 521 + i]) begin
          mismatches++;
          if (mismatches < 6)
            fail($sformatf("vectors: case %0d element %0d, the bench computes %08x, the file gives %08x", c, i, own,
                           case_words[base + 521 + i]));
        end
      end
    end

    // play the cases through the ports, part by part in file order
    use_vectors = 1'b1;
    vector_compare = 1'b1;
    for (batch_start = 0; batch_start < cases; batch_start += 32) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = batch_start; c < batch_start + 32 && c < cases; c++) begin
          parts = int'(case_words[c * CASE_WORDS]);
          if (p < parts) begin
            slot = c - batch_start;
            if (p == 0) begin
              start_sequence(slot, (parts == 1) ? 2 : parts, 1'b0);
              key = {partial_sequence[slot], partial_position[slot]};
              vector_case[key] = c;
            end
            key = {partial_sequence[slot], partial_position[slot]};
            vector_rows[key].push_back(c * CASE_WORDS + 1 + 130 * p);
            if (parts == 1)
              send_item(vector_unsplit(slot));
            else
              send_item(split_part(slot, p));
          end
        end
        wait_drained(20000, "vectors");
      end
      for (int s = 0; s < 32; s++)
        partial_active[s] = 1'b0;
    end
    note($sformatf("%0d cases played, %0d merged rows compared with the file", cases, vector_rows_checked));
    if (vector_rows_checked != cases)
      fail($sformatf("vectors: %0d of %0d cases compared", vector_rows_checked, cases));
    use_vectors = 1'b0;
    vector_compare = 1'b0;
    check_unit_cases();
  endtask

  function automatic item_t vector_unsplit(input int slot);
    item_fields_t f;
    f = unpack_item(split_part(slot, 0).data);
    f.split = 1'b0;
    f.kv_start = 16'd0;
    f.kv_length = partial_position[slot] + 16'd1;
    return make_item(f, 1'b0);
  endfunction

  function automatic void merge_into(inout logic [31:0] max, inout logic [31:0] sum,
                                     inout logic [31:0] elements[ROW_ELEMENTS], input logic [31:0] new_max,
                                     input logic [31:0] new_sum, input int index);
    logic [31:0] gain;
    bit high_is_new;
    if (new_max == MINUS_INFINITY)
      return;
    if (max == MINUS_INFINITY) begin
      max = new_max;
      sum = new_sum;
      for (int i = 0; i < ROW_ELEMENTS; i++)
        elements[i] = case_words[index + i];
      return;
    end
    high_is_new = fp_greater(new_max, max);
    if (high_is_new) begin
      gain = merge_gain(max, new_max);
      sum = merge_term(new_sum, gain, sum);
      max = new_max;
      for (int i = 0; i < ROW_ELEMENTS; i++)
        elements[i] = merge_term(case_words[index + i], gain, elements[i]);
    end else begin
      gain = merge_gain(new_max, max);
      sum = merge_term(sum, gain, new_sum);
      for (int i = 0; i < ROW_ELEMENTS; i++)
        elements[i] = merge_term(elements[i], gain, case_words[index + i]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  int unsigned watchdog_cycles = 60000;

  function automatic void dump_state();
    string text;
    note($sformatf("items waiting %0d one-tile, %0d long; tiles expected %0d one-tile, %0d long",
                   short_queue.size(), long_queue.size(), short_tiles.size(), long_tiles.size()));
    note($sformatf("merged rows expected %0d, beat %0d; rows sent %0d; last td_ transfer in cycle %0d",
                   expect_tail - expect_head, merged_beat, rows_sent, last_transfer_cycle));
    text = "";
    for (int k = 0; k < SLOTS; k++)
      text = {text, $sformatf(" %0d/%0d", slot_loads[k].size(), array_tiles[k].size())};
    note({"outstanding/held per slot:", text});
    text = "";
    for (int p = 0; p < PARTIAL_SLOTS; p++)
      if (partial_active[p] || !slot_released[p] || store_busy[p])
        text = {text, $sformatf(" %0d:%0d%0d%0d%0d-%0d/%0d", p, partial_active[p], partial_hold[p], slot_released[p],
                                store_busy[p], partial_sent[p], partial_parts[p])};
    note({"partial slots (active, held, released, stored, sent/parts):", text});
    note($sformatf("ports: wi %0d/%0d/%0d td %0d/%0d pr %0d/%0d mo %0d/%0d", wi_valid, wi_ready, wi_long_ready,
                   td_valid, td_ready, pr_valid, pr_ready, mo_valid, mo_ready));
  endfunction

  initial begin : watchdog
    wait (options_ready);
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d core cycles in run %s", cycle, test_name);
        dump_state();
        $fatal(1, "watchdog");
      end
    end
  end

  initial begin : main
    common_start();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "dispatch": run_dispatch();
      "mixed": run_mixed();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "bist": run_bist(1'b0);
      "bist_fault": run_bist(1'b1);
      "vectors": run_vectors();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
