module banksia_converter (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic [63:0] head_color,
  input  logic        issue_load,
  input  logic        stage2_load,
  output logic [31:0] color_west,
  output logic [31:0] color_east
);

  logic [3:0][7:0] integer_part;
  logic [3:0]      round_bit;
  logic [3:0]      sticky_bit;
  logic            align_clk;
  logic [3:0][7:0] align_integer;
  logic [3:0]      align_round;
  logic [3:0]      align_sticky;
  logic [3:0][7:0] rounded;
  logic            west_clk;
  logic            east_clk;

  // align, in the hazard-compare cycle
  for (genvar channel = 0; channel < 4; channel++) begin : gen_align
    banksia_unorm8_align u_align (
      .half         (head_color[16*channel +: 16]),
      .integer_part (integer_part[channel]),
      .round_bit    (round_bit[channel]),
      .sticky_bit   (sticky_bit[channel])
    );
  end

  banksia_clock_gate u_align_gate (
    .clk         (core_clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_integer <= integer_part;
    align_round <= round_bit;
    align_sticky <= sticky_bit;
  end

  // round to nearest even
  for (genvar channel = 0; channel < 4; channel++) begin : gen_round
    assign rounded[channel] = align_integer[channel] + {7'd0, align_round[channel] & (align_sticky[channel] | align_integer[channel][0])};
  end

  // one copy on each side of the tile banks
  banksia_clock_gate u_west_gate (
    .clk         (core_clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  banksia_clock_gate u_east_gate (
    .clk         (core_clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    color_west <= rounded;
  end

  always_ff @(posedge east_clk) begin
    color_east <= rounded;
  end

endmodule
