// March C- memory test
module mem_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              traffic,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic              refused,
  output logic [11:0]       fail,
  output logic [11:0]       bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  input  logic [63:0]       queue_low_rdata,
  input  logic [63:0]       queue_high_rdata,
  input  logic [63:0]       tile_rdata,
  input  logic [63:0]       slot_rdata,
  input  logic [7:0][127:0] row_rdata
);

  logic        running;
  logic        starting;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [2:0]  drain;
  logic        traffic_seen;
  logic        refuse;
  logic        single_op;
  logic        write_op;
  logic        read_pattern;
  logic        write_pattern;
  logic        descending;
  logic        last_address;
  logic        check_valid;
  logic        check_expect;
  logic [11:0] check_ce;
  logic [11:0] mismatch;
  logic [11:0] mismatch_q;

  // decode the March C- element
  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign write_op = (element == 3'd0) || ((element != 3'd5) && second_op);
  assign read_pattern = (element == 3'd2) || (element == 3'd4);
  assign write_pattern = (element == 3'd1) || (element == 3'd3);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // refuse after any work item
  assign refuse = traffic_seen || traffic;

  // drive the test ports
  assign bist_we = write_op;
  assign bist_addr = address;
  assign bist_data = write_op ? write_pattern : read_pattern;

  // The smaller memories see only the low addresses of the sweep.
  always_comb begin
    bist_ce = {12{running}};
    bist_ce[2] = running && (address < 8'd64);
    bist_ce[3] = running && (address < 8'd128);
  end

  // step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      starting <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      drain <= 3'd0;
    end else if (!busy) begin
      // The verdict waits a cycle, in which the start request holds the item port closed, so that an item taken
      // at the request's own edge is seen and refuses the run instead of being lost to the reset.
      starting <= start;
      if (starting) begin
        done <= 1'b0;
        pass <= 1'b0;
        refused <= refuse;
        running <= !refuse;
        busy <= !refuse;
        element <= 3'd0;
        address <= 8'd0;
        second_op <= 1'b0;
      end
    end else if (running) begin
      if (!single_op && !second_op) begin
        second_op <= 1'b1;
      end else if (!last_address) begin
        second_op <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == 3'd5) begin
        running <= 1'b0;
        drain <= 3'd4;
      end else begin
        second_op <= 1'b0;
        element <= element + 3'd1;
        address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
      end
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end else begin
      busy <= 1'b0;
      done <= 1'b1;
      pass <= (fail == 12'd0);
    end
  end

  // note any work item since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traffic_seen <= 1'b0;
    end else if (traffic) begin
      traffic_seen <= 1'b1;
    end
  end

  // register the read to compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_expect <= 1'b0;
      check_ce <= 12'd0;
    end else begin
      check_valid <= running && !write_op;
      check_expect <= read_pattern;
      check_ce <= bist_ce;
    end
  end

  // compare read data with the background
  always_comb begin
    mismatch[0] = (queue_low_rdata != {64{check_expect}});
    mismatch[1] = (queue_high_rdata != {64{check_expect}});
    mismatch[2] = (tile_rdata != {64{check_expect}});
    mismatch[3] = (slot_rdata != {64{check_expect}});
    for (int row = 0; row < 8; row++) begin
      mismatch[4 + row] = (row_rdata[row] != {128{check_expect}});
    end
  end

  // collect failures per memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= 12'd0;
      fail <= 12'd0;
    end else if (starting && !busy) begin
      mismatch_q <= 12'd0;
      fail <= 12'd0;
    end else begin
      mismatch_q <= check_valid ? (mismatch & check_ce) : 12'd0;
      fail <= fail | mismatch_q;
    end
  end

endmodule
