module banksia_issue_unit #(
  parameter int LANES = 8
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             issue_take,
  input  logic [15:0]      head_cover,
  input  logic [3:0]       head_coarse,
  input  logic [1:0]       lookup_slot,
  output logic             issue_valid,
  output logic             read_port_busy,
  output logic             color_load,

  input  logic [127:0]     clear_bits,
  input  logic [127:0]     clear_colors,

  output logic             read_enable,
  output logic [6:0]       read_address,

  output logic             beat_valid,
  output logic [6:0]       beat_address,
  output logic             beat_last,
  output logic             beat_write,
  output logic             beat_half,

  output logic             lane_beat_valid,
  output logic [LANES-1:0] lane_beat_cover,
  output logic             lane_beat_substitute,
  output logic [31:0]      lane_beat_clear_color
);

  localparam int Beats = 16 / LANES;
  localparam int BeatBits = Beats > 2 ? 2 : 1;
  localparam logic [BeatBits-1:0] LastBeat = BeatBits'(Beats - 1);

  logic                issue_clk;
  logic [15:0]         issue_cover;
  logic [3:0]          issue_coarse;
  logic [1:0]          issue_slot;
  logic                beat_active;
  logic [BeatBits-1:0] beat_count;
  logic                beats_pending;
  logic [BeatBits-1:0] read_beat;
  logic                read_row;
  logic                read_half;
  logic [7:0]          word_cover;
  logic                beat_clk;
  logic [LANES-1:0]    beat_cover;
  logic                beat_substitute;
  logic [31:0]         beat_clear_color;
  logic                lane_beat_clk;

  // issue register
  banksia_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue_take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_cover <= head_cover;
    issue_coarse <= head_coarse;
    issue_slot <= lookup_slot;
  end

  // a held pixel clears the valid flop, so it is never issued twice
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_take;
    end
  end

  // beat sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat_count <= '0;
    end else if (issue_valid) begin
      beat_active <= 1'b1;
      beat_count <= BeatBits'(1);
    end else if (beat_active) begin
      beat_active <= beat_count != LastBeat;
      beat_count <= beat_count + BeatBits'(1);
    end
  end

  assign read_beat = issue_valid ? '0 : beat_count;
  assign read_enable = issue_valid || beat_active;

  // read port busy after this edge, registered so that the hold starts from a flop
  assign beats_pending = issue_valid ? LastBeat != BeatBits'(1) : beat_active && beat_count != LastBeat && beat_count + BeatBits'(1) != LastBeat;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_port_busy <= 1'b0;
    end else begin
      read_port_busy <= issue_take || beats_pending;
    end
  end

  // read address and coverage
  // with four lanes a word takes two beats, left fine pixel first
  assign read_row = read_beat[BeatBits-1];
  assign read_half = Beats > 2 ? read_beat[0] : 1'b0;
  assign read_address = {issue_slot, issue_coarse, read_row};
  assign word_cover = issue_cover[8*read_row +: 8];

  // beat register
  banksia_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_address <= read_address;
    beat_last <= read_beat == LastBeat;
    beat_write <= word_cover != 8'd0;
    beat_half <= read_half;
    beat_cover <= word_cover[LANES*read_half +: LANES];
    beat_substitute <= clear_bits[read_address] && word_cover != 8'd0;
    beat_clear_color <= clear_colors[32*issue_slot +: 32];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_enable;
    end
  end

  // lane beat register
  // The beat moves on with the bank read register, so the clear bit and color sampled with the read meet
  // the read data in lane stage 1.
  banksia_clock_gate u_lane_beat_gate (
    .clk         (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_beat_clk)
  );

  always_ff @(posedge lane_beat_clk) begin
    lane_beat_cover <= beat_cover;
    lane_beat_substitute <= beat_substitute;
    lane_beat_clear_color <= beat_clear_color;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_beat_valid <= 1'b0;
      color_load <= 1'b0;
    end else begin
      lane_beat_valid <= beat_valid;
      color_load <= issue_valid;
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n) !issue_take || !read_port_busy);
  assert property (@(posedge core_clk) disable iff (!rst_n) read_port_busy == (issue_valid || (beat_active && beat_count != LastBeat)));
  assert property (@(posedge core_clk) disable iff (!rst_n) !color_load || beat_valid);

endmodule
