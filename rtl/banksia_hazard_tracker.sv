module banksia_hazard_tracker #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_load,
  input  logic [15:0] head_tile,
  input  logic [3:0]  head_coarse,
  input  logic [15:0] prefetch_tile,
  input  logic [3:0]  prefetch_coarse,
  input  logic        lookup_hit,
  input  logic        lookup_valid,
  input  logic        sequencer_busy,
  input  logic        read_port_busy,
  output logic        issue_take,

  input  logic        issue_valid,
  input  logic        pixel_retire,
  output logic        retired
);

  // a pixel issued at edge e reads beat k at e + 1 + k and writes it at e + 7 + k, and the word's clear bit drops
  // with its last beat, so a same-address pixel may issue at e + 6 + Beats / 2 at the earliest
  localparam int Beats = 16 / LANES;
  localparam int Depth = 5 + Beats / 2;

  logic [Depth-1:0]       entry_valid;
  logic [Depth-1:0][19:0] entry_address;
  logic [19:0]            head_address;
  logic [19:0]            prefetch_address;
  logic [Depth-1:0]       prefetch_match;
  logic [Depth-1:0]       head_match;
  logic [Depth-1:0]       entry_match;
  logic [Depth-1:0]       entry_check;
  logic                   conflict;
  logic                   hold;
  logic [2:0]             retire_count;

  // scoreboard
  // entry 0 is the issue register, with its address loaded from the head at every edge to match the pixel
  // that the issue valid flop marks
  assign head_address = {head_tile, head_coarse};
  assign prefetch_address = {prefetch_tile, prefetch_coarse};
  assign entry_valid[0] = issue_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid[Depth-1:1] <= '0;
    end else begin
      entry_valid[Depth-1:1] <= entry_valid[Depth-2:0];
    end
  end

  always_ff @(posedge core_clk) begin
    entry_address <= {entry_address[Depth-2:0], head_address};
  end

  // compare one cycle ahead
  // The scoreboard shifts by one entry at every edge, so the match of the next head with each entry
  // is known a cycle early. Both possible next heads, the prefetch register and the head itself, are
  // compared and the late head load selects, through an and-or so that synthesis does not share one
  // compare behind a multiplexer.
  assign prefetch_match[0] = issue_take && prefetch_address == head_address;
  assign head_match[0] = 1'b0;

  for (genvar entry = 1; entry < Depth; entry++) begin : gen_compare
    assign prefetch_match[entry] = entry_valid[entry-1] && entry_address[entry-1] == prefetch_address;
    assign head_match[entry] = entry_valid[entry-1] && entry_address[entry-1] == head_address;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_match <= '0;
    end else begin
      entry_match <= ({Depth{head_load}} & prefetch_match) | ({Depth{!head_load}} & head_match);
    end
  end

  // hold
  assign conflict = entry_match != '0;
  assign hold = conflict || read_port_busy || !lookup_hit || !lookup_valid || sequencer_busy;
  assign issue_take = head_valid && !hold;

  // retire count, issued less fully written
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      retire_count <= 3'd0;
    end else begin
      retire_count <= retire_count + {2'd0, issue_valid} - {2'd0, pixel_retire};
    end
  end

  assign retired = retire_count == 3'd0 && !issue_valid;

  // registered matches against a direct compare of the head
  for (genvar entry = 0; entry < Depth; entry++) begin : gen_check
    assign entry_check[entry] = entry_valid[entry] && entry_address[entry] == head_address;
  end

  assert property (@(posedge core_clk) disable iff (!rst_n) !head_valid || entry_match == entry_check);
  assert property (@(posedge core_clk) disable iff (!rst_n) !issue_take || !conflict);
  assert property (@(posedge core_clk) disable iff (!rst_n) !pixel_retire || retire_count != 3'd0);
  assert property (@(posedge core_clk) disable iff (!rst_n) !issue_valid || retire_count != 3'd7);

endmodule
