// Dispatch path unit testbench
`timescale 1ns / 1ps

module dispatch_tb;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [2:0]   reserved_slots;
  logic [3:0]   long_share;
  logic [2:0]   slot_credits;
  logic         wi_valid;
  logic         wi_ready;
  logic         wi_long_ready;
  logic [127:0] wi_data;
  logic         td_valid;
  logic         td_ready;
  logic [191:0] td_data;
  logic [7:0]   td_credit;
  logic         queue_ce;
  logic         queue_we;
  logic [7:0]   queue_addr;
  logic [127:0] queue_wdata;
  logic [127:0] queue_rdata;
  logic         tile_re;
  logic [5:0]   tile_raddr;
  logic [63:0]  tile_rdata;
  logic         tile_we;
  logic [5:0]   tile_waddr;
  logic [63:0]  tile_wdata;
  logic         item_error;
  logic         credit_error;

  dispatch_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .test_enable(1'b0),
    .reserved_slots(reserved_slots),
    .long_share(long_share),
    .slot_credits(slot_credits),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_long_ready(wi_long_ready),
    .wi_data(wi_data),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_credit(td_credit),
    .queue_ce(queue_ce),
    .queue_we(queue_we),
    .queue_addr(queue_addr),
    .queue_wdata(queue_wdata),
    .queue_rdata(queue_rdata),
    .tile_re(tile_re),
    .tile_raddr(tile_raddr),
    .tile_rdata(tile_rdata),
    .tile_we(tile_we),
    .tile_waddr(tile_waddr),
    .tile_wdata(tile_wdata),
    .item_error(item_error),
    .credit_error(credit_error)
  );

  // test selection
  string test_name;
  int    seed;
  int    errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Read data is scrambled on every cycle without a read, so a late capture shows up as a data error.
  logic [127:0] queue_memory [256];
  logic [63:0]  tile_memory [64];

  always @(posedge clk) begin
    if (queue_ce && queue_we) begin
      queue_memory[queue_addr] <= queue_wdata;
    end
    if (queue_ce && !queue_we) begin
      queue_rdata <= queue_memory[queue_addr];
    end else begin
      queue_rdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (tile_we) begin
      tile_memory[tile_waddr] <= tile_wdata;
    end
    if (tile_re) begin
      tile_rdata <= tile_memory[tile_raddr];
    end else begin
      tile_rdata <= {$urandom, $urandom};
    end
  end

  // scenario knobs
  int  valid_percent = 100;
  int  ready_percent = 100;
  int  stall_length = 0;
  int  service_min = 2;
  int  service_max = 6;
  bit  hold_long = 1'b0;
  bit  hold_all = 1'b0;
  int  long_percent = 50;
  bit  expect_error = 1'b0;
  bit  expect_credit_error = 1'b0;
  bit  check_share = 1'b0;

  // item stimulus, one queue per class
  logic [89:0] short_items[$];
  logic [89:0] long_items[$];
  logic [191:0] expected[2][$];
  int  items_sent = 0;
  int  tiles_expected = 0;
  int  tiles_seen = 0;
  bit  long_ready_before = 1'b0;
  bit  presenting_long = 1'b0;
  longint enter_cycle[2][$];

  function automatic logic [89:0] make_item(input int sequence_number, input int query_start, input int chunk,
                                            input int kv_start, input int kv_length, input int partial_slot,
                                            input bit split, input int parts);
    logic [89:0] item;
    item[15:0] = 16'(sequence_number);
    item[31:16] = 16'(query_start);
    item[47:32] = 16'(chunk);
    item[63:48] = 16'(kv_start);
    item[79:64] = 16'(kv_length);
    item[85:80] = 6'(partial_slot);
    item[86] = split;
    item[89:87] = 3'(parts);
    return item;
  endfunction

  function automatic bit item_bad(input logic [89:0] item);
    int chunk;
    int parts;
    chunk = int'(item[47:32]);
    parts = int'(item[89:87]);
    if (chunk == 0 || item[79:64] == 16'd0) begin
      return 1'b1;
    end
    if (item[86] && (chunk != 1 || parts < 2 || parts > 4)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int tile_load(input int rows, input int kv_length);
    return rows * ((kv_length + 63) / 64);
  endfunction

  // reference descriptor
  function automatic logic [191:0] make_descriptor(input logic [89:0] item, input int tile);
    logic [191:0] descriptor;
    int chunk;
    int rows;
    int position;
    int kv_end;
    int base;
    int limit;
    chunk = int'(item[47:32]);
    rows = (chunk - 16 * tile > 16) ? 16 : chunk - 16 * tile;
    position = (int'(item[31:16]) + 16 * tile) % 65536;
    kv_end = int'(item[63:48]) + int'(item[79:64]) - 1;
    base = (position < kv_end) ? position : kv_end;
    descriptor = '0;
    descriptor[15:0] = item[15:0];
    descriptor[31:16] = 16'(position);
    descriptor[47:32] = item[63:48];
    descriptor[63:48] = item[79:64];
    descriptor[79:64] = 16'(base);
    descriptor[84:80] = 5'(rows);
    descriptor[90:85] = item[85:80];
    descriptor[91] = item[86];
    descriptor[94:92] = item[89:87];
    descriptor[95] = chunk > 16;
    for (int row = 0; row < rows; row++) begin
      limit = (position + row < kv_end) ? position + row : kv_end;
      descriptor[96 + 4 * row +: 4] = 4'(limit - base);
    end
    descriptor[175:160] = 16'(tile);
    descriptor[176] = (16 * (tile + 1) >= chunk);
    return descriptor;
  endfunction

  // drive work items
  always @(negedge clk) begin
    if (!rst_n) begin
      wi_valid <= 1'b0;
      presenting_long <= 1'b0;
    end else begin
      bit long_allowed;
      bit want_long;
      long_allowed = long_ready_before && long_items.size() > 0;
      want_long = long_allowed && (short_items.size() == 0 || ($urandom % 100) < long_percent);
      if (($urandom % 100) >= valid_percent) begin
        wi_valid <= 1'b0;
        wi_data <= {$urandom, $urandom, $urandom, $urandom};
      end else if (want_long) begin
        wi_valid <= 1'b1;
        wi_data <= {38'(128'({$urandom, $urandom})), long_items[0]};
        presenting_long <= 1'b1;
      end else if (short_items.size() > 0) begin
        wi_valid <= 1'b1;
        wi_data <= {38'(128'({$urandom, $urandom})), short_items[0]};
        presenting_long <= 1'b0;
      end else begin
        wi_valid <= 1'b0;
      end
    end
  end

  // Record each transfer and its expected tiles.
  always @(posedge clk) begin
    if (rst_n) begin
      long_ready_before <= wi_long_ready;
      if (wi_valid && wi_ready) begin
        logic [89:0] item;
        int chunk;
        int class_index;
        if (presenting_long) begin
          item = long_items.pop_front();
        end else begin
          item = short_items.pop_front();
        end
        items_sent++;
        if (!item_bad(item)) begin
          chunk = int'(item[47:32]);
          class_index = chunk > 16 ? 1 : 0;
          for (int tile = 0; tile * 16 < chunk; tile++) begin
            expected[class_index].push_back(make_descriptor(item, tile));
            enter_cycle[class_index].push_back(cycle);
            tiles_expected++;
          end
        end
      end
    end else begin
      long_ready_before <= 1'b0;
    end
  end

  // array model
  int        credit_limit;
  bit        slot_long[8][$];
  longint    slot_due[8][$];
  int        slot_outstanding_max = 0;
  int        decode_wait_max = 0;
  longint    transfer_cycles[$];
  logic [191:0] held_data;
  bit        held_valid = 1'b0;
  int        stall_left = 0;

  function automatic int effective_credits(input logic [2:0] value);
    if (value == 3'd0) begin
      return 1;
    end
    if (value > 3'd4) begin
      return 4;
    end
    return int'(value);
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      td_ready <= 1'b0;
      td_credit <= 8'd0;
      stall_left = 0;
    end else begin
      logic [7:0] pulse;
      pulse = 8'd0;
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_due[slot].size() > 0 && !hold_all) begin
          if (!(hold_long && slot_long[slot][0]) && slot_due[slot][0] <= cycle) begin
            pulse[slot] = 1'b1;
          end
        end
      end
      td_credit <= pulse;
      if (stall_left > 0) begin
        stall_left--;
        td_ready <= 1'b0;
      end else if (($urandom % 100) >= ready_percent) begin
        stall_left = stall_length > 0 ? $urandom % stall_length : 0;
        td_ready <= 1'b0;
      end else begin
        td_ready <= 1'b1;
      end
    end
  end

  // The work-queue skid must never be pushed while full.
  always @(posedge clk) begin
    if (rst_n && dut.u_queue.skid_push && !dut.u_queue.skid_pop && dut.u_queue.skid_count == 2'd2) begin
      fail("work-queue skid overflow");
    end
  end

  // Check each transfer against the reference and the array's view of the slot.
  int last_long_gap = 0;
  int shorts_since_long = 0;
  int share_checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (td_credit[slot]) begin
          void'(slot_long[slot].pop_front());
          void'(slot_due[slot].pop_front());
        end
      end
      if (held_valid && (!td_valid || td_data != held_data)) begin
        fail("td_valid or td_data changed before the transfer");
      end
      held_valid <= td_valid && !td_ready;
      held_data <= td_data;
      if (td_valid && td_ready) begin
        int slot;
        int class_index;
        logic [191:0] reference;
        slot = int'(td_data[179:177]);
        class_index = int'(td_data[95]);
        tiles_seen++;
        transfer_cycles.push_back(cycle);
        if (expected[class_index].size() == 0) begin
          fail($sformatf("unexpected tile %h", td_data));
        end else begin
          longint entered;
          reference = expected[class_index].pop_front();
          reference[179:177] = td_data[179:177];
          entered = enter_cycle[class_index].pop_front();
          if (reference != td_data) begin
            fail($sformatf("descriptor\n  got  %h\n  want %h", td_data, reference));
          end
          if (class_index == 0 && int'(cycle - entered) > decode_wait_max) begin
            decode_wait_max = int'(cycle - entered);
          end
        end
        if (slot_due[slot].size() >= effective_credits(slot_credits)) begin
          fail($sformatf("slot %0d over its credit limit", slot));
        end
        if (class_index == 0) begin
          foreach (slot_long[slot][i]) begin
            if (slot_long[slot][i]) begin
              fail($sformatf("one-tile tile sent to slot %0d behind a long tile", slot));
            end
          end
        end else if (slot < int'(reserved_slots)) begin
          fail($sformatf("long tile sent to reserved slot %0d", slot));
        end
        begin
          longint start;
          start = cycle + 1;
          if (slot_due[slot].size() > 0 && slot_due[slot][slot_due[slot].size() - 1] >= start) begin
            start = slot_due[slot][slot_due[slot].size() - 1] + 1;
          end
          slot_long[slot].push_back(td_data[95]);
          slot_due[slot].push_back(start + service_min + $urandom % (service_max - service_min + 1));
        end
        if (slot_due[slot].size() > slot_outstanding_max) begin
          slot_outstanding_max = slot_due[slot].size();
        end
        if (check_share && expected[0].size() < 24) begin
          check_share = 1'b0;
        end
        if (check_share) begin
          if (class_index == 1) begin
            if (share_checked > 1 && shorts_since_long != effective_share()) begin
              fail($sformatf("%0d one-tile tiles between long tiles, expected %0d", shorts_since_long,
                             effective_share()));
            end
            share_checked++;
            shorts_since_long = 0;
          end else begin
            shorts_since_long++;
          end
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  function automatic int effective_share();
    return long_share == 4'd0 ? 1 : int'(long_share);
  endfunction

  // Reference slot choice. A choice in cycle c sees credit pulses up to cycle c-3 and every earlier choice.
  bit     model_long[8][$];
  int     model_load[8][$];
  int     model_sent[8];
  logic [7:0] pulse_history[4];
  logic       sent_history_valid[4];
  int         sent_history_slot[4];
  int     choices = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        model_long[slot].delete();
        model_load[slot].delete();
        model_sent[slot] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        pulse_history[i] = 8'd0;
        sent_history_valid[i] = 1'b0;
      end
    end else begin
      logic [7:0] pulses;
      pulses = pulse_history[(cycle - 3) % 4];
      for (int slot = 0; slot < 8; slot++) begin
        if (pulses[slot] && model_sent[slot] > 0) begin
          void'(model_long[slot].pop_front());
          void'(model_load[slot].pop_front());
          model_sent[slot]--;
        end
      end
      if (sent_history_valid[(cycle - 3) % 4]) begin
        model_sent[sent_history_slot[(cycle - 3) % 4]]++;
      end
      if (dut.u_balancer.commit) begin
        bit is_long;
        int best;
        int best_load;
        int chosen;
        int load;
        is_long = dut.u_balancer.commit_long;
        best = -1;
        best_load = 0;
        for (int slot = 0; slot < 8; slot++) begin
          bit open;
          bit held;
          int total;
          held = 1'b0;
          total = 0;
          foreach (model_long[slot][i]) begin
            held |= model_long[slot][i];
            total += model_load[slot][i];
          end
          open = model_load[slot].size() < effective_credits(slot_credits);
          if (is_long) begin
            open &= slot >= int'(reserved_slots);
          end else begin
            open &= !held;
          end
          if (open && (best < 0 || total < best_load)) begin
            best = slot;
            best_load = total;
          end
        end
        chosen = int'(dut.u_balancer.win_index);
        load = int'(dut.u_balancer.tile_load);
        choices++;
        if (best < 0) begin
          fail("choice with no open slot");
        end else if (chosen != best) begin
          fail($sformatf("choice %0d: slot %0d, reference slot %0d (long %0d)", choices, chosen, best, is_long));
        end
        model_long[chosen].push_back(is_long);
        model_load[chosen].push_back(load);
      end
      pulse_history[cycle % 4] = td_credit;
      sent_history_valid[cycle % 4] = td_valid && td_ready;
      sent_history_slot[cycle % 4] = int'(dut.u_causal.front_slot);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // item generators
  int sequence_counter = 0;

  function automatic logic [89:0] random_item(input int chunk);
    int kv_length;
    int kv_start;
    int query_start;
    bit split;
    case ($urandom % 4)
      0: kv_length = 1 + $urandom % 64;
      1: kv_length = 1 + $urandom % 4096;
      2: kv_length = 1 + $urandom % 65536;
      default: kv_length = 64 * (1 + $urandom % 32);
    endcase
    kv_start = $urandom % (65537 - kv_length);
    case ($urandom % 3)
      0: query_start = kv_start + kv_length - chunk + ($urandom % 33) - 16;
      1: query_start = kv_start + ($urandom % (kv_length + 1));
      default: query_start = $urandom % 65536;
    endcase
    if (query_start < 0) begin
      query_start = 0;
    end
    if (query_start + chunk > 65536) begin
      query_start = 65536 - chunk;
    end
    split = (chunk == 1) && ($urandom % 4 == 0);
    sequence_counter++;
    return make_item(sequence_counter, query_start, chunk, kv_start, kv_length, $urandom % 64, split,
                     split ? 2 + $urandom % 3 : $urandom % 8);
  endfunction

  task automatic add_short(input int count);
    for (int i = 0; i < count; i++) begin
      int chunk;
      chunk = ($urandom % 2 == 0) ? 1 : 1 + $urandom % 16;
      short_items.push_back(random_item(chunk));
    end
  endtask

  task automatic add_long(input int count, input int largest);
    for (int i = 0; i < count; i++) begin
      long_items.push_back(random_item(17 + $urandom % (largest - 16)));
    end
  endtask

  task automatic add_bad(input int count);
    for (int i = 0; i < count; i++) begin
      logic [89:0] item;
      item = random_item(1 + $urandom % 40);
      case ($urandom % 4)
        0: item[47:32] = 16'd0;
        1: item[79:64] = 16'd0;
        2: begin
          item[86] = 1'b1;
          item[89:87] = 3'(2 + $urandom % 3);
          if (item[47:32] == 16'd1) begin
            item[47:32] = 16'd2;
          end
        end
        default: begin
          item[86] = 1'b1;
          item[47:32] = 16'd1;
          item[89:87] = ($urandom % 2 == 0) ? 3'(($urandom % 2)) : 3'(5 + $urandom % 3);
        end
      endcase
      if (item[47:32] > 16'd16) begin
        long_items.push_back(item);
      end else begin
        short_items.push_back(item);
      end
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Wait until every expected tile has left and every slot is empty.
  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while (waited < limit_cycles) begin
      bit busy;
      @(posedge clk);
      waited++;
      busy = short_items.size() > 0 || long_items.size() > 0 || expected[0].size() > 0 || expected[1].size() > 0;
      for (int slot = 0; slot < 8; slot++) begin
        busy |= slot_due[slot].size() > 0;
      end
      if (!busy) begin
        repeat (20) @(posedge clk);
        return;
      end
    end
    fail($sformatf("time-out with %0d one-tile and %0d long tiles still expected, %0d and %0d items unsent",
                   expected[0].size(), expected[1].size(), short_items.size(), long_items.size()));
  endtask

  // scenarios
  task automatic run_mixed(input int items);
    add_short(items / 2);
    add_long(items / 4, 200);
    add_long(items / 16, 1000);
    drain(400000);
  endtask

  task automatic run_rate();
    longint first;
    longint last;
    real figure;
    slot_credits = 3'd4;
    reserved_slots = 3'd1;
    service_min = 1;
    service_max = 1;
    hold_all = 1'b1;
    add_short(400);
    repeat (300) @(posedge clk);
    hold_all = 1'b0;
    transfer_cycles.delete();
    drain(20000);
    first = transfer_cycles[100];
    last = transfer_cycles[300];
    figure = real'(last - first) / 200.0;
    $display("FIGURE issue_cycles %0.3f (one-tile items, tiles 100 to 300)", figure);
    if (figure != 2.0) begin
      fail($sformatf("one-tile issue interval %0.3f, limit 2", figure));
    end
    add_long(20, 600);
    repeat (200) @(posedge clk);
    transfer_cycles.delete();
    drain(20000);
    first = transfer_cycles[20];
    last = transfer_cycles[220];
    figure = real'(last - first) / 200.0;
    $display("FIGURE issue_cycles_long %0.3f (long items, tiles 20 to 220)", figure);
    if (figure != 2.0) begin
      fail($sformatf("long issue interval %0.3f, limit 2", figure));
    end
  endtask

  task automatic run_long_full();
    int short_accepted;
    int long_low_cycles;
    // hold every long tile so the long region fills
    hold_long = 1'b1;
    reserved_slots = 3'd2;
    slot_credits = 3'd2;
    long_percent = 100;
    add_long(200, 100);
    repeat (3000) @(posedge clk);
    if (wi_long_ready) begin
      fail("wi_long_ready high with the long region held full");
    end
    add_short(300);
    short_accepted = items_sent;
    long_low_cycles = 0;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      long_low_cycles += !wi_long_ready;
    end
    short_accepted = items_sent - short_accepted;
    $display("long region full: %0d one-tile items accepted in 2000 cycles, wi_long_ready low %0d cycles",
             short_accepted, long_low_cycles);
    if (short_accepted < 300) begin
      fail($sformatf("only %0d one-tile items entered while the long region was full", short_accepted));
    end
    hold_long = 1'b0;
    drain(200000);
  endtask

  task automatic run_long_burst();
    int burst;
    ready_percent = 0;
    long_percent = 100;
    add_long(300, 40);
    repeat (1500) @(posedge clk);
    burst = items_sent;
    $display("long burst: %0d long items taken with td_ready low", burst);
    if (burst < 128) begin
      fail($sformatf("only %0d long items taken before the queue filled", burst));
    end
    ready_percent = 100;
    drain(200000);
  endtask

  task automatic run_long_credits();
    hold_long = 1'b1;
    reserved_slots = 3'd1;
    slot_credits = 3'd2;
    // Light long tiles make a long-held slot the least loaded, so only the guard keeps decodes off it.
    for (int i = 0; i < 40; i++) begin
      long_items.push_back(make_item(1000 + i, 0, 17 + $urandom % 300, 0, 1 + $urandom % 64, 0, 1'b0, 0));
    end
    repeat (400) @(posedge clk);
    valid_percent = 5;
    decode_wait_max = 0;
    for (int i = 0; i < 150; i++) begin
      short_items.push_back(make_item(2000 + i, 5000, 1, 0, 4000 + $urandom % 60000, 0, 1'b0, 0));
    end
    repeat (5000) @(posedge clk);
    $display("decodes with every long credit taken: longest wait %0d cycles from transfer to dispatch",
             decode_wait_max);
    if (decode_wait_max > 40) begin
      fail($sformatf("decode waited %0d cycles", decode_wait_max));
    end
    valid_percent = 100;
    hold_long = 1'b0;
    drain(400000);
    // One light long tile on each of slots 1 to 7 leaves them free and least loaded, while a burst of heavy
    // decodes fills slot 0.
    hold_long = 1'b1;
    slot_credits = 3'd4;
    long_items.push_back(make_item(3000, 0, 112, 0, 64, 0, 1'b0, 0));
    repeat (100) @(posedge clk);
    for (int i = 0; i < 60; i++) begin
      short_items.push_back(make_item(4000 + i, 5000, 1 + $urandom % 16, 0, 4000 + $urandom % 60000, 0, 1'b0, 0));
    end
    repeat (2000) @(posedge clk);
    hold_long = 1'b0;
    drain(100000);
  endtask

  task automatic run_least_load();
    // Hold every tile, so the loads only grow and each choice is checked against the reference.
    hold_all = 1'b1;
    slot_credits = 3'd4;
    reserved_slots = 3'd0;
    for (int i = 0; i < 24; i++) begin
      short_items.push_back(make_item(i, 100, 1 + $urandom % 16, 0, 1 + $urandom % 2000, 0, 1'b0, 0));
    end
    repeat (400) @(posedge clk);
    begin
      int total;
      total = 0;
      for (int slot = 0; slot < 8; slot++) begin
        total += slot_due[slot].size();
      end
      if (total != 24) begin
        fail($sformatf("%0d of 24 tiles dispatched with free credits", total));
      end
    end
    hold_all = 1'b0;
    drain(20000);
    // ties go to the lowest index
    hold_all = 1'b1;
    for (int i = 0; i < 8; i++) begin
      short_items.push_back(make_item(i, 0, 16, 0, 64, 0, 1'b0, 0));
    end
    repeat (200) @(posedge clk);
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_due[slot].size() != 1) begin
        fail($sformatf("equal loads: slot %0d holds %0d tiles", slot, slot_due[slot].size()));
      end
    end
    hold_all = 1'b0;
    drain(20000);
  endtask

  task automatic run_share();
    check_share = 1'b1;
    slot_credits = 3'd4;
    reserved_slots = 3'd0;
    service_min = 1;
    service_max = 1;
    ready_percent = 0;
    long_percent = 20;
    add_long(30, 400);
    add_short(110);
    repeat (2000) @(posedge clk);
    ready_percent = 100;
    repeat (600) @(posedge clk);
    check_share = 1'b0;
    $display("LONG_SHARE %0d: %0d long tiles checked", effective_share(), share_checked);
    if (share_checked < 20) begin
      fail($sformatf("only %0d long tiles in the share window", share_checked));
    end
    drain(200000);
  endtask

  task automatic run_credit_latency();
    // A pulse 3 cycles before the choice frees the slot; the bench reference checks the exact cycle.
    slot_credits = 3'd1;
    reserved_slots = 3'd0;
    service_min = 1;
    service_max = 1;
    for (int gap = 0; gap < 40; gap++) begin
      service_max = 1 + gap % 7;
      service_min = service_max;
      add_short(10);
      add_long(2, 60);
      drain(20000);
    end
  endtask

  task automatic run_stray_credit();
    // pulses with nothing outstanding are ignored
    slot_credits = 3'd1;
    reserved_slots = 3'd0;
    hold_all = 1'b1;
    ready_percent = 0;
    add_short(8);
    repeat (100) @(posedge clk);
    if (credit_error) begin
      fail("credit_error set before the stray pulses");
    end
    expect_credit_error = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      force td_credit = 8'hFF;
      @(negedge clk);
      release td_credit;
    end
    ready_percent = 100;
    repeat (100) @(posedge clk);
    hold_all = 1'b0;
    drain(20000);
  endtask

  // Hold td_ready high and pulse one slot in the cycle that the offered tile is transferred.
  task automatic transfer_with_pulse(input bit own_slot, output int slot, output int pulsed);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!td_valid && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!td_valid) begin
      fail("no tile offered for the credit pulse");
      return;
    end
    slot = int'(td_data[179:177]);
    pulsed = slot;
    if (!own_slot) begin
      for (int other = 7; other >= 0; other--) begin
        if (other != slot && slot_due[other].size() == 0) begin
          pulsed = other;
        end
      end
    end
    force td_ready = 1'b1;
    force td_credit = 8'd1 << pulsed;
    @(negedge clk);
    release td_ready;
    release td_credit;
  endtask

  task automatic run_credit_error();
    int slot;
    int pulsed;
    slot_credits = 3'd1;
    reserved_slots = 3'd0;
    hold_all = 1'b1;
    ready_percent = 0;

    // own slot, which ends nothing and is no error
    add_short(1);
    transfer_with_pulse(1'b1, slot, pulsed);
    repeat (10) @(posedge clk);
    $display("pulse on slot %0d in the cycle of its own transfer: credit_error %0d", pulsed, credit_error);
    if (credit_error) begin
      fail("credit_error set by a pulse in the cycle of its own slot's transfer");
    end

    // another slot, which holds no tile
    add_short(1);
    transfer_with_pulse(1'b0, slot, pulsed);
    repeat (10) @(posedge clk);
    $display("pulse on idle slot %0d in the cycle of a transfer to slot %0d: credit_error %0d", pulsed, slot,
             credit_error);
    if (!credit_error) begin
      fail("credit_error clear after a pulse on an idle slot");
    end
    expect_credit_error = 1'b1;
    ready_percent = 100;
    hold_all = 1'b0;
    drain(20000);
  endtask

  task automatic run_limits();
    int total;
    int limit;
    // Hold every tile, so each slot fills to its limit and no further.
    hold_all = 1'b1;
    reserved_slots = 3'd0;
    limit = effective_credits(slot_credits);
    add_short(60);
    repeat (600) @(posedge clk);
    total = 0;
    for (int slot = 0; slot < 8; slot++) begin
      total += slot_due[slot].size();
      if (slot_due[slot].size() != limit) begin
        fail($sformatf("slot %0d holds %0d tiles, limit %0d", slot, slot_due[slot].size(), limit));
      end
    end
    $display("credit limit %0d: %0d tiles held by 8 slots", limit, total);
    hold_all = 1'b0;
    drain(50000);
  endtask

  task automatic run_bad();
    expect_error = 1'b1;
    add_short(40);
    add_bad(30);
    add_long(10, 100);
    drain(100000);
  endtask

  task automatic run_reset();
    add_short(100);
    add_long(20, 300);
    ready_percent = 70;
    repeat (700) @(posedge clk);
    // reset between edges, then check that the path comes back empty
    #0.3;
    rst_n = 1'b0;
    #0.01;
    if (wi_ready || wi_long_ready || td_valid) begin
      fail("ready or valid high during reset");
    end
    short_items.delete();
    long_items.delete();
    expected[0].delete();
    expected[1].delete();
    enter_cycle[0].delete();
    enter_cycle[1].delete();
    for (int slot = 0; slot < 8; slot++) begin
      slot_due[slot].delete();
      slot_long[slot].delete();
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #0.01;
    if (!wi_ready) begin
      fail("wi_ready low in the first cycle after reset");
    end
    repeat (30) @(posedge clk);
    if (td_valid) begin
      fail("tile left after reset");
    end
    add_short(60);
    add_long(10, 200);
    drain(100000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reserved_slots = 3'd1;
    long_share = 4'd4;
    slot_credits = 3'd2;
    wi_valid = 1'b0;
    wi_data = '0;
    td_ready = 1'b0;
    td_credit = 8'd0;
    begin
      int value;
      if ($value$plusargs("credits=%d", value)) slot_credits = 3'(value);
      if ($value$plusargs("reserved=%d", value)) reserved_slots = 3'(value);
      if ($value$plusargs("share=%d", value)) long_share = 4'(value);
      if ($value$plusargs("ready=%d", value)) ready_percent = value;
      if ($value$plusargs("valid=%d", value)) valid_percent = value;
      if ($value$plusargs("stall=%d", value)) stall_length = value;
      if ($value$plusargs("service=%d", value)) service_max = value;
    end
    $display("test %s seed %0d: credits %0d reserved %0d share %0d", test_name, seed, slot_credits,
             reserved_slots, long_share);
    apply_reset();
    case (test_name)
      "mixed": run_mixed(400);
      "rate": run_rate();
      "long_full": run_long_full();
      "long_burst": run_long_burst();
      "long_credits": run_long_credits();
      "least_load": run_least_load();
      "share": run_share();
      "credit_latency": run_credit_latency();
      "stray_credit": run_stray_credit();
      "credit_error": run_credit_error();
      "bad": run_bad();
      "limits": run_limits();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (item_error != expect_error) begin
      fail($sformatf("item_error %0d, expected %0d", item_error, expect_error));
    end
    if (credit_error != expect_credit_error) begin
      fail($sformatf("credit_error %0d, expected %0d", credit_error, expect_credit_error));
    end
    $display("tiles %0d of %0d, choices %0d, most tiles held by one slot %0d", tiles_seen, tiles_expected,
             choices, slot_outstanding_max);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
