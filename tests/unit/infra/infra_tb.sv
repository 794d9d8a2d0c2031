// Top-level infrastructure testbench
`timescale 1ns/1ps

module infra_tb;
  import canopus_pkg::*;

  // A word sampled at ring edge n is sampled by the next tile at edge n+2.
  localparam int RING_LATENCY = 2;
  localparam realtime RING_PERIOD = 10.0;

  // Check VERSION against the register map, not against the package that the RTL reads.
  localparam logic [15:0] EXPECTED_VERSION = 16'h0101;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = 17'd0;
  logic [16:0]  scan_out;
  logic         wi_valid = 1'b0;
  logic         wi_ready;
  logic         wi_long_ready;
  // a one-row item of one key
  logic [127:0] wi_data = {48'd0, 16'd1, 16'd0, 16'd1, 16'd0, 16'd0};
  logic         td_valid;
  logic         td_ready = 1'b0;
  logic [191:0] td_data;
  logic [7:0]   td_credit = 8'd0;
  logic         pr_valid = 1'b0;
  logic         pr_ready;
  logic [255:0] pr_data = 256'd0;
  logic         mo_valid;
  logic         mo_ready = 1'b0;
  logic [159:0] mo_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 16'd0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  int           errors = 0;
  int           ring_cycle = 0;
  int           core_cycle = 0;
  logic [15:0]  out_word [int];
  string        test_name;
  string        known_tests [$] = '{"all", "frames", "apply", "idle_read", "ring_reset", "core_reset", "bist", "refused",
                                    "credit_error", "status_clear", "ring_window", "status_clear_item",
                                    "status_clear_row", "bist_item", "status_word", "break_idle"};

  canopus_ats dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_long_ready(wi_long_ready),
    .wi_data(wi_data),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_credit(td_credit),
    .pr_valid(pr_valid),
    .pr_ready(pr_ready),
    .pr_data(pr_data),
    .mo_valid(mo_valid),
    .mo_ready(mo_ready),
    .mo_data(mo_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks, asynchronous to each other
  always #0.556 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // count and time edges, and log ring output words
  realtime      core_edge_time = 0;
  realtime      core_period = 0;
  realtime      ring_edge_time = 0;
  realtime      ring_period = 0;

  // port activity, counted from the last clear_activity()
  int           item_transfers = 0;
  int           item_edge = 0;
  int           start_count = 0;
  int           start_edge = 0;
  realtime      start_time = 0;
  logic [1:0]   readies_after_start = 2'b11;
  int           busy_edges = 0;
  int           last_busy_edge = 0;
  int           tile_count = 0;
  int           tile_edge = 0;
  logic [191:0] tile_data = 192'd0;
  int           merged_beats = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (wi_valid && wi_ready) begin
      item_transfers++;
      item_edge = core_cycle;
    end
    if (dut.bist_start === 1'b1) begin
      start_count++;
      start_edge = core_cycle;
      start_time = core_edge_time;
    end
    if (start_count > 0 && core_cycle == start_edge + 1) readies_after_start = {wi_ready, wi_long_ready};
    if (dut.bist_busy === 1'b1) begin
      busy_edges++;
      last_busy_edge = core_cycle;
    end
    if (td_valid && td_ready) begin
      tile_count++;
      tile_edge = core_cycle;
      tile_data = td_data;
    end
    if (mo_valid) merged_beats++;
  end

  // One state of the memory test and its results, and the core edge that started it.
  typedef struct {
    logic [6:0]  status;
    logic [11:0] fail;
    realtime     start;
  } bist_state_t;

  // a register read and the ring edge that samples its command word
  typedef struct {
    int          edge_number;
    realtime     sample_time;
    logic [7:0]  address;
  } ring_read_t;

  bit           track_states = 1'b0;
  bist_state_t  states [$];

  // record every change of the memory test's outputs
  always @(negedge core_clk) begin
    logic [6:0] status;
    status = {3'b000, dut.bist_busy, dut.bist_refused, dut.bist_pass, dut.bist_done};
    if (track_states && (states.size() == 0 || states[$].status != status || states[$].fail != dut.bist_fail)) begin
      states.push_back('{status, dut.bist_fail, core_edge_time});
    end
  end

  // time each BIST run
  int busy_start = 0;
  int busy_length = 0;

  always @(posedge core_clk) begin
    if (dut.bist_busy === 1'b1 && busy_start == 0) busy_start = core_cycle;
    if (dut.bist_busy !== 1'b1 && busy_start != 0) begin
      busy_length = core_cycle - busy_start;
      busy_start = 0;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_period = $realtime - ring_edge_time;
    ring_edge_time = $realtime;
    if (ring_out_valid) out_word[ring_cycle] = ring_out_data;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  task automatic ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // Drive words in consecutive cycles and return the edge that samples the first.
  task automatic send_words(input logic [15:0] words [$], output int arrival);
    @(posedge ring_clk);
    #1;
    arrival = ring_cycle + 1;
    foreach (words[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'hxxxx;
  endtask

  function automatic logic [15:0] command(input int hops, input logic [3:0] operation, input logic [7:0] address);
    return {hops[3:0], operation, address};
  endfunction

  // Drive words in consecutive cycles, the first sampled at ring edge first_edge.
  task automatic drive_words_at(input int first_edge, input logic [15:0] words [$]);
    while (ring_cycle < first_edge - 1) begin
      @(posedge ring_clk);
      #1;
    end
    check(ring_cycle == first_edge - 1, $sformatf("words for ring edge %0d driven after edge %0d", first_edge, ring_cycle));
    foreach (words[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'hxxxx;
  endtask

  // Return the first ring edge at least cycles ring periods after event_time. Call it away from ring edges.
  function automatic int ring_edge_after(input realtime event_time, input int cycles);
    int edge_number = ring_cycle;
    realtime edge_time = ring_edge_time;
    while (edge_time < event_time + cycles * RING_PERIOD - 0.0005) begin
      edge_number++;
      edge_time += RING_PERIOD;
    end
    return edge_number;
  endfunction

  // Read registers in back-to-back frames, the first command word sampled at ring edge first_edge.
  task automatic read_at(input int first_edge, input logic [7:0] addresses [$], output logic [15:0] values [$]);
    logic [15:0] words [$];
    int response;
    foreach (addresses[index]) begin
      words.push_back(command(0, OP_READ, addresses[index]));
      words.push_back(16'h0000);
    end
    drive_words_at(first_edge, words);
    ring_edges(RING_LATENCY + 1);
    values = {};
    foreach (addresses[index]) begin
      response = first_edge + 2 * index + RING_LATENCY;
      check(out_word.exists(response) && out_word[response] == command(0, OP_RESPONSE, addresses[index]),
            $sformatf("no response command at ring edge %0d for the read of %h", response, addresses[index]));
      values.push_back(out_word.exists(response + 1) ? out_word[response + 1] : 16'hdead);
    end
  endtask

  // Read STATUS with its command word sampled at the first ring edge cycles ring periods after event_time.
  task automatic read_status_after(input realtime event_time, input int cycles, output logic [15:0] value);
    logic [15:0] values [$];
    read_at(ring_edge_after(event_time, cycles), '{ADDR_STATUS}, values);
    value = values[0];
  endtask

  // Expect a STATUS value in the first read that must show the change at event_time.
  task automatic expect_status_after(input realtime event_time, input logic [15:0] expected, input string event_name);
    logic [15:0] value;
    read_status_after(event_time, 4, value);
    check(value == expected, $sformatf("STATUS read 4 ring cycles after %s reads %h, expected %h", event_name, value, expected));
  endtask

  // Compare ring_out word by word over edges first to last, naming each edge from base.
  task automatic expect_ring_out(input int first, input int last, input logic [15:0] expected [int], input int base,
                                 input string label);
    for (int cycle = first; cycle <= last; cycle++) begin
      if (expected.exists(cycle) && !out_word.exists(cycle)) begin
        check(1'b0, $sformatf("%s: no word at edge %0d, expected %h", label, cycle - base, expected[cycle]));
      end else if (!expected.exists(cycle) && out_word.exists(cycle)) begin
        check(1'b0, $sformatf("%s: ring_out %h at edge %0d, expected none", label, out_word[cycle], cycle - base));
      end else if (expected.exists(cycle) && out_word[cycle] != expected[cycle]) begin
        check(1'b0, $sformatf("%s: ring_out %h at edge %0d, expected %h", label, out_word[cycle], cycle - base,
                              expected[cycle]));
      end
    end
  endtask

  task automatic clear_activity();
    item_transfers = 0;
    start_count = 0;
    readies_after_start = 2'b11;
    busy_edges = 0;
    tile_count = 0;
    tile_data = 192'd0;
    merged_beats = 0;
  endtask

  function automatic int outputs_between(input int first, input int last);
    int count = 0;
    for (int cycle = first; cycle <= last; cycle++) begin
      if (out_word.exists(cycle)) count++;
    end
    return count;
  endfunction

  // Send one frame and check that exactly its two words come back in place.
  task automatic transact(input logic [15:0] command_word, input logic [15:0] data_word,
                          output logic [15:0] out_command, output logic [15:0] out_data);
    int arrival;
    send_words('{command_word, data_word}, arrival);
    ring_edges(RING_LATENCY + 3);
    check(outputs_between(arrival, arrival + RING_LATENCY + 3) == 2, $sformatf("frame %h: %0d words out", command_word, outputs_between(arrival, arrival + RING_LATENCY + 3)));
    check(out_word.exists(arrival + RING_LATENCY) && out_word.exists(arrival + RING_LATENCY + 1), $sformatf("frame %h: words not %0d cycles later", command_word, RING_LATENCY));
    out_command = out_word.exists(arrival + RING_LATENCY) ? out_word[arrival + RING_LATENCY] : 16'hdead;
    out_data = out_word.exists(arrival + RING_LATENCY + 1) ? out_word[arrival + RING_LATENCY + 1] : 16'hdead;
  endtask

  // Execute an operation on this tile and check the response command.
  task automatic execute(input logic [3:0] operation, input logic [7:0] address, input logic [15:0] data_word, output logic [15:0] response);
    logic [15:0] out_command;
    transact(command(0, operation, address), data_word, out_command, response);
    check(out_command == command(0, OP_RESPONSE, address), $sformatf("response command %h for op %0d address %h", out_command, operation, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    execute(OP_READ, address, 16'h0000, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data_word, input logic [15:0] expected);
    logic [15:0] value;
    execute(OP_WRITE, address, data_word, value);
    check(value == expected, $sformatf("write %h to %h answers %h, expected %h", data_word, address, value, expected));
  endtask

  task automatic expect_applied(input logic idle_read, input logic [2:0] reserved, input logic [3:0] share, input logic [2:0] credits);
    check(dut.idle_read == idle_read && dut.reserved_slots == reserved && dut.long_share == share && dut.slot_credits == credits,
          $sformatf("applied %0d %0d %0d %0d, expected %0d %0d %0d %0d", dut.idle_read, dut.reserved_slots, dut.long_share,
                    dut.slot_credits, idle_read, reserved, share, credits));
  endtask

  task automatic release_resets();
    #7.7;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_edges(6);
  endtask

  task automatic both_resets();
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_edges(3);
    release_resets();
  endtask

  // check the outputs that reset must hold low
  task automatic expect_ports_low(input string when);
    check(!wi_ready && !wi_long_ready && !pr_ready && !td_valid && !mo_valid, $sformatf("ports not low %s", when));
  endtask

  // readies only, because the valids depend on traffic
  task automatic expect_ports_high(input string when);
    check(wi_ready && wi_long_ready && pr_ready, $sformatf("ready ports not high %s", when));
  endtask

  // Run BIST and return its busy time in core cycles. STATUS is read 3 ring cycles after the frame's data word and
  // again 4 ring cycles after the readies rise, the earliest reads that must show the new state.
  task automatic run_bist(output int busy_cycles, output logic [15:0] status, output logic [15:0] fail);
    logic [15:0] values [$];
    realtime rise_time;
    int data_edge;
    int low_errors;

    // start, then read STATUS
    data_edge = ring_cycle + 3;
    drive_words_at(data_edge - 1, '{command(0, OP_BIST, 8'h00), 16'h0000});
    read_at(data_edge + 3, '{ADDR_STATUS}, values);
    check(out_word.exists(data_edge + RING_LATENCY - 1) && out_word[data_edge + RING_LATENCY - 1] == command(0, OP_RESPONSE, 8'h00),
          "BIST response command");
    check(out_word.exists(data_edge + RING_LATENCY) && out_word[data_edge + RING_LATENCY] == 16'h0000, "BIST response data");
    status = values[0];
    check(status[3] && status[2:0] == 3'b000,
          $sformatf("STATUS %h 3 ring cycles after the BIST frame, expected busy and no result", status));
    wait (dut.bist_busy === 1'b1);

    // hold the ports low to the end
    low_errors = 0;
    while (dut.bist_busy === 1'b1) begin
      @(negedge core_clk);
      if (dut.bist_busy && (wi_ready || wi_long_ready || pr_ready || td_valid || mo_valid)) low_errors++;
    end
    while (wi_ready !== 1'b1) @(negedge core_clk);
    rise_time = core_edge_time;
    @(posedge core_clk);
    #0.1;
    busy_cycles = busy_length;
    check(low_errors == 0, $sformatf("ports high in %0d cycles of BIST", low_errors));

    // read the result
    read_at(ring_edge_after(rise_time, 4), '{ADDR_STATUS, ADDR_BIST_FAIL}, values);
    status = values[0];
    fail = values[1];
  endtask

  // each test
  task automatic test_frames();
    logic [15:0] out_command;
    logic [15:0] out_data;
    logic [15:0] value;
    logic [15:0] words [$];
    int arrival;

    $display("test frames: read, write, forward and framing");
    expect_register(ADDR_VERSION, EXPECTED_VERSION);
    expect_register(ADDR_CONTROL, 16'h0000);
    expect_register(ADDR_RESERVED_SLOTS, 16'h0001);
    expect_register(ADDR_LONG_SHARE, 16'h0004);
    expect_register(ADDR_SLOT_CREDITS, 16'h0002);
    expect_register(ADDR_STATUS, 16'h0000);
    expect_register(ADDR_BIST_FAIL, 16'h0000);
    expect_register(8'h04, 16'h0000);
    expect_register(8'hff, 16'h0000);

    // writes answer the new value
    write_register(ADDR_CONTROL, 16'hffff, 16'h0001);
    write_register(ADDR_RESERVED_SLOTS, 16'h0105, 16'h0005);
    write_register(ADDR_LONG_SHARE, 16'h00f3, 16'h0003);
    write_register(ADDR_SLOT_CREDITS, 16'h0007, 16'h0007);
    write_register(ADDR_VERSION, 16'h1234, EXPECTED_VERSION);
    write_register(ADDR_STATUS, 16'h00ff, 16'h0000);
    write_register(8'h20, 16'h00ff, 16'h0000);
    expect_register(ADDR_CONTROL, 16'h0001);
    expect_register(ADDR_RESERVED_SLOTS, 16'h0005);
    expect_register(ADDR_LONG_SHARE, 16'h0003);
    expect_register(ADDR_SLOT_CREDITS, 16'h0007);
    expect_register(ADDR_VERSION, EXPECTED_VERSION);

    // staged values do not act before an apply
    expect_applied(1'b0, 3'd1, 4'd4, 3'd2);

    // other operations answer 0
    execute(4'd0, ADDR_VERSION, 16'h5555, value);
    check(value == 16'h0000, "operation 0 answers 0");
    execute(4'd9, ADDR_CONTROL, 16'h5555, value);
    check(value == 16'h0000, "operation 9 answers 0");
    expect_register(ADDR_CONTROL, 16'h0001);

    // forward with one hop less
    for (int hops = 1; hops < 16; hops++) begin
      transact(command(hops, OP_WRITE, ADDR_CONTROL), 16'h0000, out_command, out_data);
      check(out_command == command(hops - 1, OP_WRITE, ADDR_CONTROL), $sformatf("forward hop %0d gives %h", hops, out_command));
      check(out_data == 16'h0000, "forwarded data");
    end
    expect_register(ADDR_CONTROL, 16'h0001);

    // responses pass unchanged
    transact(command(0, OP_RESPONSE, ADDR_VERSION), 16'hbeef, out_command, out_data);
    check(out_command == command(0, OP_RESPONSE, ADDR_VERSION) && out_data == 16'hbeef, "response forwarded");
    transact(command(5, OP_RESPONSE, 8'h42), 16'hcafe, out_command, out_data);
    check(out_command == command(5, OP_RESPONSE, 8'h42) && out_data == 16'hcafe, "response with hops forwarded");

    // back to back frames
    words = '{command(2, OP_READ, ADDR_VERSION), 16'h1111, command(0, OP_READ, ADDR_VERSION), 16'h2222, command(0, OP_WRITE, ADDR_LONG_SHARE), 16'h0009};
    send_words(words, arrival);
    ring_edges(8);
    check(outputs_between(arrival, arrival + 10) == 6, "back to back frames give six words");
    for (int index = 0; index < 6; index++) begin
      check(out_word.exists(arrival + RING_LATENCY + index), $sformatf("back to back word %0d missing", index));
    end
    check(out_word[arrival + RING_LATENCY] == command(1, OP_READ, ADDR_VERSION), "back to back forward command");
    check(out_word[arrival + RING_LATENCY + 1] == 16'h1111, "back to back forward data");
    check(out_word[arrival + RING_LATENCY + 2] == command(0, OP_RESPONSE, ADDR_VERSION), "back to back response command");
    check(out_word[arrival + RING_LATENCY + 3] == EXPECTED_VERSION, "back to back response data");
    check(out_word[arrival + RING_LATENCY + 5] == 16'h0009, "back to back write response");
    expect_register(ADDR_LONG_SHARE, 16'h0009);

    // lone words pass on alone and act nowhere
    words = '{command(0, OP_WRITE, ADDR_LONG_SHARE)};
    send_words(words, arrival);
    ring_edges(8);
    check(outputs_between(arrival, arrival + 8) == 1, "lone word not passed on alone");
    expect_register(ADDR_LONG_SHARE, 16'h0009);
    words = '{command(0, OP_WRITE, ADDR_LONG_SHARE), 16'h0002, command(0, OP_WRITE, ADDR_LONG_SHARE)};
    send_words(words, arrival);
    ring_edges(8);
    check(outputs_between(arrival, arrival + 10) == 3, "third word not passed on alone");
    check(out_word.exists(arrival + RING_LATENCY + 1) && out_word[arrival + RING_LATENCY + 1] == 16'h0002, "write before a lone word");
    expect_register(ADDR_LONG_SHARE, 16'h0002);
    words = '{command(0, OP_WRITE, ADDR_LONG_SHARE), command(0, OP_WRITE, ADDR_CONTROL), 16'h0000, 16'h0001};
    send_words(words, arrival);
    ring_edges(8);
    check(outputs_between(arrival, arrival + 10) == 4, "four words in, four out");
    check(out_word.exists(arrival + RING_LATENCY + 1) && out_word[arrival + RING_LATENCY + 1] == 16'h0000, "second word taken as data");
    expect_register(ADDR_LONG_SHARE, 16'h0000);
    expect_register(ADDR_CONTROL, 16'h0001);
    write_register(ADDR_LONG_SHARE, 16'h0002, 16'h0002);
    words = '{16'h0000};
    send_words(words, arrival);
    ring_edges(2);
    transact(command(0, OP_WRITE, ADDR_LONG_SHARE), 16'h0003, out_command, out_data);
    check(out_data == 16'h0003, "framing restarts after idle");
  endtask

  task automatic test_apply();
    logic [15:0] value;
    int arrival;
    int launch_cycle;
    logic [15:0] words [$];

    $display("test apply: staged values reach the core");
    write_register(ADDR_CONTROL, 16'h0001, 16'h0001);
    write_register(ADDR_RESERVED_SLOTS, 16'h0006, 16'h0006);
    write_register(ADDR_LONG_SHARE, 16'h000b, 16'h000b);
    write_register(ADDR_SLOT_CREDITS, 16'h0003, 16'h0003);
    expect_applied(1'b0, 3'd1, 4'd4, 3'd2);

    // measure from the edge that completes the frame
    words = '{command(0, OP_APPLY, 8'h00), 16'h0000};
    send_words(words, arrival);
    wait (ring_cycle == arrival + 2);
    launch_cycle = core_cycle;
    wait (dut.reserved_slots == 3'd6);
    $display("  applied %0d core cycles after the frame completed", core_cycle - launch_cycle);
    check(core_cycle - launch_cycle <= 8, $sformatf("apply took %0d core cycles", core_cycle - launch_cycle));
    ring_edges(4);
    check(out_word.exists(arrival + RING_LATENCY) && out_word[arrival + RING_LATENCY] == command(0, OP_RESPONSE, 8'h00), "apply response");
    check(out_word.exists(arrival + RING_LATENCY + 1) && out_word[arrival + RING_LATENCY + 1] == 16'h0000, "apply response data");
    expect_applied(1'b1, 3'd6, 4'd11, 3'd3);

    // forwarded apply does not act here
    write_register(ADDR_RESERVED_SLOTS, 16'h0002, 16'h0002);
    transact(command(1, OP_APPLY, 8'h00), 16'h0000, value, value);
    core_edges(20);
    expect_applied(1'b1, 3'd6, 4'd11, 3'd3);
    execute(OP_APPLY, 8'h00, 16'h0000, value);
    core_edges(20);
    expect_applied(1'b1, 3'd2, 4'd11, 3'd3);
  endtask

  task automatic test_idle_read();
    logic [15:0] response;
    int idle_errors;
    $display("test idle read: every macro reads every cycle");
    write_register(ADDR_CONTROL, 16'h0001, 16'h0001);
    execute(OP_APPLY, 8'h00, 16'h0000, response);
    core_edges(10);
    idle_errors = 0;
`ifdef CANOPUS_WIDE_MEMORY
    // all 8 SRAMs of the wide-memory part
    repeat (50) begin
      @(negedge core_clk);
      if (!dut.u_queue_ram_low.macro_ce || !dut.u_queue_ram_high.macro_ce || !dut.u_tile_ram.macro_re ||
          !dut.u_slot_ram.macro_ce || !dut.gen_row[0].u_row_ram.macro_ce || !dut.gen_row[1].u_row_ram.macro_ce ||
          !dut.gen_row[2].u_row_ram.macro_ce || !dut.gen_row[3].u_row_ram.macro_ce) idle_errors++;
    end
