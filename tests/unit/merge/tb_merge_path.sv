// Merge path bench with behavioural SRAMs
module tb_merge_path;
  import merge_reference::*;

  parameter int LANES = 4;

  localparam int ROW_CYCLES = 128 / LANES;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              pr_valid = 1'b0;
  logic              pr_ready;
  logic [255:0]      pr_data = '0;
  logic              mo_valid;
  logic              mo_ready = 1'b1;
  logic [159:0]      mo_data;
  logic [7:0]        row_ce;
  logic [7:0]        row_we;
  logic [7:0][7:0]   row_addr;
  logic [7:0][127:0] row_wdata;
  logic [7:0][127:0] row_rdata;
  logic              slot_ce;
  logic              slot_we;
  logic [6:0]        slot_addr;
  logic [63:0]       slot_wdata;
  logic [63:0]       slot_rdata;
  logic              row_error;

  merge_path #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (rst_n),
    .test_enable (1'b0),
    .pr_valid    (pr_valid),
    .pr_ready    (pr_ready),
    .pr_data     (pr_data),
    .mo_valid    (mo_valid),
    .mo_ready    (mo_ready),
    .mo_data     (mo_data),
    .row_ce      (row_ce),
    .row_we      (row_we),
    .row_addr    (row_addr),
    .row_wdata   (row_wdata),
    .row_rdata   (row_rdata),
    .slot_ce     (slot_ce),
    .slot_we     (slot_we),
    .slot_addr   (slot_addr),
    .slot_wdata  (slot_wdata),
    .slot_rdata  (slot_rdata),
    .row_error   (row_error)
  );

  always #5 clk = ~clk;

  // SRAM models: plain write, read data for one cycle only, noise otherwise
  logic [63:0]  slot_memory[128];

`ifdef CANOPUS_WIDE_MEMORY
  // Wide macro j is row ports 2j and 2j + 1 and takes the controls of port 2j, as the top connects it.
  logic [255:0] row_memory[4][256];

  always @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (row_ce[2*j] && row_we[2*j])
        row_memory[j][row_addr[2*j]] <= {row_wdata[2*j+1], row_wdata[2*j]};
      if (row_ce[2*j] && !row_we[2*j])
        {row_rdata[2*j+1], row_rdata[2*j]} <= row_memory[j][row_addr[2*j]];
      else
        {row_rdata[2*j+1], row_rdata[2*j]} <= {$urandom, $urandom, $urandom, $urandom,
                                                $urandom, $urandom, $urandom, $urandom};
    end
`else
  logic [127:0] row_memory[8][256];

  always @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (row_ce[m] && row_we[m])
        row_memory[m][row_addr[m]] <= row_wdata[m];
      if (row_ce[m] && !row_we[m])
        row_rdata[m] <= row_memory[m][row_addr[m]];
      else
        row_rdata[m] <= {$urandom, $urandom, $urandom, $urandom};
    end
