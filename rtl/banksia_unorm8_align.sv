module banksia_unorm8_align (
  input  logic [15:0] half,
  output logic [7:0]  integer_part,
  output logic        round_bit,
  output logic        sticky_bit
);

  logic        sign;
  logic [4:0]  exponent;
  logic [9:0]  fraction;
  logic [10:0] significand;
  logic [18:0] scaled;
  logic [3:0]  distance;
  logic [26:0] shifted;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign fraction = half[9:0];

  // x * 255, binary point at bit 25 - exponent
  assign significand = {exponent != 5'd0, fraction};
  assign scaled = {significand, 8'd0} - {8'd0, significand};

  // exponents below 6 shift every set bit under the round bit
  assign distance = 4'd14 - exponent[3:0];
  assign shifted = {scaled, 8'd0} >> distance;

  // nan, negative and saturated values
  always_comb begin
    if (exponent == 5'd31 && fraction != 10'd0) begin
      integer_part = 8'd0;
      round_bit = 1'b0;
      sticky_bit = 1'b0;
    end else if (sign) begin
      integer_part = 8'd0;
      round_bit = 1'b0;
      sticky_bit = 1'b0;
    end else if (exponent >= 5'd15) begin
      integer_part = 8'd255;
      round_bit = 1'b0;
      sticky_bit = 1'b0;
    end else begin
      integer_part = shifted[26:19];
      round_bit = shifted[18];
      sticky_bit = shifted[17:0] != 18'd0;
    end
  end

endmodule
