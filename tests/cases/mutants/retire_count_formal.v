module retire_count_formal;

  wire clk;
  wire started;
  (* anyseq *) reg rst_n;
  (* anyseq *) reg scan_en;
  (* anyseq *) reg head_valid;
  (* anyseq *) reg head_load;
  (* anyseq *) reg [15:0] head_tile;
  (* anyseq *) reg [3:0] head_coarse;
  (* anyseq *) reg [15:0] head_cover;
  (* anyseq *) reg [15:0] prefetch_tile;
  (* anyseq *) reg [3:0] prefetch_coarse;
  (* anyseq *) reg lookup_hit;
  (* anyseq *) reg lookup_valid;
  (* anyseq *) reg [1:0] lookup_slot;
  (* anyseq *) reg sequencer_busy;
  (* anyseq *) reg [127:0] clear_bits;
  (* anyseq *) reg [127:0] clear_colors;
  (* anyseq *) reg [3:0] lane_valid;
  (* anyseq *) reg [3:0] lane_write;
  (* anyseq *) reg [127:0] lane_data;

  formal_clock u_clock (.clk(clk), .started(started));

  wire [2:0] next_count;

  always @* if (!started) assume (!rst_n);
  always @* if (started) assert (!next_count[2]);

  retire_count_check u_check (
    .core_clk(clk), .rst_n(rst_n), .scan_en(scan_en), .head_valid(head_valid), .head_load(head_load),
    .head_tile(head_tile), .head_coarse(head_coarse), .head_cover(head_cover), .prefetch_tile(prefetch_tile),
    .prefetch_coarse(prefetch_coarse), .lookup_hit(lookup_hit), .lookup_valid(lookup_valid), .lookup_slot(lookup_slot),
    .sequencer_busy(sequencer_busy), .clear_bits(clear_bits), .clear_colors(clear_colors),
    .lane_valid(lane_valid), .lane_write(lane_write), .lane_data(lane_data),
    .next_count(next_count)
  );

endmodule
