module sequencer_busy_check
  import banksia_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_valid,
  input  logic [99:0]  port_record,
  input  logic         read_port_busy,
  input  logic         issue_valid,
  input  logic         pixel_retire,
  input  logic         cmd_pending,
  input  logic [1:0]   cmd_code,
  input  logic [31:0]  staged_blend,
  input  logic [31:0]  staged_constant,
  input  logic [31:0]  staged_clear_color,
  input  logic         input_idle,
  input  logic         pixel_write_valid,
  input  logic [6:0]   pixel_write_address,
  input  logic         evict_done,
  input  logic         fill_write_valid,
  input  logic [6:0]   fill_write_address,
  input  logic         fill_clear_valid,
  input  logic [31:0]  fill_clear_color,
  input  logic         fill_done,
  output logic         drain_differs,
  output logic         mutant_differs,
  output logic         start_differs
);

  logic         record_read;
  logic [15:0]  prefetch_tile;
  logic [3:0]   prefetch_coarse;
  logic         head_load;
  logic         head_valid;
  logic [99:0]  head_record;
  logic         queue_idle;
  logic         issue_take;
  logic         retired;
  logic         lookup_hit;
  logic [1:0]   lookup_slot;
  logic         lookup_valid;
  logic         miss_start;
  logic         command_start;
  logic [1:0]   command_code;
  logic         sequencer_busy;
  logic         sequencer_done;
  logic         cmd_done;
  logic         accept_stop;
  blend_state_t applied_blend;
  logic [31:0]  applied_constant;
  logic [31:0]  applied_clear_color;
  logic [127:0] clear_bits;
  logic [127:0] clear_colors;
  logic [3:0]   slot_valid;
  logic         evict_start;
  logic [1:0]   evict_slot;
  logic [15:0]  evict_tile;
  logic         fill_start;
  logic [1:0]   fill_slot;
  logic [15:0]  fill_tile;
  logic [127:0] mutant_clear_bits;
  logic [127:0] mutant_clear_colors;
  logic [3:0]   mutant_slot_valid;
  logic         mutant_evict_start;
  logic [1:0]   mutant_evict_slot;
  logic [15:0]  mutant_evict_tile;
  logic         mutant_fill_start;
  logic [1:0]   mutant_fill_slot;
  logic [15:0]  mutant_fill_tile;
  logic         mutant_lookup_hit;
  logic [1:0]   mutant_lookup_slot;
  logic         mutant_lookup_valid;
  logic         mutant_sequencer_busy;
  logic         mutant_sequencer_done;
  logic         mutant_cmd_done;
  logic         mutant_accept_stop;
  logic         mutant_miss_start;
  logic         mutant_command_start;
  logic [1:0]   mutant_command_code;
  blend_state_t mutant_applied_blend;
  logic [31:0]  mutant_applied_constant;
  logic [31:0]  mutant_applied_clear_color;

  banksia_input_queue u_input_queue (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .port_valid      (port_valid),
    .port_record     (port_record),
    .head_take       (issue_take),
    .record_read     (record_read),
    .record_bypass   (),
    .prefetch_tile   (prefetch_tile),
    .prefetch_coarse (prefetch_coarse),
    .head_load       (head_load),
    .head_valid      (head_valid),
    .head_record     (head_record),
    .queue_idle      (queue_idle)
  );

  banksia_hazard_tracker #(.LANES(4)) u_hazard (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_load       (head_load),
    .head_tile       (head_record[99:84]),
    .head_coarse     (head_record[83:80]),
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

  banksia_command_control u_command (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .cmd_pending         (cmd_pending),
    .cmd_code            (cmd_code),
    .staged_blend        (blend_state_t'(staged_blend[26:0])),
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

  banksia_tile_directory u_directory (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .prefetch_tile       (prefetch_tile),
    .head_tile           (head_record[99:84]),
    .head_load           (head_load),
    .pixel_issue         (issue_take),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .lookup_valid        (lookup_valid),
    .miss_start          (miss_start),
    .miss_tile           (head_record[99:84]),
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
    .fill_write_valid    (fill_write_valid),
    .fill_write_address  (fill_write_address),
    .fill_clear_valid    (fill_clear_valid),
    .fill_clear_color    (fill_clear_color),
    .fill_done           (fill_done)
  );

  // the mutant beside the original, with sequencer_busy held at 0
  banksia_command_control u_command_mutant (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .cmd_pending         (cmd_pending),
    .cmd_code            (cmd_code),
    .staged_blend        (blend_state_t'(staged_blend[26:0])),
    .staged_constant     (staged_constant),
    .staged_clear_color  (staged_clear_color),
    .cmd_done            (mutant_cmd_done),
    .input_idle          (input_idle),
    .queue_idle          (queue_idle),
    .retired             (retired),
    .accept_stop         (mutant_accept_stop),
    .head_valid          (head_valid),
    .lookup_hit          (lookup_hit),
    .lookup_valid        (lookup_valid),
    .sequencer_busy      (1'b0),
    .sequencer_done      (sequencer_done),
    .miss_start          (mutant_miss_start),
    .command_start       (mutant_command_start),
    .command_code        (mutant_command_code),
    .applied_blend       (mutant_applied_blend),
    .applied_constant    (mutant_applied_constant),
    .applied_clear_color (mutant_applied_clear_color)
  );

  // a second directory driven by the mutant, whose outputs must match the original's
  banksia_tile_directory u_directory_mutant (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .prefetch_tile       (prefetch_tile),
    .head_tile           (head_record[99:84]),
    .head_load           (head_load),
    .pixel_issue         (issue_take),
    .lookup_hit          (mutant_lookup_hit),
    .lookup_slot         (mutant_lookup_slot),
    .lookup_valid        (mutant_lookup_valid),
    .miss_start          (mutant_miss_start),
    .miss_tile           (head_record[99:84]),
    .command_start       (mutant_command_start),
    .command_code        (mutant_command_code),
    .applied_clear_color (mutant_applied_clear_color),
    .sequencer_busy      (mutant_sequencer_busy),
    .sequencer_done      (mutant_sequencer_done),
    .pixel_write_valid   (pixel_write_valid),
    .pixel_write_address (pixel_write_address),
    .clear_bits          (mutant_clear_bits),
    .clear_colors        (mutant_clear_colors),
    .slot_valid          (mutant_slot_valid),
    .evict_start         (mutant_evict_start),
    .evict_slot          (mutant_evict_slot),
    .evict_tile          (mutant_evict_tile),
    .evict_done          (evict_done),
    .fill_start          (mutant_fill_start),
    .fill_slot           (mutant_fill_slot),
    .fill_tile           (mutant_fill_tile),
    .fill_write_valid    (fill_write_valid),
    .fill_write_address  (fill_write_address),
    .fill_clear_valid    (fill_clear_valid),
    .fill_clear_color    (fill_clear_color),
    .fill_done           (fill_done)
  );

  // flops without reset start alike in both copies, as in the one design
  assign start_differs = u_directory_mutant.slot_tag != u_directory.slot_tag
                         || u_directory_mutant.target_tile != u_directory.target_tile
                         || mutant_lookup_slot != lookup_slot || mutant_clear_colors != clear_colors;

  // Every output of the mutant pair that leaves it agrees with the original pair, so the rest of the
  // design sees the same inputs and the mutant is the same design.
  assign mutant_differs = mutant_cmd_done != cmd_done || mutant_accept_stop != accept_stop
                          || mutant_applied_blend != applied_blend || mutant_applied_constant != applied_constant
                          || mutant_clear_bits != clear_bits || mutant_clear_colors != clear_colors
                          || mutant_slot_valid != slot_valid || mutant_evict_start != evict_start
                          || mutant_evict_slot != evict_slot || mutant_evict_tile != evict_tile
                          || mutant_fill_start != fill_start || mutant_fill_slot != fill_slot
                          || mutant_fill_tile != fill_tile || mutant_lookup_hit != lookup_hit
                          || mutant_lookup_slot != lookup_slot || mutant_lookup_valid != lookup_valid
                          || mutant_sequencer_busy != sequencer_busy || mutant_sequencer_done != sequencer_done;

  // The mutant drops !sequencer_busy from the drain condition. It can act only while the command
  // waits in its drain state with the queue empty and the sequencer busy.
  assign drain_differs = u_command.state == 2'd1 && queue_idle && sequencer_busy;

endmodule
