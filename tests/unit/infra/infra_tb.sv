// Top-level infrastructure testbench
`timescale 1ns/1ps

module infra_tb;
  import canopus_pkg::*;

  // A word sampled at ring edge n is sampled by the next tile at edge n+2.
  localparam int RING_LATENCY = 2;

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

  always @(posedge core_clk) begin
    core_cycle++;
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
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

  // run BIST and return its busy time in core cycles
  task automatic run_bist(output int busy_cycles, output logic [15:0] status, output logic [15:0] fail);
    logic [15:0] response;
    int low_errors;
    execute(OP_BIST, 8'h00, 16'h0000, response);
    check(response == 16'h0000, "BIST response data");
    wait (dut.bist_busy === 1'b1);
    read_register(ADDR_STATUS, status);
    check(status[3] && !status[0], $sformatf("STATUS %h while busy", status));
    low_errors = 0;
    while (dut.bist_busy === 1'b1) begin
      @(negedge core_clk);
      if (dut.bist_busy && (wi_ready || wi_long_ready || pr_ready || td_valid || mo_valid)) low_errors++;
    end
    @(posedge core_clk);
    #0.1;
    busy_cycles = busy_length;
    check(low_errors == 0, $sformatf("ports high in %0d cycles of BIST", low_errors));
    ring_edges(4);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_BIST_FAIL, fail);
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
        // A frame that starts at edge 3 leaves its data word behind as a lone word.
        if (edge_index < 4) begin
          check(outputs_between(arrival, arrival + 8) == (edge_index == 3 ? 1 : 0), $sformatf("frame at edge %0d after release not dropped (phase %0d)", edge_index, phase));
          expect_register(ADDR_LONG_SHARE, 16'h0004);
        end else begin
          check(outputs_between(arrival, arrival + 8) == 2, $sformatf("frame at edge %0d after release lost (phase %0d)", edge_index, phase));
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
    expect_register(ADDR_STATUS, 16'h0000);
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
    core_edges(5);
    core_rst_n = 1'b1;
    core_edges(5);
    expect_register(ADDR_STATUS, 16'h0000);
    execute(OP_BIST, 8'h00, 16'h0000, response);
    core_edges(20);
    check(dut.bist_busy === 1'b1, "BIST after core reset not started");
    wait (dut.bist_busy === 1'b0);
    ring_edges(4);
    read_register(ADDR_STATUS, status);
    check(status == 16'h0003, $sformatf("STATUS %h after BIST", status));
  endtask

  task automatic test_credit_error();
    int busy_cycles;
    logic [15:0] status;
    logic [15:0] fail;

    $display("test credit error: a stray credit pulse sets STATUS[6] until a core reset or BIST");
    core_rst_n = 1'b0;
    core_edges(5);
    core_rst_n = 1'b1;
    core_edges(10);
    expect_register(ADDR_STATUS, 16'h0000);

    // pulse a slot that holds no tile
    @(posedge core_clk);
    #0.1;
    td_credit = 8'h20;
    @(posedge core_clk);
    #0.1;
    td_credit = 8'h00;
    ring_edges(2);
    expect_register(ADDR_STATUS, 16'h0040);

    // sticky and read only
    write_register(ADDR_STATUS, 16'h0000, 16'h0040);
    core_edges(40);
    expect_register(ADDR_STATUS, 16'h0040);

    // a core reset clears it, and pulses while the pin is low are lost
    core_rst_n = 1'b0;
    core_edges(3);
    td_credit = 8'hff;
    core_edges(2);
    td_credit = 8'h00;
    core_edges(2);
    core_rst_n = 1'b1;
    core_edges(10);
    expect_register(ADDR_STATUS, 16'h0000);

    // a BIST run clears it
    td_credit = 8'h01;
    core_edges(1);
    td_credit = 8'h00;
    ring_edges(2);
    expect_register(ADDR_STATUS, 16'h0040);
    run_bist(busy_cycles, status, fail);
    check(status == 16'h0003, $sformatf("STATUS %h after BIST", status));
  endtask

  // send one returned row, its header beat and 16 data beats of zeros
  task automatic send_row(input logic [15:0] sequence_number, input logic [15:0] position, input logic [5:0] slot,
                          input logic split, input logic [2:0] parts);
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
        #0.1;
      end while (!taken);
    end
    pr_valid = 1'b0;
    pr_data = 256'd0;
  endtask

  // reset the core alone and check that STATUS reads clear
  task automatic reset_core();
    core_rst_n = 1'b0;
    core_edges(5);
    core_rst_n = 1'b1;
    core_edges(10);
    expect_register(ADDR_STATUS, 16'h0000);
  endtask

  // Sample a STATUS read's command word between the second and third core
  // edges after core_rst_n falls and expect every bit clear. That is the one
  // cycle in which a flag's copy in the ring without its reset still reads set.
  task automatic read_status_in_reset();
    // keep the sampling ring edge this far from every core edge
    localparam realtime MARGIN = 0.35;
    realtime read_edge;
    realtime read_time;
    realtime offset;
    realtime fall_time;
    int fall_cycle;
    int read_cycle;
    int arrival;
    int tries;
    realtime after_second;
    realtime before_third;

    // wait for a ring edge that falls well inside a core cycle
    tries = 0;
    do begin
      @(posedge ring_clk);
      #1;
      read_edge = ring_edge_time + ring_period;
      offset = read_edge - core_edge_time;
      offset = offset - core_period * $floor(offset / core_period);
      tries++;
    end while ((offset < MARGIN || offset > core_period - MARGIN) && tries < 400);
    check(tries < 400, "no ring edge clear of the core edges");

    // The pin falls just after the core edge two cycles before the read's
    // edge, so the synchronized reset clears the flags one cycle before the
    // read samples them.
    arrival = ring_cycle + 1;
    ring_in_valid = 1'b1;
    ring_in_data = command(0, OP_READ, ADDR_STATUS);
    fall_time = read_edge - offset - 2.0 * core_period + 0.1;
    #(fall_time - $realtime);
    core_rst_n = 1'b0;
    fall_cycle = core_cycle;
    @(posedge ring_clk);
    read_time = $realtime;
    read_cycle = core_cycle;
    after_second = read_time - core_edge_time;
    @(posedge core_clk);
    before_third = $realtime - read_time;
    #(read_time + 1 - $realtime);
    ring_in_data = 16'h0000;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 16'hxxxx;
    $display("  command word sampled %0.3f ns after the second core edge since core_rst_n fell and %0.3f ns before the third",
             after_second, before_third);
    check(read_cycle - fall_cycle == 2 && after_second >= MARGIN - 0.01 && before_third >= MARGIN - 0.01,
          $sformatf("read edge after %0d core edges since core_rst_n fell, %0.3f ns after the last", read_cycle - fall_cycle,
                    after_second));

    // release the reset and take the response
    core_edges(6);
    core_rst_n = 1'b1;
    ring_edges(RING_LATENCY + 2);
    check(out_word.exists(arrival + RING_LATENCY) && out_word[arrival + RING_LATENCY] == command(0, OP_RESPONSE, ADDR_STATUS),
          "response command of the read in reset");
    check(out_word.exists(arrival + RING_LATENCY + 1) && out_word[arrival + RING_LATENCY + 1] == 16'h0000,
          $sformatf("STATUS read two core edges after core_rst_n fell reads %h, expected 0000",
                    out_word.exists(arrival + RING_LATENCY + 1) ? out_word[arrival + RING_LATENCY + 1] : 16'hdead));
    core_edges(10);
    expect_register(ADDR_STATUS, 16'h0000);
  endtask

  task automatic test_status_clear();
    $display("test status clear: a read two core edges into a core reset shows the flags clear");
    reset_core();

    // set CREDIT_ERROR with a stray pulse
    @(posedge core_clk);
    #0.1;
    td_credit = 8'h20;
    @(posedge core_clk);
    #0.1;
    td_credit = 8'h00;
    ring_edges(2);
    expect_register(ADDR_STATUS, 16'h0040);
    read_status_in_reset();
  endtask

  task automatic test_status_clear_item();
    $display("test status clear item: ITEM_ERROR reads clear two core edges into a core reset");
    reset_core();

    // set ITEM_ERROR with an item of chunk length 0
    expect_ports_high("before the bad item");
    @(posedge core_clk);
    #0.1;
    wi_data[47:32] = 16'd0;
    wi_valid = 1'b1;
    @(posedge core_clk);
    #0.1;
    wi_valid = 1'b0;
    wi_data[47:32] = 16'd1;
    ring_edges(2);
    expect_register(ADDR_STATUS, 16'h0010);
    check(td_valid === 1'b0, "bad item gave a tile");
    read_status_in_reset();
  endtask

  task automatic test_status_clear_row();
    $display("test status clear row: ROW_ERROR reads clear two core edges into a core reset");
    reset_core();

    // store a split row in slot 3, then send another sequence's row to it
    send_row(16'd7, 16'd0, 6'd3, 1'b1, 3'd2);
    core_edges(20);
    expect_register(ADDR_STATUS, 16'h0000);
    send_row(16'd8, 16'd0, 6'd3, 1'b1, 3'd2);
    core_edges(20);
    ring_edges(2);
    expect_register(ADDR_STATUS, 16'h0020);
    check(mo_valid === 1'b0, "merged row from a stored or dropped part");
    read_status_in_reset();
  endtask

  // sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    $display("infra_tb: test %s", test_name);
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
    if (test_name == "status_clear_item") test_status_clear_item();
    if (test_name == "status_clear_row") test_status_clear_row();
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
