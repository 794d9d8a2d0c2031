// fakeram7_128x64 simulation model
module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [63:0] rd_out;
  input [6:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:127];
  reg [8*32-1:0] fault_name;
  reg fault;
  wire [63:0] stuck;

  // Select the stuck-at fault by type name, because the BIST failure test needs a defect.
  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name))
      fault = (fault_name == "fakeram7_128x64");
  end

  // bit 0 of word 5 reads as 1 under the fault
  assign stuck = {{63{1'b0}}, fault && (addr_in == 5)};

  // plain write
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // registered read, held until the next read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in] | stuck;
  end

endmodule
