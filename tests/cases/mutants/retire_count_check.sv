module retire_count_check (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic         head_load,
  input  logic [15:0]  head_tile,
  input  logic [3:0]   head_coarse,
  input  logic [15:0]  head_cover,
  input  logic [15:0]  prefetch_tile,
  input  logic [3:0]   prefetch_coarse,
  input  logic         lookup_hit,
  input  logic         lookup_valid,
  input  logic [1:0]   lookup_slot,
  input  logic         sequencer_busy,
  input  logic [127:0] clear_bits,
  input  logic [127:0] clear_colors,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_write,
  input  logic [127:0] lane_data,
  output logic [2:0]   next_count
);

  logic        issue_take;
  logic        issue_valid;
  logic        read_port_busy;
  logic        retired;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        beat_valid;
  logic [6:0]  beat_address;
  logic        beat_last;
  logic        beat_write;
  logic        beat_half;
  logic        pixel_retire;

  banksia_hazard_tracker #(.LANES(4)) u_hazard (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_load       (head_load),
    .head_tile       (head_tile),
    .head_coarse     (head_coarse),
    .prefetch_tile   (prefetch_tile),
    .prefetch_coarse (prefetch_coarse),
    .lookup_hit      (lookup_hit),
    .lookup_valid    (lookup_valid),
    .sequencer_busy  (sequencer_busy),
    .read_port_busy  (read_port_busy),
    .issue_take      (issue_take),
    .issue_valid     (issue_valid),
    .pixel_retire    (pixel_retire),
    .retired         (retired)
  );

  banksia_issue_unit #(.LANES(4)) u_issue (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .issue_take            (issue_take),
    .head_cover            (head_cover),
    .head_coarse           (head_coarse),
    .lookup_slot           (lookup_slot),
    .issue_valid           (issue_valid),
    .read_port_busy        (read_port_busy),
    .color_load            (),
    .clear_bits            (clear_bits),
    .clear_colors          (clear_colors),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .beat_valid            (beat_valid),
    .beat_address          (beat_address),
    .beat_last             (beat_last),
    .beat_write            (beat_write),
    .beat_half             (beat_half),
    .lane_beat_valid       (),
    .lane_beat_cover       (),
    .lane_beat_substitute  (),
    .lane_beat_clear_color ()
  );

  banksia_write_back #(.LANES(4)) u_write_back (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .beat_valid          (beat_valid),
    .beat_address        (beat_address),
    .beat_last           (beat_last),
    .beat_write          (beat_write),
    .beat_half           (beat_half),
    .lane_valid          (lane_valid),
    .lane_write          (lane_write),
    .lane_data           (lane_data),
    .write_enable        (),
    .write_address       (),
    .write_data          (),
    .write_mask          (),
    .pixel_write_valid   (),
    .pixel_write_address (),
    .pixel_write_equal   (),
    .pixel_retire        (pixel_retire)
  );

  // the value loaded into the retire count out of reset, whose bit 2 the mutant holds at 0
  assign next_count = u_hazard.retire_count + {2'd0, issue_valid} - {2'd0, pixel_retire};

endmodule
