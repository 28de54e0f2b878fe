module banksia_divide_255 (
  input  logic [16:0] biased,
  output logic [7:0]  quotient
);

  logic [9:0] estimate;

  // biased is p + 128, so (biased + biased / 256) / 256 is p / 255 rounded to nearest up to p = 255 * 255
  assign estimate = 10'(({1'b0, biased} + {9'd0, biased[16:8]}) >> 8);

  // clamp
  assign quotient = estimate[9:8] != 2'd0 ? 8'd255 : estimate[7:0];

endmodule
