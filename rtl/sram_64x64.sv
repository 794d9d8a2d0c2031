// Tile-queue register file wrapper
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle_read,
  input  logic        bist_enable,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic        port_re;
  logic        macro_re;
  logic [5:0]  macro_raddr;
  logic        macro_we;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // Test reads use the read port and test writes the write port.
  assign port_re = bist_enable ? bist_ce & ~bist_we : re;
  assign macro_raddr = bist_enable ? bist_addr : raddr;
  assign macro_we = bist_enable ? bist_ce & bist_we : we;
  assign macro_waddr = bist_enable ? bist_addr : waddr;
  assign macro_wdata = bist_enable ? bist_wdata : wdata;

  // read on idle cycles when asked to
  assign macro_re = port_re | idle_read;

  fakeregfile_64x64 u_macro (
    .rdata_out(rdata),
    .raddr_in(macro_raddr),
    .ren_in(macro_re),
    .rclk(clk),
    .wdata_in(macro_wdata),
    .waddr_in(macro_waddr),
    .wen_in(macro_we),
    .wmask_in({64{1'b1}}),
    .wclk(clk)
  );

  // check idle reads
  idle_read_access: assert property (@(posedge clk) disable iff (!rst_n) (!idle_read || macro_re));

endmodule