`else
    repeat (50) begin
      @(negedge core_clk);
      if (!dut.u_queue_ram_low.macro_ce || !dut.u_queue_ram_high.macro_ce || !dut.u_tile_ram.macro_re ||
          !dut.u_slot_ram.macro_ce || !dut.gen_row[0].u_row_ram.macro_ce || !dut.gen_row[7].u_row_ram.macro_ce) idle_errors++;
    end
`endif
    check(idle_errors == 0, $sformatf("idle reads missing in %0d cycles", idle_errors));

    // no access with idle reads off
    write_register(ADDR_CONTROL, 16'h0000, 16'h0000);
    execute(OP_APPLY, 8'h00, 16'h0000, response);
    core_edges(10);
    idle_errors = 0;
`ifdef CANOPUS_WIDE_MEMORY
    repeat (50) begin
      @(negedge core_clk);
      if (dut.u_queue_ram_low.macro_ce || dut.u_queue_ram_high.macro_ce || dut.u_tile_ram.macro_re ||
          dut.u_slot_ram.macro_ce || dut.gen_row[0].u_row_ram.macro_ce || dut.gen_row[1].u_row_ram.macro_ce ||
          dut.gen_row[2].u_row_ram.macro_ce || dut.gen_row[3].u_row_ram.macro_ce) idle_errors++;
    end
`else
    repeat (50) begin
      @(negedge core_clk);
      if (dut.u_queue_ram_low.macro_ce || dut.u_tile_ram.macro_re || dut.u_slot_ram.macro_ce || dut.gen_row[3].u_row_ram.macro_ce) idle_errors++;
    end
