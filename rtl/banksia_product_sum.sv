module banksia_product_sum (
  input  logic [7:0]       source,
  input  logic [7:0]       source_factor,
  input  logic [7:0]       destination,
  input  logic [7:0]       destination_factor,
  input  logic             negate_source,
  input  logic             negate_destination,
  output logic [2:0][17:0] rows
);

  localparam int Level1 = 17;
  localparam int Level2 = 2 * (Level1 / 3) + Level1 % 3;
  localparam int Level3 = 2 * (Level2 / 3) + Level2 % 3;
  localparam int Level4 = 2 * (Level3 / 3) + Level3 % 3;
  localparam int Level5 = 2 * (Level4 / 3) + Level4 % 3;

  logic [Level1-1:0][17:0] rows1;
  logic [Level2-1:0][17:0] rows2;
  logic [Level3-1:0][17:0] rows3;
  logic [Level4-1:0][17:0] rows4;
  logic [Level5-1:0][17:0] rows5;

  // partial products, a negated product is the sum of its inverted rows plus one per row
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_partial
    logic [17:0] source_row;
    logic [17:0] destination_row;

    assign source_row = source_factor[bit_index] ? 18'(source) << bit_index : 18'd0;
    assign destination_row = destination_factor[bit_index] ? 18'(destination) << bit_index : 18'd0;
    assign rows1[bit_index] = negate_source ? ~source_row : source_row;
    assign rows1[8+bit_index] = negate_destination ? ~destination_row : destination_row;
  end

  // rounding bias of the divide, plus one for each inverted row
  assign rows1[16] = 18'd128 + (negate_source ? 18'd8 : 18'd0) + (negate_destination ? 18'd8 : 18'd0);

  // carry-save reduction, 17 rows to 3
  banksia_carry_save_level #(.Rows(Level1)) u_level1 (.rows(rows1), .reduced(rows2));
  banksia_carry_save_level #(.Rows(Level2)) u_level2 (.rows(rows2), .reduced(rows3));
  banksia_carry_save_level #(.Rows(Level3)) u_level3 (.rows(rows3), .reduced(rows4));
  banksia_carry_save_level #(.Rows(Level4)) u_level4 (.rows(rows4), .reduced(rows5));
  banksia_carry_save_level #(.Rows(Level5)) u_level5 (.rows(rows5), .reduced(rows));

endmodule
