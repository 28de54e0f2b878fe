module banksia_crossing
  import banksia_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_sync_n,
  input  logic         fabric_rst_sync_n,
  input  logic         scan_en,

  // fabric side
  input  logic         command_write,
  input  logic [1:0]   command_write_code,
  input  blend_state_t shadow_blend,
  input  logic [31:0]  shadow_constant,
  input  logic [31:0]  shadow_clear_color,
  output logic         command_idle,
  output logic         command_complete,
  output logic         apply_complete,
  output logic         core_in_reset,
  output logic [3:0]   resident,
  output logic [7:0]   dropped,

  // core side
  output logic         cmd_pending,
  output logic [1:0]   cmd_code,
  output blend_state_t staged_blend,
  output logic [31:0]  staged_constant,
  output logic [31:0]  staged_clear_color,
  input  logic         cmd_done,
  input  logic [3:0]   status_resident,
  input  logic [7:0]   status_dropped
);

  logic         transfer_clk;
  logic [1:0]   transfer_code;
  blend_state_t transfer_blend;
  logic [31:0]  transfer_constant;
  logic [31:0]  transfer_clear_color;
  logic         request;
  logic         request_sync;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         command_active;
  logic         command_active_sync;
  logic         core_running_sync;
  logic         take;
  logic         staging_clk;
  logic [4:0]   status_count;
  logic         status_send;
  logic         status_toggle;
  logic [11:0]  status_hold;
  logic         status_toggle_sync;
  logic         status_toggle_seen;
  logic         status_capture;

  // transfer register
  // Loaded only by a command write, which waits until the handshake is idle, so it
  // stays stable from the rise of the request to the fall of the acknowledge.
  banksia_clock_gate u_transfer_gate (
    .clk         (fabric_clk),
    .enable      (command_write),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_code <= command_write_code;
    transfer_blend <= shadow_blend;
    transfer_constant <= shadow_constant;
    transfer_clear_color <= shadow_clear_color;
  end

  // request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      request <= 1'b0;
    end else if (core_in_reset | acknowledge_sync) begin
      request <= 1'b0;
    end else if (command_write) begin
      request <= 1'b1;
    end
  end

  // core to fabric levels
  banksia_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  banksia_sync u_command_active_sync (
    .clk      (fabric_clk),
    .async_in (command_active),
    .sync_out (command_active_sync)
  );

  banksia_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .async_in (core_rst_sync_n),
    .sync_out (core_running_sync)
  );

  assign core_in_reset = !core_running_sync;
  assign command_idle = !request & !acknowledge_sync & !command_active_sync;
  assign command_complete = request & acknowledge_sync;
  assign apply_complete = command_complete & (transfer_code == CommandApply);

  // fabric to core request
  banksia_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign take = core_rst_sync_n & request_sync & !command_active;

  // The active level stays high until the acknowledge has fallen, so that after a
  // fabric reset the fabric never starts a new request over an old one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      command_active <= 1'b0;
    end else if (take) begin
      command_active <= 1'b1;
    end else if (acknowledge & !request_sync) begin
      command_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cmd_pending <= 1'b0;
    end else if (take) begin
      cmd_pending <= 1'b1;
    end else if (cmd_done) begin
      cmd_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      acknowledge <= 1'b0;
    end else if (cmd_pending & cmd_done) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // staging register
  banksia_clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    cmd_code <= transfer_code;
    staged_blend <= transfer_blend;
    staged_constant <= transfer_constant;
    staged_clear_color <= transfer_clear_color;
  end

  // status sender
  // The copy is refreshed every 32 core cycles, not only on a change, so that the
  // fabric also gets a fresh copy after a fabric reset alone.
  assign status_send = &status_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      status_count <= '0;
      status_toggle <= 1'b0;
    end else begin
      status_count <= status_count + 5'd1;
      status_toggle <= status_toggle ^ status_send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_send) begin
      status_hold <= {status_resident, status_dropped};
    end
  end

  // status receiver
  banksia_sync u_status_sync (
    .clk      (fabric_clk),
    .async_in (status_toggle),
    .sync_out (status_toggle_sync)
  );

  always_ff @(posedge fabric_clk) begin
    status_toggle_seen <= status_toggle_sync;
  end

  assign status_capture = status_toggle_sync ^ status_toggle_seen;

  // The core's copies are zero while it is in reset.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n | core_in_reset) begin
      resident <= '0;
      dropped <= '0;
    end else if (status_capture) begin
      resident <= status_hold[11:8];
      dropped <= status_hold[7:0];
    end
  end

endmodule