`endif
    if (slot_ce && slot_we)
      slot_memory[slot_addr] <= slot_wdata;
    if (slot_ce && !slot_we)
      slot_rdata <= slot_memory[slot_addr];
    else
      slot_rdata <= {$urandom, $urandom};
  end

  // rows to send and their reference outcome
  typedef struct {
    logic [31:0] max;
    logic [31:0] sum;
    logic [15:0] sequence_number;
    logic [15:0] position;
    logic [5:0]  slot;
    logic        split;
    logic [2:0]  parts;
    logic [31:0] elements[128];
  } row_t;

  typedef struct {
    bit          valid;
    logic [15:0] sequence_number;
    logic [15:0] position;
    logic [2:0]  parts;
    logic [2:0]  arrivals;
    logic [31:0] max;
    logic [31:0] sum;
    logic [31:0] elements[128];
  } slot_t;

  typedef struct {
    int          row;
    logic [31:0] tag;
    logic [31:0] elements[128];
  } output_t;

  row_t    rows[$];
  slot_t   slots[64];
  output_t expected[$];
  bit      error_expected[$];
  int      error_rows = 0;

  // outcome counts, printed at the end
  int b_empty_merges = 0;
  int a_empty_merges = 0;
  int b_high_merges = 0;
  int a_high_merges = 0;
  int nan_merges = 0;
  int zero_rows = 0;
  int stores = 0;

  // reference merge of the arriving partial b into the stored partial a
  task automatic merge_into(inout slot_t a, input row_t b);
    logic [31:0] gain;
    bit          b_high;
    if (b.max == MINUS_INFINITY) begin
      b_empty_merges++;
      return;
    end
    if (a.max == MINUS_INFINITY) begin
      a_empty_merges++;
      a.max = b.max;
      a.sum = b.sum;
      a.elements = b.elements;
      return;
    end
    b_high = ref_greater(b.max, a.max);
    if (is_nan(a.max) || is_nan(b.max))
      nan_merges++;
    if (b_high)
      b_high_merges++;
    else
      a_high_merges++;
    if (b_high) begin
      gain = ref_exp2(ref_mul(ref_sub(a.max, b.max), LOG2E));
      a.sum = ref_add(b.sum, ref_mul(gain, a.sum));
      foreach (a.elements[i])
        a.elements[i] = ref_add(b.elements[i], ref_mul(gain, a.elements[i]));
      a.max = b.max;
    end else begin
      gain = ref_exp2(ref_mul(ref_sub(b.max, a.max), LOG2E));
      a.sum = ref_add(a.sum, ref_mul(gain, b.sum));
      foreach (a.elements[i])
        a.elements[i] = ref_add(a.elements[i], ref_mul(gain, b.elements[i]));
    end
  endtask

  task automatic normalize(input int row, input logic [31:0] max, input logic [31:0] sum,
                           input logic [31:0] elements[128], input logic [15:0] sequence_number,
                           input logic [15:0] position);
    output_t     result;
    logic [31:0] scale;
    result.row = row;
    result.tag = {sequence_number, position};
    scale = ref_recip(sum);
    if (is_zero(sum) || max == MINUS_INFINITY)
      zero_rows++;
    foreach (elements[i])
      result.elements[i] = (is_zero(sum) || max == MINUS_INFINITY) ? 32'd0 : ref_mul(elements[i], scale);
    expected.push_back(result);
  endtask

  task automatic reference(input row_t r);
    int index;
    index = rows.size() - 1;
    if (!r.split) begin
      normalize(index, r.max, r.sum, r.elements, r.sequence_number, r.position);
    end else if (!slots[r.slot].valid) begin
      stores++;
      slots[r.slot].valid = 1;
      slots[r.slot].sequence_number = r.sequence_number;
      slots[r.slot].position = r.position;
      slots[r.slot].parts = r.parts;
      slots[r.slot].arrivals = 1;
      slots[r.slot].max = r.max;
      slots[r.slot].sum = r.sum;
      slots[r.slot].elements = r.elements;
    end else if (slots[r.slot].sequence_number == r.sequence_number && slots[r.slot].position == r.position) begin
      merge_into(slots[r.slot], r);
      slots[r.slot].arrivals++;
      if (slots[r.slot].arrivals >= slots[r.slot].parts) begin
        normalize(index, slots[r.slot].max, slots[r.slot].sum, slots[r.slot].elements, r.sequence_number,
                  r.position);
        slots[r.slot].valid = 0;
      end
    end else begin
      error_rows++;
    end
    error_expected.push_back(error_rows != 0);
  endtask

  // values with a share of the corner cases
  function automatic logic [31:0] random_element(int corner_rate);
    logic [31:0] value;
    value = {1'($urandom), 8'($urandom_range(110, 140)), 23'($urandom)};
    if ($urandom_range(0, 999) < corner_rate)
      case ($urandom_range(0, 7))
        0: value = 32'd0;
        1: value = 32'h80000000;
        2: value = {1'($urandom), 8'd0, 23'($urandom)};
        3: value = {1'($urandom), 8'hff, 23'd0};
        4: value = 32'h7fc00000;
        5: value = {1'($urandom), 8'($urandom_range(1, 3)), 23'($urandom)};
        6: value = {1'($urandom), 8'($urandom_range(250, 254)), 23'($urandom)};
        default: value = {1'($urandom), 8'd127, 23'h400000};
      endcase
    return value;
  endfunction

  function automatic logic [31:0] random_max(int corner_rate);
    logic [31:0] value;
    value = {1'($urandom), 8'($urandom_range(120, 134)), 23'($urandom)};
    if ($urandom_range(0, 99) < 10)
      value = 32'h3f800000 | 32'($urandom_range(0, 3));
    if ($urandom_range(0, 999) < corner_rate)
      case ($urandom_range(0, 6))
        0: value = MINUS_INFINITY;
        1: value = MINUS_INFINITY;
        2: value = 32'h7f800000;
        3: value = 32'h7fc00000;
        4: value = {1'($urandom), 8'd0, 23'($urandom)};
        5: value = {1'b1, 8'd133, 23'($urandom)};
        default: value = 32'h80000000;
      endcase
    return value;
  endfunction

  function automatic logic [31:0] random_sum(int corner_rate);
    logic [31:0] value;
    value = {1'b0, 8'($urandom_range(127, 137)), 23'($urandom)};
    if ($urandom_range(0, 999) < corner_rate)
      case ($urandom_range(0, 4))
        0: value = 32'd0;
        1: value = 32'h80000000;
        2: value = {1'b0, 8'd0, 23'($urandom)};
        3: value = 32'h7f800000;
        default: value = {1'b0, 8'd253, 23'($urandom)};
      endcase
    return value;
  endfunction

  function automatic row_t random_row(logic [15:0] sequence_number, logic [15:0] position, logic [5:0] slot,
                                      logic split, logic [2:0] parts, int corner_rate);
    row_t r;
    r.max = random_max(corner_rate);
    r.sum = random_sum(corner_rate);
    r.sequence_number = sequence_number;
    r.position = position;
    r.slot = slot;
    r.split = split;
    r.parts = parts;
    foreach (r.elements[i])
      r.elements[i] = random_element(corner_rate);
    // an empty partial carries garbage elements and sum in the array, which the merge ignores
    return r;
  endfunction

  task automatic add_row(input row_t r);
    rows.push_back(r);
    reference(r);
  endtask

  // mix of unsplit rows and split sequences of 2 to 4 parts interleaved over the slots
  int          next_sequence = 1;
  int          open_parts[64];
  logic [15:0] open_sequence[64];
  logic [15:0] open_position[64];
  logic [2:0]  open_total[64];

  task automatic generate_rows(input int count, input int slots_used, input int corner_rate, input bit errors);
    int slot;
    for (int n = 0; n < count; n++) begin
      slot = $urandom_range(0, slots_used - 1);
      if ($urandom_range(0, 99) < 15) begin
        add_row(random_row(16'($urandom), 16'($urandom), 6'($urandom), 1'b0, 3'($urandom), corner_rate));
      end else if (errors && open_parts[slot] != 0 && $urandom_range(0, 99) < 5) begin
        add_row(random_row(open_sequence[slot] + 16'd1, open_position[slot], 6'(slot), 1'b1,
                           3'($urandom_range(2, 4)), corner_rate));
      end else begin
        if (open_parts[slot] == 0) begin
          open_total[slot] = 3'($urandom_range(2, 4));
          open_parts[slot] = int'(open_total[slot]);
          open_sequence[slot] = 16'(next_sequence);
          open_position[slot] = 16'($urandom);
          next_sequence++;
        end
        add_row(random_row(open_sequence[slot], open_position[slot], 6'(slot), 1'b1, open_total[slot],
                           corner_rate));
        open_parts[slot]--;
      end
    end
  endtask

  // drive the rows beat by beat
  int     gap_rate = 0;
  int     stall_rate = 0;
  int     row_sent = 0;
  int     beat_sent = 0;
  longint cycle = 0;
  longint accept_cycle[$][16];

  function automatic logic [255:0] beat_of(input row_t r, input int beat);
    logic [255:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (beat == 0) begin
      data[31:0]    = r.max;
      data[63:32]   = r.sum;
      data[79:64]   = r.sequence_number;
      data[95:80]   = r.position;
      data[101:96]  = r.slot;
      data[102]     = r.split;
      data[105:103] = r.parts;
    end else begin
      for (int k = 0; k < 8; k++)
        data[32*k +: 32] = r.elements[8*(beat-1) + k];
    end
    return data;
  endfunction

  always @(negedge clk) begin
    if (rst_n && row_sent < rows.size() && $urandom_range(0, 99) >= gap_rate) begin
      pr_valid <= 1'b1;
      pr_data  <= beat_of(rows[row_sent], beat_sent);
    end else begin
      pr_valid <= 1'b0;
      pr_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    mo_ready <= $urandom_range(0, 99) >= stall_rate;
  end

  // monitor transfers
  int     received = 0;
  int     beat_out = 0;
  int     errors = 0;
  int     latency_max = 0;
  int     latency_min = 1000;
  bit     measure = 0;
  int     row_time_min = 1000;
  int     row_time_max = 0;
  longint last_start = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pr_valid && pr_ready) begin
      // row time from first data beat to first data beat
      if (beat_sent == 1) begin
        if (measure && last_start >= 0) begin
          if (cycle - last_start < row_time_min)
            row_time_min = int'(cycle - last_start);
          if (cycle - last_start > row_time_max)
            row_time_max = int'(cycle - last_start);
        end
        last_start = cycle;
      end
      if (beat_sent == 0) begin
        accept_cycle.push_back('{default: 0});
      end else begin
        accept_cycle[row_sent][beat_sent-1] = cycle;
      end
      if (beat_sent == 16) begin
        beat_sent = 0;
        row_sent++;
      end else begin
        beat_sent++;
      end
    end
    if (mo_valid && mo_ready) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL unexpected merged beat %h", mo_data);
      end else begin
        for (int k = 0; k < 4; k++)
          if (mo_data[32*k +: 32] !== expected[0].elements[4*beat_out + k]) begin
            errors++;
            if (errors < 20)
              $display("FAIL row %0d beat %0d element %0d: %08h, expected %08h", expected[0].row, beat_out,
                       4*beat_out + k, mo_data[32*k +: 32], expected[0].elements[4*beat_out + k]);
          end
        if (mo_data[159:128] !== expected[0].tag) begin
          errors++;
          if (errors < 20)
            $display("FAIL row %0d tag %08h, expected %08h", expected[0].row, mo_data[159:128], expected[0].tag);
        end
        if (measure && beat_out % 2 == 1) begin
          if (cycle - accept_cycle[expected[0].row][beat_out/2] > latency_max)
            latency_max = int'(cycle - accept_cycle[expected[0].row][beat_out/2]);
          if (cycle - accept_cycle[expected[0].row][beat_out/2] < latency_min)
            latency_min = int'(cycle - accept_cycle[expected[0].row][beat_out/2]);
        end
        if (beat_out == 31) begin
          beat_out = 0;
          void'(expected.pop_front());
          received++;
        end else begin
          beat_out++;
        end
      end
    end
    // the row whose header is in now may already have set the flag
    if (rst_n && row_error && !error_expected[row_sent < rows.size() ? row_sent : rows.size() - 1]) begin
      errors++;
      $display("FAIL row_error set early at row %0d", row_sent);
    end
  end

`ifdef CANOPUS_WIDE_MEMORY
  // count write-backs, and those deferred because a read took their macro
  int write_backs = 0;
  int deferred_writes = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_store.row_write)
      write_backs++;
    if (rst_n && dut.u_store.defer)
      deferred_writes++;
  end

