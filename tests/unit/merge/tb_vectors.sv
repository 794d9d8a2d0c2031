// Merge path against the model's vectors
module tb_vectors;

  parameter int LANES = 4;
  parameter string CASES = "../../cases";

  localparam int ROWS = 199;
  localparam int ROW_WORDS = 649;
  localparam int PAIRS = 4096;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              pr_valid = 1'b0;
  logic              pr_ready;
  logic [255:0]      pr_data = '0;
  logic              mo_valid;
  logic              mo_ready = 1'b1;
  logic [159:0]      mo_data;
  logic [7:0]        row_ce;
  logic [7:0]        row_we;
  logic [7:0][7:0]   row_addr;
  logic [7:0][127:0] row_wdata;
  logic [7:0][127:0] row_rdata;
  logic              slot_ce;
  logic              slot_we;
  logic [6:0]        slot_addr;
  logic [63:0]       slot_wdata;
  logic [63:0]       slot_rdata;
  logic              row_error;

  merge_path #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (rst_n),
    .test_enable (1'b0),
    .pr_valid    (pr_valid),
    .pr_ready    (pr_ready),
    .pr_data     (pr_data),
    .mo_valid    (mo_valid),
    .mo_ready    (mo_ready),
    .mo_data     (mo_data),
    .row_ce      (row_ce),
    .row_we      (row_we),
    .row_addr    (row_addr),
    .row_wdata   (row_wdata),
    .row_rdata   (row_rdata),
    .slot_ce     (slot_ce),
    .slot_we     (slot_we),
    .slot_addr   (slot_addr),
    .slot_wdata  (slot_wdata),
    .slot_rdata  (slot_rdata),
    .row_error   (row_error)
  );

  always #5 clk = ~clk;

  // SRAM models
  logic [63:0]  slot_memory[128];

`ifdef CANOPUS_WIDE_MEMORY
  // Wide macro j is row ports 2j and 2j + 1 and takes the controls of port 2j, as the top connects it.
  logic [255:0] row_memory[4][256];

  always @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (row_ce[2*j] && row_we[2*j])
        row_memory[j][row_addr[2*j]] <= {row_wdata[2*j+1], row_wdata[2*j]};
      {row_rdata[2*j+1], row_rdata[2*j]} <= (row_ce[2*j] && !row_we[2*j]) ? row_memory[j][row_addr[2*j]]
                                                                           : {8{$urandom}};
    end
`else
  logic [127:0] row_memory[8][256];

  always @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (row_ce[m] && row_we[m])
        row_memory[m][row_addr[m]] <= row_wdata[m];
      row_rdata[m] <= (row_ce[m] && !row_we[m]) ? row_memory[m][row_addr[m]] : {4{$urandom}};
    end
