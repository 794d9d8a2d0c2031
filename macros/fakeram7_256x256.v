// fakeram7_256x256 simulation model
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] mem [0:255];
  reg [8*32-1:0] fault_name;
  reg [8*8-1:0] fault_half;
  reg fault_low;
  reg fault_high;
  wire [255:0] stuck;

  // Select the stuck-at fault by type name, because the BIST failure test needs a defect.
  // +sram_fault_half=low or high puts it in one half only; by default each half has one.
  initial begin
    fault_low = 1'b0;
    fault_high = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name) && fault_name == "fakeram7_256x256") begin
      fault_low = 1'b1;
      fault_high = 1'b1;
      if ($value$plusargs("sram_fault_half=%s", fault_half)) begin
        fault_low = (fault_half == "low");
        fault_high = (fault_half == "high");
      end
    end
  end

  // bit 0 and bit 255 of word 5 read as 1 under the fault
  assign stuck = {fault_high && (addr_in == 5), 254'd0, fault_low && (addr_in == 5)};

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
