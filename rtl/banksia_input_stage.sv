module banksia_input_stage (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        se_valid,
  output logic        se_ready,
  input  logic [99:0] se_record,

  input  logic        accept_stop,
  input  logic        record_read,

  output logic        port_valid,
  output logic [99:0] port_record,
  output logic        input_idle
);

  logic       accept;
  logic       record_read_late;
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
  // the queue read comes late in the cycle from the hold, so its credit returns one cycle later
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_read_late <= 1'b0;
    end else begin
      record_read_late <= record_read;
    end
  end

  assign credit_taken = accept ? credit - 7'd1 : credit;
  assign credit_returned = credit_taken + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= 7'd64;
      se_ready <= 1'b0;
    end else begin
      credit <= record_read_late ? credit_returned : credit_taken;
      se_ready <= !accept_stop && (record_read_late || credit_taken != 7'd0);
    end
  end

  assign input_idle = !port_valid && !se_ready;

  assert property (@(posedge core_clk) disable iff (!rst_n) credit <= 7'd64);
  assert property (@(posedge core_clk) disable iff (!rst_n) !accept || credit != 7'd0);

endmodule
