module banksia_write_back #(
  parameter int LANES = 8
) (
  input  logic                core_clk,
  input  logic                rst_n,

  input  logic                beat_valid,
  input  logic [6:0]          beat_address,
  input  logic                beat_last,
  input  logic                beat_write,
  input  logic                beat_half,

  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES-1:0]    lane_write,
  input  logic [LANES*32-1:0] lane_data,

  output logic [3:0]          write_enable,
  output logic [6:0]          write_address,
  output logic [255:0]        write_data,
  output logic [255:0]        write_mask,

  output logic                pixel_write_valid,
  output logic [6:0]          pixel_write_address,
  output logic [1:0]          pixel_write_equal,
  output logic                pixel_retire
);

  // five stages match the bank read register and the lane, from the read edge to the lane output register
  localparam int Stages = 5;

  logic [Stages-1:0]      stage_valid;
  logic [Stages-1:0][6:0] stage_address;
  logic [Stages-1:0]      stage_last;
  logic [Stages-1:0]      stage_write;
  logic [Stages-1:0]      stage_half;
  logic                   word_write;
  logic [LANES*32-1:0]    lane_mask;
  logic [LANES/4-1:0]     group_equal;

  // address pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[Stages-2:0], beat_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_address <= {stage_address[Stages-2:0], beat_address};
    stage_last <= {stage_last[Stages-2:0], beat_last};
    stage_write <= {stage_write[Stages-2:0], beat_write};
    stage_half <= {stage_half[Stages-2:0], beat_half};
  end

  assign word_write = stage_valid[Stages-1] && stage_write[Stages-1];
  assign write_address = stage_address[Stages-1];
  assign pixel_write_address = stage_address[Stages-1];
  assign pixel_retire = stage_valid[Stages-1] && stage_last[Stages-1];

  // write port
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_mask
    assign lane_mask[32*lane +: 32] = {32{lane_write[lane]}};
  end

  // equal bits, one group of four samples a fine pixel
  for (genvar group = 0; group < LANES / 4; group++) begin : gen_equal
    logic [3:0][31:0] sample;

    assign sample = lane_data[128*group +: 128];
    assign group_equal[group] = sample[0] == sample[1] && sample[0] == sample[2] && sample[0] == sample[3];
  end

  if (LANES == 8) begin : gen_full_word
    assign write_enable = {4{word_write}};
    assign write_data = lane_data;
    assign write_mask = lane_mask;
    assign pixel_write_valid = word_write;
    assign pixel_write_equal = group_equal;

    // eight lanes take a whole word in one beat
    assert property (@(posedge core_clk) disable iff (!rst_n) !stage_valid[Stages-1] || !stage_half[Stages-1]);
  end else begin : gen_half_word
    logic left_equal;

    // the word's clear bit drops with the right half, so both equal bits go out together
    always_ff @(posedge core_clk) begin
      if (word_write && !stage_half[Stages-1]) begin
        left_equal <= group_equal[0];
      end
    end

    assign write_enable = {{2{word_write && stage_half[Stages-1]}}, {2{word_write && !stage_half[Stages-1]}}};
    assign write_data = {2{lane_data}};
    assign write_mask = {2{lane_mask}};
    assign pixel_write_valid = word_write && stage_half[Stages-1];
    assign pixel_write_equal = {group_equal[0], left_equal};
  end

  // every lane agrees with the address pipeline
  assert property (@(posedge core_clk) disable iff (!rst_n) lane_valid == {LANES{stage_valid[Stages-1]}});

endmodule
