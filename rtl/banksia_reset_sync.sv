module banksia_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_next_n
);

  logic first_stage_qn;
  logic second_stage_qn;
  logic third_stage;
  logic fourth_stage;

  // asynchronous stages
  // The pin clears the first cell and sets the second, whose inverted output is
  // therefore low in reset and rises at the second edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (raw_rst_n),
    .SETN   (1'b1),
    .QN     (first_stage_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_qn),
    .RESETN (1'b1),
    .SETN   (raw_rst_n),
    .QN     (second_stage_qn)
  );

  // synchronous assertion and release
  always_ff @(posedge clk) begin
    third_stage <= second_stage_qn;
    fourth_stage <= third_stage;
  end

  assign rst_n = fourth_stage | test_mode;

  // the domain reset one edge ahead, so that ready outputs fall before the logic behind them is in reset
  assign rst_next_n = third_stage | test_mode;

endmodule
