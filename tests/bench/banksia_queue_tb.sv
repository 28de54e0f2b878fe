module banksia_queue_tb;

  import banksia_pkg::*;
  import banksia_tb_pkg::*;

  localparam int LANES = 4;
  localparam int Beats = 16 / LANES;
  localparam int LatencyLimit = 14;
  localparam int QueueDepth = 64;
  localparam int CoreResetCycles = 17;
  localparam realtime FabricPeriod = 2.0;
  localparam realtime DriveDelay = 0.1;
  localparam logic [31:0] BlendAdditive = 32'h0f01_1011;

  // pipeline figures of the revised design at four lanes
  localparam int IssueToLastWrite = 10;
  localparam int SameAddressSpacing = 8;

  // a record that has left the queue may still wait in the queue's read stage, the prefetch register or the head
  // register before it issues, so the count of records held is known to within these three
  localparam int AheadOfIssue = 3;

  // run settings
  string test_name;
  real period_ns;
  realtime core_high;
  realtime core_low;
  realtime fabric_phase;
  longint unsigned watchdog_cycles;
  logic [63:0] random_state;

  // clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_pin;
  longint unsigned core_cycle;
  int unsigned fall_edges;
  int unsigned release_edges;

  // shader export
  logic se_valid;
  logic se_ready;
  logic [127:0] se_data;

  // L2 channels
  logic l2_req_valid;
  logic l2_req_ready;
  logic [15:0] l2_req_tile;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [255:0] l2_fill_data;
  logic [1:0] l2_fill_equal;
  logic l2_fill_clear;
  logic l2_fill_last;
  logic [15:0] l2_fill_tile;
  logic [4:0] l2_fill_beat;
  logic l2_evict_valid;
  logic l2_evict_ready;
  logic [255:0] l2_evict_data;
  logic [1:0] l2_evict_equal;
  logic l2_evict_clear;
  logic l2_evict_last;
  logic [15:0] l2_evict_tile;
  logic [4:0] l2_evict_beat;

  // register bus
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // test pins
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  banksia_rop dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .se_valid(se_valid),
    .se_ready(se_ready),
    .se_data(se_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_tile(l2_req_tile),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_data(l2_fill_data),
    .l2_fill_equal(l2_fill_equal),
    .l2_fill_clear(l2_fill_clear),
    .l2_fill_last(l2_fill_last),
    .l2_fill_tile(l2_fill_tile),
    .l2_fill_beat(l2_fill_beat),
    .l2_evict_valid(l2_evict_valid),
    .l2_evict_ready(l2_evict_ready),
    .l2_evict_data(l2_evict_data),
    .l2_evict_equal(l2_evict_equal),
    .l2_evict_clear(l2_evict_clear),
    .l2_evict_last(l2_evict_last),
    .l2_evict_tile(l2_evict_tile),
    .l2_evict_beat(l2_evict_beat),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  banksia_ahb_master u_ahb (
    .hclk(fabric_clk),
    .hresetn(fabric_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  banksia_l2_slice u_l2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req_valid(l2_req_valid),
    .req_ready(l2_req_ready),
    .req_tile(l2_req_tile),
    .fill_valid(l2_fill_valid),
    .fill_ready(l2_fill_ready),
    .fill_data(l2_fill_data),
    .fill_equal(l2_fill_equal),
    .fill_clear(l2_fill_clear),
    .fill_last(l2_fill_last),
    .fill_tile(l2_fill_tile),
    .fill_beat(l2_fill_beat),
    .evict_valid(l2_evict_valid),
    .evict_ready(l2_evict_ready),
    .evict_data(l2_evict_data),
    .evict_equal(l2_evict_equal),
    .evict_clear(l2_evict_clear),
    .evict_last(l2_evict_last),
    .evict_tile(l2_evict_tile),
    .evict_beat(l2_evict_beat)
  );

  function automatic logic [63:0] next_random();
    random_state = mix64(random_state);
    return random_state;
  endfunction

  function automatic int unsigned pick(input int unsigned range);
    return int'(next_random() % 64'(range));
  endfunction

  // reference model and register mirror
  banksia_tb_model model;
  logic [31:0] shadow_blend;
  logic [31:0] shadow_constant;
  logic [31:0] shadow_clear;

  function automatic void preload_tile(input logic [15:0] tile, input tile_image_t image);
    u_l2.memory[tile] = image;
    model.l2_copy[tile] = image;
  endfunction

  function automatic tile_image_t data_image(input logic [15:0] tile);
    tile_image_t image;
    image = initial_image(u_l2.content_seed + 64'd29, tile);
    if (image.clear_bits == '1) image = initial_image(u_l2.content_seed + 64'd30, tile);
    image.clear_bits = '0;
    return image;
  endfunction

  function automatic tile_image_t clear_image(input logic [31:0] color);
    return fast_cleared(empty_image(), color);
  endfunction

  function automatic void take_events();
    l2_event_t event_now;
    while (u_l2.events.size() > 0) begin
      event_now = u_l2.events.pop_front();
      if (event_now.eviction) model.captured.push_back(event_now);
      else model.resolve_request(event_now.tile);
    end
  endfunction

  function automatic void note_write(input logic [7:0] address, input logic [31:0] data);
    case (address[7:2])
      6'd0: shadow_blend = data & BlendRegisterMask;
      6'd1: shadow_constant = data;
      6'd2: shadow_clear = data;
      6'd3: if (data[1:0] != CommandNone && core_rst_n) model.push_command(data[1:0], shadow_blend, shadow_constant,
                                                                          shadow_clear);
      default: ;
    endcase
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    core_cycle = 0;
    banksia_macro_trace::cycle = 0;
    wait (period_ns > 0.0);
    forever begin
      #(core_low);
      core_cycle++;
      banksia_macro_trace::cycle = core_cycle;
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    wait (period_ns > 0.0);
    #(fabric_phase);
    forever begin
      fabric_clk = 1'b1;
      #(FabricPeriod / 2);
      fabric_clk = 1'b0;
      #(FabricPeriod / 2);
    end
  end

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, run %s still going after %0d core cycles", test_name, watchdog_cycles);
      $finish;
    end
  end

  // the model drops every record and tile with the core reset, and the L2 keeps what it has taken in full
  always @(negedge core_rst_n) begin
    if (model != null) begin
      take_events();
      model.core_reset();
      model.l2_copy = u_l2.memory;
    end
  end

  // accepted records of the current segment and their tile-buffer writes
  class pixel_entry;
    longint unsigned accepted;
    logic [127:0] record;
    logic timed;
    logic started;
    longint unsigned first_write;
    longint unsigned last_write;
    logic [1:0] rows;
  endclass

  pixel_entry pixels [$];
  int unsigned next_to_write;
  logic segment_open;
  logic time_records;
  int slot_of_tile [logic [15:0]];
  logic [15:0] tile_of_slot [int];
  int unsigned latency_largest;
  int unsigned latency_samples;
  int unsigned records_written;

  // se_ready and the records accepted after each edge of the segment
  longint unsigned sample_cycle [$];
  logic sample_ready [$];
  int unsigned sample_accepted [$];
  logic credit_watch;

  // shader-export driver
  typedef struct {
    logic [127:0] record;
    int unsigned gap;
  } offer_t;

  offer_t offers [$];
  logic offered;
  logic gap_loaded;
  int unsigned idle_left;
  logic ready_before;
  int unsigned records_accepted;
  int unsigned ready_low_cycles;
  longint unsigned accept_cycles [$];

  longint unsigned seen_count [128];
  longint unsigned fill_quiet_from;
  int unsigned reset_writes;

  // the readies fall one edge ahead of the domain reset, so that nothing is taken at the edge where it begins
  function automatic logic ready_held_low();
    return (!core_pin && fall_edges >= 2) || (core_pin && release_edges <= 4);
  endfunction

  function automatic logic in_reset();
    return (!core_pin && fall_edges >= 3) || (core_pin && release_edges <= 4);
  endfunction

  function automatic logic [15:0] tile_of(input pixel_entry pixel);
    return pixel.record[99:84];
  endfunction

  function automatic logic [3:0] coarse_of(input pixel_entry pixel);
    return pixel.record[83:80];
  endfunction

  function automatic void forget_slots();
    slot_of_tile.delete();
    tile_of_slot.delete();
  endfunction

  function automatic logic slot_fits(input pixel_entry pixel, input int slot);
    logic [15:0] tile;
    tile = tile_of(pixel);
    if (slot_of_tile.exists(tile)) return slot_of_tile[tile] == slot;
    return !tile_of_slot.exists(slot);
  endfunction

  // a record may end later than the latency limit only by waiting behind the record ahead of it (four cycles after
  // that one's last write) or behind the last earlier record on its tile and coarse pixel (eight cycles after it)
  function automatic void finish_pixel(input int unsigned number);
    pixel_entry pixel;
    pixel_entry earlier;
    longint unsigned bound;
    int latency;
    pixel = pixels[number];
    for (int row = 0; row < 2; row++) begin
      if (pixel.record[64 + 8*row +: 8] != 0 && !pixel.rows[row]) begin
        fail($sformatf("record %0d (tile %04h coarse %0d, accepted at %0d): covered row %0d never written", number,
                       tile_of(pixel), coarse_of(pixel), pixel.accepted, row));
      end
    end
    if (!pixel.started) return;
    records_written++;
    if (!pixel.timed) return;
    bound = pixel.accepted + LatencyLimit;
    if (number > 0 && pixels[number - 1].started && pixels[number - 1].last_write + Beats > bound) begin
      bound = pixels[number - 1].last_write + Beats;
    end
    for (int index = int'(number) - 1; index >= 0; index--) begin
      earlier = pixels[index];
      if (tile_of(earlier) == tile_of(pixel) && coarse_of(earlier) == coarse_of(pixel) && earlier.started) begin
        if (earlier.last_write + SameAddressSpacing > bound) bound = earlier.last_write + SameAddressSpacing;
        break;
      end
    end
    latency = int'(pixel.last_write - pixel.accepted);
    if (pixel.last_write > bound) begin
      fail($sformatf("record %0d (tile %04h coarse %0d) accepted at %0d: last write at %0d, %0d cycles late",
                     number, tile_of(pixel), coarse_of(pixel), pixel.accepted, pixel.last_write,
                     pixel.last_write - bound));
    end
    if (bound == pixel.accepted + LatencyLimit) begin
      latency_samples++;
      if (latency > int'(latency_largest)) latency_largest = latency;
    end
  endfunction

  function automatic void bank_write(input int address, input longint unsigned cycle);
    int slot;
    logic [3:0] coarse;
    int row;
    pixel_entry pixel;
    slot = address / 32;
    coarse = 4'((address / 2) % 16);
    row = address % 2;
    if ((!core_pin && fall_edges >= 4) || (core_pin && release_edges <= 5)) begin
      if (reset_writes == 0) fail($sformatf("tile-buffer write to slot %0d coarse %0d row %0d in core reset", slot,
                                            coarse, row));
      reset_writes++;
      return;
    end
    if (!segment_open || u_l2.fill_outstanding || cycle < fill_quiet_from) return;
    while (next_to_write < pixels.size()) begin
      pixel = pixels[next_to_write];
      if (coarse_of(pixel) == coarse && slot_fits(pixel, slot)
          && (!pixel.started || cycle < pixel.first_write + Beats)) begin
        if (!pixel.started) begin
          pixel.started = 1'b1;
          pixel.first_write = cycle;
          slot_of_tile[tile_of(pixel)] = slot;
          tile_of_slot[slot] = tile_of(pixel);
        end
        pixel.last_write = cycle;
        pixel.rows[row] = 1'b1;
        return;
      end
      finish_pixel(next_to_write);
      next_to_write++;
    end
    fail($sformatf("tile-buffer write to slot %0d coarse %0d row %0d at cycle %0d that no waiting record explains",
                   slot, coarse, row, cycle));
  endfunction

  function automatic void poll_writes();
    for (int address = 0; address < 128; address++) begin
      if (banksia_macro_trace::write_count[address] != seen_count[address]) begin
        seen_count[address] = banksia_macro_trace::write_count[address];
        bank_write(address, banksia_macro_trace::write_cycle[address]);
      end
    end
    while (next_to_write < pixels.size() && pixels[next_to_write].started
           && core_cycle >= pixels[next_to_write].first_write + Beats) begin
      finish_pixel(next_to_write);
      next_to_write++;
    end
  endfunction

  function automatic void accept_record(input logic [127:0] record);
    pixel_entry pixel;
    records_accepted++;
    accept_cycles.push_back(core_cycle);
    if (!core_rst_n) return;
    model.push_record(record);
    if (!segment_open) return;
    pixel = new();
    pixel.accepted = core_cycle;
    pixel.record = record;
    pixel.timed = time_records;
    pixel.started = 1'b0;
    pixel.rows = 2'b00;
    pixels.push_back(pixel);
  endfunction

  // everything is judged just after the edge, when the design's flops have settled
  initial begin
    se_valid = 1'b0;
    se_data = '0;
    offered = 1'b0;
    gap_loaded = 1'b0;
    idle_left = 0;
    ready_before = 1'b0;
    fall_edges = 0;
    release_edges = 0;
    records_accepted = 0;
    ready_low_cycles = 0;
    fill_quiet_from = 0;
    reset_writes = 0;
    foreach (seen_count[address]) seen_count[address] = 0;
    forever begin
      @(posedge core_clk);
      core_pin = core_rst_n;
      if (core_pin) begin
        release_edges++;
        fall_edges = 0;
      end else begin
        fall_edges++;
        release_edges = 0;
      end

      #(DriveDelay);
      if (se_valid && ready_before) begin
        accept_record(se_data);
        void'(offers.pop_front());
        offered = 1'b0;
      end
      poll_writes();
      if (u_l2.fill_outstanding) fill_quiet_from = core_cycle + 7;
      take_events();

      if ((ready_held_low() && (se_ready || l2_fill_ready)) || (in_reset() && (l2_req_valid || l2_evict_valid))) begin
        fail($sformatf("core ports not idle after edge %0d from the %s of core_rst_n: se_ready %b l2_fill_ready %b l2_req_valid %b l2_evict_valid %b",
                       core_pin ? release_edges : fall_edges, core_pin ? "rise" : "fall", se_ready, l2_fill_ready,
                       l2_req_valid, l2_evict_valid));
      end
      if (credit_watch) begin
        sample_cycle.push_back(core_cycle);
        sample_ready.push_back(se_ready);
        sample_accepted.push_back(pixels.size());
        if (!se_ready) ready_low_cycles++;
      end
      ready_before = se_ready;

      if (!offered && offers.size() > 0) begin
        if (!gap_loaded) begin
          idle_left = offers[0].gap;
          gap_loaded = 1'b1;
        end
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          se_data = offers[0].record;
          offered = 1'b1;
          gap_loaded = 1'b0;
        end
      end
      se_valid = offered;
      if (!offered) se_data = {next_random(), next_random()};
    end
  end

  // test steps
  task automatic wait_core(input int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
    #(DriveDelay * 3);
  endtask

  function automatic void send(input logic [127:0] record, input int unsigned gap);
    offers.push_back('{record: record, gap: gap});
  endfunction

  function automatic void send_pixel(input logic [15:0] tile, input logic [3:0] coarse, input logic [63:0] color,
                                     input logic [15:0] coverage, input int unsigned gap);
    send(make_record(tile, coarse, color, coverage), gap);
  endfunction

  task automatic wait_sent(input int unsigned limit = 4000);
    int unsigned cycles;
    cycles = 0;
    while (offers.size() > 0) begin
      wait_core(1);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d records still waiting at se after %0d cycles", offers.size(), limit));
        offers.delete();
        offered = 1'b0;
        return;
      end
    end
  endtask

  // until every accepted record has written its last beat
  task automatic wait_written(input int unsigned limit = 2000);
    int unsigned cycles;
    cycles = 0;
    wait_sent();
    while (next_to_write < pixels.size() && cycles < limit) begin
      wait_core(1);
      cycles++;
    end
    wait_core(4);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int unsigned limit = 64);
    u_ahb.write(address, data, limit);
    if (fabric_rst_n) note_write(address, data);
  endtask

  task automatic poll_not_busy(input int unsigned limit = 2000);
    logic [31:0] status;
    int unsigned polls;
    polls = 0;
    status = 32'h1;
    while (status[0]) begin
      u_ahb.read(RegStatus, status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS.busy still set after %0d reads", limit));
        return;
      end
    end
    #(DriveDelay * 3);
    take_events();
    model.resolve_all();
  endtask

  task automatic command(input logic [1:0] code);
    write_register(RegCommand, 32'(code), 2064);
    poll_not_busy();
  endtask

  task automatic apply_state(input logic [31:0] blend, input logic [31:0] constant, input logic [31:0] clear_color);
    write_register(RegBlend, blend);
    write_register(RegConstant, constant);
    write_register(RegClearColor, clear_color);
    command(CommandApply);
  endtask

  task automatic flush_and_check(input string what);
    wait_sent();
    command(CommandFlush);
    forget_slots();
    if (!model.empty()) fail($sformatf("%s: model not empty after a flush", what));
  endtask

  task automatic warm_tiles(input logic [15:0] tiles [$]);
    int unsigned fills;
    fills = u_l2.fills_done;
    foreach (tiles[index]) send_pixel(tiles[index], 4'd0, 64'd0, 16'h0000, 0);
    wait_sent();
    while (u_l2.fills_done < fills + tiles.size()) wait_core(1);
    wait_core(24);
  endtask

  // a segment starts with the pipeline empty, so that the credit count starts full
  function automatic void open_segment(input logic timed);
    pixels.delete();
    next_to_write = 0;
    sample_cycle.delete();
    sample_ready.delete();
    sample_accepted.delete();
    ready_low_cycles = 0;
    accept_cycles.delete();
    time_records = timed;
    segment_open = 1'b1;
    credit_watch = 1'b1;
  endfunction

  // the issue edge of every record follows from its last write, because each record of these runs covers a sample
  // of beat 3, and samples after the given cycle are left out where a reset may have cut a record
  function automatic void check_credit(input string what, input longint unsigned last_cycle);
    int unsigned issued;
    int held_most;
    int held_least;
    int unsigned faults;
    faults = 0;
    for (int sample = 0; sample < sample_cycle.size(); sample++) begin
      if (sample_cycle[sample] > last_cycle) break;
      issued = 0;
      foreach (pixels[number]) begin
        if (pixels[number].started && pixels[number].last_write <= sample_cycle[sample] + IssueToLastWrite) issued++;
      end
      held_most = int'(sample_accepted[sample]) - int'(issued);
      held_least = held_most - AheadOfIssue;
      if (!sample_ready[sample] && held_most < QueueDepth) begin
        if (faults < 4) fail($sformatf("%s: se_ready low after edge %0d with at most %0d records held", what,
                                       sample_cycle[sample], held_most));
        faults++;
      end else if (sample_ready[sample] && held_least >= QueueDepth) begin
        if (faults < 4) fail($sformatf("%s: se_ready high after edge %0d with at least %0d records held", what,
                                       sample_cycle[sample], held_least));
        faults++;
      end else if (held_least > QueueDepth) begin
        if (faults < 4) fail($sformatf("%s: at least %0d records held after edge %0d", what, held_least,
                                       sample_cycle[sample]));
        faults++;
      end
    end
    if (faults > 0) $display("%s: credit rule broken in %0d cycles", what, faults);
  endfunction

  function automatic void close_segment(input string what, input longint unsigned last_cycle = '1);
    credit_watch = 1'b0;
    while (next_to_write < pixels.size()) begin
      finish_pixel(next_to_write);
      next_to_write++;
    end
    check_credit(what, last_cycle);
    segment_open = 1'b0;
  endfunction

  function automatic logic [63:0] small_color();
    logic [63:0] color;
    for (int channel = 0; channel < 4; channel++) color[16*channel +: 16] = {6'b001000 + 6'(pick(2)), 10'(pick(1024))};
    return color;
  endfunction

  // every coverage holds a sample of beat 3, which fixes the last write at the issue edge plus ten
  function automatic logic [15:0] some_coverage();
    logic [63:0] value;
    value = next_random();
    case (value[1:0])
      2'd0: return 16'hffff;
      2'd1: return 16'h8000;
      default: return value[23:8] | 16'h8000;
    endcase
  endfunction

  task automatic start_run();
    #0.05;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_core(CoreResetCycles + 3);
    @(posedge fabric_clk);
    #(DriveDelay / 2);
    fabric_rst_n = 1'b1;
    wait_core(3);
    core_rst_n = 1'b1;
    wait_core(8);
    poll_not_busy(200);
  endtask

  // runs
  task automatic test_empty_stream();
    logic [15:0] tiles [$];
    logic [3:0] coarse;
    tiles.push_back(16'h1100);
    preload_tile(tiles[0], data_image(tiles[0]));
    apply_state(BlendAdditive, 32'h0, 32'h0);
    warm_tiles(tiles);

    // spaced by 4 to 6 cycles, each coarse pixel again after four records
    open_segment(1'b1);
    for (int index = 0; index < 96; index++) begin
      coarse = 4'(4 * ((index / 16) % 4) + index % 4);
      send_pixel(tiles[0], coarse, small_color(), some_coverage(), index == 0 ? 0 : 3 + pick(3));
    end
    wait_written();
    close_segment("empty stream");
    if (ready_low_cycles != 0) fail($sformatf("se_ready fell in %0d cycles of a stream into an empty queue",
                                              ready_low_cycles));
    if (latency_samples != 96) fail($sformatf("latency judged on %0d of 96 records", latency_samples));
    flush_and_check("empty stream");
  endtask

  task automatic test_back_to_back();
    logic [15:0] tiles [$];
    int unsigned count;
    int unsigned throttled_from;
    real cycles_per_pixel;
    for (int index = 0; index < 4; index++) begin
      tiles.push_back(16'h1200 + 16'(index));
      preload_tile(tiles[index], index % 2 == 0 ? data_image(tiles[index]) : clear_image(32'(next_random())));
    end
    apply_state(BlendAdditive, 32'h0, 32'h0);
    warm_tiles(tiles);

    count = 160;
    open_segment(1'b1);
    for (int index = 0; index < int'(count); index++) begin
      send_pixel(tiles[(index / 16) % 4], 4'(index % 16), small_color(), some_coverage(), 0);
    end
    wait_written();
    close_segment("back to back");

    if (pixels.size() != count) fail($sformatf("%0d of %0d records accepted", pixels.size(), count));
    if (records_written != count) fail($sformatf("%0d of %0d records written", records_written, count));
    if (pixels.size() > 0 && pixels[0].started && pixels[0].last_write > pixels[0].accepted + LatencyLimit) begin
      fail($sformatf("first record into the empty queue written after %0d cycles",
                     pixels[0].last_write - pixels[0].accepted));
    end
    throttled_from = count;
    for (int sample = 0; sample < sample_ready.size(); sample++) begin
      if (!sample_ready[sample]) begin
        throttled_from = sample_accepted[sample];
        break;
      end
    end
    if (throttled_from >= count - 20) begin
      fail($sformatf("se_ready first fell after %0d of %0d records offered back to back", throttled_from, count));
    end else begin
      cycles_per_pixel = real'(accept_cycles[count - 1] - accept_cycles[throttled_from + 4])
                         / real'(count - 5 - throttled_from);
      $display("back to back: se_ready first low after %0d records, then %0.3f cycles a record", throttled_from,
               cycles_per_pixel);
      if (cycles_per_pixel < 3.95 || cycles_per_pixel > 4.05) begin
        fail($sformatf("%0.3f cycles a record once se_ready throttles, 4 expected", cycles_per_pixel));
      end
    end
    flush_and_check("back to back");
  endtask

  // a train after an idle queue, with gap idle cycles between its records
  task automatic train(input logic [15:0] tiles [$], input int unsigned gap, input int unsigned length,
                       input int unsigned kind);
    logic [3:0] coarse;
    logic [15:0] tile;
    coarse = 4'(pick(16));
    for (int index = 0; index < int'(length); index++) begin
      tile = tiles[0];
      case (kind)
        0: coarse = coarse + 4'd5;
        1: if (index >= 2) coarse = coarse + 4'd3;
        2: ;
        default: tile = tiles[index % 2];
      endcase
      send_pixel(tile, coarse, small_color(), some_coverage(), index == 0 ? 0 : gap);
    end
    wait_written();
    wait_core(pick(3));
  endtask

  task automatic test_one_apart();
    logic [15:0] tiles [$];
    logic [15:0] other_pair [$];
    for (int index = 0; index < 4; index++) begin
      tiles.push_back(16'h1300 + 16'(index));
      preload_tile(tiles[index], index < 2 ? data_image(tiles[index]) : clear_image(32'(next_random())));
    end
    apply_state(BlendAdditive, 32'h0, 32'h0);
    warm_tiles(tiles);
    other_pair.push_back(tiles[2]);
    other_pair.push_back(tiles[3]);

    // a different coarse pixel each time, a same-address pair at the front, a chain, and two tiles
    open_segment(1'b1);
    for (int gap = 0; gap < 4; gap++) begin
      for (int length = 2; length <= 5; length++) begin
        for (int kind = 0; kind < 4; kind++) begin
          train(kind == 3 && length % 2 == 0 ? other_pair : tiles, gap, length, kind);
        end
      end
    end
    close_segment("one apart");
    if (latency_samples < 64) fail($sformatf("only %0d records judged against the latency limit", latency_samples));
    flush_and_check("one apart");
  endtask

  // Spacings around the block's own rate let the queue empty and refill at every phase of its read, so that a new
  // record meets a last queued record in each stage on its way to the head.
  task automatic test_varied_spacing();
    logic [15:0] tiles [$];
    logic [15:0] tile;
    logic [3:0] coarse;
    int unsigned gap;
    for (int index = 0; index < 4; index++) begin
      tiles.push_back(16'h1500 + 16'(index));
      preload_tile(tiles[index], index % 2 == 0 ? data_image(tiles[index]) : clear_image(32'(next_random())));
    end
    apply_state(BlendAdditive, 32'h0, 32'h0);
    warm_tiles(tiles);

    open_segment(1'b1);
    tile = tiles[0];
    coarse = 4'd0;
    for (int index = 0; index < 320; index++) begin
      if (pick(100) >= 15) begin
        tile = tiles[pick(4)];
        coarse = 4'(pick(16));
      end
      case (pick(8))
        0: gap = 0;
        1: gap = 1 + pick(2);
        2, 3: gap = 3;
        4: gap = 4;
        default: gap = 4 + pick(6);
      endcase
      send_pixel(tile, coarse, small_color(), some_coverage(), gap);
    end
    wait_written();
    close_segment("varied spacing");
    if (records_written != 320) fail($sformatf("%0d of 320 records written", records_written));
    flush_and_check("varied spacing");
  endtask

  // a core reset with records in the queue and ahead of the head, then new records from the first cycle after it
  task automatic queue_reset_case(input int unsigned delay, input logic stalled);
    logic [15:0] tiles [$];
    logic [15:0] waiting_tile;
    longint unsigned fell;
    int unsigned accepted;
    for (int index = 0; index < 2; index++) begin
      tiles.push_back(16'h1400 + 16'(2 * delay + index));
      preload_tile(tiles[index], index == 0 ? data_image(tiles[index]) : clear_image(32'(next_random())));
    end
    apply_state(BlendAdditive, 32'h0, 32'h0);
    warm_tiles(tiles);

    open_segment(1'b1);
    if (stalled) begin
      waiting_tile = 16'h14f0 + 16'(delay);
      u_l2.req_ready_percent = 0;
      for (int index = 0; index < 90; index++) send_pixel(index == 0 ? waiting_tile : tiles[index % 2],
                                                          4'(index % 16), small_color(), some_coverage(), 0);
      wait_core(200 + delay);
    end else begin
      // a chain on one coarse pixel first, so that the queue fills behind it
      for (int index = 0; index < 24; index++) begin
        send_pixel(tiles[index % 3 == 2 ? 1 : 0], index < 6 ? 4'd7 : 4'(index), small_color(), some_coverage(), 0);
      end
      accepted = records_accepted;
      while (records_accepted == accepted) wait_core(1);
      wait_core(delay);
    end

    // the pin falls between edges, and records not yet taken are withdrawn
    @(posedge core_clk);
    #(period_ns * (0.3 + 0.4 * real'(pick(100)) / 100.0));
    core_rst_n = 1'b0;
    fell = core_cycle;
    offers.delete();
    offered = 1'b0;
    gap_loaded = 1'b0;
    se_valid = 1'b0;
    repeat (3) @(posedge core_clk);
    #(DriveDelay * 2);
    next_to_write = pixels.size();
    close_segment($sformatf("reset case %0d before the reset", delay), fell - IssueToLastWrite - 2);
    forget_slots();
    u_l2.req_ready_percent = 100;
    for (int index = 0; index < 8; index++) begin
      send_pixel(tiles[(index + 1) % 2], index < 3 ? 4'd7 : 4'(index), small_color(), some_coverage(), 0);
    end
    repeat (CoreResetCycles - 3) @(posedge core_clk);
    #(period_ns * 0.5);
    core_rst_n = 1'b1;

    // no record is held at the release, so the credit is full from the first running edge
    repeat (5) @(posedge core_clk);
    #(DriveDelay * 2);
    open_segment(1'b0);
    wait_written();
    close_segment($sformatf("reset case %0d after the reset", delay));
    if (pixels.size() != 8) fail($sformatf("reset case %0d: %0d of 8 new records judged", delay, pixels.size()));
    flush_and_check($sformatf("reset case %0d", delay));
  endtask

  task automatic test_queue_reset();
    int unsigned delays [12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 14, 20};
    foreach (delays[index]) queue_reset_case(delays[index], 1'b0);
    queue_reset_case(0, 1'b1);
    queue_reset_case(3, 1'b1);
    if (reset_writes > 1) fail($sformatf("%0d tile-buffer writes in core reset", reset_writes));
  endtask

  // STATUS and DROPPED in every fabric cycle across a core reset
  typedef enum int {
    ProbeStatus,
    ProbeDropped,
    ProbeCommand
  } probe_kind_t;

  localparam int ProbesBefore = 5;
  localparam int ProbesAfter = 26;
  localparam int Probes = ProbesBefore + 1 + ProbesAfter;
  localparam int FallPhases = 16;
  localparam int StrayBeats = 3;
  localparam longint FirstFallLead = 1200000;
  localparam longint ShortestSpacing = 1800000;

  class reset_episode;
    string name;
    logic cut;
    int unsigned parity;
    longint fall_ps;
    longint edge_gap [4];
    longint run_ps;
    longint run_late_ps;
    logic [7:0] old_dropped;
    probe_kind_t kind [Probes];
    logic [31:0] value [Probes];
    longint edge_ps [Probes];
    longint edge_number [Probes];
    logic aligned;
    logic seen;
    int first_seen;
  endclass

  longint core_period_ps;
  longint fabric_period_ps;
  longint core_edge_ps = 0;
  longint fabric_edge_ps = 0;
  longint fabric_edges = 0;
  reset_episode probing = null;
  int unsigned probes_taken;
  int unsigned probes_completed;

  // the simulator drops the fraction of $realtime inside a cast, so it is taken into a real first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until(input longint target_ps);
    if (target_ps > now_ps()) #(real'(target_ps - now_ps()) / 1000.0);
  endtask

  always @(posedge core_clk) core_edge_ps = now_ps();

  always @(posedge fabric_clk) begin
    fabric_edges++;
    fabric_edge_ps = now_ps();
  end

  // each transfer of an episode with the fabric edge that ends its data phase
  initial begin
    forever begin
      @(posedge fabric_clk);
      #(DriveDelay / 2);
      if (probing != null && u_ahb.completed != probes_completed) begin
        probes_completed = u_ahb.completed;
        probing.edge_ps[probes_taken] = fabric_edge_ps;
        probing.edge_number[probes_taken] = fabric_edges;
        if (probing.kind[probes_taken] != ProbeCommand) begin
          if (u_ahb.read_data.size() == 0) fail($sformatf("%s: transfer %0d ended without read data", probing.name,
                                                        probes_taken));
          else probing.value[probes_taken] = u_ahb.read_data.pop_front();
        end
        probes_taken++;
        if (probes_taken == Probes) probing = null;
      end
    end
  end

  task automatic rebuild_state(input logic [15:0] tiles [$], output logic [7:0] dropped);
    int unsigned fills;
    int unsigned cycles;
    logic [31:0] status;
    logic [31:0] count;
    fills = u_l2.fills_done;
    foreach (tiles[index]) send_pixel(tiles[index], 4'(pick(16)), small_color(), some_coverage(), 0);
    wait_sent();
    cycles = 0;
    while (u_l2.fills_done < fills + tiles.size() && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end
    wait_core(24);
    apply_state(BlendAdditive, 32'(next_random()), 32'(next_random()));

    // beats that match no fill
    u_l2.strays_wanted = StrayBeats;
    cycles = 0;
    while ((u_l2.strays_wanted > 0 || u_l2.fill_valid) && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end

    repeat (40) @(posedge fabric_clk);
    u_ahb.read(RegStatus, status);
    u_ahb.read(RegDropped, count);
    dropped = count[7:0];
    if (status != 32'h0000_00f0) fail($sformatf("STATUS reads %08h before the core reset, 000000f0 expected", status));
    if (count == 0 || count != 32'(u_l2.strays_accepted)) begin
      fail($sformatf("DROPPED reads %08h after %0d stray beats", count, u_l2.strays_accepted));
    end
  endtask

  task automatic probe_core_reset(input reset_episode episode);
    longint edge_zero;
    longint start;
    longint fall_edge;
    longint next_core;
    longint next_fabric;
    int unsigned edges;
    logic [31:0] status;
    logic [31:0] count;
    episode.aligned = 1'b0;

    edge_zero = episode.fall_ps - (episode.fall_ps - fabric_edge_ps) % fabric_period_ps;
    start = edge_zero - (ProbesBefore + 2) * fabric_period_ps + 50;
    if (now_ps() > start - fabric_period_ps || !u_ahb.idle()) begin
      fail($sformatf("%s: state not ready when the reads were due", episode.name));
      return;
    end
    wait_until(start);

    // the command write, if any, ends its data phase at the last fabric edge before the fall
    for (int probe = 0; probe < Probes; probe++) begin
      if (episode.cut && probe == ProbesBefore) episode.kind[probe] = ProbeCommand;
      else if ((probe + ProbesBefore + episode.parity) % 2 == 0) episode.kind[probe] = ProbeStatus;
      else episode.kind[probe] = ProbeDropped;
    end
    u_ahb.read_data.delete();
    probes_completed = u_ahb.completed;
    probes_taken = 0;
    probing = episode;
    for (int probe = 0; probe < Probes; probe++) begin
      case (episode.kind[probe])
        ProbeStatus: u_ahb.push_read(RegStatus);
        ProbeDropped: u_ahb.push_read(RegDropped);
        default: begin
          u_ahb.push_write(RegCommand, 32'(CommandApply));
          note_write(RegCommand, 32'(CommandApply));
        end
      endcase
    end

    wait_until(episode.fall_ps);
    core_rst_n = 1'b0;
    fall_edge = fabric_edges;
    episode.edge_gap[0] = now_ps() - core_edge_ps;
    episode.edge_gap[2] = now_ps() - fabric_edge_ps;
    fork
      begin
        @(posedge core_clk);
        next_core = now_ps();
      end
      begin
        @(posedge fabric_clk);
        next_fabric = now_ps();
      end
    join
    episode.edge_gap[1] = next_core - episode.fall_ps;
    episode.edge_gap[3] = next_fabric - episode.fall_ps;

    // the rise meets the core clock at the phase of the fall
    wait_until(episode.fall_ps + CoreResetCycles * core_period_ps);
    if (fall_edges != CoreResetCycles) fail($sformatf("%s: core_rst_n low for %0d core edges", episode.name,
                                                      fall_edges));
    core_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    episode.run_ps = now_ps();
    @(posedge core_clk);
    episode.run_late_ps = now_ps();

    edges = 0;
    while (probing != null && edges < 2 * Probes) begin
      @(posedge fabric_clk);
      #(DriveDelay);
      edges++;
    end
    if (probing != null) begin
      fail($sformatf("%s: %0d of %0d transfers ended", episode.name, probes_taken, Probes));
      probing = null;
      return;
    end
    episode.aligned = 1'b1;
    for (int probe = 0; probe < Probes; probe++) begin
      if (episode.edge_number[probe] != fall_edge + probe - ProbesBefore) begin
        fail($sformatf("%s: transfer %0d ended at fabric edge %0d from the fall, planned for %0d", episode.name, probe,
                       episode.edge_number[probe] - fall_edge, probe - ProbesBefore));
        episode.aligned = 1'b0;
        break;
      end
    end

    // the copies follow the core within 32 fabric cycles of the end of the reset
    wait_until(episode.run_late_ps + 33 * fabric_period_ps);
    u_ahb.read(RegStatus, status);
    u_ahb.read(RegDropped, count);
    if (status != 32'h0000_0002 || count != 0) begin
      fail($sformatf("%s: STATUS %08h and DROPPED %08h after the copies follow the reset, 00000002 and 0 expected",
                     episode.name, status, count));
    end
  endtask

  function automatic int unsigned check_episode(input reset_episode episode);
    int unsigned reads;
    int offset;
    logic [31:0] value;
    logic [31:0] expected;
    logic in_reset;
    longint after_run;
    string register;
    string where;
    reads = 0;
    episode.seen = 1'b0;
    episode.first_seen = 0;
    if (!episode.aligned) return 0;

    for (int probe = 0; probe < Probes; probe++) begin
      if (episode.kind[probe] == ProbeCommand) continue;
      reads++;
      offset = probe - ProbesBefore;
      value = episode.value[probe];
      in_reset = episode.seen && episode.edge_ps[probe] < episode.run_ps;
      register = "STATUS";
      if (episode.kind[probe] == ProbeDropped) register = "DROPPED";
      where = $sformatf("%s: %s read at fabric edge %0d from the fall returned %08h", episode.name, register, offset,
                        value);

      if (episode.kind[probe] == ProbeDropped) begin
        if (offset <= 1) begin
          if (value != 32'(episode.old_dropped)) fail({where, $sformatf(", %08h expected", 32'(episode.old_dropped))});
        end else if (episode.seen) begin
          // the core's count is 0 from its reset on and no beat follows, so the copy stays 0
          if (value != 0) fail({where, " after STATUS showed core_in_reset = 1, 0 expected"});
        end else if (!episode.seen && value != 32'(episode.old_dropped) && value != 0) begin
          fail({where, ", neither the count before the reset nor 0"});
        end
        continue;
      end

      if (value[2] && !episode.seen) begin
        episode.seen = 1'b1;
        episode.first_seen = offset;
      end
      expected = {24'd0, 4'hf, 3'b000, episode.cut && offset == 1};
      if (offset <= 1) begin
        if (value != expected) fail({where, $sformatf(", %08h expected", expected)});
        continue;
      end
      after_run = 0;
      if (episode.edge_ps[probe] > episode.run_late_ps) begin
        after_run = (episode.edge_ps[probe] - episode.run_late_ps + fabric_period_ps - 1) / fabric_period_ps;
      end
      if (value[31:8] != 0 || value[3]) fail({where, ", with bits set that are not listed"});
      if (value[2] && (value[7:4] != 0 || !value[1])) fail({where, ", core_in_reset with resident or state_lost kept"});
      if (!value[2] && !episode.seen && value[7:4] != 4'hf && value[7:4] != 0) fail({where, ", resident not old or 0"});
      if (!value[2] && episode.seen && !value[1]) fail({where, ", state_lost clear after the core reset"});
      if (!value[2] && episode.seen && value[7:4] != 0) fail({where, ", resident set after the core reset"});
      if (in_reset && !value[2]) fail({where, ", core_in_reset clear before the core runs"});
      if (value[2] && after_run >= 5) fail({where, ", core_in_reset set 4 fabric cycles after the core runs"});
      if (value[0] && !episode.cut) fail({where, ", busy set with no command written"});
      if (value[0] && episode.cut && offset > 8) fail({where, ", busy set 8 fabric cycles after the fall"});
    end

    if (!episode.seen) fail($sformatf("%s: no STATUS read showed core_in_reset = 1", episode.name));
    return reads;
  endfunction

  // both episodes of a phase must meet the same edges, so that their reads can be set side by side
  function automatic void compare_pair(input reset_episode first, input reset_episode second);
    reset_episode status_side;
    reset_episode dropped_side;
    for (int gap = 0; gap < 4; gap++) begin
      if (first.edge_gap[gap] != second.edge_gap[gap]) begin
        fail({$sformatf("%s and %s meet different edges: ", first.name, second.name),
              $sformatf("the fall lies %0d ps after and %0d ps before core edges ", first.edge_gap[0],
                        first.edge_gap[1]),
              $sformatf("and %0d ps after and %0d ps before fabric edges in the first, ", first.edge_gap[2],
                        first.edge_gap[3]),
              $sformatf("%0d, %0d, %0d and %0d ps in the second", second.edge_gap[0], second.edge_gap[1],
                        second.edge_gap[2], second.edge_gap[3])});
        return;
      end
    end
    if (!first.aligned || !second.aligned) return;
    if (first.seen && second.seen && first.first_seen - second.first_seen != 1
        && second.first_seen - first.first_seen != 1) begin
      fail($sformatf("%s and %s: core_in_reset first read at fabric edges %0d and %0d, more than one apart",
                     first.name, second.name, first.first_seen, second.first_seen));
    end
    for (int side = 0; side < 2; side++) begin
      status_side = side == 0 ? first : second;
      dropped_side = side == 0 ? second : first;
      for (int probe = 0; probe < Probes; probe++) begin
        if (status_side.kind[probe] == ProbeStatus && status_side.value[probe][2]
            && dropped_side.kind[probe] == ProbeDropped && dropped_side.value[probe] != 0) begin
          fail({$sformatf("%s: DROPPED read at fabric edge %0d from the fall returned %08h, ", dropped_side.name,
                          probe - ProbesBefore, dropped_side.value[probe]),
                $sformatf("while STATUS in that cycle of %s shows core_in_reset = 1", status_side.name)});
        end
      end
    end
  endfunction

  task automatic test_status_core_reset();
    logic [15:0] tiles [$];
    logic [7:0] dropped;
    reset_episode pair [2];
    longint first_ps;
    longint divisor;
    longint remainder;
    longint step;
    longint repeat_ps;
    longint spacing_ps;
    longint origin_ps;
    longint fall_ps;
    longint fall_offset;
    string traffic;
    string cycles;
    int unsigned episodes;
    int unsigned reads;
    int first_seen;
    for (int index = 0; index < 4; index++) begin
      tiles.push_back(16'h1600 + 16'(index));
      preload_tile(tiles[index], index % 2 == 0 ? data_image(tiles[index]) : clear_image(32'(next_random())));
    end

    // both clocks return to the same phase after the least common multiple of their periods as simulated
    @(posedge core_clk);
    first_ps = now_ps();
    @(posedge core_clk);
    core_period_ps = now_ps() - first_ps;
    @(posedge fabric_clk);
    first_ps = now_ps();
    @(posedge fabric_clk);
    fabric_period_ps = now_ps() - first_ps;
    divisor = core_period_ps;
    remainder = fabric_period_ps;
    while (remainder != 0) begin
      step = divisor % remainder;
      divisor = remainder;
      remainder = step;
    end
    repeat_ps = core_period_ps / divisor * fabric_period_ps;
    spacing_ps = repeat_ps * ((ShortestSpacing + repeat_ps - 1) / repeat_ps);
    $display("core %0d ps, fabric %0d ps, same phase every %0d ps, one episode each %0d ps", core_period_ps,
             fabric_period_ps, repeat_ps, spacing_ps);
    watchdog_cycles = core_cycle + longint'(4 * FallPhases + 4) * spacing_ps / core_period_ps;

    @(posedge fabric_clk);
    origin_ps = now_ps();
    episodes = 0;
    reads = 0;
    for (int cut = 0; cut < 2; cut++) begin
      traffic = "idle";
      if (cut != 0) traffic = "command";
      for (int phase = 0; phase < FallPhases; phase++) begin
        fall_offset = 37 + phase * fabric_period_ps / FallPhases;
        for (int parity = 0; parity < 2; parity++) begin
          // each phase also falls one fabric cycle later, so that the core edges meet the fabric edges at a new phase
          fall_ps = origin_ps + episodes * spacing_ps + FirstFallLead + phase * fabric_period_ps + fall_offset;

          // the simulator may take a fall and a core edge of the same picosecond in either order
          if ((fall_ps - core_edge_ps) % core_period_ps == 0) fall_ps += 10;

          pair[parity] = new();
          pair[parity].fall_ps = fall_ps;
          pair[parity].cut = cut != 0;
          pair[parity].parity = parity;
          cycles = "even";
          if (parity != 0) cycles = "odd";
          pair[parity].name = $sformatf("%s, fall %0d ps after a fabric edge, STATUS in %s cycles", traffic,
                                        fall_offset, cycles);
          rebuild_state(tiles, dropped);
          pair[parity].old_dropped = dropped;
          probe_core_reset(pair[parity]);
          reads += check_episode(pair[parity]);
          episodes++;
        end
        compare_pair(pair[0], pair[1]);
        first_seen = Probes;
        for (int parity = 0; parity < 2; parity++) begin
          if (pair[parity].seen && pair[parity].first_seen < first_seen) first_seen = pair[parity].first_seen;
        end
        $display("%s, fall %0d ps after a fabric edge and %0d ps before a core edge: core_in_reset at fabric edge %0d",
                 traffic, pair[0].edge_gap[2], pair[0].edge_gap[1], first_seen);
      end
    end
    if (reads == 0) fail("no register read was checked");
    $display("%0d reads checked in %0d episodes", reads, episodes);

    // dirty tiles for the closing flush
    rebuild_state(tiles, dropped);
  endtask

  // main
  initial begin
    int unsigned seed;
    model = new();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    core_pin = 1'b1;
    fabric_rst_n = 1'b1;
    shadow_blend = BlendRegisterReset;
    shadow_constant = '0;
    shadow_clear = '0;
    segment_open = 1'b0;
    credit_watch = 1'b0;
    time_records = 1'b0;
    next_to_write = 0;
    latency_largest = 0;
    latency_samples = 0;
    records_written = 0;
    period_ns = 0.0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "empty_stream";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns");
      $finish;
    end
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    random_state = 64'(seed) ^ 64'h5155_4555_4500_0000;
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = mix64(random_state ^ 64'(test_name.getc(index)));
    end
    fabric_phase = 0.1 + real'(pick(1900)) / 1000.0;
    u_l2.content_seed = next_random();
    model.content_seed = u_l2.content_seed;
    u_l2.random_state = next_random();
    watchdog_cycles = 60000;
    $display("run %s seed %0d: core period %0.3f ns, fabric phase %0.3f ns", test_name, seed, period_ns, fabric_phase);

    start_run();
    case (test_name)
      "empty_stream": test_empty_stream();
      "back_to_back": test_back_to_back();
      "one_apart": test_one_apart();
      "queue_reset": test_queue_reset();
      "varied_spacing": test_varied_spacing();
      "status_core_reset": test_status_core_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    flush_and_check("end of run");

    $display("records accepted %0d, resolved %0d, evictions checked %0d, latency %0d cycles at most over %0d records",
             records_accepted, model.records_resolved, model.evictions_checked, latency_largest, latency_samples);
    if (model.records_resolved == 0 || model.evictions_checked == 0) fail("the run checked no record or no eviction");
    if (error_count != 0) $display("BENCH FAIL: %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
