// Dispatch path
module dispatch_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_enable,
  input  logic         bist_request,
  input  logic [2:0]   reserved_slots,
  input  logic [3:0]   long_share,
  input  logic [2:0]   slot_credits,
  input  logic         wi_valid,
  output logic         wi_ready,
  output logic         wi_long_ready,
  input  logic [127:0] wi_data,
  output logic         td_valid,
  input  logic         td_ready,
  output logic [191:0] td_data,
  input  logic [7:0]   td_credit,
  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [127:0] queue_wdata,
  input  logic [127:0] queue_rdata,
  output logic         tile_re,
  output logic [5:0]   tile_raddr,
  input  logic [63:0]  tile_rdata,
  output logic         tile_we,
  output logic [5:0]   tile_waddr,
  output logic [63:0]  tile_wdata,
  output logic         item_error,
  output logic         item_arrived,
  output logic         credit_error
);

  logic        take_short;
  logic        take_long;
  logic        item_return;
  logic        item_return_long;
  logic        tile_capture;
  logic [27:0] tile_control;
  logic        tile_long;
  logic [2:0]  tile_slot;
  logic [1:0]  output_queued;
  logic        sent_valid;
  logic [2:0]  sent_slot;

  // item queue
  work_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(test_enable),
    .bist_request(bist_request),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_long_ready(wi_long_ready),
    .wi_data(wi_data),
    .queue_ce(queue_ce),
    .queue_we(queue_we),
    .queue_addr(queue_addr),
    .queue_wdata(queue_wdata),
    .take_short(take_short),
    .take_long(take_long),
    .item_return(item_return),
    .item_return_long(item_return_long),
    .item_error(item_error),
    .item_arrived(item_arrived)
  );

  // splitter and slot choice
  tile_balancer u_balancer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .reserved_slots(reserved_slots),
    .long_share(long_share),
    .slot_credits(slot_credits),
    .item_data(queue_rdata),
    .item_return(item_return),
    .item_return_long(item_return_long),
    .take_short(take_short),
    .take_long(take_long),
    .tile_re(tile_re),
    .tile_raddr(tile_raddr),
    .tile_rdata(tile_rdata),
    .tile_we(tile_we),
    .tile_waddr(tile_waddr),
    .tile_wdata(tile_wdata),
    .td_credit(td_credit),
    .tile_capture(tile_capture),
    .tile_control(tile_control),
    .tile_long(tile_long),
    .tile_slot(tile_slot),
    .output_queued(output_queued),
    .sent_valid(sent_valid),
    .sent_slot(sent_slot),
    .credit_error(credit_error)
  );

  // causal limits and descriptor port
  causal_gen u_causal (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(test_enable),
    .tile_capture(tile_capture),
    .tile_word(tile_rdata),
    .tile_control(tile_control),
    .tile_long(tile_long),
    .tile_slot(tile_slot),
    .output_queued(output_queued),
    .sent_valid(sent_valid),
    .sent_slot(sent_slot),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data)
  );

endmodule
