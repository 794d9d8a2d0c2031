// Canopus-ATS attention scheduler and merge tile
module canopus_ats
  import canopus_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // The flow stitches the scan chains, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,
  input  logic         wi_valid,
  output logic         wi_ready,
  output logic         wi_long_ready,
  input  logic [127:0] wi_data,
  output logic         td_valid,
  input  logic         td_ready,
  output logic [191:0] td_data,
  input  logic [7:0]   td_credit,
  input  logic         pr_valid,
  output logic         pr_ready,
  input  logic [255:0] pr_data,
  output logic         mo_valid,
  input  logic         mo_ready,
  output logic [159:0] mo_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  logic               core_sync_rst_n;
  logic               ring_sync_rst_n;
  logic               functional_rst_n;
  logic               port_rst_n;
  logic               item_arrived;
  logic               test_enable;

  logic               idle_read;
  logic [2:0]         reserved_slots;
  logic [3:0]         long_share;
  logic [2:0]         slot_credits;
  logic               item_error;
  logic               row_error;
  logic               credit_error;

  logic               bist_start;
  logic               bist_busy;
  logic               bist_done;
  logic               bist_pass;
  logic               bist_refused;
  logic [11:0]        bist_fail;
  logic [11:0]        bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic               bist_data;
  logic               traffic;

  logic               queue_ce;
  logic               queue_we;
  logic [7:0]         queue_addr;
  logic [127:0]       queue_wdata;
  logic [127:0]       queue_rdata;
  logic               tile_re;
  logic [5:0]         tile_raddr;
  logic [63:0]        tile_rdata;
  logic               tile_we;
  logic [5:0]         tile_waddr;
  logic [63:0]        tile_wdata;

  logic [7:0]         row_ce;
  logic [7:0]         row_we;
  logic [7:0][7:0]    row_addr;
  logic [7:0][127:0]  row_wdata;
  logic [7:0][127:0]  row_rdata;
  logic               slot_ce;
  logic               slot_we;
  logic [6:0]         slot_addr;
  logic [63:0]        slot_wdata;
  logic [63:0]        slot_rdata;

  // scan outputs low in functional mode
  assign scan_out = 17'd0;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .sync_rst_n(ring_sync_rst_n)
  );

  // hold the units in reset during BIST
  assign functional_rst_n = core_sync_rst_n & ~bist_busy;

  // Ready and valid outputs fall with the reset pin itself, not at the next
  // clock edge, and rise only once the logic behind them is out of reset.
  assign port_rst_n = core_rst_n & functional_rst_n;

  // open every clock gate in scan shift
  assign test_enable = scan_en & test_mode;

  // configuration ring
  cfg_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_port_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_sync_rst_n),
    .test_enable(test_enable),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .idle_read(idle_read),
    .reserved_slots(reserved_slots),
    .long_share(long_share),
    .slot_credits(slot_credits),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_refused(bist_refused),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .item_error(item_error),
    .row_error(row_error),
    .credit_error(credit_error)
  );

  // Work items are seen a cycle late, in the queue's port register.
  assign traffic = item_arrived;

  // memory test
  mem_bist u_bist (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .start(bist_start),
    .traffic(traffic),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .refused(bist_refused),
    .fail(bist_fail),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .queue_low_rdata(queue_rdata[63:0]),
    .queue_high_rdata(queue_rdata[127:64]),
    .tile_rdata(tile_rdata),
    .slot_rdata(slot_rdata),
    .row_rdata(row_rdata)
  );

  // dispatch side
  dispatch_path u_dispatch (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(test_enable),
    .bist_request(bist_start),
    .reserved_slots(reserved_slots),
    .long_share(long_share),
    .slot_credits(slot_credits),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_long_ready(wi_long_ready),
    .wi_data(wi_data),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_credit(td_credit),
    .queue_ce(queue_ce),
    .queue_we(queue_we),
    .queue_addr(queue_addr),
    .queue_wdata(queue_wdata),
    .queue_rdata(queue_rdata),
    .tile_re(tile_re),
    .tile_raddr(tile_raddr),
    .tile_rdata(tile_rdata),
    .tile_we(tile_we),
    .tile_waddr(tile_waddr),
    .tile_wdata(tile_wdata),
    .item_error(item_error),
    .item_arrived(item_arrived),
    .credit_error(credit_error)
  );

  // merge side
  merge_path #(
    .LANES(LANES)
  ) u_merge (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(test_enable),
    .pr_valid(pr_valid),
    .pr_ready(pr_ready),
    .pr_data(pr_data),
    .mo_valid(mo_valid),
    .mo_ready(mo_ready),
    .mo_data(mo_data),
    .row_ce(row_ce),
    .row_we(row_we),
    .row_addr(row_addr),
    .row_wdata(row_wdata),
    .row_rdata(row_rdata),
    .slot_ce(slot_ce),
    .slot_we(slot_we),
    .slot_addr(slot_addr),
    .slot_wdata(slot_wdata),
    .slot_rdata(slot_rdata),
    .row_error(row_error)
  );

  // work queue, low and high half
  sram_256x64 u_queue_ram_low (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .idle_read(idle_read),
    .bist_enable(bist_busy),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}}),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[63:0]),
    .rdata(queue_rdata[63:0])
  );

  sram_256x64 u_queue_ram_high (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .idle_read(idle_read),
    .bist_enable(bist_busy),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}}),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[127:64]),
    .rdata(queue_rdata[127:64])
  );

  // tile queue
  sram_64x64 u_tile_ram (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .idle_read(idle_read),
    .bist_enable(bist_busy),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_wdata({64{bist_data}}),
    .re(tile_re),
    .raddr(tile_raddr),
    .rdata(tile_rdata),
    .we(tile_we),
    .waddr(tile_waddr),
    .wdata(tile_wdata)
  );

  // slot state
  sram_128x64 u_slot_ram (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .idle_read(idle_read),
    .bist_enable(bist_busy),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we),
    .bist_addr(bist_addr[6:0]),
    .bist_wdata({64{bist_data}}),
    .ce(slot_ce),
    .we(slot_we),
    .addr(slot_addr),
    .wdata(slot_wdata),
    .rdata(slot_rdata)
  );

`ifdef CANOPUS_WIDE_MEMORY
  // partial rows, each wide macro holding the store's words 2i and 2i + 1
  for (genvar row = 0; row < ROW_RAMS / 2; row++) begin : gen_row
    sram_256x256 u_row_ram (
      .clk(core_clk),
      .rst_n(core_sync_rst_n),
      .idle_read(idle_read),
      .bist_enable(bist_busy),
      .bist_ce(bist_ce[4 + 2 * row]),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata({256{bist_data}}),
      .ce(row_ce[2 * row]),
      .we(row_we[2 * row]),
      .addr(row_addr[2 * row]),
      .wdata({row_wdata[2 * row + 1], row_wdata[2 * row]}),
      .rdata({row_rdata[2 * row + 1], row_rdata[2 * row]})
    );
  end

`else
  // partial rows
  for (genvar row = 0; row < ROW_RAMS; row++) begin : gen_row
    sram_256x128 u_row_ram (
      .clk(core_clk),
      .rst_n(core_sync_rst_n),
      .idle_read(idle_read),
      .bist_enable(bist_busy),
      .bist_ce(bist_ce[4 + row]),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata({128{bist_data}}),
      .ce(row_ce[row]),
      .we(row_we[row]),
      .addr(row_addr[row]),
      .wdata(row_wdata[row]),
      .rdata(row_rdata[row])
    );
  end

`endif
endmodule
