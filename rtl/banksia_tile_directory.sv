module banksia_tile_directory
  import banksia_pkg::Slots;
  import banksia_pkg::WordsPerTile;
  import banksia_pkg::CommandFastClear;
  import banksia_pkg::CommandFlush;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // lookup
  input  logic [15:0]  prefetch_tile,
  input  logic [15:0]  head_tile,
  input  logic         head_load,
  input  logic         pixel_issue,
  output logic         lookup_hit,
  output logic [1:0]   lookup_slot,
  output logic         lookup_valid,

  // miss and commands
  input  logic         miss_start,
  input  logic [15:0]  miss_tile,
  input  logic         command_start,
  input  logic [1:0]   command_code,
  input  logic [31:0]  applied_clear_color,
  output logic         sequencer_busy,
  output logic         sequencer_done,

  // pixel writes
  input  logic         pixel_write_valid,
  input  logic [6:0]   pixel_write_address,

  // clear state and status
  output logic [127:0] clear_bits,
  output logic [127:0] clear_colors,
  output logic [3:0]   slot_valid,

  // l2 engine
  output logic         evict_start,
  output logic [1:0]   evict_slot,
  output logic [15:0]  evict_tile,
  input  logic         evict_done,
  output logic         fill_start,
  output logic [1:0]   fill_slot,
  output logic [15:0]  fill_tile,
  input  logic         fill_write_valid,
  input  logic [6:0]   fill_write_address,
  input  logic         fill_clear_valid,
  input  logic [31:0]  fill_clear_color,
  input  logic         fill_done
);

  localparam int Words = Slots * WordsPerTile;
  localparam logic [1:0] LastSlot = 2'(Slots - 1);

  typedef enum logic [2:0] {
    StateIdle,
    StateMissEvict,
    StateMissFill,
    StateFlushScan,
    StateFlushEvict
  } state_t;

  state_t                 state;
  logic [3:0]             slot_dirty;
  logic [Slots-1:0][15:0] slot_tag;
  logic [1:0]             victim_pointer;
  logic [1:0]             target_slot;
  logic [15:0]            target_tile;

  // lookup
  logic [3:0] prefetch_hit;
  logic [3:0] head_hit;
  logic       prefetch_any;
  logic       head_any;
  logic [1:0] prefetch_slot;
  logic [1:0] head_slot;
  logic [3:0] miss_resident;

  for (genvar slot = 0; slot < Slots; slot++) begin : gen_lookup
    assign prefetch_hit[slot] = slot_valid[slot] && slot_tag[slot] == prefetch_tile;
    assign head_hit[slot] = slot_valid[slot] && slot_tag[slot] == head_tile;
    assign miss_resident[slot] = slot_valid[slot] && slot_tag[slot] == miss_tile;
  end

  assign prefetch_any = prefetch_hit != 4'd0;
  assign head_any = head_hit != 4'd0;
  assign prefetch_slot = {prefetch_hit[3] || prefetch_hit[2], prefetch_hit[3] || prefetch_hit[1]};
  assign head_slot = {head_hit[3] || head_hit[2], head_hit[3] || head_hit[1]};

  // The lookup is made from the prefetch register for the record that enters the head register at the same
  // edge, so the hold cycle starts from flops. A fill request or the end of a flush leaves it stale for one
  // cycle, in which it is recomputed on the held head and lookup_valid is low. A completed fill loads the hit
  // on its own slot instead, because the head is still the pixel that missed on that tile, and the pixel then
  // issues one cycle earlier.
  // The late head load selects through an and-or rather than a multiplexer, because synthesis moves a
  // multiplexer on two compares ahead of a single compare, which puts the compare after the hold.
  logic       lookup_stale;
  logic       fill_complete;
  logic       next_hit;
  logic [1:0] next_slot;

  assign next_hit = (head_load && prefetch_any) || (!head_load && head_any);
  assign next_slot = ({2{head_load}} & prefetch_slot) | ({2{!head_load}} & head_slot);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_hit <= next_hit || fill_complete;
      lookup_valid <= !lookup_stale;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_slot <= fill_complete ? target_slot : next_slot;
  end

  // sequencer events
  logic       miss_begin;
  logic       fast_clear;
  logic       target_dirty;
  logic       flush_end;
  logic [3:0] target_select;

  assign miss_begin = state == StateIdle && miss_start;
  assign fast_clear = state == StateIdle && !miss_start && command_start && command_code == CommandFastClear;
  assign target_dirty = slot_valid[target_slot] && slot_dirty[target_slot];
  assign flush_end = state == StateFlushScan && !target_dirty && target_slot == LastSlot;
  assign target_select = 4'd1 << target_slot;

  // sequencer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      victim_pointer <= '0;
      target_slot <= '0;
      evict_start <= 1'b0;
      fill_start <= 1'b0;
      sequencer_done <= 1'b0;
    end else begin
      evict_start <= 1'b0;
      fill_start <= 1'b0;
      sequencer_done <= 1'b0;
      case (state)
        StateIdle: begin
          if (miss_start) begin
            target_slot <= victim_pointer;
            victim_pointer <= victim_pointer + 2'd1;
            if (slot_valid[victim_pointer] && slot_dirty[victim_pointer]) begin
              evict_start <= 1'b1;
              state <= StateMissEvict;
            end else begin
              fill_start <= 1'b1;
              state <= StateMissFill;
            end
          end else if (command_start) begin
            if (command_code == CommandFlush) begin
              target_slot <= '0;
              state <= StateFlushScan;
            end else begin
              sequencer_done <= 1'b1;
            end
          end
        end
        StateMissEvict: begin
          if (evict_done) begin
            fill_start <= 1'b1;
            state <= StateMissFill;
          end
        end
        StateMissFill: begin
          if (fill_done) begin
            sequencer_done <= 1'b1;
            state <= StateIdle;
          end
        end
        StateFlushScan: begin
          if (target_dirty) begin
            evict_start <= 1'b1;
            state <= StateFlushEvict;
          end else if (target_slot == LastSlot) begin
            sequencer_done <= 1'b1;
            state <= StateIdle;
          end else begin
            target_slot <= target_slot + 2'd1;
          end
        end
        StateFlushEvict: begin
          if (evict_done) begin
            state <= StateFlushScan;
          end
        end
        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  assign sequencer_busy = state != StateIdle;

  always_ff @(posedge core_clk) begin
    if (miss_begin) begin
      target_tile <= miss_tile;
    end
  end

  assign evict_slot = target_slot;
  assign evict_tile = slot_tag[target_slot];
  assign fill_slot = target_slot;
  assign fill_tile = target_tile;

  // valid, dirty and tag
  // The victim stays valid through its eviction and is invalidated when its fill is requested, because the
  // fill overwrites its words from then on.
  assign fill_complete = state == StateMissFill && fill_done;
  assign lookup_stale = fill_start || flush_end;

  for (genvar slot = 0; slot < Slots; slot++) begin : gen_slot
    logic replaced;
    logic filled;

    assign replaced = fill_start && target_select[slot];
    assign filled = fill_complete && target_select[slot];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_dirty[slot] <= 1'b0;
      end else if (replaced || flush_end) begin
        slot_valid[slot] <= 1'b0;
        slot_dirty[slot] <= 1'b0;
      end else if (filled) begin
        slot_valid[slot] <= 1'b1;
        slot_dirty[slot] <= 1'b0;
      end else if (state == StateFlushEvict && evict_done && target_select[slot]) begin
        slot_dirty[slot] <= 1'b0;
      end else if (fast_clear && slot_valid[slot]) begin
        slot_dirty[slot] <= 1'b1;
      end else if (pixel_write_valid && pixel_write_address[6:5] == 2'(slot)) begin
        slot_dirty[slot] <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (filled) begin
        slot_tag[slot] <= target_tile;
      end
    end
  end

  // clear state
  logic [3:0] clear_slots;

  for (genvar slot = 0; slot < Slots; slot++) begin : gen_clear_slot
    assign clear_slots[slot] = (fast_clear && slot_valid[slot]) || (fill_clear_valid && target_select[slot]);

    always_ff @(posedge core_clk) begin
      if (fast_clear && slot_valid[slot]) begin
        clear_colors[32*slot +: 32] <= applied_clear_color;
      end else if (fill_clear_valid && target_select[slot]) begin
        clear_colors[32*slot +: 32] <= fill_clear_color;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_bits <= '0;
    end else begin
      for (int word = 0; word < Words; word++) begin
        if (clear_slots[word / WordsPerTile]) begin
          clear_bits[word] <= 1'b1;
        end else if (pixel_write_valid && pixel_write_address == 7'(word)) begin
          clear_bits[word] <= 1'b0;
        end else if (fill_write_valid && fill_write_address == 7'(word)) begin
          clear_bits[word] <= 1'b0;
        end
      end
    end
  end

  // protocol checks
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert ((head_hit & (head_hit - 4'd1)) == 4'd0);
      assert (!pixel_issue || (lookup_valid && lookup_hit == head_any && lookup_slot == head_slot));
      assert (!fill_complete || (head_tile == target_tile && !head_load));
      assert ((slot_dirty & ~slot_valid) == 4'd0);
      assert (!(miss_start && (sequencer_busy || command_start)));
      assert (!(miss_start && miss_resident != 4'd0));
      assert (!(command_start && sequencer_busy));
      assert (!(pixel_write_valid && sequencer_busy));
      assert (!(fill_write_valid && state != StateMissFill));
      assert (!(fill_clear_valid && state != StateMissFill));
    end
  end

endmodule
