// Canopus-ATS shared constants
package canopus_pkg;

  // merge datapath width
  localparam int LANES = 4;

  // memories under test
  localparam int ROW_RAMS = 8;

  // ring register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_RESERVED_SLOTS = 8'h01;
  localparam logic [7:0] ADDR_LONG_SHARE = 8'h02;
  localparam logic [7:0] ADDR_SLOT_CREDITS = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h11;
  localparam logic [7:0] ADDR_VERSION = 8'h1F;

  // ring operations
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_APPLY = 4'd3;
  localparam logic [3:0] OP_BIST = 4'd4;
  localparam logic [3:0] OP_RESPONSE = 4'd8;

  // register reset values
  localparam logic CONTROL_RESET = 1'b0;
  localparam logic [2:0] RESERVED_SLOTS_RESET = 3'd1;
  localparam logic [3:0] LONG_SHARE_RESET = 4'd4;
  localparam logic [2:0] SLOT_CREDITS_RESET = 3'd2;
  localparam logic [15:0] VERSION = 16'h0101;

endpackage
