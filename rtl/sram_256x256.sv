// Wide partial-row SRAM wrapper
module sram_256x256 (
  input  logic clk,
  input  logic rst_n,
  input  logic idle_read,
  input  logic bist_enable,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [255:0] bist_wdata,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic port_ce;
  logic port_we;
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [255:0] macro_wdata;

  // select the test port
  assign port_ce = bist_enable ? bist_ce : ce;
  assign port_we = bist_enable ? bist_we : we;
  assign macro_addr = bist_enable ? bist_addr : addr;
  assign macro_wdata = bist_enable ? bist_wdata : wdata;

  // read on idle cycles when asked to
  assign macro_ce = port_ce | idle_read;
  assign macro_we = port_ce & port_we;

  fakeram7_256x256 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // check idle reads
  idle_read_access: assert property (@(posedge clk) disable iff (!rst_n) (!idle_read || macro_ce));

endmodule
