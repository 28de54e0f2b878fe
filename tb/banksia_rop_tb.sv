module banksia_rop_tb;

  import banksia_pkg::*;
  import banksia_tb_pkg::*;

  localparam int LANES = 4;
  localparam int Beats = 16 / LANES;
  localparam int LatencyLimit = LANES == 8 ? 12 : 14;
  localparam int CoreResetCycles = 17;
  localparam int FabricResetCycles = 8;
  localparam realtime FabricPeriod = 2.0;
  localparam realtime DriveDelay = 0.1;
  localparam logic [15:0] FreshTileBase = 16'h4000;

  // run settings
  string test_name;
  int unsigned seed;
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
  longint unsigned core_cycle;
  longint unsigned fabric_cycle;
  int unsigned core_reset_edges;
  int unsigned core_release_edges;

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

  function automatic logic chance(input int unsigned percent);
    return pick(100) < percent;
  endfunction

  // reference model and register mirror
  banksia_tb_model model;
  logic [31:0] shadow_blend;
  logic [31:0] shadow_constant;
  logic [31:0] shadow_clear;
  logic expect_state_lost;

  // probe of an applied state that a fabric reset left open
  logic probe_mode;
  l2_event_t probe_captured [$];

  logic [31:0] vector_words [0:1 + 36*4096];
  int unsigned vector_cases;
  int unsigned records_accepted;
  logic [15:0] next_fresh_tile;

  function automatic void preload_tile(input logic [15:0] tile, input tile_image_t image);
    u_l2.memory[tile] = image;
    model.l2_copy[tile] = image;
  endfunction

  function automatic logic [15:0] fresh_tile();
    next_fresh_tile++;
    return next_fresh_tile;
  endfunction

  function automatic void take_events();
    l2_event_t event_now;
    while (u_l2.events.size() > 0) begin
      event_now = u_l2.events.pop_front();
      if (probe_mode) begin
        if (event_now.eviction) probe_captured.push_back(event_now);
        if (u_l2.memory.exists(event_now.tile)) model.l2_copy[event_now.tile] = u_l2.memory[event_now.tile];
      end else if (event_now.eviction) begin
        model.captured.push_back(event_now);
      end else begin
        model.resolve_request(event_now.tile);
      end
    end
  endfunction

  // the L2 slice keeps every eviction that was accepted in full
  function automatic void model_core_reset();
    if (model == null) return;
    take_events();
    model.core_reset();
    model.l2_copy = u_l2.memory;
    expect_state_lost = 1'b1;
  endfunction

  function automatic void model_fabric_reset();
    shadow_blend = BlendRegisterReset;
    shadow_constant = '0;
    shadow_clear = '0;
    expect_state_lost = 1'b1;
  endfunction

  function automatic void note_command(input logic [1:0] code);
    if (code == CommandNone || !core_rst_n || probe_mode) return;
    model.push_command(code, shadow_blend, shadow_constant, shadow_clear);
  endfunction

  function automatic void note_write(input logic [7:0] address, input logic [31:0] data);
    case (address[7:2])
      6'd0: shadow_blend = data & BlendRegisterMask;
      6'd1: shadow_constant = data;
      6'd2: shadow_clear = data;
      6'd3: note_command(data[1:0]);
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
    fabric_cycle = 0;
    wait (period_ns > 0.0);
    #(fabric_phase);
    forever begin
      fabric_cycle++;
      fabric_clk = 1'b1;
      #(FabricPeriod / 2);
      fabric_clk = 1'b0;
      #(FabricPeriod / 2);
    end
  end

  // the watchdog
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, run %s still going after %0d core cycles", test_name, watchdog_cycles);
      $finish;
    end
  end

  always @(negedge core_rst_n) model_core_reset();
  always @(negedge fabric_rst_n) model_fabric_reset();

  // shader export driver and monitor
  logic [127:0] se_queue [$];
  logic se_presented;
  int unsigned se_interval;
  int unsigned se_gap_percent;
  int unsigned se_wait;
  longint unsigned accept_cycles [$];
  logic record_accept_cycles;

  // latency of watched pixels, from the macro write stamps
  typedef struct packed {
    longint unsigned accepted;
    logic [3:0] coarse;
    logic [15:0] coverage;
    logic [7:0][63:0] counts;
  } watch_t;

  watch_t watches [$];
  logic watch_latency;
  int unsigned latency_largest;
  int unsigned latency_samples;

  function automatic int watch_address(input int slot, input logic [3:0] coarse, input int row);
    return slot * 32 + int'(coarse) * 2 + row;
  endfunction

  function automatic void start_watch(input logic [127:0] record);
    watch_t watch;
    watch.accepted = core_cycle;
    watch.coarse = record[83:80];
    watch.coverage = record[79:64];
    for (int slot = 0; slot < 4; slot++) begin
      for (int row = 0; row < 2; row++) begin
        watch.counts[2*slot + row] = banksia_macro_trace::write_count[watch_address(slot, watch.coarse, row)];
      end
    end
    watches.push_back(watch);
  endfunction

  function automatic void finish_watch(input watch_t watch);
    int slots_written;
    longint unsigned last_write;
    int latency;
    int address;
    slots_written = 0;
    last_write = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (banksia_macro_trace::write_count[watch_address(slot, watch.coarse, 0)] != watch.counts[2*slot]
          || banksia_macro_trace::write_count[watch_address(slot, watch.coarse, 1)] != watch.counts[2*slot + 1]) begin
        slots_written++;
        for (int row = 0; row < 2; row++) begin
          address = watch_address(slot, watch.coarse, row);
          if (banksia_macro_trace::write_count[address] == watch.counts[2*slot + row]) begin
            if (watch.coverage[8*row +: 8] != 0) fail($sformatf("covered row %0d of a pixel was not written", row));
          end else if (banksia_macro_trace::write_cycle[address] > last_write) begin
            last_write = banksia_macro_trace::write_cycle[address];
          end
        end
      end
    end
    if (slots_written != 1) begin
      fail($sformatf("pixel accepted at cycle %0d wrote coarse pixel %0d in %0d slots", watch.accepted, watch.coarse,
                     slots_written));
      return;
    end
    latency = int'(last_write - watch.accepted);
    latency_samples++;
    if (latency > int'(latency_largest)) latency_largest = latency;
    if (latency > LatencyLimit) begin
      fail($sformatf("conflict-free pixel accepted at cycle %0d written after %0d cycles, limit %0d", watch.accepted,
                     latency, LatencyLimit));
    end
  endfunction

  function automatic void accept_record(input logic [127:0] record);
    records_accepted++;
    if (record_accept_cycles) accept_cycles.push_back(core_cycle);
    if (!core_rst_n) begin
      if (core_reset_edges >= 4) fail("se accepted a record while the core domain was in reset");
      return;
    end
    if (watch_latency) start_watch(record);
    if (!probe_mode) model.push_record(record);
  endfunction

  // the same reset fault is reported once and counted after that, so that the run goes on
  int unsigned port_reset_faults;

  function automatic void check_core_ports();
    logic in_reset;
    in_reset = (!core_rst_n && core_reset_edges >= 4) || (core_rst_n && core_release_edges <= 5);
    if (in_reset && (se_ready || l2_fill_ready || l2_req_valid || l2_evict_valid)) begin
      if (port_reset_faults == 0) begin
        fail($sformatf("core ports not idle at edge %0d after core_rst_n %s: se_ready %b l2_fill_ready %b l2_req_valid %b l2_evict_valid %b",
                       core_rst_n ? core_release_edges : core_reset_edges, core_rst_n ? "rose" : "fell", se_ready,
                       l2_fill_ready, l2_req_valid, l2_evict_valid));
      end
      port_reset_faults++;
    end
  endfunction

  initial begin
    se_valid = 1'b0;
    se_data = '0;
    se_presented = 1'b0;
    se_interval = 1;
    se_gap_percent = 0;
    se_wait = 0;
    record_accept_cycles = 1'b0;
    watch_latency = 1'b0;
    latency_largest = 0;
    latency_samples = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    port_reset_faults = 0;
    forever begin
      @(posedge core_clk);
      if (core_rst_n) begin
        core_release_edges++;
        core_reset_edges = 0;
      end else begin
        core_reset_edges++;
        core_release_edges = 0;
      end
      check_core_ports();
      if (se_valid && se_ready) begin
        accept_record(se_data);
        void'(se_queue.pop_front());
        se_presented = 1'b0;
        se_wait = se_interval - 1;
      end
      while (watches.size() > 0 && watches[0].accepted + 24 <= core_cycle) finish_watch(watches.pop_front());

      #(DriveDelay);
      take_events();
      if (!se_presented) begin
        if (se_wait > 0) begin
          se_wait--;
          se_valid = 1'b0;
        end else if (se_queue.size() > 0 && !chance(se_gap_percent)) begin
          se_data = se_queue[0];
          se_valid = 1'b1;
          se_presented = 1'b1;
        end else begin
          se_valid = 1'b0;
          se_data = {next_random(), next_random()};
        end
      end
    end
  end

  // test steps
  task automatic wait_core(input int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
    #(DriveDelay * 3);
  endtask

  task automatic wait_fabric(input int unsigned cycles);
    repeat (cycles) @(posedge fabric_clk);
    #(DriveDelay * 3);
  endtask

  function automatic void send(input logic [127:0] record);
    se_queue.push_back(record);
  endfunction

  // the record on se_data stays until it is taken
  function automatic void drop_unsent();
    while (se_queue.size() > (se_presented ? 1 : 0)) void'(se_queue.pop_back());
  endfunction

  function automatic void send_pixel(input logic [15:0] tile, input logic [3:0] coarse, input logic [63:0] color,
                                     input logic [15:0] coverage);
    se_queue.push_back(make_record(tile, coarse, color, coverage));
  endfunction

  task automatic wait_sent(input int unsigned limit = 8000);
    int unsigned cycles;
    cycles = 0;
    while (se_queue.size() > 0) begin
      wait_core(1);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d records still waiting at se after %0d cycles", se_queue.size(), limit));
        se_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_fills(input int unsigned count, input int unsigned limit = 4000);
    int unsigned cycles;
    cycles = 0;
    while (u_l2.fills_done < count) begin
      wait_core(1);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("fill %0d not done after %0d cycles", count, limit));
        return;
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int unsigned limit = 64);
    u_ahb.write(address, data, limit);
    if (fabric_rst_n) note_write(address, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data,
                                          expected));
  endtask

  // busy is polled with reads, which never wait
  task automatic poll_not_busy(input int unsigned limit = 2000);
    logic [31:0] status;
    int unsigned polls;
    polls = 0;
    status = 32'h1;
    while (status[0]) begin
      read_register(RegStatus, status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS.busy still set after %0d reads", limit));
        return;
      end
    end
    #(DriveDelay * 3);
  endtask

  // after busy falls every record ahead of the command has been processed
  task automatic wait_not_busy(input int unsigned limit = 2000);
    poll_not_busy(limit);
    take_events();
    model.resolve_all();
  endtask

  task automatic command(input logic [1:0] code, input int unsigned limit = 2000);
    write_register(RegCommand, 32'(code), 64 + limit);
    wait_not_busy(limit);
  endtask

  task automatic apply_state(input logic [31:0] blend, input logic [31:0] constant, input logic [31:0] clear_color);
    write_register(RegBlend, blend);
    write_register(RegConstant, constant);
    write_register(RegClearColor, clear_color);
    command(CommandApply);
    expect_state_lost = 1'b0;
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    int resident;
    wait_fabric(40);
    read_register(RegStatus, status);
    if (status[0] || status[2] || status[1] != expect_state_lost) begin
      fail($sformatf("%s: STATUS %08h, expected busy 0, core_in_reset 0, state_lost %b", what, status,
                     expect_state_lost));
    end
    resident = $countones(status[7:4]);
    if (model.items.size() == 0 && model.captured.size() == 0) begin
      if (model.residency.size() == 0 && status[7:4] != 0) begin
        fail($sformatf("%s: STATUS.resident %b with no tile resident", what, status[7:4]));
      end
      if (resident < model.dirty_count()) begin
        fail($sformatf("%s: STATUS.resident %b with %0d dirty tiles", what, status[7:4], model.dirty_count()));
      end
    end
    expect_register(RegDropped, u_l2.strays_accepted > 255 ? 32'd255 : 32'(u_l2.strays_accepted), what);
  endtask

  task automatic flush_and_check(input string what);
    wait_sent();
    command(CommandFlush);
    if (!model.empty()) begin
      fail($sformatf("%s: model not empty after a flush", what));
    end
  endtask

  // resets
  task automatic core_reset_pulse(input int unsigned cycles, input real fraction);
    @(posedge core_clk);
    #(period_ns * (0.02 + 0.96 * fraction));
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * real'(pick(1000)) / 1000.0));
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert(input real fraction);
    @(posedge fabric_clk);
    #(FabricPeriod * (0.02 + 0.96 * fraction));
    fabric_rst_n = 1'b0;
  endtask

  // fabric_rst_n releases just after an edge, as an AHB reset controller does
  task automatic fabric_reset_release(input int unsigned cycles);
    repeat (cycles) @(posedge fabric_clk);
    #(DriveDelay / 2);
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    wait_core(8);
    #(DriveDelay);
  endtask

  task automatic start_run();
    #0.05;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_core(CoreResetCycles + 3);
    fabric_reset_release(1);
    wait_core(3);
    core_rst_n = 1'b1;
    wait_core_running();
    wait_not_busy(200);
    check_status("after reset");
    expect_register(RegBlend, BlendRegisterReset, "after reset");
  endtask

  // blend states
  function automatic logic [31:0] blend_word(input logic [3:0] color_source, input logic [3:0] color_destination,
                                             input logic [2:0] color_equation, input logic [3:0] alpha_source,
                                             input logic [3:0] alpha_destination, input logic [2:0] alpha_equation,
                                             input logic [3:0] write_mask);
    return {4'd0, write_mask, 1'b0, alpha_equation, alpha_destination, alpha_source, 1'b0, color_equation,
            color_destination, color_source};
  endfunction

  function automatic logic [31:0] random_blend();
    logic [63:0] value;
    value = next_random();
    return {4'd0, value[0] ? 4'hf : value[7:4], 1'b0, 3'(value[10:8] % 3'd6), value[19:12], 1'b0,
            3'(value[22:20] % 3'd6), value[31:24]};
  endfunction

  function automatic logic [15:0] random_coverage();
    logic [63:0] value;
    value = next_random();
    case (value[2:0])
      3'd0: return 16'hffff;
      3'd1: return 16'h0000;
      3'd2: return value[23:8] & value[39:24];
      default: return value[23:8];
    endcase
  endfunction

  function automatic logic [127:0] random_record(input logic [15:0] tile);
    logic [127:0] record;
    record = make_record(tile, 4'(pick(16)), pick_color(next_random()), random_coverage());
    if (chance(5)) record[127:100] = 28'(next_random());
    return record;
  endfunction

  // the applied state behind an apply that a fabric reset cut
  task automatic probe_applied(input logic [31:0] old_blend, input logic [31:0] old_constant,
                               input logic [31:0] old_clear, input logic [31:0] new_blend,
                               input logic [31:0] new_constant, input logic [31:0] new_clear, output int which);
    logic [15:0] blend_tile;
    logic [15:0] clear_tile;
    logic [127:0] record;
    tile_image_t old_image;
    tile_image_t new_image;
    int blend_which;
    int clear_which;
    flush_and_check("before the probe");
    probe_mode = 1'b1;
    probe_captured.delete();
    blend_tile = fresh_tile();
    clear_tile = fresh_tile();
    record = make_record(blend_tile, 4'd9, pick_color(next_random()), 16'hffff);
    old_image = travel_form(write_pixel(model.l2_image(blend_tile), record, old_blend, old_constant));
    new_image = travel_form(write_pixel(model.l2_image(blend_tile), record, new_blend, new_constant));
    send(record);
    wait_sent();
    write_register(RegCommand, 32'(CommandFlush));
    poll_not_busy();
    send_pixel(clear_tile, 4'd0, 64'd0, 16'h0000);
    wait_sent();
    write_register(RegCommand, 32'(CommandFastClear));
    poll_not_busy();
    write_register(RegCommand, 32'(CommandFlush));
    poll_not_busy();
    #(DriveDelay * 3);
    take_events();
    blend_which = -1;
    clear_which = -1;
    foreach (probe_captured[index]) begin
      if (probe_captured[index].tile == blend_tile) begin
        if (image_difference(probe_captured[index].image, old_image) == "") blend_which = 0;
        else if (image_difference(probe_captured[index].image, new_image) == "") blend_which = 1;
        if (blend_which == 0 && image_difference(old_image, new_image) == "") blend_which = 2;
      end
      if (probe_captured[index].tile == clear_tile && probe_captured[index].image.clear_bits == '1) begin
        if (probe_captured[index].image.clear_color == old_clear) clear_which = 0;
        else if (probe_captured[index].image.clear_color == new_clear) clear_which = 1;
      end
    end
    probe_mode = 1'b0;
    // a probe pixel that both states blend alike leaves the decision to the clear color
    if (blend_which == 2) blend_which = clear_which;
    if (blend_which < 0 || clear_which < 0 || blend_which != clear_which) begin
      $display("probe: blend state %0d and clear color %0d, where 0 is the old state and 1 the new one", blend_which,
               clear_which);
      which = -1;
    end else begin
      which = blend_which;
    end
    model.applied_blend = which == 1 ? new_blend : old_blend;
    model.applied_constant = which == 1 ? new_constant : old_constant;
    model.applied_clear = which == 1 ? new_clear : old_clear;
  endtask

  `include "banksia_rop_tb_tests.svh"

  // main
  initial begin
    int unsigned plusarg_seed;
    int ignored;
    model = new();
    probe_mode = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    records_accepted = 0;
    vector_cases = 0;
    next_fresh_tile = FreshTileBase;
    shadow_blend = BlendRegisterReset;
    shadow_constant = '0;
    shadow_clear = '0;
    expect_state_lost = 1'b1;
    period_ns = 0.0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", plusarg_seed)) plusarg_seed = 0;
    seed = plusarg_seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns");
      $finish;
    end
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    random_state = 64'(seed);
    for (int index = 0; index < test_name.len(); index++) random_state = mix64(random_state ^ 64'(test_name.getc(index)));
    fabric_phase = 0.1 + real'(pick(1900)) / 1000.0;
    u_l2.content_seed = next_random();
    model.content_seed = u_l2.content_seed;
    u_l2.random_state = next_random();
    watchdog_cycles = test_name == "random" ? 200000 : 80000;
    $display("run %s seed %0d: core period %0.3f ns, fabric phase %0.3f ns", test_name, seed, period_ns,
             fabric_phase);

    start_run();
    case (test_name)
      "workload": test_workload();
      "blend_vectors": test_blend_vectors();
      "hazard": test_hazard();
      "tiles": test_tiles();
      "clear": test_clear();
      "commands": test_commands();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_sweep": test_reset_sweep();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    flush_and_check("end of run");
    check_status("end of run");

    $display("records accepted %0d, resolved %0d, evictions checked %0d, commands %0d, fills %0d, strays %0d",
             records_accepted, model.records_resolved, model.evictions_checked, model.commands_resolved, u_l2.fills_done,
             u_l2.strays_accepted);
    if (model.records_resolved == 0 || model.evictions_checked == 0) fail("the run checked no record or no eviction");
    if (port_reset_faults > 1) fail($sformatf("core ports not idle in reset in %0d cycles in all", port_reset_faults));
    if (error_count != 0) $display("BENCH FAIL: %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
