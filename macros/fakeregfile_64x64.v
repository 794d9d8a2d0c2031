// fakeregfile_64x64 simulation model
module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);
  output reg [63:0] rdata_out;
  input [5:0] raddr_in;
  input ren_in;
  input rclk;
  input [63:0] wdata_in;
  input [5:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input wclk;

  reg [63:0] mem [0:63];
  reg [8*32-1:0] fault_name;
  reg fault;
  wire [63:0] stuck;

  // Select the stuck-at fault by type name, because the BIST failure test needs a defect.
  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name))
      fault = (fault_name == "fakeregfile_64x64");
  end

  // bit 0 of word 5 reads as 1 under the fault
  assign stuck = {63'b0, fault && (raddr_in == 6'd5)};

  // bit-masked write
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // registered read, held until the next read
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in] | stuck;
  end

endmodule
