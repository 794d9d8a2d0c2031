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
  input  logic [LANES-1:0][127:0]      write_data,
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

  localparam int MACROS = 8 / LANES;
  localparam int MACRO_BITS = $clog2(MACROS);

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

  always_ff @(posedge clk) begin
    if (state_pending && !state_info)
      sums_word <= slot_rdata;
    if (state_pending && state_info)
      info_word <= slot_rdata[37:0];
  end

  // place word w of a lane in macro w mod MACROS at {slot, w / MACROS}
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

endmodule
