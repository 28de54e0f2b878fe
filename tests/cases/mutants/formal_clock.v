module formal_clock (
  output reg clk,
  output reg started
);

  reg [1:0] steps;

  initial begin
    clk = 1'b0;
    steps = 2'd0;
    started = 1'b0;
  end

  // the clock toggles in every step, and started rises after its second rising edge
  always @($global_clock) begin
    clk <= !clk;
    if (steps != 2'd3) steps <= steps + 2'd1;
    started <= steps == 2'd3;
  end

endmodule