`endif
    check(idle_errors == 0, $sformatf("accesses while idle reads are off in %0d cycles", idle_errors));
  endtask

  task automatic test_break_idle();
    logic [15:0] response;
    $display("test break_idle: the idle-read assertion must fire");
    write_register(ADDR_CONTROL, 16'h0001, 16'h0001);
    execute(OP_APPLY, 8'h00, 16'h0000, response);
    core_edges(10);
    force dut.gen_row[2].u_row_ram.macro_ce = 1'b0;
    core_edges(10);
    release dut.gen_row[2].u_row_ram.macro_ce;
  endtask

  task automatic test_ring_reset();
    logic [15:0] out_data;
    logic [15:0] words [$];
    int arrival;

    $display("test ring reset: staged values clear, applied values stay, frames drop");
    write_register(ADDR_RESERVED_SLOTS, 16'h0004, 16'h0004);
    write_register(ADDR_LONG_SHARE, 16'h0007, 16'h0007);
    write_register(ADDR_SLOT_CREDITS, 16'h0003, 16'h0003);
    execute(OP_APPLY, 8'h00, 16'h0000, out_data);
    core_edges(10);
    expect_applied(1'b0, 3'd4, 4'd7, 3'd3);
    write_register(ADDR_RESERVED_SLOTS, 16'h0003, 16'h0003);

    // valid falls with the pin
    words = '{command(0, OP_READ, ADDR_VERSION), 16'h0000};
    send_words(words, arrival);
    wait (ring_out_valid === 1'b1);
    #2;
    ring_rst_n = 1'b0;
    #0.001;
    check(ring_out_valid === 1'b0, "ring_out_valid did not fall with ring_rst_n");
    ring_edges(3);
    check(ring_out_valid === 1'b0, "ring_out_valid high in reset");

    // frames in reset are dropped
    words = '{command(0, OP_WRITE, ADDR_LONG_SHARE), 16'h0001};
    send_words(words, arrival);
    ring_edges(2);
    #3;
    ring_rst_n = 1'b1;
    ring_edges(8);
    check(outputs_between(arrival, arrival + 12) == 0, "frame in reset not dropped");
    expect_register(ADDR_RESERVED_SLOTS, 16'h0001);
    expect_register(ADDR_LONG_SHARE, 16'h0004);
    expect_register(ADDR_SLOT_CREDITS, 16'h0002);
    expect_register(ADDR_CONTROL, 16'h0000);
    core_edges(20);
    expect_applied(1'b0, 3'd4, 4'd7, 3'd3);

    // drop window, for both phases of the release against the clock
    for (int phase = 0; phase < 2; phase++) begin
      for (int edge_index = 0; edge_index < 6; edge_index++) begin
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        ring_edges(3);
        #(phase == 0 ? 0.5 : 8.0);
        ring_rst_n = 1'b1;
        repeat (edge_index) begin
          @(posedge ring_clk);
          #1;
        end
        arrival = ring_cycle + 1;
        ring_in_valid = 1'b1;
        ring_in_data = command(0, OP_WRITE, ADDR_LONG_SHARE);
        @(posedge ring_clk);
        #1;
        ring_in_data = 16'h0005;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_edges(8);
        // The command word is sampled at edge edge_index + 1 after the release.
        if (edge_index < 4) begin
          check(outputs_between(arrival, arrival + 8) == 0, $sformatf("frame at edge %0d after release not dropped whole (phase %0d)", edge_index + 1, phase));
          expect_register(ADDR_LONG_SHARE, 16'h0004);
        end else begin
          check(outputs_between(arrival, arrival + 8) == 2, $sformatf("frame at edge %0d after release lost (phase %0d)", edge_index + 1, phase));
          expect_register(ADDR_LONG_SHARE, 16'h0005);
        end
      end
    end
    core_edges(20);
    expect_applied(1'b0, 3'd4, 4'd7, 3'd3);
  endtask

  task automatic test_core_reset();
    int busy_cycles;
    logic [15:0] status;
    logic [15:0] fail;
    realtime fall_time;

    $display("test core reset: applied values stay, both resets clear them");
    write_register(ADDR_RESERVED_SLOTS, 16'h0005, 16'h0005);
    write_register(ADDR_SLOT_CREDITS, 16'h0004, 16'h0004);
    write_register(ADDR_LONG_SHARE, 16'h0004, 16'h0004);
    write_register(ADDR_CONTROL, 16'h0000, 16'h0000);
    execute(OP_APPLY, 8'h00, 16'h0000, status);
    core_edges(10);
    expect_applied(1'b0, 3'd5, 4'd4, 3'd4);
    run_bist(busy_cycles, status, fail);
    check(status == 16'h0003, $sformatf("STATUS %h after BIST", status));

    // ports fall with the pin
    expect_ports_high("before core reset");
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    fall_time = $realtime;
    #0.001;
    expect_ports_low("at core reset");
    core_edges(10);
    expect_ports_low("in core reset");
    expect_applied(1'b0, 3'd5, 4'd4, 3'd4);
    #0.3;
    core_rst_n = 1'b1;
    core_edges(1);
    expect_ports_low("one cycle after core reset");
    core_edges(4);
    expect_ports_high("after core reset");
    expect_applied(1'b0, 3'd5, 4'd4, 3'd4);
    expect_status_after(fall_time, 16'h0000, "core_rst_n fell");
    expect_register(ADDR_RESERVED_SLOTS, 16'h0005);

    // both together
    both_resets();
    core_edges(10);
    expect_applied(1'b0, 3'd1, 4'd4, 3'd2);
    expect_register(ADDR_RESERVED_SLOTS, 16'h0001);

    core_rst_n = 1'b0;
    core_edges(4);
    core_rst_n = 1'b1;
    core_edges(4);
  endtask

  task automatic test_bist();
    int busy_cycles;
    logic [15:0] status;
    logic [15:0] fail;
    logic [15:0] expected_fail;

`ifdef CANOPUS_WIDE_MEMORY
    $display("test bist: March C- on all 8 SRAMs");
