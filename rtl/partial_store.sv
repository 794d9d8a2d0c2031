// Partial-state store
module partial_store #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         state_read,
  input  logic                         state_write,
  input  logic [6:0]                   state_addr,
  input  logic [63:0]                  state_wdata,
  output logic [63:0]                  sums_word,
  output logic [37:0]                  info_word,
  input  logic                         row_read,
  input  logic                         row_write,
  input  logic [5:0]                   row_slot,
  input  logic [$clog2(32/LANES)-1:0]  row_word,
  input  logic [5:0]                   write_slot,
  input  logic [$clog2(32/LANES)-1:0]  write_word,
`ifdef CANOPUS_WIDE_MEMORY
  input  logic [LANES-1:0][255:0]      write_data,
`else
  input  logic [LANES-1:0][127:0]      write_data,
`endif
  output logic [LANES-1:0][1:0][127:0] stored,
  output logic [7:0]                   row_ce,
  output logic [7:0]                   row_we,
  output logic [7:0][7:0]              row_addr,
  output logic [7:0][127:0]            row_wdata,
  input  logic [7:0][127:0]            row_rdata,
  output logic                         slot_ce,
  output logic                         slot_we,
  output logic [6:0]                   slot_addr,
  output logic [63:0]                  slot_wdata,
  input  logic [63:0]                  slot_rdata
);

  // drive the slot state port
  assign slot_ce    = state_read || state_write;
  assign slot_we    = state_write;
  assign slot_addr  = state_addr;
  assign slot_wdata = state_wdata;

  // capture slot state in the cycle after its read
  logic state_pending;
  logic state_info;

  always_ff @(posedge clk) begin
    if (!rst_n)
      state_pending <= 1'b0;
    else
      state_pending <= state_read && !state_write;
    state_info <= state_addr[0];
  end

  logic state_gclk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_pending),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (state_pending && !state_info)
      sums_word <= slot_rdata;
    if (state_pending && state_info)
      info_word <= slot_rdata[37:0];
  end

`ifdef CANOPUS_WIDE_MEMORY
  // place word w of a lane in half w mod 2 of wide word v = w / 2, and v in macro v mod MACROS at {slot, v / MACROS}
  localparam int MACROS = 4 / LANES;
  localparam int MACRO_BITS = MACROS > 1 ? $clog2(MACROS) : 1;
  localparam int WIDE_BITS = $clog2(16 / LANES);

  logic [WIDE_BITS-1:0]  read_wide;
  logic [WIDE_BITS-1:0]  write_wide;
  logic [MACRO_BITS-1:0] read_macro;
  logic [7:0]            read_addr;
  logic [MACRO_BITS-1:0] write_macro;
  logic [7:0]            write_addr;

  assign read_wide   = row_word[WIDE_BITS:1];
  assign write_wide  = write_word[WIDE_BITS:1];
  assign read_macro  = MACRO_BITS'(read_wide % MACROS);
  assign read_addr   = {row_slot, 2'(read_wide / MACROS)};
  assign write_macro = MACRO_BITS'(write_wide % MACROS);
  assign write_addr  = {write_slot, 2'(write_wide / MACROS)};

  // write a whole word at once, or on the next cycle when a read takes its macro
  // A deferred write keeps only the last element of each lane. The merge path holds the other seven
  // for one more cycle, and no read follows a read on the next cycle, so one cycle is always enough.
  logic                   write_now;
  logic                   defer;
  logic                   deferred;
  logic [MACRO_BITS-1:0]  deferred_macro;
  logic [7:0]             deferred_addr;
  logic [LANES-1:0][31:0] deferred_last;
  logic                   defer_gclk;

  assign write_now = row_write && !(row_read && read_macro == write_macro);
  assign defer     = row_write && !write_now;

  clock_gate u_defer_gate (
    .clk         (clk),
    .enable      (defer),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (defer_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      deferred <= 1'b0;
    else
      deferred <= defer;
  end

  always_ff @(posedge defer_gclk) begin
    if (defer) begin
      deferred_macro <= write_macro;
      deferred_addr  <= write_addr;
      for (int lane = 0; lane < LANES; lane++)
        deferred_last[lane] <= write_data[lane][255:224];
    end
  end

  // drive the macro ports, both halves of a wide macro alike
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int m = 0; m < MACROS; m++) begin
        for (int half = 0; half < 2; half++) begin
          if (row_read && read_macro == MACRO_BITS'(m)) begin
            row_ce[2*(lane*MACROS+m)+half]   = 1'b1;
            row_we[2*(lane*MACROS+m)+half]   = 1'b0;
            row_addr[2*(lane*MACROS+m)+half] = read_addr;
          end else if (deferred) begin
            row_ce[2*(lane*MACROS+m)+half]   = deferred_macro == MACRO_BITS'(m);
            row_we[2*(lane*MACROS+m)+half]   = deferred_macro == MACRO_BITS'(m);
            row_addr[2*(lane*MACROS+m)+half] = deferred_addr;
          end else begin
            row_ce[2*(lane*MACROS+m)+half]   = write_now && write_macro == MACRO_BITS'(m);
            row_we[2*(lane*MACROS+m)+half]   = write_now && write_macro == MACRO_BITS'(m);
            row_addr[2*(lane*MACROS+m)+half] = write_addr;
          end
        end
        row_wdata[2*(lane*MACROS+m)]   = write_data[lane][127:0];
        row_wdata[2*(lane*MACROS+m)+1] = {deferred ? deferred_last[lane] : write_data[lane][255:224],
                                          write_data[lane][223:128]};
      end
    end
  end

  // capture each half in the cycle after its read, alternating by word
  // With one macro a lane the macro index is a constant bit, and taking it modulo MACROS keeps a start value
  // of 1 from selecting a port past the lane's own.
  logic                  read_pending;
  logic [MACRO_BITS-1:0] pending_macro;
  logic                  pending_half;
  logic                  capture_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= row_read;
    pending_macro <= read_macro;
    pending_half  <= row_word[0];
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (read_pending)
      for (int lane = 0; lane < LANES; lane++)
        stored[lane][pending_half] <= row_rdata[2*(lane*MACROS + int'(pending_macro) % MACROS) + int'(pending_half)];
  end

  // check that a deferred write meets no read and no new write, and that a write-back ends a wide word
  always_ff @(posedge clk) begin
    assert (!(rst_n && deferred && (row_write || (row_read && read_macro == deferred_macro))));
    assert (!(rst_n && row_write && !write_word[0]));
  end

`else
  // place word w of a lane in macro w mod MACROS at {slot, w / MACROS}
  localparam int MACROS = 8 / LANES;
  localparam int MACRO_BITS = $clog2(MACROS);

  logic [MACRO_BITS-1:0] read_macro;
  logic [7:0]            read_addr;
  logic [MACRO_BITS-1:0] write_macro;
  logic [7:0]            write_addr;

  assign read_macro  = MACRO_BITS'(row_word % MACROS);
  assign read_addr   = {row_slot, 2'(row_word / MACROS)};
  assign write_macro = MACRO_BITS'(write_word % MACROS);
  assign write_addr  = {write_slot, 2'(write_word / MACROS)};

  // buffer one word in each lane, yielding to reads
  // Every lane writes the same word index in the same cycle, so the buffers share their control.
  logic                    buffer_valid;
  logic [MACRO_BITS-1:0]   buffer_macro;
  logic [7:0]              buffer_addr;
  logic [LANES-1:0][127:0] buffer_data;
  logic                    drain;
  logic                    buffer_gclk;

  assign drain = buffer_valid && !(row_read && read_macro == buffer_macro);

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (row_write),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (buffer_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_valid <= 1'b0;
    else if (row_write)
      buffer_valid <= 1'b1;
    else if (drain)
      buffer_valid <= 1'b0;
  end

  always_ff @(posedge buffer_gclk) begin
    if (row_write) begin
      buffer_macro <= write_macro;
      buffer_addr  <= write_addr;
      buffer_data  <= write_data;
    end
  end

  // drive the macro ports
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (row_read && read_macro == MACRO_BITS'(m)) begin
          row_ce[lane*MACROS+m]   = 1'b1;
          row_we[lane*MACROS+m]   = 1'b0;
          row_addr[lane*MACROS+m] = read_addr;
        end else begin
          row_ce[lane*MACROS+m]   = drain && buffer_macro == MACRO_BITS'(m);
          row_we[lane*MACROS+m]   = drain && buffer_macro == MACRO_BITS'(m);
          row_addr[lane*MACROS+m] = buffer_addr;
        end
        row_wdata[lane*MACROS+m] = buffer_data[lane];
      end
    end
  end

  // capture read words in the cycle after the read, alternating by word
  logic                  read_pending;
  logic [MACRO_BITS-1:0] pending_macro;
  logic                  pending_word;
  logic                  capture_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= row_read;
    pending_macro <= read_macro;
    pending_word  <= row_word[0];
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (read_pending)
      for (int lane = 0; lane < LANES; lane++)
        stored[lane][pending_word] <= row_rdata[lane*MACROS + int'(pending_macro)];
  end

  // check that a full buffer drains before the next load
  always_ff @(posedge clk)
    assert (!(rst_n && row_write && buffer_valid && !drain));

`endif

endmodule