`endif
  // run until every row is sent and every merged row is back
  task automatic drain(input string phase);
    longint start;
    start = cycle;
    while ((row_sent < rows.size() || expected.size() != 0) && cycle - start < 400 * rows.size() + 1000)
      @(posedge clk);
    if (row_sent < rows.size() || expected.size() != 0) begin
      errors++;
      $display("FAIL %s: timed out with %0d rows unsent, %0d merged rows missing", phase, rows.size() - row_sent,
               expected.size());
    end
    repeat (40) @(posedge clk);
    $display("merge bench: %s done at cycle %0d, %0d rows sent, %0d merged rows checked, %0d errors", phase,
             cycle, row_sent, received, errors);
  endtask

  // core reset in the middle of traffic, the reference starting again empty
  task automatic reset_in_traffic(input int rows_before);
    int stop;
    stop = row_sent + rows_before;
    while (row_sent < stop || beat_sent != 3)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rows = rows[0:row_sent-1];
    accept_cycle = accept_cycle[0:row_sent-1];
    error_expected = error_expected[0:row_sent-1];
    expected.delete();
    beat_sent = 0;
    beat_out = 0;
    error_rows = 0;
    foreach (slots[i])
      slots[i].valid = 0;
    foreach (open_parts[i])
      open_parts[i] = 0;
    error_expected[row_sent-1] = 0;
    rst_n = 1'b1;
    $display("merge bench: core reset at cycle %0d after row %0d", cycle, row_sent);
  endtask

  int seed;
  int count;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("rows=%d", count))
      count = 2000;
    $display("merge bench: LANES=%0d, %0d rows", LANES, count);
    foreach (slot_memory[i])
      slot_memory[i] = {$urandom, $urandom};
`ifdef CANOPUS_WIDE_MEMORY
    foreach (row_memory[m, a])
      row_memory[m][a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
`else
    foreach (row_memory[m, a])
      row_memory[m][a] = {$urandom, $urandom, $urandom, $urandom};
`endif
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // full rate, no back-pressure: latency and row time
    measure = 1;
    generate_rows(count / 4, 8, 10, 0);
    drain("full rate");
    measure = 0;
    $display("merge bench: beat latency %0d to %0d cycles, row time %0d to %0d cycles", latency_min,
             latency_max, row_time_min, row_time_max);
    $display("FIGURE beat_latency %0d", latency_max);
    $display("FIGURE row_cycles %0d", row_time_max);
    if (latency_max > 24 || row_time_max != ROW_CYCLES || row_time_min != ROW_CYCLES) begin
      errors++;
      $display("FAIL latency above 24 or row time other than %0d", ROW_CYCLES);
    end

    // gaps on the port and stalls on the output, with corner values
    gap_rate = 30;
    stall_rate = 40;
    generate_rows(count / 2, 64, 60, 0);
    drain("gaps and stalls");

    // few slots, hard reuse, dropped rows
    gap_rate = 10;
    stall_rate = 70;
    generate_rows(count / 4, 3, 100, 1);
    drain("reuse and drops");
    if (row_error !== (error_rows != 0)) begin
      errors++;
      $display("FAIL row_error %0d, expected %0d", row_error, error_rows != 0);
    end
    $display("merge bench: %0d dropped rows, row_error %0d", error_rows, row_error);

    // reset while rows and merged beats are in flight
    gap_rate = 10;
    stall_rate = 20;
    generate_rows(40, 4, 10, 1);
    reset_in_traffic(20);
    generate_rows(count / 8, 4, 10, 0);
    drain("after reset");
    if (row_error !== 1'b0) begin
      errors++;
      $display("FAIL row_error still set after reset");
    end
    $display("merge bench: %0d stores, merges with b higher %0d, a higher %0d, NaN max %0d, b empty %0d, a empty %0d",
             stores, b_high_merges, a_high_merges, nan_merges, b_empty_merges, a_empty_merges);
    $display("merge bench: %0d rows normalized to zeros", zero_rows);

`ifdef CANOPUS_WIDE_MEMORY
    $display("merge bench: %0d write-backs, %0d deferred behind a read of their macro", write_backs, deferred_writes);
    $display("FIGURE deferred_writes %0d", deferred_writes);
    if (deferred_writes == 0) begin
      errors++;
      $display("FAIL no write-back met a read on its macro");
    end
`endif
    if (errors != 0)
      $fatal(1, "merge bench FAILED with %0d errors", errors);
    $display("merge bench PASSED");
    $finish;
  end

endmodule
