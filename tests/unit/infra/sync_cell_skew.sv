// Synchronizer with random resolution
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;
  logic late;

  // A change of d may resolve to the old value once, as a metastable first stage can, so each change reaches q
  // after two or three edges. Each instance draws on its own at every change, and a fixed seed repeats the draws.
  always_ff @(posedge clk) begin
    if (d != first_stage && !late) begin
      if ($urandom_range(1) == 1) begin
        late <= 1'b1;
      end else begin
        first_stage <= d;
      end
    end else begin
      first_stage <= d;
      late <= 1'b0;
    end
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
