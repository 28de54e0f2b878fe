module banksia_blend_lane
  import banksia_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic         cover_in,
  input  logic         substitute_in,
  input  logic [31:0]  clear_color,
  input  logic [31:0]  dst_in,
  input  logic [31:0]  src_in,
  input  blend_state_t blend,
  input  logic [31:0]  constant_color,
  output logic         valid_out,
  output logic         write_out,
  output logic [31:0]  data_out
);

  logic [31:0]     destination;
  logic [3:0][7:0] source_factor;
  logic [3:0][7:0] destination_factor;
  logic            select_clk;
  logic            select_valid;
  logic            select_cover;
  logic            select_write;
  logic [3:0][7:0] select_source;
  logic [3:0][7:0] select_destination;
  logic [3:0][7:0] select_source_factor;
  logic [3:0][7:0] select_destination_factor;

  logic [3:0][2:0][17:0] partial_rows;
  logic [3:0][7:0]  extreme;
  logic             multiply_clk;
  logic             multiply_valid;
  logic             multiply_cover;
  logic             multiply_write;
  logic [3:0][2:0][17:0] multiply_rows;
  logic [3:0][7:0]  multiply_extreme;
  logic [3:0][7:0]  multiply_destination;

  logic [3:0][16:0] combined;
  logic             combine_clk;
  logic             combine_valid;
  logic             combine_cover;
  logic             combine_write;
  logic [3:0][16:0] combine_result;
  logic [3:0][7:0]  combine_destination;

  logic [3:0][7:0] quotient;
  logic [3:0][7:0] blended;
  logic [31:0]     output_data;
  logic            output_clk;

  // valid and write enable
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      multiply_valid <= 1'b0;
      combine_valid <= 1'b0;
      valid_out <= 1'b0;
      write_out <= 1'b0;
    end else begin
      select_valid <= valid_in;
      multiply_valid <= select_valid;
      combine_valid <= multiply_valid;
      valid_out <= combine_valid;
      write_out <= combine_valid & combine_write;
    end
  end

  // substitute and select
  assign destination = substitute_in ? clear_color : dst_in;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_factor
    localparam bit Alpha = channel == 3;

    banksia_blend_factor #(
      .Alpha (Alpha)
    ) u_source_factor (
      .factor              (Alpha ? blend.alpha_src_factor : blend.color_src_factor),
      .source_channel      (src_in[8*channel +: 8]),
      .source_alpha        (src_in[31:24]),
      .destination_channel (destination[8*channel +: 8]),
      .destination_alpha   (destination[31:24]),
      .constant_channel    (constant_color[8*channel +: 8]),
      .constant_alpha      (constant_color[31:24]),
      .value               (source_factor[channel])
    );

    banksia_blend_factor #(
      .Alpha (Alpha)
    ) u_destination_factor (
      .factor              (Alpha ? blend.alpha_dst_factor : blend.color_dst_factor),
      .source_channel      (src_in[8*channel +: 8]),
      .source_alpha        (src_in[31:24]),
      .destination_channel (destination[8*channel +: 8]),
      .destination_alpha   (destination[31:24]),
      .constant_channel    (constant_color[8*channel +: 8]),
      .constant_alpha      (constant_color[31:24]),
      .value               (destination_factor[channel])
    );
  end

  banksia_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_cover <= cover_in;
    select_write <= cover_in | substitute_in;
    select_source <= src_in;
    select_destination <= destination;
    select_source_factor <= source_factor;
    select_destination_factor <= destination_factor;
  end

  // multiply and sum
  // both products, the subtraction and the rounding bias share one carry-save tree, so the
  // only carry chain is in the next stage and no stage holds two chained adders. The tree's last
  // level sits in the next stage ahead of the carry chain to even out the two stages.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_multiply
    logic [2:0] equation;
    logic       negate_source;
    logic       negate_destination;
    logic       source_greater;

    assign equation = channel == 3 ? blend.alpha_equation : blend.color_equation;
    assign negate_source = equation == EquationReverseSubtract;
    assign negate_destination = equation == EquationSubtract;

    banksia_product_sum u_product_sum (
      .source             (select_source[channel]),
      .source_factor      (select_source_factor[channel]),
      .destination        (select_destination[channel]),
      .destination_factor (select_destination_factor[channel]),
      .negate_source      (negate_source),
      .negate_destination (negate_destination),
      .rows               (partial_rows[channel])
    );

    assign source_greater = select_source[channel] > select_destination[channel];
    assign extreme[channel] = (equation == EquationMax) == source_greater ? select_source[channel] : select_destination[channel];
  end

  banksia_clock_gate u_multiply_gate (
    .clk         (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_cover <= select_cover;
    multiply_write <= select_write;
    multiply_rows <= partial_rows;
    multiply_extreme <= extreme;
    multiply_destination <= select_destination;
  end

  // last carry-save level, carry propagate and clamp
  for (genvar channel = 0; channel < 4; channel++) begin : gen_combine
    logic [2:0]       equation;
    logic [1:0][17:0] rows2;
    logic [17:0]      total;

    assign equation = channel == 3 ? blend.alpha_equation : blend.color_equation;

    banksia_carry_save_level #(.Rows(3)) u_level6 (.rows(multiply_rows[channel]), .reduced(rows2));

    assign total = rows2[0] + rows2[1];

    // a difference between -128 and -1 still divides to zero, so only the sign is clamped
    always_comb begin
      if (equation == EquationMin || equation == EquationMax) begin
        combined[channel] = {9'd0, multiply_extreme[channel]};
      end else if (total[17]) begin
        combined[channel] = 17'd0;
      end else begin
        combined[channel] = total[16:0];
      end
    end
  end

  banksia_clock_gate u_combine_gate (
    .clk         (core_clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    combine_cover <= multiply_cover;
    combine_write <= multiply_write;
    combine_result <= combined;
    combine_destination <= multiply_destination;
  end

  // divide, mask and write
  for (genvar channel = 0; channel < 4; channel++) begin : gen_output
    logic [2:0] equation;

    assign equation = channel == 3 ? blend.alpha_equation : blend.color_equation;

    banksia_divide_255 u_divide (
      .biased   (combine_result[channel]),
      .quotient (quotient[channel])
    );

    always_comb begin
      if (!blend.write_mask[channel]) begin
        blended[channel] = combine_destination[channel];
      end else if (equation == EquationMin || equation == EquationMax) begin
        blended[channel] = combine_result[channel][7:0];
      end else begin
        blended[channel] = quotient[channel];
      end
    end
  end

  assign output_data = combine_cover ? blended : combine_destination;

  banksia_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (combine_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    data_out <= output_data;
  end

endmodule
