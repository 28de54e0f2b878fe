module banksia_rop #(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // shader export
  input  logic         se_valid,
  output logic         se_ready,
  input  logic [127:0] se_data,

  // fill request
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [15:0]  l2_req_tile,

  // fill beats
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [255:0] l2_fill_data,
  input  logic [1:0]   l2_fill_equal,
  input  logic         l2_fill_clear,
  input  logic         l2_fill_last,
  input  logic [15:0]  l2_fill_tile,
  input  logic [4:0]   l2_fill_beat,

  // eviction beats
  output logic         l2_evict_valid,
  input  logic         l2_evict_ready,
  output logic [255:0] l2_evict_data,
  output logic [1:0]   l2_evict_equal,
  output logic         l2_evict_clear,
  output logic         l2_evict_last,
  output logic [15:0]  l2_evict_tile,
  output logic [4:0]   l2_evict_beat,

  // register slave
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import banksia_pkg::*;

  // resets
  logic                core_rst_sync_n;
  logic                core_rst_next_n;
  logic                fabric_rst_sync_n;

  // input stage and queue
  logic                accept_stop;
  logic                record_read;
  logic                record_bypass;
  logic                port_valid;
  logic [99:0]         port_record;
  logic                input_idle;
  logic [27:0]         unused_reserved;
  logic                head_load;
  logic                head_valid;
  logic [99:0]         head_record;
  logic [63:0]         head_color;
  logic [15:0]         head_cover;
  logic [3:0]          head_coarse;
  logic [15:0]         head_tile;
  logic [3:0]          prefetch_coarse;
  logic [15:0]         prefetch_tile;
  logic                queue_idle;

  // hazard and issue
  logic                issue_take;
  logic                issue_valid;
  logic                read_port_busy;
  logic                color_load;
  logic                retired;
  logic                pipe_read_enable;
  logic [6:0]          pipe_read_address;
  logic                beat_valid;
  logic [6:0]          beat_address;
  logic                beat_last;
  logic                beat_write;
  logic                beat_half;
  logic                lane_beat_valid;
  logic [LANES-1:0]    lane_beat_cover;
  logic                lane_beat_substitute;
  logic [31:0]         lane_beat_clear_color;

  // converter and lanes
  logic [31:0]         color_west;
  logic [31:0]         color_east;
  logic [LANES*32-1:0] lane_destination;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_write;
  logic [LANES*32-1:0] lane_data;

  // write-back and tile buffer
  logic [3:0]          pipe_write_enable;
  logic [6:0]          pipe_write_address;
  logic [255:0]        pipe_write_data;
  logic [255:0]        pipe_write_mask;
  logic                pixel_write_valid;
  logic [6:0]          pixel_write_address;
  logic [1:0]          pixel_write_equal;
  logic                pixel_retire;
  logic [255:0]        tile_read_data;

  // tiles
  logic                lookup_hit;
  logic [1:0]          lookup_slot;
  logic                lookup_valid;
  logic                miss_start;
  logic [15:0]         miss_tile;
  logic                command_start;
  logic [1:0]          command_code;
  logic                sequencer_busy;
  logic                sequencer_done;
  logic                seq_read_enable;
  logic [6:0]          seq_read_address;
  logic                seq_write_enable;
  logic [6:0]          seq_write_address;
  logic [255:0]        seq_write_data;
  logic [127:0]        clear_bits;
  logic [127:0]        clear_colors;
  logic [3:0]          slot_valid;
  logic [7:0]          dropped_count;
  logic                evict_start;
  logic [1:0]          evict_slot;
  logic [15:0]         evict_tile;
  logic                evict_done;
  logic [1:0]          evict_read_equal;
  logic                fill_start;
  logic [1:0]          fill_slot;
  logic [15:0]         fill_tile;
  logic                fill_clear_valid;
  logic [31:0]         fill_clear_color;
  logic [1:0]          fill_write_equal;
  logic                fill_done;

  // registers and crossing
  logic                command_write;
  logic [1:0]          command_write_code;
  blend_state_t        shadow_blend;
  logic [31:0]         shadow_constant;
  logic [31:0]         shadow_clear_color;
  logic                command_idle;
  logic                command_complete;
  logic                apply_complete;
  logic                core_in_reset;
  logic [3:0]          resident_copy;
  logic [7:0]          dropped_copy;

  // commands and applied state
  logic                cmd_pending;
  logic [1:0]          cmd_code;
  blend_state_t        staged_blend;
  logic [31:0]         staged_constant;
  logic [31:0]         staged_clear_color;
  logic                cmd_done;
  blend_state_t        applied_blend;
  logic [31:0]         applied_constant;
  logic [31:0]         applied_clear_color;

  // resets
  banksia_reset_sync u_core_reset (
    .clk        (core_clk),
    .raw_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_sync_n),
    .rst_next_n (core_rst_next_n)
  );

  banksia_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .raw_rst_n  (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fabric_rst_sync_n),
    .rst_next_n ()
  );

  // reserved record bits are ignored
  assign unused_reserved = se_data[127:100];

  // input stage
  banksia_input_stage u_input_stage (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .rst_next_n    (core_rst_next_n),
    .se_valid      (se_valid),
    .se_ready      (se_ready),
    .se_record     (se_data[99:0]),
    .accept_stop   (accept_stop),
    .record_read   (record_read),
    .record_bypass (record_bypass),
    .port_valid    (port_valid),
    .port_record   (port_record),
    .input_idle    (input_idle)
  );

  // input queue, prefetch and head register
  banksia_input_queue u_input_queue (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .port_valid      (port_valid),
    .port_record     (port_record),
    .head_take       (issue_take),
    .record_read     (record_read),
    .record_bypass   (record_bypass),
    .prefetch_tile   (prefetch_tile),
    .prefetch_coarse (prefetch_coarse),
    .head_load       (head_load),
    .head_valid      (head_valid),
    .head_record     (head_record),
    .queue_idle      (queue_idle)
  );

  assign head_color = head_record[63:0];
  assign head_cover = head_record[79:64];
  assign head_coarse = head_record[83:80];
  assign head_tile = head_record[99:84];

  // hazard compare and hold
  banksia_hazard_tracker #(
    .LANES (LANES)
  ) u_hazard (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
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

  // issue register and beats
  banksia_issue_unit #(
    .LANES (LANES)
  ) u_issue (
    .core_clk              (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .issue_take            (issue_take),
    .head_cover            (head_cover),
    .head_coarse           (head_coarse),
    .lookup_slot           (lookup_slot),
    .issue_valid           (issue_valid),
    .read_port_busy        (read_port_busy),
    .color_load            (color_load),
    .clear_bits            (clear_bits),
    .clear_colors          (clear_colors),
    .read_enable           (pipe_read_enable),
    .read_address          (pipe_read_address),
    .beat_valid            (beat_valid),
    .beat_address          (beat_address),
    .beat_last             (beat_last),
    .beat_write            (beat_write),
    .beat_half             (beat_half),
    .lane_beat_valid       (lane_beat_valid),
    .lane_beat_cover       (lane_beat_cover),
    .lane_beat_substitute  (lane_beat_substitute),
    .lane_beat_clear_color (lane_beat_clear_color)
  );

  // converter
  banksia_converter u_converter (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .head_color  (head_color),
    .issue_load  (issue_take),
    .stage2_load (color_load),
    .color_west  (color_west),
    .color_east  (color_east)
  );

  // blend lanes
  genvar lane;

  // lanes of banks 0 and 2 sit west of the bank block, those of banks 1 and 3 east
  for (lane = 0; lane < LANES; lane++) begin : gen_lane
    banksia_blend_lane u_lane (
      .core_clk       (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .valid_in       (lane_beat_valid),
      .cover_in       (lane_beat_cover[lane]),
      .substitute_in  (lane_beat_substitute),
      .clear_color    (lane_beat_clear_color),
      .dst_in         (lane_destination[32*lane +: 32]),
      .src_in         ((lane / 2) % 2 == 0 ? color_west : color_east),
      .blend          (applied_blend),
      .constant_color (applied_constant),
      .valid_out      (lane_valid[lane]),
      .write_out      (lane_write[lane]),
      .data_out       (lane_data[32*lane +: 32])
    );
  end

  // write-back and equal bits
  banksia_write_back #(
    .LANES (LANES)
  ) u_write_back (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .beat_valid          (beat_valid),
    .beat_address        (beat_address),
    .beat_last           (beat_last),
    .beat_write          (beat_write),
    .beat_half           (beat_half),
    .lane_valid          (lane_valid),
    .lane_write          (lane_write),
    .lane_data           (lane_data),
    .write_enable        (pipe_write_enable),
    .write_address       (pipe_write_address),
    .write_data          (pipe_write_data),
    .write_mask          (pipe_write_mask),
    .pixel_write_valid   (pixel_write_valid),
    .pixel_write_address (pixel_write_address),
    .pixel_write_equal   (pixel_write_equal),
    .pixel_retire        (pixel_retire)
  );

  // tile buffer and bank read register
  banksia_tile_buffer #(
    .LANES (LANES)
  ) u_tile_buffer (
    .core_clk           (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .pipe_read_enable   (pipe_read_enable),
    .pipe_read_address  (pipe_read_address),
    .pipe_read_valid    (beat_valid),
    .pipe_read_half     (beat_half),
    .pipe_read_data     (lane_destination),
    .pipe_write_enable  (pipe_write_enable),
    .pipe_write_address (pipe_write_address),
    .pipe_write_data    (pipe_write_data),
    .pipe_write_mask    (pipe_write_mask),
    .seq_read_enable    (seq_read_enable),
    .seq_read_address   (seq_read_address),
    .seq_write_enable   (seq_write_enable),
    .seq_write_address  (seq_write_address),
    .seq_write_data     (seq_write_data),
    .read_data          (tile_read_data)
  );

  // commands and applied state
  banksia_command_control u_command (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .cmd_pending         (cmd_pending),
    .cmd_code            (cmd_code),
    .staged_blend        (staged_blend),
    .staged_constant     (staged_constant),
    .staged_clear_color  (staged_clear_color),
    .cmd_done            (cmd_done),
    .input_idle          (input_idle),
    .queue_idle          (queue_idle),
    .retired             (retired),
    .accept_stop         (accept_stop),
    .head_valid          (head_valid),
    .lookup_hit          (lookup_hit),
    .lookup_valid        (lookup_valid),
    .sequencer_busy      (sequencer_busy),
    .sequencer_done      (sequencer_done),
    .miss_start          (miss_start),
    .command_start       (command_start),
    .command_code        (command_code),
    .applied_blend       (applied_blend),
    .applied_constant    (applied_constant),
    .applied_clear_color (applied_clear_color)
  );

  // tile directory, metadata and L2 engine
  assign miss_tile = head_tile;

  banksia_tile_directory u_directory (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .prefetch_tile       (prefetch_tile),
    .head_tile           (head_tile),
    .head_load           (head_load),
    .pixel_issue         (issue_take),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .lookup_valid        (lookup_valid),
    .miss_start          (miss_start),
    .miss_tile           (miss_tile),
    .command_start       (command_start),
    .command_code        (command_code),
    .applied_clear_color (applied_clear_color),
    .sequencer_busy      (sequencer_busy),
    .sequencer_done      (sequencer_done),
    .pixel_write_valid   (pixel_write_valid),
    .pixel_write_address (pixel_write_address),
    .clear_bits          (clear_bits),
    .clear_colors        (clear_colors),
    .slot_valid          (slot_valid),
    .evict_start         (evict_start),
    .evict_slot          (evict_slot),
    .evict_tile          (evict_tile),
    .evict_done          (evict_done),
    .fill_start          (fill_start),
    .fill_slot           (fill_slot),
    .fill_tile           (fill_tile),
    .fill_write_valid    (seq_write_enable),
    .fill_write_address  (seq_write_address),
    .fill_clear_valid    (fill_clear_valid),
    .fill_clear_color    (fill_clear_color),
    .fill_done           (fill_done)
  );

  banksia_metadata u_metadata (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .pixel_write_valid   (pixel_write_valid),
    .pixel_write_address (pixel_write_address),
    .pixel_write_equal   (pixel_write_equal),
    .fill_write_valid    (seq_write_enable),
    .fill_write_address  (seq_write_address),
    .fill_write_equal    (fill_write_equal),
    .read_address        (seq_read_address),
    .read_equal          (evict_read_equal)
  );

  banksia_l2_engine u_l2_engine (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .rst_next_n        (core_rst_next_n),
    .scan_en           (scan_en),
    .evict_start       (evict_start),
    .evict_slot        (evict_slot),
    .evict_tile        (evict_tile),
    .evict_done        (evict_done),
    .fill_start        (fill_start),
    .fill_slot         (fill_slot),
    .fill_tile         (fill_tile),
    .fill_clear_valid  (fill_clear_valid),
    .fill_clear_color  (fill_clear_color),
    .fill_write_equal  (fill_write_equal),
    .fill_done         (fill_done),
    .clear_bits        (clear_bits),
    .clear_colors      (clear_colors),
    .dropped_count     (dropped_count),
    .evict_read_equal  (evict_read_equal),
    .seq_read_enable   (seq_read_enable),
    .seq_read_address  (seq_read_address),
    .tile_read_data    (tile_read_data),
    .seq_write_enable  (seq_write_enable),
    .seq_write_address (seq_write_address),
    .seq_write_data    (seq_write_data),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_tile       (l2_req_tile),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_equal     (l2_fill_equal),
    .l2_fill_clear     (l2_fill_clear),
    .l2_fill_last      (l2_fill_last),
    .l2_fill_tile      (l2_fill_tile),
    .l2_fill_beat      (l2_fill_beat),
    .l2_evict_valid    (l2_evict_valid),
    .l2_evict_ready    (l2_evict_ready),
    .l2_evict_data     (l2_evict_data),
    .l2_evict_equal    (l2_evict_equal),
    .l2_evict_clear    (l2_evict_clear),
    .l2_evict_last     (l2_evict_last),
    .l2_evict_tile     (l2_evict_tile),
    .l2_evict_beat     (l2_evict_beat)
  );

  // register slave
  banksia_regfile u_regfile (
    .fabric_clk         (fabric_clk),
    .rst_n              (fabric_rst_sync_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .command_write      (command_write),
    .command_write_code (command_write_code),
    .shadow_blend       (shadow_blend),
    .shadow_constant    (shadow_constant),
    .shadow_clear_color (shadow_clear_color),
    .command_idle       (command_idle),
    .command_complete   (command_complete),
    .apply_complete     (apply_complete),
    .core_in_reset      (core_in_reset),
    .resident           (resident_copy),
    .dropped            (dropped_copy)
  );

  // clock-domain crossing
  banksia_crossing u_crossing (
    .core_clk           (core_clk),
    .fabric_clk         (fabric_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .fabric_rst_sync_n  (fabric_rst_sync_n),
    .scan_en            (scan_en),
    .command_write      (command_write),
    .command_write_code (command_write_code),
    .shadow_blend       (shadow_blend),
    .shadow_constant    (shadow_constant),
    .shadow_clear_color (shadow_clear_color),
    .command_idle       (command_idle),
    .command_complete   (command_complete),
    .apply_complete     (apply_complete),
    .core_in_reset      (core_in_reset),
    .resident           (resident_copy),
    .dropped            (dropped_copy),
    .cmd_pending        (cmd_pending),
    .cmd_code           (cmd_code),
    .staged_blend       (staged_blend),
    .staged_constant    (staged_constant),
    .staged_clear_color (staged_clear_color),
    .cmd_done           (cmd_done),
    .status_resident    (slot_valid),
    .status_dropped     (dropped_count)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
