// fakeram_256x128 simulation model
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  reg [8*32-1:0] fault_name;
  reg fault;
  wire [127:0] stuck;

  // Select the stuck-at fault by type name, because the BIST failure test needs a defect.
  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name))
      fault = (fault_name == "fakeram_256x128");
  end

  // bit 0 of word 5 reads as 1 under the fault
  assign stuck = {{127{1'b0}}, fault && (addr_in == 5)};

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
