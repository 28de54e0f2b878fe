module banksia_l2_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [15:0]  req_tile,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  output logic [1:0]   fill_equal,
  output logic         fill_clear,
  output logic         fill_last,
  output logic [15:0]  fill_tile,
  output logic [4:0]   fill_beat,

  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [255:0] evict_data,
  input  logic [1:0]   evict_equal,
  input  logic         evict_clear,
  input  logic         evict_last,
  input  logic [15:0]  evict_tile,
  input  logic [4:0]   evict_beat
);

  import banksia_tb_pkg::*;

  typedef enum int {
    EvictReadyAlways,
    EvictReadyToggle,
    EvictReadyRandom,
    EvictReadyHeld
  } evict_ready_mode_t;

  // contents and the events that the scoreboard reads
  tile_image_t memory [logic [15:0]];
  l2_event_t events [$];
  logic [63:0] content_seed;

  // behaviour set by the test
  int unsigned req_ready_percent;
  int unsigned fill_delay_max;
  int unsigned fill_gap_percent;
  evict_ready_mode_t evict_mode;
  int unsigned evict_ready_percent;
  int unsigned strays_wanted;
  logic stray_at_release;
  realtime drive_delay;

  // counts
  int unsigned requests;
  int unsigned fills_done;
  int unsigned evictions_done;
  int unsigned strays_accepted;
  int unsigned strays_sent;
  int unsigned edges_since_release;

  logic [63:0] random_state;

  // outstanding fill
  logic fill_outstanding;
  logic [15:0] outstanding_tile;
  tile_image_t outstanding_image;
  int next_beat;
  int fill_wait;
  logic beat_presented;
  logic stray_presented;
  logic beat_taken;

  // eviction in progress
  logic evict_in_progress;
  logic [15:0] evict_tile_now;
  int evict_next;
  tile_image_t evict_image;

  // previous edge, for the valid/ready hold rule
  logic req_stalled;
  logic [15:0] req_tile_stalled;
  logic evict_stalled;
  logic [292:0] evict_payload_stalled;

  function automatic logic [63:0] next_random();
    random_state = mix64(random_state);
    return random_state;
  endfunction

  function automatic logic chance(input int unsigned percent);
    return next_random() % 100 < 64'(percent);
  endfunction

  function automatic tile_image_t content(input logic [15:0] tile);
    if (memory.exists(tile)) return memory[tile];
    return initial_image(content_seed, tile);
  endfunction

  function automatic void clear_channels();
    fill_outstanding = 1'b0;
    beat_presented = 1'b0;
    stray_presented = 1'b0;
    beat_taken = 1'b0;
    evict_in_progress = 1'b0;
    req_stalled = 1'b0;
    evict_stalled = 1'b0;
    strays_accepted = 0;
    edges_since_release = 0;
    fill_valid = 1'b0;
    req_ready = 1'b0;
    evict_ready = 1'b0;
  endfunction

  // a stray beat always keeps last consistent with its index, since the outcome is open otherwise
  function automatic void present_stray();
    logic [63:0] value;
    value = next_random();
    fill_data = {value, next_random(), next_random(), next_random()};
    fill_equal = value[1:0];
    if (fill_outstanding && value[4]) begin
      fill_tile = outstanding_tile;
      fill_clear = 1'b0;
      fill_beat = 5'((next_beat + 1 + int'(value[12:8]) % 31) % 32);
    end else begin
      fill_tile = 16'hf000 | value[27:16];
      fill_clear = value[2];
      fill_beat = value[2] ? 5'd0 : fill_outstanding ? 5'(next_beat) : value[36:32];
    end
    fill_last = fill_clear || fill_beat == 5'd31;
    fill_valid = 1'b1;
    stray_presented = 1'b1;
    strays_sent++;
  endfunction

  function automatic void present_beat();
    logic [63:0] value;
    value = next_random();
    fill_tile = outstanding_tile;
    fill_beat = 5'(next_beat);
    if (outstanding_image.clear_bits == '1) begin
      fill_data = {next_random(), next_random(), next_random(), value[63:32], outstanding_image.clear_color};
      fill_equal = value[1:0];
      fill_clear = 1'b1;
      fill_last = 1'b1;
    end else begin
      fill_data = outstanding_image.words[next_beat];
      fill_equal = outstanding_image.equal[2*next_beat +: 2];
      fill_clear = 1'b0;
      fill_last = next_beat == 31;
    end
    fill_valid = 1'b1;
    beat_presented = 1'b1;
  endfunction

  // sample at the edge
  function automatic void sample_edge();
    tile_image_t image;
    if (!rst_n) return;
    edges_since_release++;

    if (req_stalled && (!req_valid || req_tile != req_tile_stalled)) begin
      fail("l2_req_valid or l2_req_tile changed before the request was accepted");
    end
    if (evict_stalled && (!evict_valid || {evict_data, evict_equal, evict_clear, evict_last, evict_tile, evict_beat}
                                          != evict_payload_stalled)) begin
      fail("an eviction beat changed or was withdrawn before it was accepted");
    end
    req_stalled = req_valid && !req_ready;
    req_tile_stalled = req_tile;
    evict_stalled = evict_valid && !evict_ready;
    evict_payload_stalled = {evict_data, evict_equal, evict_clear, evict_last, evict_tile, evict_beat};

    if (fill_valid && !fill_ready && edges_since_release >= 7) begin
      fail("l2_fill_ready low while the core domain runs");
    end

    // request
    if (req_valid && req_ready) begin
      if (fill_outstanding) fail($sformatf("fill request for tile %04h while tile %04h is still filling", req_tile,
                                           outstanding_tile));
      if (evict_in_progress) fail($sformatf("fill request for tile %04h before the eviction of tile %04h ended",
                                            req_tile, evict_tile_now));
      requests++;
      fill_outstanding = 1'b1;
      outstanding_tile = req_tile;
      outstanding_image = content(req_tile);
      next_beat = 0;
      fill_wait = int'(next_random() % 64'(fill_delay_max + 1));
      events.push_back('{eviction: 1'b0, tile: req_tile, image: empty_image()});
    end

    // fill beat
    if (fill_valid && fill_ready) begin
      if (stray_presented) begin
        strays_accepted++;
        stray_presented = 1'b0;
      end else if (beat_presented) begin
        beat_presented = 1'b0;
        if (fill_last) begin
          fill_outstanding = 1'b0;
          fills_done++;
        end else begin
          next_beat++;
          if (chance(fill_gap_percent)) fill_wait = int'(next_random() % 4) + 1;
        end
      end
      beat_taken = 1'b1;
    end

    // eviction beat
    if (evict_valid && evict_ready) begin
      if (fill_outstanding) fail($sformatf("eviction beat of tile %04h while tile %04h is filling", evict_tile,
                                           outstanding_tile));
      if (!evict_in_progress) begin
        evict_in_progress = 1'b1;
        evict_tile_now = evict_tile;
        evict_next = 0;
        evict_image = empty_image();
      end
      if (evict_tile != evict_tile_now) fail($sformatf("eviction beat of tile %04h inside the eviction of tile %04h",
                                                      evict_tile, evict_tile_now));
      if (int'(evict_beat) != evict_next) fail($sformatf("eviction beat index %0d, expected %0d", evict_beat,
                                                        evict_next));
      if (evict_clear) begin
        if (evict_next != 0 || !evict_last) fail("clear eviction beat that is not the only beat of its tile");
        if (evict_data[255:32] != 0 || evict_equal != 2'b11) begin
          fail("clear eviction beat with data[255:32] not zero or equal bits not 2'b11");
        end
        evict_image.clear_bits = '1;
        evict_image.clear_color = evict_data[31:0];
        evict_image.equal = '1;
      end else begin
        if (evict_last != (evict_next == 31)) fail($sformatf("eviction beat %0d with last = %b", evict_next,
                                                            evict_last));
        if (evict_next < 32) begin
          evict_image.words[evict_next] = evict_data;
          evict_image.equal[2*evict_next +: 2] = evict_equal;
        end
      end
      evict_next++;
      if (evict_last) begin
        evict_in_progress = 1'b0;
        evictions_done++;
        image = evict_image;
        memory[evict_tile_now] = image;
        events.push_back('{eviction: 1'b1, tile: evict_tile_now, image: image});
      end
    end
  endfunction

  // drive after the edge
  function automatic void drive();
    if (!rst_n) begin
      fill_valid = 1'b0;
      req_ready = 1'b0;
      evict_ready = 1'b0;
      return;
    end

    req_ready = chance(req_ready_percent);
    if (beat_taken) fill_valid = 1'b0;
    beat_taken = 1'b0;

    case (evict_mode)
      EvictReadyAlways: evict_ready = 1'b1;
      EvictReadyToggle: evict_ready = !evict_ready;
      EvictReadyRandom: evict_ready = chance(evict_ready_percent);
      default: evict_ready = 1'b0;
    endcase

    if (!fill_valid) begin
      if (stray_at_release) begin
        stray_at_release = 1'b0;
        present_stray();
      end else if (strays_wanted > 0 && chance(30)) begin
        strays_wanted--;
        present_stray();
      end else if (fill_outstanding) begin
        if (fill_wait > 0) fill_wait--;
        else present_beat();
      end
    end
  endfunction

  // content_seed and random_state are set by the testbench top at time 0
  initial begin
    req_ready_percent = 100;
    fill_delay_max = 0;
    fill_gap_percent = 0;
    evict_mode = EvictReadyAlways;
    evict_ready_percent = 50;
    strays_wanted = 0;
    stray_at_release = 1'b0;
    drive_delay = 0.1;
    requests = 0;
    fills_done = 0;
    evictions_done = 0;
    strays_sent = 0;
    fill_data = '0;
    fill_equal = '0;
    fill_clear = 1'b0;
    fill_last = 1'b0;
    fill_tile = '0;
    fill_beat = '0;
    clear_channels();
    forever begin
      @(posedge clk);
      sample_edge();
      #(drive_delay);
      drive();
    end
  end

  // the channel ends reset with the core, at once
  always @(negedge rst_n) begin
    clear_channels();
  end

endmodule
