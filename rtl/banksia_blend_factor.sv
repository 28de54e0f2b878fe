module banksia_blend_factor
  import banksia_pkg::*;
#(
  parameter bit Alpha = 1'b0
) (
  input  logic [3:0] factor,
  input  logic [7:0] source_channel,
  input  logic [7:0] source_alpha,
  input  logic [7:0] destination_channel,
  input  logic [7:0] destination_alpha,
  input  logic [7:0] constant_channel,
  input  logic [7:0] constant_alpha,
  output logic [7:0] value
);

  logic [7:0] saturate;

  // alpha saturate is 255 on the alpha channel
  if (Alpha) begin : gen_alpha_saturate
    assign saturate = 8'd255;
  end else begin : gen_color_saturate
    assign saturate = source_alpha < ~destination_alpha ? source_alpha : ~destination_alpha;
  end

  always_comb begin
    case (factor_t'(factor))
      FactorOne: value = 8'd255;
      FactorSrcColor: value = source_channel;
      FactorOneMinusSrcColor: value = ~source_channel;
      FactorDstColor: value = destination_channel;
      FactorOneMinusDstColor: value = ~destination_channel;
      FactorSrcAlpha: value = source_alpha;
      FactorOneMinusSrcAlpha: value = ~source_alpha;
      FactorDstAlpha: value = destination_alpha;
      FactorOneMinusDstAlpha: value = ~destination_alpha;
      FactorConstColor: value = constant_channel;
      FactorOneMinusConstColor: value = ~constant_channel;
      FactorConstAlpha: value = constant_alpha;
      FactorOneMinusConstAlpha: value = ~constant_alpha;
      FactorSrcAlphaSaturate: value = saturate;
      default: value = 8'd0;
    endcase
  end

endmodule
