  localparam logic [31:0] BlendAdditive = 32'h0f01_1011;
  localparam logic [31:0] BlendOver = 32'h0f07_1076;
  localparam logic [31:0] Red = 32'hff00_00ff;
  localparam logic [31:0] Blue = 32'hffff_0000;

  function automatic tile_image_t clear_image(input logic [31:0] color);
    tile_image_t image;
    image = empty_image();
    return fast_cleared(image, color);
  endfunction

  function automatic tile_image_t data_image(input logic [15:0] tile);
    tile_image_t image;
    image = initial_image(u_l2.content_seed + 64'd17, tile);
    if (image.clear_bits == '1) image = initial_image(u_l2.content_seed + 64'd18, tile);
    image.clear_bits = '0;
    return image;
  endfunction

  // small FP16 values, so that chains of additive blends stay below saturation
  function automatic logic [63:0] small_color();
    logic [63:0] color;
    for (int channel = 0; channel < 4; channel++) begin
      color[16*channel +: 16] = {6'b001000 + 6'(pick(2)), 10'(pick(1024))};
    end
    return color;
  endfunction

  task automatic warm_tiles(input logic [15:0] tiles [4]);
    int unsigned fills;
    fills = u_l2.fills_done;
    for (int index = 0; index < 4; index++) send_pixel(tiles[index], 4'd0, 64'd0, 16'h0000);
    wait_sent();
    wait_fills(fills + 4);
    wait_core(20);
  endtask

  function automatic void reset_l2_behaviour();
    u_l2.req_ready_percent = 100;
    u_l2.fill_delay_max = 0;
    u_l2.fill_gap_percent = 0;
    u_l2.evict_mode = u_l2.EvictReadyAlways;
    u_l2.strays_wanted = 0;
    se_gap_percent = 0;
    se_interval = 1;
  endfunction

  function automatic void random_l2_behaviour();
    u_l2.req_ready_percent = 40 + pick(61);
    u_l2.fill_delay_max = pick(8);
    u_l2.fill_gap_percent = pick(40);
    u_l2.evict_ready_percent = 30 + pick(71);
    case (pick(4))
      0: u_l2.evict_mode = u_l2.EvictReadyAlways;
      1: u_l2.evict_mode = u_l2.EvictReadyToggle;
      default: u_l2.evict_mode = u_l2.EvictReadyRandom;
    endcase
  endfunction

  task automatic test_workload();
    logic [15:0] tiles [4];
    int unsigned throttled;
    real cycles_per_pixel;

    apply_state(BlendOver, 32'h8040_c020, 32'h0);
    for (int index = 0; index < 4; index++) tiles[index] = 16'h0100 + 16'(index);
    warm_tiles(tiles);

    // offered at the block's own rate, so that every pixel is conflict-free
    se_interval = Beats;
    watch_latency = 1'b1;
    for (int index = 0; index < 512; index++) begin
      send_pixel(tiles[(index / 16) % 4], 4'(index % 16), pick_color(next_random()), 16'hffff);
    end
    wait_sent();
    wait_core(30);
    watch_latency = 1'b0;
    se_interval = 1;
    if (latency_samples != 512) fail($sformatf("latency measured on %0d of 512 pixels", latency_samples));

    // offered in every cycle, so that se_ready sets the rate once the queue is full
    accept_cycles.delete();
    record_accept_cycles = 1'b1;
    for (int index = 0; index < 1024; index++) begin
      send_pixel(tiles[(index / 16) % 4], 4'(index % 16), pick_color(next_random()), random_coverage() | 16'h0101);
    end
    throttled = 0;
    while (se_queue.size() > 0) begin
      wait_core(1);
      if (se_valid && !se_ready) throttled++;
    end
    record_accept_cycles = 1'b0;
    if (throttled == 0) fail("se_ready never throttled the workload, so the rate measured is not the block's");
    cycles_per_pixel = real'(accept_cycles[1023] - accept_cycles[256]) / 767.0;

    $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
    $display("FIGURE latency_cycles %0d", latency_largest);
    $display("FIGURE lanes %0d", LANES);
  endtask

  function automatic logic hex_line(input string line, output logic [31:0] value);
    byte character;
    int digits;
    value = '0;
    digits = 0;
    for (int index = 0; index < line.len(); index++) begin
      character = line.getc(index);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") continue;
      if (digits == 8) return 1'b0;
      if (character >= "0" && character <= "9") value = {value[27:0], 4'(character - "0")};
      else if (character >= "a" && character <= "f") value = {value[27:0], 4'(character - "a" + 10)};
      else if (character >= "A" && character <= "F") value = {value[27:0], 4'(character - "A" + 10)};
      else return 1'b0;
      digits++;
    end
    return digits > 0;
  endfunction

  task automatic test_blend_vectors();
    int file;
    int count;
    string line;
    logic [31:0] value;
    int unsigned base;
    logic [31:0] blend;
    logic [31:0] constant;
    logic [63:0] color;
    logic [31:0] destination;
    logic [31:0] own;
    logic [15:0] tile;
    tile_image_t image;
    logic first;

    file = $fopen("tests/cases/blend_cases.hex", "r");
    if (file == 0) begin
      fail("tests/cases/blend_cases.hex cannot be read, so no blend vector was checked");
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (!hex_line(line, value)) begin
        if (line.len() > 1) fail($sformatf("unparsed line in the vector file: %s", line));
        continue;
      end
      if (count > 36 * 4096) begin
        fail("vector file longer than 4096 cases");
        break;
      end
      vector_words[count] = value;
      count++;
    end
    $fclose(file);
    vector_cases = count > 0 ? vector_words[0] : 0;
    if (vector_cases == 0 || vector_cases > 4096 || count != 1 + 36 * int'(vector_cases)) begin
      fail($sformatf("vector file holds %0d words for %0d cases", count, vector_cases));
      return;
    end
    $display("blend vectors: %0d cases", vector_cases);

    // the own model against the vector file, and the destinations loaded into the L2
    for (int number = 0; number < int'(vector_cases); number++) begin
      base = 1 + 36 * number;
      blend = vector_words[base] & BlendRegisterMask;
      constant = vector_words[base + 1];
      color = {vector_words[base + 3], vector_words[base + 2]};
      tile = VectorTileBase + 16'(number / 16);
      if (number % 16 == 0) image = data_image(tile);
      for (int sample = 0; sample < 16; sample++) begin
        destination = vector_words[base + 4 + sample];
        model.vector_expected[number][sample] = vector_words[base + 20 + sample];
        own = blend_sample(blend, constant, convert_color(color), destination);
        if (own != vector_words[base + 20 + sample]) begin
          fail($sformatf("vector case %0d sample %0d: bench model gives %08h, vector file %08h", number, sample, own,
                         vector_words[base + 20 + sample]));
        end
        image.words[2 * (number % 16) + sample / 8][32 * (sample % 8) +: 32] = destination;
      end
      for (int row = 0; row < 2; row++) begin
        image.equal[4 * (number % 16) + 2 * row] = all_equal(image.words[2 * (number % 16) + row][127:0]);
        image.equal[4 * (number % 16) + 2 * row + 1] = all_equal(image.words[2 * (number % 16) + row][255:128]);
      end
      if (number % 16 == 15 || number == int'(vector_cases) - 1) preload_tile(tile, image);
    end

    first = 1'b1;
    for (int number = 0; number < int'(vector_cases); number++) begin
      base = 1 + 36 * number;
      blend = vector_words[base];
      constant = vector_words[base + 1];
      if (first || (blend & BlendRegisterMask) != model.applied_blend || constant != model.applied_constant) begin
        wait_sent();
        apply_state(blend, constant, 32'h0);
        first = 1'b0;
      end
      send_pixel(VectorTileBase + 16'(number / 16), 4'(number % 16), {vector_words[base + 3], vector_words[base + 2]},
                 16'hffff);
    end
    flush_and_check("blend vectors");
    if (model.vector_checked != vector_cases) begin
      fail($sformatf("%0d of %0d vector cases reached an eviction", model.vector_checked, vector_cases));
    end
  endtask

  task automatic hazard_round(input logic [15:0] tiles [4], input logic [31:0] blend);
    logic [15:0] tile;
    apply_state(blend, 32'(next_random()), 32'h0);
    warm_tiles(tiles);

    // pairs back to back
    for (int coarse = 0; coarse < 16; coarse++) begin
      send_pixel(tiles[0], 4'(coarse), small_color(), 16'hffff);
      send_pixel(tiles[0], 4'(coarse), small_color(), coarse < 8 ? 16'hffff : random_coverage());
    end

    // a chain on one coarse pixel
    for (int index = 0; index < 8; index++) send_pixel(tiles[1], 4'd5, small_color(), 16'hffff);

    // the second access after every number of records in between
    for (int between = 0; between <= 8; between++) begin
      tile = tiles[2 + between % 2];
      send_pixel(tile, 4'd3, small_color(), 16'hffff);
      for (int index = 0; index < between; index++) begin
        send_pixel(index % 2 == 0 ? tile : tiles[0], 4'(4 + index), small_color(), 16'hffff);
      end
      send_pixel(tile, 4'd3, small_color(), 16'hffff);
    end

    // and after every number of idle cycles
    for (int idle = 1; idle <= 8; idle++) begin
      send_pixel(tiles[1], 4'(idle), small_color(), 16'hffff);
      wait_sent();
      wait_core(idle - 1);
      send_pixel(tiles[1], 4'(idle), small_color(), 16'hffff);
    end

    // halves of one coarse pixel
    send_pixel(tiles[3], 4'd12, small_color(), 16'h00ff);
    send_pixel(tiles[3], 4'd12, small_color(), 16'hff00);
    send_pixel(tiles[3], 4'd13, small_color(), 16'h0f0f);
    send_pixel(tiles[3], 4'd13, small_color(), 16'hf0f0);
    send_pixel(tiles[3], 4'd13, small_color(), 16'h0000);
    send_pixel(tiles[3], 4'd13, small_color(), 16'hffff);
    flush_and_check("hazard");
  endtask

  task automatic test_hazard();
    logic [15:0] tiles [4];
    for (int index = 0; index < 4; index++) begin
      tiles[index] = 16'h0200 + 16'(index);
      preload_tile(tiles[index], index == 3 ? data_image(tiles[index]) : clear_image(32'h0));
    end
    hazard_round(tiles, BlendAdditive);
    hazard_round(tiles, BlendOver);
    hazard_round(tiles, blend_word(FactorDstColor, FactorSrcAlpha, EquationAdd, FactorOneMinusDstAlpha, FactorOne,
                                   EquationReverseSubtract, 4'hf));
    hazard_round(tiles, blend_word(FactorOne, FactorOne, EquationMax, FactorSrcAlphaSaturate, FactorOne,
                                   EquationSubtract, 4'hb));
  endtask

  // a miss right behind a write to a tile that may be the victim, with every spacing
  task automatic late_write_round(input int unsigned spacing, input int unsigned late);
    logic [15:0] tiles [4];
    logic [15:0] newcomer;
    int unsigned fills;
    for (int index = 0; index < 4; index++) begin
      tiles[index] = fresh_tile();
      preload_tile(tiles[index], clear_image(32'(next_random())));
    end
    newcomer = fresh_tile();
    preload_tile(newcomer, clear_image(32'(next_random())));

    fills = u_l2.fills_done;
    for (int index = 0; index < 4; index++) if (index != late) send_pixel(tiles[index], 4'd0, 64'd0, 16'h0000);
    wait_sent();
    wait_fills(fills + 3);
    command(CommandFastClear);
    send_pixel(tiles[late], 4'd0, 64'd0, 16'h0000);
    for (int index = 0; index < 4; index++) if (index != late) send_pixel(tiles[index], 4'd1, 64'd0, 16'h0000);
    wait_sent();
    wait_fills(fills + 4);
    wait_core(20);

    send_pixel(tiles[late], 4'(pick(16)), pick_color(next_random()), 16'hffff);
    if (spacing > 0) begin
      wait_sent();
      wait_core(spacing - 1);
    end
    send_pixel(newcomer, 4'd2, pick_color(next_random()), 16'hffff);
    flush_and_check($sformatf("late write, spacing %0d", spacing));
  endtask

  task automatic test_tiles();
    logic [15:0] pool [8];
    int unsigned accepted;
    logic [15:0] stalled_tile;

    for (int index = 0; index < 8; index++) pool[index] = 16'h0300 + 16'(index);
    apply_state(random_blend(), next_random(), 32'(next_random()));

    // a working set of eight tiles with a slow, irregular L2
    random_l2_behaviour();
    u_l2.strays_wanted = 20;
    for (int index = 0; index < 200; index++) send(random_record(pool[pick(8)]));
    flush_and_check("working set");
    check_status("working set");

    // eviction with l2_evict_ready toggling in every cycle
    reset_l2_behaviour();
    u_l2.evict_mode = u_l2.EvictReadyToggle;
    for (int index = 0; index < 120; index++) send(random_record(pool[pick(8)]));
    flush_and_check("ready toggling");

    // ready held low for a while, and records queue up behind the stopped issue
    u_l2.evict_mode = u_l2.EvictReadyHeld;
    for (int index = 0; index < 40; index++) send(random_record(pool[pick(8)]));
    fork
      begin
        wait_core(400);
        u_l2.evict_mode = u_l2.EvictReadyRandom;
      end
    join_none
    flush_and_check("ready held");
    reset_l2_behaviour();

    for (int spacing = 0; spacing <= 8; spacing++) begin
      for (int late = 0; late < 4; late++) late_write_round(spacing, late);
    end

    // the queue absorbs records while a fill request waits
    u_l2.req_ready_percent = 0;
    stalled_tile = fresh_tile();
    send_pixel(stalled_tile, 4'd0, 64'd0, 16'hffff);
    for (int index = 0; index < 99; index++) send_pixel(stalled_tile, 4'(index % 16), pick_color(next_random()),
                                                        16'h8001);
    accepted = records_accepted;
    wait_core(300);
    accepted = records_accepted - accepted;
    if (accepted < 64 || accepted >= 100) fail($sformatf("%0d records accepted while a fill was stalled", accepted));
    u_l2.req_ready_percent = 100;
    flush_and_check("stalled fill");

    // the dropped count saturates
    u_l2.strays_wanted = 300;
    while (u_l2.strays_wanted > 0) wait_core(10);
    wait_core(20);
    check_status("stray beats");
  endtask

  task automatic test_clear();
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    logic [15:0] fourth;
    first = 16'h0400;
    second = 16'h0401;
    third = 16'h0402;
    fourth = 16'h0403;
    preload_tile(first, data_image(first));
    preload_tile(second, data_image(second));
    preload_tile(third, clear_image(32'h1234_5678));
    preload_tile(fourth, data_image(fourth));

    apply_state(BlendAdditive, 32'h0, Red);
    send_pixel(first, 4'd0, 64'd0, 16'h0000);
    send_pixel(second, 4'd0, 64'd0, 16'h0000);
    wait_sent();
    command(CommandFastClear);

    // written words of a cleared tile, with the uncovered samples taking the clear color
    send_pixel(first, 4'd3, small_color(), 16'h0013);
    send_pixel(first, 4'd4, small_color(), 16'h8000);
    wait_sent();

    // a new clear color must not reach tiles already cleared
    apply_state(BlendAdditive, 32'h0, Blue);
    write_register(RegClearColor, 32'h00ff_00ff);
    send_pixel(first, 4'd5, small_color(), 16'h0f00);
    send_pixel(first, 4'd7, small_color(), 16'h0000);
    send_pixel(first, 4'd3, small_color(), 16'h0100);
    flush_and_check("cleared tiles");

    // a cleared tile comes back from the L2 with its own color
    send_pixel(second, 4'd2, small_color(), 16'h0421);
    send_pixel(second, 4'd8, 64'd0, 16'h0000);
    flush_and_check("refilled clear tile");

    // a clear fill, then a fast clear in the applied color
    send_pixel(third, 4'd6, small_color(), 16'hffff);
    send_pixel(fourth, 4'd6, small_color(), 16'hffff);
    flush_and_check("clear fill");
    send_pixel(third, 4'd1, 64'd0, 16'h0000);
    send_pixel(fourth, 4'd1, small_color(), 16'hffff);
    wait_sent();
    command(CommandFastClear);
    send_pixel(fourth, 4'd9, small_color(), 16'h1000);
    flush_and_check("fast clear in blue");

    // a fast clear with no tile resident changes nothing
    command(CommandFastClear);
    flush_and_check("fast clear of nothing");
    send_pixel(first, 4'd0, small_color(), 16'h0001);
    flush_and_check("tile after the empty fast clear");
  endtask

  // several records held in the queue when a command is written
  task automatic queued_then_command(input logic [15:0] tiles [4], input logic [1:0] code, input logic [15:0] extra);
    warm_tiles(tiles);
    for (int index = 0; index < 40; index++) begin
      send_pixel(index % 13 == 12 && extra != 0 ? extra : tiles[index % 4], 4'(index / 4), pick_color(next_random()),
                 random_coverage());
    end
    wait_sent();
    if (code == CommandApply) begin
      write_register(RegBlend, random_blend());
      write_register(RegConstant, 32'(next_random()));
    end
    command(code);
    for (int index = 0; index < 10; index++) send_pixel(tiles[index % 4], 4'(index), pick_color(next_random()), 16'hffff);
    flush_and_check($sformatf("records queued before command %0d", code));
  endtask

  task automatic test_commands();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] tiles [4];

    // register access
    expect_register(RegConstant, 32'h0, "reset value");
    expect_register(RegClearColor, 32'h0, "reset value");
    expect_register(RegCommand, 32'h0, "reset value");
    expect_register(RegDropped, 32'h0, "reset value");
    for (int index = 0; index < 8; index++) begin
      value = 32'(next_random());
      write_register(RegBlend, value);
      expect_register(RegBlend, value & BlendRegisterMask, "BLEND");
      value = 32'(next_random());
      write_register(RegConstant, value);
      expect_register(RegConstant, value, "CONSTANT");
      value = 32'(next_random());
      write_register(RegClearColor, value);
      expect_register(RegClearColor, value, "CLEAR_COLOR");
    end
    write_register(8'h18, 32'hffff_ffff);
    expect_register(8'h18, 32'h0, "unmapped");
    expect_register(8'hfc, 32'h0, "unmapped");
    write_register(RegDropped, 32'hffff_ffff);
    expect_register(RegDropped, 32'h0, "DROPPED written");
    write_register(RegClearColor | 8'h3, 32'h5555_aaaa);
    expect_register(RegClearColor | 8'h1, 32'h5555_aaaa, "byte address bits ignored");
    u_ahb.push('{select: 1'b1, trans: 2'b10, write: 1'b1, size: 3'd0, address: RegConstant, data: 32'h0102_0304});
    u_ahb.wait_idle();
    note_write(RegConstant, 32'h0102_0304);
    expect_register(RegConstant, 32'h0102_0304, "byte-sized write");
    u_ahb.push('{select: 1'b0, trans: 2'b10, write: 1'b1, size: 3'd2, address: RegConstant, data: 32'h1});
    u_ahb.push('{select: 1'b1, trans: 2'b00, write: 1'b1, size: 3'd2, address: RegConstant, data: 32'h2});
    u_ahb.push('{select: 1'b1, trans: 2'b01, write: 1'b1, size: 3'd2, address: RegConstant, data: 32'h3});
    u_ahb.wait_idle();
    expect_register(RegConstant, 32'h0102_0304, "unselected, IDLE and BUSY transfers");
    u_ahb.push_write(RegCommand, 32'h0);
    u_ahb.push_read(RegStatus);
    u_ahb.read_data.delete();
    u_ahb.wait_idle();
    status = u_ahb.read_data.pop_front();
    if (status[0]) fail("COMMAND code 0 set busy");

    // a status read in the transfer right after each command
    for (int code = 1; code <= 3; code++) begin
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        u_ahb.read_data.delete();
        u_ahb.push_write(RegCommand, 32'(code));
        u_ahb.push_read(RegStatus);
        u_ahb.wait_idle(2000);
        note_write(RegCommand, 32'(code));
        status = u_ahb.read_data.pop_front();
        if (!status[0]) fail($sformatf("STATUS read right after command %0d shows busy 0", code));
        wait_not_busy();
        if (code == CommandApply) expect_state_lost = 1'b0;
      end
    end
    check_status("after the commands");

    for (int index = 0; index < 4; index++) tiles[index] = 16'h0500 + 16'(index);

    // apply, fast clear and flush in back-to-back transfers, and a shadow write behind them
    apply_state(BlendAdditive, 32'h0, Red);
    warm_tiles(tiles);
    for (int index = 0; index < 8; index++) send_pixel(tiles[index % 4], 4'(index), small_color(), 16'hffff);
    wait_sent();
    u_ahb.read_data.delete();
    u_ahb.longest_wait = 0;
    u_ahb.push_write(RegBlend, BlendOver);
    u_ahb.push_write(RegConstant, 32'h1122_3344);
    u_ahb.push_write(RegClearColor, Blue);
    u_ahb.push_write(RegCommand, 32'(CommandApply));
    u_ahb.push_write(RegCommand, 32'(CommandFastClear));
    u_ahb.push_write(RegCommand, 32'(CommandFlush));
    u_ahb.push_read(RegStatus);
    u_ahb.push_write(RegClearColor, Red);
    u_ahb.wait_idle(4000);
    note_write(RegBlend, BlendOver);
    note_write(RegConstant, 32'h1122_3344);
    note_write(RegClearColor, Blue);
    note_write(RegCommand, 32'(CommandApply));
    note_write(RegCommand, 32'(CommandFastClear));
    note_write(RegCommand, 32'(CommandFlush));
    note_write(RegClearColor, Red);
    status = u_ahb.read_data.pop_front();
    if (!status[0]) fail("STATUS right after three queued commands shows busy 0");
    if (u_ahb.longest_wait == 0) fail("a COMMAND write behind a command in flight did not wait");
    wait_not_busy();
    expect_state_lost = 1'b0;
    expect_register(RegClearColor, Red, "shadow write behind the commands");
    command(CommandApply);
    warm_tiles(tiles);
    command(CommandFastClear);
    flush_and_check("fast clear in the last applied color");

    // records queued ahead of each command are processed before it
    queued_then_command(tiles, CommandFlush, 16'h0);
    queued_then_command(tiles, CommandApply, 16'h0);
    queued_then_command(tiles, CommandFastClear, 16'h0);
    queued_then_command(tiles, CommandFastClear, 16'h0510);
    queued_then_command(tiles, CommandFlush, 16'h0511);
    check_status("queued records");
  endtask

  task automatic wait_request(input int unsigned limit = 2000);
    int unsigned requests;
    int unsigned cycles;
    requests = u_l2.requests;
    wait_sent();
    cycles = 0;
    while (u_l2.requests == requests && cycles < limit) begin
      wait_core(1);
      cycles++;
    end
  endtask

  task automatic test_core_reset();
    logic [15:0] tiles [4];
    logic [15:0] tile;
    logic [31:0] status;
    logic [31:0] dropped;
    int unsigned evictions;
    int unsigned fills;
    int unsigned cycles;
    longint unsigned started;

    apply_state(BlendOver, 32'h5060_7080, Red);

    // a core reset in each cycle of a fill
    for (int delay = 0; delay < 36; delay++) begin
      tile = fresh_tile();
      preload_tile(tile, data_image(tile));
      send_pixel(tile, 4'(delay % 16), pick_color(next_random()), 16'hffff);
      wait_request();
      wait_core(delay);
      core_reset_pulse(CoreResetCycles, real'(pick(100)) / 100.0);
      wait_core_running();
      send_pixel(tile, 4'(delay % 16), pick_color(next_random()), 16'hffff);

      // beats of the cut fill that turn up inside the new one must be dropped and counted
      wait_request();
      u_l2.strays_wanted = 2;
      flush_and_check($sformatf("core reset %0d cycles into a fill", delay));
    end

    // a core reset in each cycle of an eviction
    for (int delay = 0; delay < 36; delay++) begin
      for (int index = 0; index < 4; index++) begin
        tiles[index] = fresh_tile();
        preload_tile(tiles[index], clear_image(32'(next_random())));
        send_pixel(tiles[index], 4'(index), pick_color(next_random()), 16'h0001);
      end
      tile = fresh_tile();
      preload_tile(tile, clear_image(32'h0));
      u_l2.evict_mode = delay % 2 == 0 ? u_l2.EvictReadyAlways : u_l2.EvictReadyToggle;
      evictions = u_l2.evictions_done;
      send_pixel(tile, 4'd0, 64'd0, 16'h0000);
      wait_sent();
      cycles = 0;
      while (!(l2_evict_valid && l2_evict_ready) && cycles < 2000) begin
        wait_core(1);
        cycles++;
      end
      wait_core(delay);
      core_reset_pulse(CoreResetCycles, real'(pick(100)) / 100.0);
      wait_core_running();
      u_l2.evict_mode = u_l2.EvictReadyAlways;
      for (int index = 0; index < 4; index++) send_pixel(tiles[index], 4'(index), small_color(), 16'h0010);
      flush_and_check($sformatf("core reset %0d cycles into an eviction", delay));
    end

    // in mid-traffic, with a record and a fill beat offered in the first cycle after the reset
    apply_state(BlendAdditive, 32'h0, 32'h0);
    random_l2_behaviour();
    for (int index = 0; index < 80; index++) send(random_record(16'h0600 + 16'(pick(6))));
    wait_core(60);
    fork
      core_reset_pulse(CoreResetCycles, 0.37);
    join_none
    wait_core(4);
    drop_unsent();
    wait (core_rst_n == 1'b0);
    u_l2.stray_at_release = 1'b1;
    send(random_record(16'h0600));
    wait (core_rst_n == 1'b1);
    wait_core_running();
    reset_l2_behaviour();
    for (int index = 0; index < 40; index++) send(random_record(16'h0600 + 16'(pick(6))));
    flush_and_check("core reset in traffic");
    check_status("core reset in traffic");

    // two tiles resident and stray beats counted ahead of the reset
    fills = u_l2.fills_done;
    for (int index = 0; index < 2; index++) send_pixel(fresh_tile(), 4'(index), 64'd0, 16'h0000);
    wait_sent();
    wait_fills(fills + 2);
    u_l2.strays_wanted = 5;
    while (u_l2.strays_wanted > 0) wait_core(10);
    wait_fabric(40);
    read_register(RegStatus, status);
    if ($countones(status[7:4]) != 2) fail($sformatf("STATUS.resident %b with two tiles resident", status[7:4]));
    read_register(RegDropped, dropped);
    if (dropped == 0 || dropped != 32'(u_l2.strays_accepted)) begin
      fail($sformatf("DROPPED reads %0d after %0d stray beats", dropped, u_l2.strays_accepted));
    end

    // the core held in reset while the fabric writes and commands
    core_rst_n = 1'b0;
    wait_fabric(12);
    read_register(RegStatus, status);
    if (!status[2] || !status[1]) fail($sformatf("STATUS %08h during a core reset", status));
    if (status[7:4] != 4'd0) fail($sformatf("STATUS.resident %b during a core reset", status[7:4]));
    expect_register(RegDropped, 32'h0, "during a core reset");
    u_ahb.longest_wait = 0;
    write_register(RegBlend, BlendAdditive);
    write_register(RegConstant, 32'h0f0f_0f0f);
    for (int code = 1; code <= 3; code++) begin
      write_register(RegCommand, 32'(code));
      started = fabric_cycle;
      status = 32'h1;
      while (status[0] && fabric_cycle < started + 20) read_register(RegStatus, status);
      if (status[0] || fabric_cycle > started + 10) begin
        fail($sformatf("command %0d written during a core reset kept busy for %0d fabric cycles", code,
                       fabric_cycle - started));
      end
      if (!status[1]) fail("state_lost clear after a command during a core reset");
    end
    if (u_ahb.longest_wait > 8) fail($sformatf("AHB waited %0d cycles on a core in reset", u_ahb.longest_wait));
    wait_core(200);
    core_rst_n = 1'b1;
    wait_core_running();
    wait_not_busy();
    check_status("after a long core reset");
    tile = fresh_tile();
    send_pixel(tile, 4'd1, pick_color(next_random()), 16'hffff);
    flush_and_check("reset state applied after a core reset");
    command(CommandApply);
    expect_state_lost = 1'b0;
    check_status("apply after a core reset");
  endtask

  // an apply write cut by one reset or both, timed from the write's address phase
  task automatic cut_apply(input realtime delay, input logic core, input logic fabric);
    int unsigned edges;
    u_ahb.push_write(RegCommand, 32'(CommandApply));
    edges = 0;
    while (!(u_ahb.address_active && u_ahb.address_phase.address == RegCommand) && edges < 2000) begin
      @(posedge fabric_clk);
      #(DriveDelay * 2);
      edges++;
    end
    #(delay);
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    fork
      if (core) begin
        repeat (CoreResetCycles) @(posedge core_clk);
        #(period_ns * real'(pick(100)) / 100.0);
        core_rst_n = 1'b1;
      end
      if (fabric) fabric_reset_release(FabricResetCycles + pick(2));
    join
    u_ahb.wait_idle(2000);
  endtask

  task automatic test_fabric_reset();
    logic [15:0] tiles [4];
    logic [31:0] old_blend;
    logic [31:0] old_constant;
    logic [31:0] old_clear;
    logic [31:0] new_blend;
    logic [31:0] new_constant;
    logic [31:0] new_clear;
    logic [31:0] status;
    longint unsigned released;
    int unsigned completed;
    int which;
    int outcomes [2];

    for (int index = 0; index < 4; index++) tiles[index] = 16'h0700 + 16'(index);
    apply_state(BlendOver, 32'h1020_3040, Red);

    // pixels go on through a fabric reset, and the registers return to their reset values
    for (int index = 0; index < 60; index++) send(random_record(tiles[pick(4)]));
    fabric_reset_assert(0.3);
    fabric_reset_release(FabricResetCycles);
    wait_sent();
    poll_not_busy();
    expect_register(RegBlend, BlendRegisterReset, "after a fabric reset");
    expect_register(RegConstant, 32'h0, "after a fabric reset");
    expect_register(RegClearColor, 32'h0, "after a fabric reset");
    check_status("after a fabric reset");
    flush_and_check("pixels through a fabric reset");

    // a transfer in the first cycle after the release
    for (int index = 0; index < 3; index++) begin
      fabric_reset_assert(real'(pick(100)) / 100.0);
      u_ahb.read_data.delete();
      new_blend = random_blend();
      if (index == 2) u_ahb.push_read(RegStatus);
      u_ahb.push_write(index == 1 ? RegConstant : RegBlend, new_blend);
      u_ahb.push_read(index == 1 ? RegConstant : RegBlend);
      u_ahb.push_write(RegCommand, 32'(CommandApply));
      u_ahb.push_read(RegStatus);
      completed = u_ahb.completed;
      fabric_reset_release(FabricResetCycles);
      released = fabric_cycle;
      while (u_ahb.completed == completed && fabric_cycle < released + 12) wait_fabric(1);
      if (u_ahb.completed == completed || fabric_cycle > released + 9) begin
        fail($sformatf("first transfer after a fabric reset took %0d fabric cycles", fabric_cycle - released));
      end
      u_ahb.wait_idle(200);
      if (u_ahb.completed == 0) fail("no transfer completed after the fabric reset");
      if (index == 2) begin
        status = u_ahb.read_data.pop_front();
        if (!status[1]) fail($sformatf("STATUS %08h in the first transfer after a fabric reset", status));
      end
      note_write(index == 1 ? RegConstant : RegBlend, new_blend);
      note_write(RegCommand, 32'(CommandApply));
      status = u_ahb.read_data.pop_front();
      if (status != (index == 1 ? new_blend : new_blend & BlendRegisterMask)) begin
        fail($sformatf("write in the first cycle after a fabric reset reads back %08h", status));
      end
      status = u_ahb.read_data.pop_front();
      if (!status[0]) fail("STATUS right after an apply following a fabric reset shows busy 0");
      wait_not_busy();
      expect_state_lost = 1'b0;
      check_status("first transfer after a fabric reset");
    end

    // an apply cut by a fabric reset at each point of its crossing
    outcomes[0] = 0;
    outcomes[1] = 0;
    for (int step = 0; step < 40; step++) begin
      old_blend = random_blend();
      old_constant = 32'(next_random());
      old_clear = 32'(next_random());
      apply_state(old_blend, old_constant, old_clear);
      new_blend = random_blend() ^ 32'h0000_0100;
      new_constant = ~old_constant;
      new_clear = ~old_clear;
      write_register(RegBlend, new_blend);
      write_register(RegConstant, new_constant);
      write_register(RegClearColor, new_clear);
      cut_apply(0.55 * real'(step) + 0.01 * real'(pick(50)), 1'b0, 1'b1);
      poll_not_busy();
      probe_applied(old_blend, old_constant, old_clear, new_blend & BlendRegisterMask, new_constant, new_clear, which);
      if (which < 0) fail($sformatf("apply cut by a fabric reset %0.2f ns after its write left a mixed state",
                                    0.55 * real'(step)));
      else outcomes[which]++;
    end
    $display("apply cut by a fabric reset: %0d not started, %0d completed", outcomes[0], outcomes[1]);

    // a fabric reset while a flush waits for l2_evict_ready, then a new apply
    apply_state(BlendAdditive, 32'h0, 32'h0);
    warm_tiles(tiles);
    for (int index = 0; index < 4; index++) send_pixel(tiles[index], 4'd2, small_color(), 16'hffff);
    wait_sent();
    u_l2.evict_mode = u_l2.EvictReadyHeld;
    write_register(RegCommand, 32'(CommandFlush));
    while (!l2_evict_valid) wait_core(1);
    wait_core(10);
    fabric_reset_assert(0.6);
    fabric_reset_release(FabricResetCycles);
    read_register(RegStatus, status);
    if (!status[0]) fail("STATUS.busy clear after a fabric reset while a flush runs");
    fork
      begin
        wait_core(300);
        u_l2.evict_mode = u_l2.EvictReadyToggle;
      end
    join_none
    write_register(RegBlend, BlendOver, 2000);
    write_register(RegConstant, 32'h7777_7777, 2000);
    write_register(RegCommand, 32'(CommandApply), 2000);
    read_register(RegStatus, status);
    if (!status[0]) fail("STATUS.busy clear right after an apply that follows a fabric reset");
    wait_not_busy();
    expect_state_lost = 1'b0;
    reset_l2_behaviour();
    for (int index = 0; index < 8; index++) send_pixel(tiles[index % 4], 4'(index), pick_color(next_random()), 16'hffff);
    flush_and_check("apply after a fabric reset during a flush");
  endtask

  // one reset, or both, at minimum length at a point of an apply's crossing
  task automatic reset_step(input int kind, input int step);
    logic [31:0] old_blend;
    logic [31:0] old_constant;
    logic [31:0] old_clear;
    logic [31:0] new_blend;
    logic [31:0] new_constant;
    logic [31:0] new_clear;
    int which;
    int unsigned count;

    random_l2_behaviour();
    count = 6 + pick(10);
    for (int index = 0; index < count; index++) send(random_record(16'h0800 + 16'(pick(6))));
    wait_sent();
    wait_core(20 + pick(20));
    old_blend = model.applied_blend;
    old_constant = model.applied_constant;
    old_clear = model.applied_clear;
    new_blend = random_blend() ^ 32'h0000_0100;
    new_constant = ~old_constant;
    new_clear = ~old_clear;
    write_register(RegBlend, new_blend);
    write_register(RegConstant, new_constant);
    write_register(RegClearColor, new_clear);
    cut_apply(1.1 * real'(step) + 0.01 * real'(pick(110)), kind != 1, kind != 0);
    wait_core_running();
    reset_l2_behaviour();
    poll_not_busy();
    if (kind == 1) begin
      probe_applied(old_blend, old_constant, old_clear, new_blend & BlendRegisterMask, new_constant, new_clear, which);
      if (which < 0) fail($sformatf("apply cut by a fabric reset at step %0d left a mixed state", step));
    end else begin
      check_status($sformatf("reset kind %0d step %0d", kind, step));
    end
    for (int index = 0; index < 4; index++) send(random_record(16'h0800 + 16'(pick(6))));
    flush_and_check($sformatf("reset kind %0d step %0d", kind, step));
    apply_state(random_blend(), 32'(next_random()), 32'(next_random()));
  endtask

  task automatic test_reset_sweep();
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 24; step++) reset_step(kind, step);
    end
    check_status("reset sweep");
  endtask

  task automatic test_random();
    logic [15:0] pool [10];
    int unsigned count;
    for (int index = 0; index < 10; index++) pool[index] = 16'h0900 + 16'(index);
    for (int phase = 0; phase < 24; phase++) begin
      random_l2_behaviour();
      se_gap_percent = pick(3) == 0 ? pick(60) : 0;
      u_l2.strays_wanted = pick(4) == 0 ? pick(10) : 0;
      count = 60 + pick(60);
      for (int index = 0; index < count; index++) send(random_record(pool[pick(3) == 0 ? pick(10) : pick(5)]));
      wait_sent();
      case (pick(6))
        0: command(CommandFlush);
        1: command(CommandFastClear);
        2: begin
          write_register(RegClearColor, 32'(next_random()));
          command(CommandFastClear);
        end
        default: apply_state(random_blend(), 32'(next_random()), 32'(next_random()));
      endcase
    end
    reset_l2_behaviour();
  endtask
