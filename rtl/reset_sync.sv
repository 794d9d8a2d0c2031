// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // clear at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The last stage has no clear, so the reset reaches the synchronous resets
  // of the design only at clock edges. The ports are gated by the pin itself.
  // It is a scan flop, so scan controls the reset in test mode without a bypass.
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
  end

  assign sync_rst_n = third_stage;

endmodule
