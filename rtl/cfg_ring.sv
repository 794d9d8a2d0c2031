// Configuration ring and applied settings
module cfg_ring
  import canopus_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_port_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        idle_read,
  output logic [2:0]  reserved_slots,
  output logic [3:0]  long_share,
  output logic [2:0]  slot_credits,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_refused,
  input  logic        bist_busy,
  input  logic [11:0] bist_fail,
  input  logic        item_error,
  input  logic        row_error,
  input  logic        credit_error
);

  // ring side
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  settle;
  logic        have_command;
  logic [15:0] command;
  logic        command_open;
  logic        command_word;
  logic        frame_done;
  logic        command_accepted;
  logic        frame_accepted;
  logic [3:0]  incoming_operation;
  logic [3:0]  incoming_hops;
  logic [7:0]  address;
  logic [3:0]  operation;
  logic [3:0]  hops;
  logic        forward;
  logic        execute;
  logic [15:0] out_command;
  logic [15:0] read_value;
  logic [15:0] written_value;
  logic [15:0] response_data;
  logic        out_valid;
  logic        control_staged;
  logic [2:0]  reserved_slots_staged;
  logic [3:0]  long_share_staged;
  logic [2:0]  slot_credits_staged;
  logic        apply_toggle;
  logic        bist_toggle;
  logic        status_load_synced;
  logic        status_taken;
  logic [18:0] status_ring;

  // core side
  logic        ring_running;
  logic        apply_synced;
  logic        apply_delayed;
  logic        apply_seen;
  logic        apply_pulse;
  logic        bist_synced;
  logic        bist_delayed;
  logic        bist_seen;
  logic [18:0] status_core;
  logic [18:0] status_held;
  logic        status_load;
  logic        status_taken_synced;
  logic        status_change;
  logic        status_gclk;

  // land the ring inputs
  // The valid flag has no reset, so framing follows every word through a ring reset and its drop window.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // Open the ring two cycles after the synchronizer releases, so that every frame whose command word arrives
  // within 4 ring cycles of the reset pin rising is dropped.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // frame the command and data words
  assign command_word = in_valid && !have_command;
  assign frame_done = in_valid && have_command;

  always_ff @(posedge ring_clk) begin
    have_command <= command_word;
  end

  // A frame acts only when its command word came in with the ring open, and its data word follows that verdict.
  always_ff @(posedge ring_clk) begin
    if (command_word) begin
      command <= in_data;
      command_open <= settle[1];
    end
  end

  assign command_accepted = command_word && settle[1];
  assign frame_accepted = frame_done && command_open;

  assign address = command[7:0];
  assign operation = command[11:8];
  assign hops = command[15:12];
  assign forward = (operation == OP_RESPONSE) || (hops != 4'd0);
  assign execute = frame_accepted && !forward;

  // The command word leaves before its data word arrives, so a lone word is
  // passed on as a lone word, which the next tile drops in turn.
  assign incoming_operation = in_data[11:8];
  assign incoming_hops = in_data[15:12];

  always_comb begin
    if (incoming_operation == OP_RESPONSE) begin
      out_command = in_data;
    end else if (incoming_hops != 4'd0) begin
      out_command = {incoming_hops - 4'd1, in_data[11:0]};
    end else begin
      out_command = {4'd0, OP_RESPONSE, in_data[7:0]};
    end
  end

  // read a register
  always_comb begin
    case (address)
      ADDR_CONTROL: read_value = {15'd0, control_staged};
      ADDR_RESERVED_SLOTS: read_value = {13'd0, reserved_slots_staged};
      ADDR_LONG_SHARE: read_value = {12'd0, long_share_staged};
      ADDR_SLOT_CREDITS: read_value = {13'd0, slot_credits_staged};
      ADDR_STATUS: read_value = {9'd0, status_ring[18:12]};
      ADDR_BIST_FAIL: read_value = {4'd0, status_ring[11:0]};
      ADDR_VERSION: read_value = VERSION;
      default: read_value = 16'd0;
    endcase
  end

  // value after a write
  always_comb begin
    case (address)
      ADDR_CONTROL: written_value = {15'd0, in_data[0]};
      ADDR_RESERVED_SLOTS: written_value = {13'd0, in_data[2:0]};
      ADDR_LONG_SHARE: written_value = {12'd0, in_data[3:0]};
      ADDR_SLOT_CREDITS: written_value = {13'd0, in_data[2:0]};
      default: written_value = read_value;
    endcase
  end

  // response data
  always_comb begin
    case (operation)
      OP_WRITE: response_data = written_value;
      OP_READ: response_data = read_value;
      default: response_data = 16'd0;
    endcase
  end

  // staged registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_staged <= CONTROL_RESET;
      reserved_slots_staged <= RESERVED_SLOTS_RESET;
      long_share_staged <= LONG_SHARE_RESET;
      slot_credits_staged <= SLOT_CREDITS_RESET;
    end else if (execute && (operation == OP_WRITE)) begin
      case (address)
        ADDR_CONTROL: control_staged <= in_data[0];
        ADDR_RESERVED_SLOTS: reserved_slots_staged <= in_data[2:0];
        ADDR_LONG_SHARE: long_share_staged <= in_data[3:0];
        ADDR_SLOT_CREDITS: slot_credits_staged <= in_data[2:0];
        default: ;
      endcase
    end
  end

  // toggle requests to the core
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_toggle <= 1'b0;
      bist_toggle <= 1'b0;
    end else if (execute) begin
      apply_toggle <= apply_toggle ^ (operation == OP_APPLY);
      bist_toggle <= bist_toggle ^ (operation == OP_BIST);
    end
  end

  // send each word two cycles after it arrived
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (command_accepted) begin
      out_valid <= 1'b1;
      ring_out_data <= out_command;
    end else if (frame_accepted) begin
      out_valid <= 1'b1;
      ring_out_data <= forward ? in_data : response_data;
    end else begin
      out_valid <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid & ring_port_rst_n & ring_rst_n;

  // Status and BIST fail bits change together at one core edge, so they cross as one word held in the core. A
  // toggle tells the ring to take the word, and the ring's answering toggle allows the next change to be sent.
  assign status_core = {credit_error, row_error, item_error, bist_busy, bist_refused, bist_pass, bist_done, bist_fail};

  assign status_change = (status_load == status_taken_synced) && (status_core != status_held);

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (!ring_running || status_change),
    .test_enable (test_enable),
    .rst_n       (core_rst_n),
    .gclk        (status_gclk)
  );

  // Restart the exchange while the ring is in reset, since the ring side clears its copy and its answer.
  always_ff @(posedge status_gclk) begin
    if (!ring_running) begin
      status_held <= 19'd0;
      status_load <= 1'b0;
    end else if (status_change) begin
      status_held <= status_core;
      status_load <= !status_load;
    end
  end

  sync_cell u_status_load_sync (
    .clk(ring_clk),
    .d(status_load),
    .q(status_load_synced)
  );

  // take the held word
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_taken <= 1'b0;
      status_ring <= 19'd0;
    end else if (status_load_synced != status_taken) begin
      status_taken <= status_load_synced;
      status_ring <= status_held;
    end
  end

  sync_cell u_status_taken_sync (
    .clk(core_clk),
    .d(status_taken),
    .q(status_taken_synced)
  );

  // ring reset into the core domain
  sync_cell u_ring_running_sync (
    .clk(core_clk),
    .d(ring_rst_n),
    .q(ring_running)
  );

  // toggles into the core domain
  sync_cell u_apply_sync (
    .clk(core_clk),
    .d(apply_toggle),
    .q(apply_synced)
  );

  sync_cell u_bist_sync (
    .clk(core_clk),
    .d(bist_toggle),
    .q(bist_synced)
  );

  // A toggle that a ring reset clears arrives a stage behind ring_running,
  // so the mask below always catches it and no false request is seen.
  always_ff @(posedge core_clk) begin
    apply_delayed <= apply_synced;
    apply_seen <= apply_delayed;
    bist_delayed <= bist_synced;
    bist_seen <= bist_delayed;
  end

  assign apply_pulse = (apply_delayed ^ apply_seen) & ring_running;
  assign bist_start = (bist_delayed ^ bist_seen) & ring_running;

  // Applied settings survive either reset alone and clear only when both are
  // asserted together, as at power-up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !ring_running) begin
      idle_read <= CONTROL_RESET;
      reserved_slots <= RESERVED_SLOTS_RESET;
      long_share <= LONG_SHARE_RESET;
      slot_credits <= SLOT_CREDITS_RESET;
    end else if (apply_pulse) begin
      idle_read <= control_staged;
      reserved_slots <= reserved_slots_staged;
      long_share <= long_share_staged;
      slot_credits <= slot_credits_staged;
    end
  end

endmodule