`else
    $display("test bist: March C- on all 12 SRAMs");
`endif
    if (!$value$plusargs("expect_fail=%h", expected_fail)) expected_fail = 16'h0000;
    expect_ports_high("before BIST");
    run_bist(busy_cycles, status, fail);
    $display("  BIST busy for %0d core cycles, STATUS %h, BIST_FAIL %h", busy_cycles, status, fail);
    $display("FIGURE bist_cycles %0d", busy_cycles);
    check(fail == expected_fail, $sformatf("BIST_FAIL %h, expected %h", fail, expected_fail));
    check(status == (expected_fail == 16'h0000 ? 16'h0003 : 16'h0001), $sformatf("STATUS %h", status));
    check(busy_cycles > 2560 && busy_cycles < 2600, "BIST length");
    expect_ports_high("after BIST");

    // a second run restarts cleanly
    run_bist(busy_cycles, status, fail);
    check(fail == expected_fail, $sformatf("second BIST_FAIL %h", fail));
  endtask

  task automatic test_refused();
    logic [15:0] status;
    logic [15:0] response;
    realtime fall_time;
    int low_errors;

    $display("test refused: BIST after a work item");
    expect_ports_high("before the item");
    @(posedge core_clk);
    #0.1;
    wi_valid = 1'b1;
    @(posedge core_clk);
    #0.1;
    wi_valid = 1'b0;
    ring_edges(2);
    execute(OP_BIST, 8'h00, 16'h0000, response);
    low_errors = 0;
    repeat (200) begin
      @(negedge core_clk);
      if (!wi_ready || dut.bist_busy) low_errors++;
    end
    check(low_errors == 0, "refused BIST held the units");
    read_register(ADDR_STATUS, status);
    check(status == 16'h0004, $sformatf("STATUS %h after refused BIST", status));

    // an item in the last cycle before the start still refuses it
    core_rst_n = 1'b0;
    core_edges(5);
    core_rst_n = 1'b1;
    core_edges(5);
    fork
      execute(OP_BIST, 8'h00, 16'h0000, response);
      begin
        @(dut.u_ring.bist_synced);
        #0.1;
        wi_valid = 1'b1;
        @(posedge core_clk);
        #0.1;
        wi_valid = 1'b0;
      end
    join
    core_edges(20);
    check(dut.bist_busy === 1'b0, "BIST started against an item one cycle before");
    read_register(ADDR_STATUS, status);
    check(status == 16'h0004, $sformatf("STATUS %h after late refusal", status));

    // a core reset allows it again
    core_rst_n = 1'b0;
    fall_time = $realtime;
    core_edges(5);
    core_rst_n = 1'b1;
    core_edges(5);
    expect_status_after(fall_time, 16'h0000, "core_rst_n fell");
    execute(OP_BIST, 8'h00, 16'h0000, response);
    core_edges(20);
    check(dut.bist_busy === 1'b1, "BIST after core reset not started");
    wait (dut.bist_busy === 1'b0);
    ring_edges(4);
    read_register(ADDR_STATUS, status);
    check(status == 16'h0003, $sformatf("STATUS %h after BIST", status));
  endtask

  // Pulse td_credit for one core cycle and return the time of the edge that samples it.
  task automatic pulse_credit(input logic [7:0] slots, output realtime pulse_time);
    @(posedge core_clk);
    #0.1;
    td_credit = slots;
    @(posedge core_clk);
    pulse_time = $realtime;
    #0.1;
    td_credit = 8'h00;
  endtask

  task automatic test_credit_error();
    int busy_cycles;
    logic [15:0] status;
    logic [15:0] fail;
    realtime pulse_time;
    realtime fall_time;

    $display("test credit error: a stray credit pulse sets STATUS[6] until a core reset or BIST");
    reset_core();

    // pulse a slot that holds no tile
    pulse_credit(8'h20, pulse_time);
    expect_status_after(pulse_time, 16'h0040, "the stray credit pulse");

    // sticky and read only
    write_register(ADDR_STATUS, 16'h0000, 16'h0040);
    core_edges(40);
    expect_register(ADDR_STATUS, 16'h0040);

    // a core reset clears it, and pulses while the pin is low are lost
    core_rst_n = 1'b0;
    fall_time = $realtime;
    core_edges(3);
    td_credit = 8'hff;
    core_edges(2);
    td_credit = 8'h00;
    core_edges(2);
    core_rst_n = 1'b1;
    core_edges(10);
    expect_status_after(fall_time, 16'h0000, "core_rst_n fell");

    // a BIST run clears it
    pulse_credit(8'h01, pulse_time);
    expect_status_after(pulse_time, 16'h0040, "the stray credit pulse");
    run_bist(busy_cycles, status, fail);
    check(status == 16'h0003, $sformatf("STATUS %h after BIST", status));

    // A pulse in the cycle after a refusal waits for the refusal to cross, and may take 5 ring cycles more.
    reset_core();
    @(posedge core_clk);
    #0.1;
    wi_valid = 1'b1;
    @(posedge core_clk);
    #0.1;
    wi_valid = 1'b0;
    clear_activity();
    fork
      execute(OP_BIST, 8'h00, 16'h0000, status);
      begin
        wait (start_count > 0);
        pulse_credit(8'h20, pulse_time);
      end
    join
    read_status_after(pulse_time, 9, status);
    check(status == 16'h0044,
          $sformatf("STATUS read 9 ring cycles after a stray pulse in the cycle after a refusal reads %h, expected 0044", status));
  endtask

  // Send one returned row, its header beat and 16 data beats of zeros, and return the time of the edge that takes
  // the header beat.
  task automatic send_row(input logic [15:0] sequence_number, input logic [15:0] position, input logic [5:0] slot,
                          input logic split, input logic [2:0] parts, output realtime header_time);
    logic [255:0] header;
    logic taken;
    header = 256'd0;
    header[31:0] = 32'h3f800000;
    header[63:32] = 32'h3f800000;
    header[79:64] = sequence_number;
    header[95:80] = position;
    header[101:96] = slot;
    header[102] = split;
    header[105:103] = parts;
    @(posedge core_clk);
    #0.1;
    for (int beat = 0; beat < 17; beat++) begin
      pr_valid = 1'b1;
      pr_data = beat == 0 ? header : 256'd0;
      do begin
        @(negedge core_clk);
        taken = pr_ready;
        @(posedge core_clk);
        if (beat == 0) header_time = $realtime;
        #0.1;
      end while (!taken);
    end
    pr_valid = 1'b0;
    pr_data = 256'd0;
  endtask

  // reset the core alone and check that STATUS reads clear
  task automatic reset_core();
    realtime fall_time;
    core_rst_n = 1'b0;
    fall_time = $realtime;
    core_edges(5);
    core_rst_n = 1'b1;
    core_edges(10);
    expect_status_after(fall_time, 16'h0000, "core_rst_n fell");
  endtask

  // Hold core_rst_n low and read STATUS in back-to-back frames from ring edge 1 + lead after the fall. Every read
  // must show the whole state from before the reset or the cleared state, and the first read sampled 4 ring
  // cycles after the fall must show it cleared.
  task automatic read_status_in_reset(input logic [15:0] held_status, input int lead);
    logic [7:0] addresses [$];
    logic [15:0] values [$];
    string seen;
    realtime fall_time;
    int fall_cycle;
    int first_edge;
    int clear_edge;
    int edge_number;

    // fall mid-cycle of the ring clock, away from every core edge
    @(posedge ring_clk);
    #4.05;
    core_rst_n = 1'b0;
    fall_time = $realtime;
    fall_cycle = ring_cycle;
    first_edge = fall_cycle + 1 + lead;
    clear_edge = ring_edge_after(fall_time, 4);
    for (edge_number = first_edge; edge_number < clear_edge + 2; edge_number += 2) addresses.push_back(ADDR_STATUS);
    read_at(first_edge, addresses, values);

    // judge each read
    seen = "";
    foreach (values[index]) begin
      seen = {seen, $sformatf(" %h", values[index])};
      edge_number = first_edge + 2 * index;
      if (edge_number >= clear_edge) begin
        check(values[index] == 16'h0000,
              $sformatf("STATUS read at ring edge %0d after core_rst_n fell (%0.2f ns) reads %h, expected 0000",
                        edge_number - fall_cycle, RING_PERIOD * (edge_number - fall_cycle) - 4.05, values[index]));
      end else begin
        check(values[index] == held_status || values[index] == 16'h0000,
              $sformatf("STATUS read at ring edge %0d after core_rst_n fell reads %h, neither the state before the reset (%h) nor clear",
                        edge_number - fall_cycle, values[index], held_status));
      end
    end
    $display("  STATUS in core reset, read every 2 ring edges from edge %0d after the fall:%s", 1 + lead, seen);

    // release the reset
    core_edges(6);
    core_rst_n = 1'b1;
    core_edges(10);
    expect_register(ADDR_STATUS, 16'h0000);
  endtask

  // Start a BIST run after a core reset and expect it to pass.
  task automatic pass_bist();
    int busy_cycles;
    logic [15:0] status;
    logic [15:0] fail;
    run_bist(busy_cycles, status, fail);
    check(status == 16'h0003 && fail == 16'h0000, $sformatf("STATUS %h and BIST_FAIL %h after BIST", status, fail));
  endtask

  task automatic test_status_clear();
    realtime pulse_time;

    $display("test status clear: STATUS reads in a core reset show the state before it or the cleared state");
    for (int lead = 0; lead < 2; lead++) begin
      reset_core();
      pass_bist();

      // set CREDIT_ERROR with a stray pulse
      pulse_credit(8'h20, pulse_time);
      expect_status_after(pulse_time, 16'h0043, "the stray credit pulse");
      read_status_in_reset(16'h0043, lead);
    end
  endtask

  task automatic test_status_clear_item();
    realtime item_time;

    $display("test status clear item: ITEM_ERROR reads clear in a core reset");
    for (int lead = 0; lead < 2; lead++) begin
      reset_core();
      pass_bist();

      // set ITEM_ERROR with an item of chunk length 0
      expect_ports_high("before the bad item");
      clear_activity();
      @(posedge core_clk);
      #0.1;
      wi_data[47:32] = 16'd0;
      wi_valid = 1'b1;
      @(posedge core_clk);
      item_time = $realtime;
      #0.1;
      wi_valid = 1'b0;
      wi_data[47:32] = 16'd1;
      check(item_transfers == 1, "bad item not taken");
      expect_status_after(item_time, 16'h0013, "the bad item's transfer");
      check(tile_count == 0, "bad item gave a tile");
      read_status_in_reset(16'h0013, lead);
    end
  endtask

  task automatic test_status_clear_row();
    realtime header_time;

    $display("test status clear row: ROW_ERROR reads clear in a core reset");
    for (int lead = 0; lead < 2; lead++) begin
      reset_core();
      pass_bist();

      // store a split row in slot 3, then send another sequence's row to it
      send_row(16'd7, 16'd0, 6'd3, 1'b1, 3'd2, header_time);
      core_edges(20);
      expect_register(ADDR_STATUS, 16'h0003);
      clear_activity();
      send_row(16'd8, 16'd0, 6'd3, 1'b1, 3'd2, header_time);
      expect_status_after(header_time, 16'h0023, "the dropped row's header beat");
      check(merged_beats == 0, "merged row from a stored or dropped part");
      read_status_in_reset(16'h0023, lead);
    end
  endtask

  // Pull ring_rst_n low offset ns after a ring edge for length ring cycles, drive words from edge start after the
  // release, and compare ring_out word by word with expected, keyed by edge after the release. Edge n is the n-th
  // ring edge after ring_rst_n rises, and edges before the rise count down from 0.
  task automatic window_case(input int length, input realtime offset, input int start, input logic [15:0] words [$],
                             input logic [15:0] expected [int], input string label, output realtime core_phase);
    logic [15:0] absolute [int];
    int rise_cycle;
    int last;

    @(posedge ring_clk);
    #(offset);
    rise_cycle = ring_cycle + length;
    fork
      begin
        ring_rst_n = 1'b0;
        #(length * RING_PERIOD);
        ring_rst_n = 1'b1;
        core_phase = $realtime - core_edge_time;
      end
      drive_words_at(rise_cycle + start, words);
    join
    last = rise_cycle + start + words.size() + RING_LATENCY + 2;
    while (ring_cycle < last) ring_edges(1);
    foreach (expected[edge_number]) absolute[rise_cycle + edge_number] = expected[edge_number];
    expect_ring_out(rise_cycle - length + 1, last, absolute, rise_cycle,
                    $sformatf("%s, reset of %0d ring cycles released %0.2f ns after a ring edge and %0.3f ns after a core edge",
                              label, length, offset, core_phase));
  endtask

  task automatic test_ring_window();
    logic [15:0] words [$];
    logic [15:0] expected [int];
    logic [15:0] response;
    logic [15:0] long_share;
    bit acts [5];
    realtime offset;
    realtime core_phase;
    realtime phase_low;
    realtime phase_high;
    int cases;
    int passed;
    int errors_before;

    $display("test ring window: frames whose command word comes in ring reset or at edges 1 to 4 after it are dropped whole");
    write_register(ADDR_RESERVED_SLOTS, 16'h0005, 16'h0005);
    write_register(ADDR_LONG_SHARE, 16'h0006, 16'h0006);
    write_register(ADDR_SLOT_CREDITS, 16'h0003, 16'h0003);
    execute(OP_APPLY, 8'h00, 16'h0000, response);
    core_edges(20);
    expect_applied(1'b0, 3'd5, 4'd6, 3'd3);

    // A read of VERSION at edges 4 and 5 and a read of RESERVED_SLOTS at 6 and 7. Misframed, 0102 would write
    // LONG_SHARE with 0201.
    words = '{command(0, OP_READ, ADDR_VERSION), command(0, OP_WRITE, ADDR_LONG_SHARE),
              command(0, OP_READ, ADDR_RESERVED_SLOTS), 16'h0000};
    expected = '{8: command(0, OP_RESPONSE, ADDR_RESERVED_SLOTS), 9: 16'h0001};
    cases = 0;
    passed = 0;
    phase_low = RING_PERIOD;
    phase_high = 0;
    for (int length = 4; length <= 7; length++) begin
      for (int step = 0; step < 14; step++) begin
        errors_before = errors;
        offset = 0.15 + 0.7 * step;
        window_case(length, offset, 4, words, expected, "read at edge 4", core_phase);
        ring_edges(2);
        expect_register(ADDR_LONG_SHARE, 16'h0004);
        expect_register(ADDR_RESERVED_SLOTS, 16'h0001);
        phase_low = core_phase < phase_low ? core_phase : phase_low;
        phase_high = core_phase > phase_high ? core_phase : phase_high;
        cases++;
        if (errors == errors_before) passed++;
      end
    end
    $display("  read at edge 4: %0d of %0d releases answered 0801 0001 alone and kept LONG_SHARE at 0004", passed, cases);
    $display("  releases from 0.15 to 9.25 ns after a ring edge and %0.3f to %0.3f ns after a core edge", phase_low, phase_high);

    // Back-to-back frames from edge start. A data word taken for a command would write SLOT_CREDITS or CONTROL.
    words = '{command(0, OP_WRITE, ADDR_RESERVED_SLOTS), 16'h0106, command(0, OP_WRITE, ADDR_LONG_SHARE), 16'h0103,
              command(0, OP_READ, ADDR_VERSION), 16'h0100, command(0, OP_WRITE, ADDR_SLOT_CREDITS), 16'h0005,
              command(0, OP_READ, ADDR_LONG_SHARE), 16'h0000};
    cases = 0;
    passed = 0;
    for (int start = -1; start <= 6; start++) begin
      foreach (acts[frame]) acts[frame] = start + 2 * frame >= 5;
      long_share = acts[1] ? 16'h0003 : 16'h0004;
      expected.delete();
      if (acts[0]) begin
        expected[start + 2] = command(0, OP_RESPONSE, ADDR_RESERVED_SLOTS);
        expected[start + 3] = 16'h0006;
      end
      if (acts[1]) begin
        expected[start + 4] = command(0, OP_RESPONSE, ADDR_LONG_SHARE);
        expected[start + 5] = 16'h0003;
      end
      if (acts[2]) begin
        expected[start + 6] = command(0, OP_RESPONSE, ADDR_VERSION);
        expected[start + 7] = EXPECTED_VERSION;
      end
      if (acts[3]) begin
        expected[start + 8] = command(0, OP_RESPONSE, ADDR_SLOT_CREDITS);
        expected[start + 9] = 16'h0005;
      end
      expected[start + 10] = command(0, OP_RESPONSE, ADDR_LONG_SHARE);
      expected[start + 11] = long_share;
      for (int length = 4; length <= 7; length++) begin
        for (int step = 0; step < 3; step++) begin
          errors_before = errors;
          offset = 0.4 + 4.65 * step;
          window_case(length, offset, start, words, expected, $sformatf("frames from edge %0d", start), core_phase);
          ring_edges(2);
          expect_register(ADDR_CONTROL, 16'h0000);
          expect_register(ADDR_RESERVED_SLOTS, acts[0] ? 16'h0006 : 16'h0001);
          expect_register(ADDR_LONG_SHARE, long_share);
          expect_register(ADDR_SLOT_CREDITS, acts[3] ? 16'h0005 : 16'h0002);
          cases++;
          if (errors == errors_before) passed++;
        end
      end
    end
    $display("  back-to-back frames from edges -1 to 6: %0d of %0d cases as expected", passed, cases);

    // the core keeps its settings
    core_edges(20);
    expect_applied(1'b0, 3'd5, 4'd6, 3'd3);
    expect_ports_high("after the ring resets");
  endtask

  // Present a one-tile item at each offset after the ring edge that samples a BIST frame's data word, with a core
  // reset before each. E is the core edge that samples the start request.
  task automatic test_bist_item();
    logic [127:0] item;
    logic [15:0] status;
    realtime data_time;
    realtime offset;
    string outcome;
    string taken;
    int data_edge;
    int guard;
    int early = 0;
    int at_start = 0;
    int refused = 0;
    int waited = 0;
    int lost = 0;
    int errors_before;
    int first_wait = -1;
    int request_edge;
    int request_edges [int];

    $display("test bist item: an item against a BIST start is refused with it or waits for the run, and is never lost");
    td_ready = 1'b1;
    for (int step = 0; step <= 200; step++) begin
      errors_before = errors;
      offset = 0.1 * step;
      // chunk length 1, KV length 64, unsplit, numbered by the step
      item = {38'd0, 3'd0, 1'b0, 6'd0, 16'd64, 16'd0, 16'd1, 16'(step), 16'(step + 1)};
      core_rst_n = 1'b0;
      core_edges(5);
      core_rst_n = 1'b1;
      core_edges(10);
      clear_activity();

      // Drive the item 1 ps late, because some steps fall exactly on a core edge and the sample would then depend
      // on event order.
      data_edge = ring_cycle + 3;
      data_time = ring_edge_time + 3 * RING_PERIOD;
      fork
        drive_words_at(data_edge - 1, '{command(0, OP_BIST, 8'h00), 16'h0000});
        begin
          #(data_time + offset + 0.001 - $realtime);
          wi_data = item;
          wi_valid = 1'b1;
          guard = 0;
          while (item_transfers == 0 && guard < 4000) begin
            @(posedge core_clk);
            #0.05;
            guard++;
          end
          wi_valid = 1'b0;
        end
      join

      // let the run end and the tile leave
      guard = 0;
      while ((start_count == 0 || dut.bist_busy === 1'b1) && guard < 4000) begin
        core_edges(1);
        guard++;
      end
      core_edges(60);
      read_register(ADDR_STATUS, status);

      // judge the step
      check(start_count == 1, $sformatf("offset %0.1f ns: %0d start requests", offset, start_count));
      request_edge = int'($ceil((start_time - data_time - RING_PERIOD) / core_period));
      request_edges[request_edge] = request_edges.exists(request_edge) ? request_edges[request_edge] + 1 : 1;
      check(request_edge == 4 || request_edge == 5,
            $sformatf("offset %0.1f ns: start request at core edge %0d after the ring edge that follows the data word",
                      offset, request_edge));
      check(item_transfers == 1, $sformatf("offset %0.1f ns: item taken %0d times", offset, item_transfers));
      check(readies_after_start == 2'b00,
            $sformatf("offset %0.1f ns: wi_ready and wi_long_ready %b in the cycle after E", offset, readies_after_start));
      taken = item_edge >= start_edge ? $sformatf("E+%0d", item_edge - start_edge) : $sformatf("E%0d", item_edge - start_edge);
      check(tile_count == 1 && tile_data[15:0] == 16'(step + 1) && tile_data[31:16] == 16'(step) && tile_data[84:80] == 5'd1,
            tile_count == 0 ? $sformatf("offset %0.1f ns: item of sequence %0d taken at %s gave no tile", offset, step + 1, taken)
                            : $sformatf("offset %0.1f ns: item of sequence %0d taken at %s gave %0d tiles, the last of sequence %0d",
                                        offset, step + 1, taken, tile_count, tile_data[15:0]));
      check(merged_beats == 0, $sformatf("offset %0.1f ns: merged beats without rows", offset));
      if (item_transfers > 0 && item_edge <= start_edge) begin
        early++;
        if (item_edge == start_edge) at_start++;
        check(busy_edges == 0 && status == 16'h0004,
              $sformatf("offset %0.1f ns: item taken at %s, BIST busy for %0d core cycles, STATUS %h, expected 0004",
                        offset, taken, busy_edges, status));
      end else begin
        if (first_wait < 0) first_wait = step;
        check(busy_edges > 2560 && item_edge > last_busy_edge && tile_edge > last_busy_edge && status == 16'h0003,
              $sformatf("offset %0.1f ns: item taken at %s, BIST busy for %0d core cycles to E+%0d, STATUS %h, expected 0003",
                        offset, taken, busy_edges, last_busy_edge - start_edge, status));
      end
      if (tile_count == 0) begin
        outcome = "lost";
        lost++;
      end else if (busy_edges == 0) begin
        outcome = "refused";
        refused++;
      end else begin
        outcome = "waited";
        waited++;
      end
      if (errors != errors_before) outcome = {outcome, ", FAILED"};
      $display("offset %4.1f ns: item taken at %s, tiles %0d, STATUS %h, %s", offset, taken, tile_count, status, outcome);
      wi_data = {48'd0, 16'd1, 16'd0, 16'd1, 16'd0, 16'd0};
    end
    td_ready = 1'b0;

    $display("  201 offsets from 0 to 20 ns: %0d items taken by E (%0d at E itself), %0d refused the run, %0d waited, %0d lost",
             early, at_start, refused, waited, lost);
    if (first_wait >= 0) $display("  the first item to wait came at %0.1f ns", 0.1 * first_wait);
    foreach (request_edges[edge_number]) begin
      $display("  offsets with the start request at core edge %0d after the ring edge that follows the data word: %0d",
               edge_number, request_edges[edge_number]);
    end
    $display("FIGURE bist_item_refused %0d", refused);
    $display("FIGURE bist_item_waited %0d", waited);
    $display("FIGURE bist_item_lost %0d", lost);
  endtask

  // Set or clear the stuck bit of both work-queue macros, which BIST_FAIL shows as 0x003.
  task automatic set_queue_fault(input bit fault);
    dut.u_queue_ram_low.u_macro.fault = fault;
    dut.u_queue_ram_high.u_macro.fault = fault;
  endtask

  // Read STATUS and BIST_FAIL back to back through BIST runs, and match each read against the states that the
  // memory test held from 12 ring cycles before its command word to the edge that answers it.
  task automatic test_status_word();
    localparam int RUNS = 20;
    localparam int STALE_CYCLES = 12;
    ring_read_t reads [$];
    logic [15:0] value;
    string window;
    string register;
    realtime state_end;
    int response;
    int frame;
    int tail;
    int found;
    int index;
    int torn = 0;
    int status_reads = 0;
    int fail_reads = 0;
    int busy_reads = 0;
    int pass_reads = 0;
    int fail_result_reads = 0;

    $display("test status word: every STATUS and BIST_FAIL read through %0d BIST runs shows one state of the memory test", RUNS);
    reset_core();
    states.delete();
    track_states = 1'b1;
    core_edges(2);

    // Stream frames: a BIST frame, then reads of STATUS, STATUS and BIST_FAIL in turn until the result has crossed.
    // A read takes the value at every second ring edge, and a torn value lasts one ring cycle, so an idle cycle
    // after the BIST frame in odd runs and one in mid-run in runs 4 to 7 of every 8 vary the phase of both
    // changes against the reads. Runs 2 and 3 of every 4 have a stuck bit.
    @(posedge ring_clk);
    #1;
    for (int run = 0; run < RUNS; run++) begin
      set_queue_fault(run % 4 >= 2);
      clear_activity();
      ring_in_valid = 1'b1;
      ring_in_data = command(0, OP_BIST, 8'h00);
      @(posedge ring_clk);
      #1;
      ring_in_data = 16'h0000;
      @(posedge ring_clk);
      #1;
      tail = 0;
      frame = 0;
      while (tail < 12 && frame < 2000) begin
        if ((frame == 0 && run % 2 == 1) || (frame == 60 && run % 8 >= 4)) begin
          ring_in_valid = 1'b0;
          @(posedge ring_clk);
          #1;
          ring_in_valid = 1'b1;
        end
        reads.push_back('{ring_cycle + 1, ring_edge_time + RING_PERIOD, frame % 3 == 2 ? ADDR_BIST_FAIL : ADDR_STATUS});
        ring_in_data = command(0, OP_READ, reads[$].address);
        @(posedge ring_clk);
        #1;
        ring_in_data = 16'h0000;
        @(posedge ring_clk);
        #1;
        frame++;
        if (start_count > 0 && busy_edges > 0 && dut.bist_busy !== 1'b1) tail++;
      end
      check(tail == 12, $sformatf("BIST run %0d did not end", run));
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'hxxxx;
    ring_edges(RING_LATENCY + 2);
    track_states = 1'b0;
    set_queue_fault(1'b0);

    // The memory test changes its results at one edge, so it passes through these states alone.
    foreach (states[state]) begin
      check((states[state].status == 7'h00 && states[state].fail == 12'h000 && state == 0) || states[state].status == 7'h08
            || (states[state].status == 7'h03 && states[state].fail == 12'h000)
            || (states[state].status == 7'h01 && states[state].fail != 12'h000),
            $sformatf("memory test held STATUS %h with BIST_FAIL %h from %0.3f ns", states[state].status,
                      states[state].fail, states[state].start));
    end

    // Match reads to states in order, so that no read shows an older state than the read before it.
    index = 0;
    foreach (reads[read_index]) begin
      response = reads[read_index].edge_number + RING_LATENCY;
      if (!out_word.exists(response) || !out_word.exists(response + 1)
          || out_word[response] != command(0, OP_RESPONSE, reads[read_index].address)) begin
        check(1'b0, $sformatf("no response to the read at ring edge %0d", reads[read_index].edge_number));
        continue;
      end
      value = out_word[response + 1];
      found = -1;
      window = "";
      for (int state = index; state < states.size(); state++) begin
        state_end = state + 1 < states.size() ? states[state + 1].start : $realtime;
        if (states[state].start >= reads[read_index].sample_time + RING_LATENCY * RING_PERIOD) break;
        if (state_end <= reads[read_index].sample_time - STALE_CYCLES * RING_PERIOD) continue;
        window = {window, $sformatf(" %h/%h", states[state].status, states[state].fail)};
        if (reads[read_index].address == ADDR_STATUS ? value == {9'd0, states[state].status}
                                                     : value == {4'd0, states[state].fail}) begin
          found = state;
          break;
        end
      end
      if (reads[read_index].address == ADDR_STATUS) begin
        status_reads++;
        if (value == 16'h0008) busy_reads++;
        if (value == 16'h0003) pass_reads++;
        if (value == 16'h0001) fail_result_reads++;
      end else begin
        fail_reads++;
      end
      if (found < 0) begin
        torn++;
        register = "BIST_FAIL";
        if (reads[read_index].address == ADDR_STATUS) register = "STATUS";
        check(1'b0, $sformatf("%s read at %0.1f ns reads %h, not one state of the memory test (STATUS/BIST_FAIL then:%s)",
                              register, reads[read_index].sample_time, value, window));
      end else begin
        index = found;
      end
    end
    $display("  %0d BIST runs (%0d with a stuck bit), %0d STATUS and %0d BIST_FAIL reads, %0d not one state",
             RUNS, RUNS / 2, status_reads, fail_reads, torn);
    check(busy_reads > 0 && pass_reads > 0 && fail_result_reads > 0,
          $sformatf("reads saw %0d busy, %0d pass and %0d fail results", busy_reads, pass_reads, fail_result_reads));
  endtask

  // sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    $display("infra_tb: test %s", test_name);
    check(known_tests.find(name) with (name == test_name).size() == 1, $sformatf("no test %s", test_name));
    ring_edges(3);
    core_edges(4);
    expect_ports_low("in reset");
    check(ring_out_valid === 1'b0, "ring_out_valid in reset");
    check(scan_out === 17'd0, "scan_out");
    release_resets();
    expect_applied(1'b0, 3'd1, 4'd4, 3'd2);
    expect_ports_high("after reset");

    if (test_name == "all" || test_name == "frames") test_frames();
    if (test_name == "all" || test_name == "apply") test_apply();
    if (test_name == "all" || test_name == "idle_read") test_idle_read();
    if (test_name == "all" || test_name == "ring_reset") test_ring_reset();
    if (test_name == "all" || test_name == "core_reset") test_core_reset();
    if (test_name == "all" || test_name == "bist") test_bist();
    if (test_name == "all" || test_name == "refused") test_refused();
    if (test_name == "all" || test_name == "credit_error") test_credit_error();
    if (test_name == "all" || test_name == "status_clear") test_status_clear();
    if (test_name == "all" || test_name == "ring_window") test_ring_window();
    if (test_name == "status_clear_item") test_status_clear_item();
    if (test_name == "status_clear_row") test_status_clear_row();
    if (test_name == "bist_item") test_bist_item();
    if (test_name == "status_word") test_status_word();
    if (test_name == "break_idle") test_break_idle();

    ring_edges(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
