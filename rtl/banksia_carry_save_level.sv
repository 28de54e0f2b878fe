module banksia_carry_save_level #(
  parameter int Rows = 3,
  parameter int Width = 18
) (
  input  logic [Rows-1:0][Width-1:0]              rows,
  output logic [2*(Rows/3)+Rows%3-1:0][Width-1:0] reduced
);

  // full adders on each group of three rows, carries out of the top bit are dropped
  for (genvar group = 0; group < Rows / 3; group++) begin : gen_group
    logic [Width-1:0] first;
    logic [Width-1:0] second;
    logic [Width-1:0] third;

    assign first = rows[3*group];
    assign second = rows[3*group+1];
    assign third = rows[3*group+2];
    assign reduced[2*group] = first ^ second ^ third;
    assign reduced[2*group+1] = {(first[Width-2:0] & second[Width-2:0]) | (first[Width-2:0] & third[Width-2:0]) | (second[Width-2:0] & third[Width-2:0]), 1'b0};
  end

  // leftover rows pass through
  for (genvar row = 0; row < Rows % 3; row++) begin : gen_pass
    assign reduced[2*(Rows/3)+row] = rows[3*(Rows/3)+row];
  end

endmodule
