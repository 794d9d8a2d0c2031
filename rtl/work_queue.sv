// Work queue
module work_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_enable,
  input  logic         bist_request,
  input  logic         wi_valid,
  output logic         wi_ready,
  output logic         wi_long_ready,
  input  logic [127:0] wi_data,
  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [127:0] queue_wdata,
  input  logic         take_short,
  input  logic         take_long,
  output logic         item_return,
  output logic         item_return_long,
  output logic         item_error,
  output logic         item_arrived
);

  localparam int ItemBits = 90;
  localparam logic [7:0] RegionSize = 8'd128;

  logic                arrival_valid;
  logic [ItemBits-1:0] arrival_item;
  logic                ready_seen;
  logic                ready_register;
  logic                long_ready_register;
  logic                reserved_unused;

  logic [15:0]         arrival_chunk;
  logic [15:0]         arrival_kv_length;
  logic                arrival_split;
  logic [2:0]          arrival_parts;
  logic                arrival_transfer;
  logic                arrival_long;
  logic                arrival_bad;
  logic                arrival_room;
  logic                arrival_accept;
  logic                arrival_drop;

  logic [1:0]          skid_count;
  logic [ItemBits-1:0] head_item;
  logic                head_long;
  logic [ItemBits-1:0] entry0_item;
  logic                entry0_long;
  logic [ItemBits-1:0] entry1_item;
  logic                entry1_long;
  logic [1:0]          entry_load;
  logic [1:0]          entry_clock;
  logic                skid_read;
  logic                skid_write;
  logic [1:0]          skid_next;
  logic                skid_pop;
  logic                skid_push;

  logic [7:0]          reserve_short;
  logic [7:0]          reserve_long;
  logic [7:0]          stored_short;
  logic [7:0]          stored_long;
  logic [6:0]          write_pointer_short;
  logic [6:0]          write_pointer_long;
  logic [6:0]          read_pointer_short;
  logic [6:0]          read_pointer_long;
  logic [7:0]          reserve_short_next;
  logic [7:0]          reserve_long_next;

  logic                write_request;
  logic [ItemBits-1:0] write_item;
  logic                write_long;
  logic                read_short_ok;
  logic                read_long_ok;
  logic                read_request;
  logic                read_long;
  logic                grant_write;
  logic                grant_read;
  logic                last_grant_read;
  logic                last_read_long;
  logic                error_flag;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      arrival_valid <= wi_valid;
      ready_seen <= ready_register;
    end
  end

  always_ff @(posedge clk) begin
    arrival_item <= wi_data[ItemBits-1:0];
  end

  assign reserved_unused = ^wi_data[127:ItemBits];

  // classify the arrival
  assign arrival_chunk = arrival_item[47:32];
  assign arrival_kv_length = arrival_item[79:64];
  assign arrival_split = arrival_item[86];
  assign arrival_parts = arrival_item[89:87];
  assign arrival_transfer = arrival_valid & ready_seen;
  assign item_arrived = arrival_transfer;
  assign arrival_long = (|arrival_chunk[15:5]) | (arrival_chunk[4] & (|arrival_chunk[3:0]));
  assign arrival_bad = (arrival_chunk == 16'd0)
                     | (arrival_kv_length == 16'd0)
                     | (arrival_split & (arrival_chunk != 16'd1))
                     | (arrival_split & ((arrival_parts < 3'd2) | (arrival_parts > 3'd4)));
  assign arrival_room = arrival_long ? (reserve_long != RegionSize) : (reserve_short != RegionSize);
  assign arrival_accept = arrival_transfer & ~arrival_bad & arrival_room;
  assign arrival_drop = arrival_transfer & (arrival_bad | ~arrival_room);

  // arbitrate the macro port
  assign write_request = (skid_count != 2'd0) | arrival_accept;
  assign write_item = (skid_count != 2'd0) ? head_item : arrival_item;
  assign write_long = (skid_count != 2'd0) ? head_long : arrival_long;
  assign read_short_ok = take_short & (stored_short != 8'd0);
  assign read_long_ok = take_long & (stored_long != 8'd0);
  assign read_request = read_short_ok | read_long_ok;
  assign read_long = read_long_ok & (~read_short_ok | ~last_read_long);
  assign grant_read = read_request & (~write_request | ~last_grant_read);
  assign grant_write = write_request & ~grant_read;

  assign queue_ce = grant_write | grant_read;
  assign queue_we = grant_write;
  assign queue_wdata = {38'd0, write_item[89:64], write_item[63:0]};

  always_comb begin
    if (grant_write) begin
      queue_addr = {write_long, write_long ? write_pointer_long : write_pointer_short};
    end else begin
      queue_addr = {read_long, read_long ? read_pointer_long : read_pointer_short};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_read <= 1'b0;
      last_read_long <= 1'b0;
      item_return <= 1'b0;
      item_return_long <= 1'b0;
    end else begin
      last_grant_read <= grant_read;
      if (grant_read) begin
        last_read_long <= read_long;
      end
      item_return <= grant_read;
      item_return_long <= read_long;
    end
  end

  // skid entries
  // An accepted arrival is always written into the free entry, which keeps the gate enables off the port
  // arbitration. It only counts as held when the port did not take it directly.
  assign skid_pop = grant_write & (skid_count != 2'd0);
  assign skid_push = arrival_accept & ((skid_count != 2'd0) | ~grant_write);
  assign skid_next = skid_count - {1'b0, skid_pop} + {1'b0, skid_push};
  assign entry_load[0] = arrival_accept & ~skid_write;
  assign entry_load[1] = arrival_accept & skid_write;

  clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry_load[0]),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(entry_clock[0])
  );

  clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry_load[1]),
    .test_enable(test_enable),
    .rst_n(rst_n),
    .gclk(entry_clock[1])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry0_item <= arrival_item;
    entry0_long <= arrival_long;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry1_item <= arrival_item;
    entry1_long <= arrival_long;
  end

  assign head_item = skid_read ? entry1_item : entry0_item;
  assign head_long = skid_read ? entry1_long : entry0_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  // region counters and pointers
  always_comb begin
    reserve_short_next = reserve_short;
    reserve_long_next = reserve_long;
    if (arrival_accept & ~arrival_long) begin
      reserve_short_next = reserve_short_next + 8'd1;
    end
    if (arrival_accept & arrival_long) begin
      reserve_long_next = reserve_long_next + 8'd1;
    end
    if (grant_read & ~read_long) begin
      reserve_short_next = reserve_short_next - 8'd1;
    end
    if (grant_read & read_long) begin
      reserve_long_next = reserve_long_next - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_short <= 8'd0;
      reserve_long <= 8'd0;
      stored_short <= 8'd0;
      stored_long <= 8'd0;
      write_pointer_short <= 7'd0;
      write_pointer_long <= 7'd0;
      read_pointer_short <= 7'd0;
      read_pointer_long <= 7'd0;
    end else begin
      reserve_short <= reserve_short_next;
      reserve_long <= reserve_long_next;
      stored_short <= stored_short
                    + {7'd0, grant_write & ~write_long}
                    - {7'd0, grant_read & ~read_long};
      stored_long <= stored_long
                   + {7'd0, grant_write & write_long}
                   - {7'd0, grant_read & read_long};
      if (grant_write & ~write_long) begin
        write_pointer_short <= write_pointer_short + 7'd1;
      end
      if (grant_write & write_long) begin
        write_pointer_long <= write_pointer_long + 7'd1;
      end
      if (grant_read & ~read_long) begin
        read_pointer_short <= read_pointer_short + 7'd1;
      end
      if (grant_read & read_long) begin
        read_pointer_long <= read_pointer_long + 7'd1;
      end
    end
  end

  // Hold room for the unseen item of this cycle and one more, and for two more long items, because both
  // ready flags are registered and the sender acts on them one cycle late. A BIST request closes the port
  // for one cycle, in which the memory test sees every item taken so far and decides whether to run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b1;
      long_ready_register <= 1'b1;
    end else begin
      ready_register <= (reserve_short_next <= RegionSize - 8'd1 - {7'd0, ready_register})
                      & ({1'b0, skid_next} + {2'd0, ready_register} <= 3'd1)
                      & ~bist_request;
      long_ready_register <= (reserve_long_next <= RegionSize - 8'd2 - {7'd0, ready_register})
                           & ~bist_request;
    end
  end

  assign wi_ready = ready_register & port_rst_n;
  assign wi_long_ready = long_ready_register & port_rst_n;

  // sticky item error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (arrival_drop) begin
      error_flag <= 1'b1;
    end
  end

  assign item_error = error_flag;

endmodule
