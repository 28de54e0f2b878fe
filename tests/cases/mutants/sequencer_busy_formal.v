module sequencer_busy_formal;

  wire clk;
  wire started;
  wire drain_differs;
  wire mutant_differs;
  wire start_differs;
  (* anyseq *) reg rst_n;
  (* anyseq *) reg scan_en;
  (* anyseq *) reg port_valid;
  (* anyseq *) reg [99:0] port_record;
  (* anyseq *) reg read_port_busy;
  (* anyseq *) reg issue_valid;
  (* anyseq *) reg pixel_retire;
  (* anyseq *) reg cmd_pending;
  (* anyseq *) reg [1:0] cmd_code;
  (* anyseq *) reg [31:0] staged_blend;
  (* anyseq *) reg [31:0] staged_constant;
  (* anyseq *) reg [31:0] staged_clear_color;
  (* anyseq *) reg input_idle;
  (* anyseq *) reg pixel_write_valid;
  (* anyseq *) reg [6:0] pixel_write_address;
  (* anyseq *) reg evict_done;
  (* anyseq *) reg fill_write_valid;
  (* anyseq *) reg [6:0] fill_write_address;
  (* anyseq *) reg fill_clear_valid;
  (* anyseq *) reg [31:0] fill_clear_color;
  (* anyseq *) reg fill_done;

  formal_clock u_clock (.clk(clk), .started(started));

  always @* if (!started) assume (!rst_n);
  always @* if (!started) assume (!start_differs);
  always @* if (started) assert (!drain_differs);
  always @* if (started) assert (!mutant_differs);

  sequencer_busy_check u_check (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_valid(port_valid),
    .port_record(port_record),
    .read_port_busy(read_port_busy),
    .issue_valid(issue_valid),
    .pixel_retire(pixel_retire),
    .cmd_pending(cmd_pending),
    .cmd_code(cmd_code),
    .staged_blend(staged_blend),
    .staged_constant(staged_constant),
    .staged_clear_color(staged_clear_color),
    .input_idle(input_idle),
    .pixel_write_valid(pixel_write_valid),
    .pixel_write_address(pixel_write_address),
    .evict_done(evict_done),
    .fill_write_valid(fill_write_valid),
    .fill_write_address(fill_write_address),
    .fill_clear_valid(fill_clear_valid),
    .fill_clear_color(fill_clear_color),
    .fill_done(fill_done),
    .drain_differs(drain_differs),
    .mutant_differs(mutant_differs),
    .start_differs(start_differs)
  );

endmodule
