module converter_round_check (
  input  logic [15:0] half,
  output logic [7:0]  rounded
);

  logic [7:0] integer_part;
  logic       round_bit;
  logic       sticky_bit;

  banksia_unorm8_align u_align (
    .half         (half),
    .integer_part (integer_part),
    .round_bit    (round_bit),
    .sticky_bit   (sticky_bit)
  );

  // the converter's second stage
  assign rounded = integer_part + {7'd0, round_bit & (sticky_bit | integer_part[0])};

endmodule