`endif
    if (slot_ce && slot_we)
      slot_memory[slot_addr] <= slot_wdata;
    slot_rdata <= (slot_ce && !slot_we) ? slot_memory[slot_addr] : {2{$urandom}};
  end

  // exponent and reciprocal units on their own
  logic [31:0] exp_t;
  logic [31:0] exp_y;
  logic [31:0] recip_x;
  logic [31:0] recip_y;

  fp_exp2  u_exp2  (.clk(clk), .t(exp_t), .y(exp_y));
  fp_recip u_recip (.clk(clk), .x(recip_x), .y(recip_y));

  logic [31:0] cases[ROWS * ROW_WORDS];
  logic [31:0] exp_cases[2 * PAIRS];
  logic [31:0] recip_cases[2 * PAIRS];
  int          errors = 0;
  int          checked = 0;

  task automatic check_pairs(input string name, input logic [31:0] pairs[2 * PAIRS], input bit reciprocal);
    int count;
    count = 0;
    for (int i = 0; i < PAIRS && !(pairs[2*i] == '1 && pairs[2*i+1] == '1); i++) begin
      @(negedge clk);
      exp_t = pairs[2*i];
      recip_x = pairs[2*i];
      repeat (reciprocal ? 3 : 1) @(negedge clk);
      if ((reciprocal ? recip_y : exp_y) !== pairs[2*i+1]) begin
        errors++;
        if (errors < 20)
          $display("FAIL %s(%08h) = %08h, expected %08h", name, pairs[2*i], reciprocal ? recip_y : exp_y,
                   pairs[2*i+1]);
      end
      count++;
    end
    $display("vector bench: %0d %s pairs checked", count, name);
    if (count < 1000) begin
      errors++;
      $display("FAIL too few %s pairs", name);
    end
  endtask

  // send each case as rows of one slot, then compare the merged row
  function automatic logic [255:0] beat_of(input int row, input int part, input int beat);
    logic [255:0] data;
    int           base;
    int           parts;
    base  = row * ROW_WORDS;
    parts = int'(cases[base]);
    data  = '0;
    if (beat == 0) begin
      data[31:0]    = cases[base + 1 + 130*part];
      data[63:32]   = cases[base + 2 + 130*part];
      data[79:64]   = 16'(row);
      data[95:80]   = 16'(row * 7);
      data[101:96]  = 6'(row);
      data[102]     = parts > 1;
      data[105:103] = 3'(parts);
    end else begin
      for (int k = 0; k < 8; k++)
        data[32*k +: 32] = cases[base + 3 + 130*part + 8*(beat-1) + k];
    end
    return data;
  endfunction

  int send_row = 0;
  int send_part = 0;
  int send_beat = 0;
  int receive_row = 0;
  int receive_beat = 0;

  always @(negedge clk) begin
    pr_valid <= rst_n && send_row < ROWS;
    if (send_row < ROWS)
      pr_data <= beat_of(send_row, send_part, send_beat);
  end

  always @(posedge clk) begin
    if (pr_valid && pr_ready) begin
      if (send_beat < 16) begin
        send_beat++;
      end else begin
        send_beat = 0;
        if (send_part + 1 < int'(cases[send_row * ROW_WORDS])) begin
          send_part++;
        end else begin
          send_part = 0;
          send_row++;
        end
      end
    end
    if (mo_valid && mo_ready) begin
      for (int k = 0; k < 4; k++)
        if (mo_data[32*k +: 32] !== cases[receive_row * ROW_WORDS + 521 + 4*receive_beat + k]) begin
          errors++;
          if (errors < 20)
            $display("FAIL case %0d element %0d: %08h, expected %08h", receive_row, 4*receive_beat + k,
                     mo_data[32*k +: 32], cases[receive_row * ROW_WORDS + 521 + 4*receive_beat + k]);
        end
      if (mo_data[159:128] !== {16'(receive_row), 16'(receive_row * 7)}) begin
        errors++;
        $display("FAIL case %0d tag %08h", receive_row, mo_data[159:128]);
      end
      checked++;
      if (receive_beat == 31) begin
        receive_beat = 0;
        receive_row++;
      end else begin
        receive_beat++;
      end
    end
  end

  initial begin
    // mark the ends of the pair lists, a pair that no unit can give
    foreach (exp_cases[i])
      exp_cases[i] = '1;
    foreach (recip_cases[i])
      recip_cases[i] = '1;
    foreach (cases[i])
      cases[i] = '1;
    $readmemh({CASES, "/merge_cases.hex"}, cases);
    $readmemh({CASES, "/exp2_cases.hex"}, exp_cases);
    $readmemh({CASES, "/recip_cases.hex"}, recip_cases);
    if (cases[(ROWS - 1) * ROW_WORDS] == '1 || cases[ROWS * ROW_WORDS - 1] == '1)
      $fatal(1, "vector bench: merge cases missing or short");
    check_pairs("exp2", exp_cases, 1'b0);
    check_pairs("recip", recip_cases, 1'b1);
    $display("vector bench: LANES=%0d, %0d merge cases", LANES, ROWS);
    rst_n = 1'b1;
    for (int t = 0; t < 200000 && receive_row < ROWS; t++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    $display("vector bench: %0d of %0d rows back, %0d beats checked, %0d errors, row_error %0d", receive_row,
             ROWS, checked, errors, row_error);
    if (receive_row != ROWS || errors != 0 || row_error)
      $fatal(1, "vector bench FAILED");
    $display("vector bench PASSED");
    $finish;
  end

endmodule
