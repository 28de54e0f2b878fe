module banksia_input_stage (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rst_next_n,

  input  logic        se_valid,
  output logic        se_ready,
  input  logic [99:0] se_record,

  input  logic        accept_stop,
  input  logic        record_read,
  input  logic        record_bypass,

  output logic        port_valid,
  output logic [99:0] port_record,
  output logic        input_idle
);

  logic       accept;
  logic       credit_return;
  logic [6:0] credit;
  logic [6:0] credit_taken;
  logic [6:0] credit_returned;

  assign accept = se_valid & se_ready;

  // port register
  always_ff @(posedge core_clk) begin
    port_record <= se_record;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // credit count
  // A queue read or a bypass comes late in the cycle from the hold, so its credit returns one cycle later. A
  // bypassed record returns its credit like a read, or 64 of them would stop the port for good.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= record_read || record_bypass;
    end
  end

  assign credit_taken = accept ? credit - 7'd1 : credit;
  assign credit_returned = credit_taken + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= 7'd64;
      se_ready <= 1'b0;
    end else begin
      credit <= credit_return ? credit_returned : credit_taken;
      se_ready <= rst_next_n && !accept_stop && (credit_return || credit_taken != 7'd0);
    end
  end

  assign input_idle = !port_valid && !se_ready;

  assert property (@(posedge core_clk) disable iff (!rst_n) credit <= 7'd64);
  assert property (@(posedge core_clk) disable iff (!rst_n) !accept || credit != 7'd0);
  assert property (@(posedge core_clk) disable iff (!rst_n) !credit_return || credit != 7'd64);
  assert property (@(posedge core_clk) disable iff (!rst_n) !(record_read && record_bypass));
  assert property (@(posedge core_clk) disable iff (!rst_n) !record_bypass || port_valid);

endmodule
