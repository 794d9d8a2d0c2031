// Testbench types and frame formats
`timescale 1ns/1ps
package canopus_tb_pkg;

  // array slot in the tile descriptor
  localparam int ARRAY_SLOT_LSB = 177;
  localparam int ARRAY_SLOT_BITS = 3;

  localparam int SLOTS = 8;
  localparam int PARTIAL_SLOTS = 64;
  localparam int ROW_ELEMENTS = 128;
  localparam int DATA_BEATS = 16;
  localparam int MERGED_BEATS = 32;

  // ring operations and registers
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_APPLY = 4'd3;
  localparam logic [3:0] OP_BIST = 4'd4;
  localparam logic [3:0] OP_RESPONSE = 4'd8;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_RESERVED_SLOTS = 8'h01;
  localparam logic [7:0] REG_LONG_SHARE = 8'h02;
  localparam logic [7:0] REG_SLOT_CREDITS = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_BIST_FAIL = 8'h11;
  localparam logic [7:0] REG_VERSION = 8'h1F;

  localparam logic [15:0] VERSION_VALUE = 16'h0101;

  localparam int STATUS_BIST_DONE = 0;
  localparam int STATUS_BIST_PASS = 1;
  localparam int STATUS_BIST_REFUSED = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_ITEM_ERROR = 4;
  localparam int STATUS_ROW_ERROR = 5;
  localparam int STATUS_CREDIT_ERROR = 6;

  // STATUS crossing, in ring cycles from the event to the sampling of the read's command word
  localparam int STATUS_START_CYCLES = 3;
  localparam int STATUS_CHANGE_CYCLES = 4;
  localparam int STATUS_QUEUE_CYCLES = 5;

  // ring timing
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_RESET_WINDOW = 4;

  typedef struct packed {
    logic [15:0] control;
    logic [15:0] reserved_slots;
    logic [15:0] long_share;
    logic [15:0] slot_credits;
  } config_t;

  localparam config_t CONFIG_RESET = '{control: 16'd0, reserved_slots: 16'd1, long_share: 16'd4,
                                       slot_credits: 16'd2};

  // work item fields
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [15:0] query_start;
    logic [15:0] chunk_length;
    logic [15:0] kv_start;
    logic [15:0] kv_length;
    logic [5:0] partial_slot;
    logic split;
    logic [2:0] parts;
  } item_fields_t;

  // an item waiting in the batch manager
  typedef struct packed {
    logic [127:0] data;
    logic is_long;
    logic bad;
    logic rowless;
  } item_t;

  // an expected tile descriptor
  typedef struct packed {
    logic [191:0] descriptor;
    logic rowless;
    logic decode;
    int unsigned accept_cycle;
  } tile_t;

  function automatic logic [127:0] pack_item(input item_fields_t f, input logic [37:0] reserved);
    logic [127:0] d;
    d = '0;
    d[15:0] = f.sequence_number;
    d[31:16] = f.query_start;
    d[47:32] = f.chunk_length;
    d[63:48] = f.kv_start;
    d[79:64] = f.kv_length;
    d[85:80] = f.partial_slot;
    d[86] = f.split;
    d[89:87] = f.parts;
    d[127:90] = reserved;
    return d;
  endfunction

  function automatic item_fields_t unpack_item(input logic [127:0] d);
    item_fields_t f;
    f.sequence_number = d[15:0];
    f.query_start = d[31:16];
    f.chunk_length = d[47:32];
    f.kv_start = d[63:48];
    f.kv_length = d[79:64];
    f.partial_slot = d[85:80];
    f.split = d[86];
    f.parts = d[89:87];
    return f;
  endfunction

  function automatic bit item_is_bad(input item_fields_t f);
    if (f.chunk_length == 16'd0 || f.kv_length == 16'd0)
      return 1'b1;
    if (f.split && f.chunk_length != 16'd1)
      return 1'b1;
    if (f.split && (f.parts < 3'd2 || f.parts > 3'd4))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic int tile_count(input item_fields_t f);
    return (int'(f.chunk_length) + 15) / 16;
  endfunction

  // Build the descriptor of tile t; the array slot field is left 0.
  function automatic logic [191:0] expected_descriptor(input item_fields_t f, input int t);
    logic [191:0] d;
    int row_position;
    int rows;
    int key_end;
    int limit_base;
    int limit;

    row_position = int'(f.query_start) + 16 * t;
    rows = int'(f.chunk_length) - 16 * t;
    if (rows > 16)
      rows = 16;
    key_end = int'(f.kv_start) + int'(f.kv_length) - 1;
    limit_base = (row_position < key_end) ? row_position : key_end;

    d = '0;
    d[15:0] = f.sequence_number;
    d[31:16] = 16'(row_position);
    d[47:32] = f.kv_start;
    d[63:48] = f.kv_length;
    d[79:64] = 16'(limit_base);
    d[84:80] = 5'(rows);
    d[90:85] = f.partial_slot;
    d[91] = f.split;
    d[94:92] = f.parts;
    d[95] = (f.chunk_length > 16'd16);
    for (int r = 0; r < rows; r++) begin
      limit = row_position + r;
      if (limit > key_end)
        limit = key_end;
      d[96 + 4 * r +: 4] = 4'(limit - limit_base);
    end
    d[175:160] = 16'(t);
    d[176] = (t == tile_count(f) - 1);
    return d;
  endfunction

  // tile load: rows times 64-key blocks
  function automatic int tile_load(input logic [191:0] d);
    return int'(d[84:80]) * ((int'(d[63:48]) + 63) / 64);
  endfunction

  function automatic int descriptor_slot(input logic [191:0] d);
    return int'(d[ARRAY_SLOT_LSB +: ARRAY_SLOT_BITS]);
  endfunction

  // Name the first field in which two descriptors differ.
  function automatic string descriptor_difference(input logic [191:0] seen, input logic [191:0] expected);
    string text;
    text = "";
    if (seen[15:0] != expected[15:0])
      text = {text, $sformatf(" sequence %0d/%0d", seen[15:0], expected[15:0])};
    if (seen[31:16] != expected[31:16])
      text = {text, $sformatf(" row_position %0d/%0d", seen[31:16], expected[31:16])};
    if (seen[47:32] != expected[47:32])
      text = {text, $sformatf(" kv_start %0d/%0d", seen[47:32], expected[47:32])};
    if (seen[63:48] != expected[63:48])
      text = {text, $sformatf(" kv_length %0d/%0d", seen[63:48], expected[63:48])};
    if (seen[79:64] != expected[79:64])
      text = {text, $sformatf(" limit_base %0d/%0d", seen[79:64], expected[79:64])};
    if (seen[84:80] != expected[84:80])
      text = {text, $sformatf(" rows %0d/%0d", seen[84:80], expected[84:80])};
    if (seen[90:85] != expected[90:85])
      text = {text, $sformatf(" partial_slot %0d/%0d", seen[90:85], expected[90:85])};
    if (seen[91] != expected[91])
      text = {text, $sformatf(" split %0d/%0d", seen[91], expected[91])};
    if (seen[94:92] != expected[94:92])
      text = {text, $sformatf(" parts %0d/%0d", seen[94:92], expected[94:92])};
    if (seen[95] != expected[95])
      text = {text, $sformatf(" long %0d/%0d", seen[95], expected[95])};
    if (seen[159:96] != expected[159:96])
      text = {text, $sformatf(" limit_offsets %016x/%016x", seen[159:96], expected[159:96])};
    if (seen[175:160] != expected[175:160])
      text = {text, $sformatf(" tile_index %0d/%0d", seen[175:160], expected[175:160])};
    if (seen[176] != expected[176])
      text = {text, $sformatf(" last %0d/%0d", seen[176], expected[176])};
    if (seen[191:ARRAY_SLOT_LSB + ARRAY_SLOT_BITS] != '0)
      text = {text, $sformatf(" reserved %0x", seen[191:ARRAY_SLOT_LSB + ARRAY_SLOT_BITS])};
    return text;
  endfunction

  // effective configuration values
  function automatic int credits_of(input config_t c);
    int v;
    v = int'(c.slot_credits[2:0]);
    if (v == 0)
      v = 1;
    if (v > 4)
      v = 4;
    return v;
  endfunction

  function automatic int reserved_of(input config_t c);
    return int'(c.reserved_slots[2:0]);
  endfunction

  function automatic int share_of(input config_t c);
    int v;
    v = int'(c.long_share[3:0]);
    return (v == 0) ? 1 : v;
  endfunction

  // staged register value after a write
  function automatic logic [15:0] register_mask(input logic [7:0] address);
    case (address)
      REG_CONTROL: return 16'h0001;
      REG_RESERVED_SLOTS: return 16'h0007;
      REG_LONG_SHARE: return 16'h000F;
      REG_SLOT_CREDITS: return 16'h0007;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] ring_command(input int hop, input logic [3:0] operation, input logic [7:0] address);
    return {4'(hop), operation, address};
  endfunction

endpackage
