package banksia_tb_pkg;

  import banksia_pkg::*;

  // one tile as the interface specification defines its content
  typedef struct {
    logic [31:0]  clear_bits;
    logic [31:0]  clear_color;
    logic [63:0]  equal;
    logic [255:0] words [32];
  } tile_image_t;

  // a fill request or a whole eviction seen by the L2 slice
  typedef struct {
    logic        eviction;
    logic [15:0] tile;
    tile_image_t image;
  } l2_event_t;

  localparam logic [31:0] BlendRegisterReset = 32'h0f00_1001;
  localparam logic [31:0] BlendRegisterMask = 32'h0f7f_f7ff;

  function automatic tile_image_t empty_image();
    /* verilator no_inline_task */
    tile_image_t image;
    image.clear_bits = '0;
    image.clear_color = '0;
    image.equal = '0;
    foreach (image.words[word]) image.words[word] = '0;
    return image;
  endfunction

  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH ERROR cycle %0d: %s", banksia_macro_trace::cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // the simulator copies every function into each caller, so the pure ones stay out of line to keep the build small
  function automatic logic [63:0] mix64(input logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [7:0] pick_byte(input logic [63:0] value);
    /* verilator no_inline_task */
    case (value[2:0])
      3'd0: return 8'd0;
      3'd1: return 8'd255;
      default: return value[15:8];
    endcase
  endfunction

  function automatic logic [31:0] pick_sample(input logic [63:0] value);
    /* verilator no_inline_task */
    logic [31:0] sample;
    for (int channel = 0; channel < 4; channel++) begin
      sample[8*channel +: 8] = pick_byte(mix64(value + 64'(channel)));
    end
    return sample;
  endfunction

  function automatic logic all_equal(input logic [127:0] fine_pixel);
    /* verilator no_inline_task */
    return fine_pixel[31:0] == fine_pixel[63:32] && fine_pixel[31:0] == fine_pixel[95:64]
      && fine_pixel[31:0] == fine_pixel[127:96];
  endfunction

  // content of a tile that the L2 holds before the block ever evicts it
  function automatic tile_image_t initial_image(input logic [63:0] seed, input logic [15:0] tile);
    /* verilator no_inline_task */
    tile_image_t image;
    logic [63:0] hash;
    logic [63:0] word_hash;
    logic [31:0] sample;
    hash = mix64(seed ^ (64'(tile) << 20));
    image = empty_image();
    if (hash[3:0] < 4'd3) begin
      image.clear_bits = '1;
      image.clear_color = pick_sample(hash >> 4);
      image.equal = '1;
      return image;
    end
    for (int word = 0; word < 32; word++) begin
      for (int half = 0; half < 2; half++) begin
        word_hash = mix64(hash + 64'(word * 2 + half));
        sample = pick_sample(word_hash);
        for (int index = 0; index < 4; index++) begin
          image.words[word][128*half + 32*index +: 32] =
            word_hash[63:62] == 2'b00 ? sample : pick_sample(mix64(word_hash + 64'(index + 1)));
        end
        image.equal[2*word + half] = all_equal(image.words[word][128*half +: 128]);
      end
    end
    return image;
  endfunction

  // FP16 to UNORM8
  function automatic logic [7:0] fp16_to_unorm8(input logic [15:0] value);
    /* verilator no_inline_task */
    logic [4:0] exponent;
    logic [9:0] mantissa;
    logic [31:0] product;
    logic [31:0] quotient;
    logic [31:0] remainder;
    logic [31:0] half;
    int shift;
    exponent = value[14:10];
    mantissa = value[9:0];
    if (exponent == 5'd31 && mantissa != 0) return 8'd0;
    if (value[15]) return 8'd0;
    if (exponent >= 5'd15) return 8'd255;
    if (exponent == 5'd0) return 8'd0;
    product = (32'd1024 + 32'(mantissa)) * 32'd255;
    shift = 25 - int'(exponent);
    quotient = product >> shift;
    remainder = product & ((32'd1 << shift) - 1);
    half = 32'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient++;
    return quotient[7:0];
  endfunction

  function automatic logic [31:0] convert_color(input logic [63:0] color);
    /* verilator no_inline_task */
    logic [31:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      result[8*channel +: 8] = fp16_to_unorm8(color[16*channel +: 16]);
    end
    return result;
  endfunction

  // FP16 channel values that reach every conversion case
  function automatic logic [15:0] pick_fp16(input logic [63:0] value);
    /* verilator no_inline_task */
    case (value[3:0])
      4'd0: return 16'h7e00;
      4'd1: return {1'b1, value[18:4]};
      4'd2: return 16'h7c00;
      4'd3: return 16'h3c00;
      4'd4: return {1'b0, 5'd15 + 5'(value[5:4]), value[15:6]};
      4'd5: return 16'h3800;
      4'd6: return {6'b0, value[13:4]};
      4'd7: return 16'h0000;
      default: return {2'b00, 4'(value[7:4] % 4'd11 + 4'd4), value[17:8]};
    endcase
  endfunction

  function automatic logic [63:0] pick_color(input logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] color;
    for (int channel = 0; channel < 4; channel++) begin
      color[16*channel +: 16] = pick_fp16(mix64(value + 64'(channel)));
    end
    return color;
  endfunction

  // blend arithmetic
  function automatic int factor_value(input logic [3:0] factor, input int channel,
                                      input logic [31:0] source, input logic [31:0] destination,
                                      input logic [31:0] constant);
    /* verilator no_inline_task */
    int source_channel;
    int source_alpha;
    int destination_channel;
    int destination_alpha;
    int constant_channel;
    int constant_alpha;
    source_channel = int'(source[8*channel +: 8]);
    source_alpha = int'(source[31:24]);
    destination_channel = int'(destination[8*channel +: 8]);
    destination_alpha = int'(destination[31:24]);
    constant_channel = int'(constant[8*channel +: 8]);
    constant_alpha = int'(constant[31:24]);
    case (factor)
      4'd0: return 0;
      4'd1: return 255;
      4'd2: return source_channel;
      4'd3: return 255 - source_channel;
      4'd4: return destination_channel;
      4'd5: return 255 - destination_channel;
      4'd6: return source_alpha;
      4'd7: return 255 - source_alpha;
      4'd8: return destination_alpha;
      4'd9: return 255 - destination_alpha;
      4'd10: return constant_channel;
      4'd11: return 255 - constant_channel;
      4'd12: return constant_alpha;
      4'd13: return 255 - constant_alpha;
      4'd14: begin
        if (channel == 3) return 255;
        return source_alpha < 255 - destination_alpha ? source_alpha : 255 - destination_alpha;
      end
      default: return 0;
    endcase
  endfunction

  function automatic int round_255(input int product);
    /* verilator no_inline_task */
    int quotient;
    if (product < 0) return 0;
    quotient = (product + 127) / 255;
    return quotient > 255 ? 255 : quotient;
  endfunction

  function automatic logic [31:0] blend_sample(input logic [31:0] blend, input logic [31:0] constant,
                                               input logic [31:0] source, input logic [31:0] destination);
    /* verilator no_inline_task */
    logic [31:0] result;
    logic [3:0] source_factor;
    logic [3:0] destination_factor;
    logic [2:0] equation;
    int s;
    int d;
    int fs;
    int fd;
    int value;
    for (int channel = 0; channel < 4; channel++) begin
      source_factor = channel == 3 ? blend[15:12] : blend[3:0];
      destination_factor = channel == 3 ? blend[19:16] : blend[7:4];
      equation = channel == 3 ? blend[22:20] : blend[10:8];
      s = int'(source[8*channel +: 8]);
      d = int'(destination[8*channel +: 8]);
      fs = factor_value(source_factor, channel, source, destination, constant);
      fd = factor_value(destination_factor, channel, source, destination, constant);
      case (equation)
        3'd1: value = round_255(s * fs - d * fd);
        3'd2: value = round_255(d * fd - s * fs);
        3'd3: value = s < d ? s : d;
        3'd4: value = s > d ? s : d;
        default: value = round_255(s * fs + d * fd);
      endcase
      result[8*channel +: 8] = blend[24 + channel] ? 8'(value) : destination[8*channel +: 8];
    end
    return result;
  endfunction

  // one pixel written into a tile image
  function automatic tile_image_t write_pixel(input tile_image_t image, input logic [127:0] record,
                                              input logic [31:0] blend, input logic [31:0] constant);
    /* verilator no_inline_task */
    logic [31:0] source;
    logic [255:0] word;
    logic [7:0] covered;
    int index;
    source = convert_color(record[63:0]);
    for (int row = 0; row < 2; row++) begin
      index = 2 * int'(record[83:80]) + row;
      covered = record[64 + 8*row +: 8];
      if (covered != 0) begin
        word = image.clear_bits[index] ? {8{image.clear_color}} : image.words[index];
        for (int sample = 0; sample < 8; sample++) begin
          if (covered[sample]) word[32*sample +: 32] = blend_sample(blend, constant, source, word[32*sample +: 32]);
        end
        image.words[index] = word;
        image.clear_bits[index] = 1'b0;
        image.equal[2*index] = all_equal(word[127:0]);
        image.equal[2*index + 1] = all_equal(word[255:128]);
      end
    end
    return image;
  endfunction

  function automatic tile_image_t fast_cleared(input tile_image_t image, input logic [31:0] color);
    /* verilator no_inline_task */
    image.clear_bits = '1;
    image.clear_color = color;
    image.equal = '1;
    return image;
  endfunction

  // the form in which a tile travels on the L2 channels
  function automatic tile_image_t travel_form(input tile_image_t image);
    /* verilator no_inline_task */
    tile_image_t result;
    result = empty_image();
    if (image.clear_bits == '1) begin
      result.clear_bits = '1;
      result.clear_color = image.clear_color;
      result.equal = '1;
      return result;
    end
    for (int word = 0; word < 32; word++) begin
      result.words[word] = image.clear_bits[word] ? {8{image.clear_color}} : image.words[word];
      result.equal[2*word +: 2] = image.clear_bits[word] ? 2'b11 : image.equal[2*word +: 2];
    end
    return result;
  endfunction

  function automatic logic [127:0] make_record(input logic [15:0] tile, input logic [3:0] coarse,
                                               input logic [63:0] color, input logic [15:0] coverage);
    /* verilator no_inline_task */
    return {28'd0, tile, coarse, coverage, color};
  endfunction

  // first differing place of two images in travel form
  function automatic string image_difference(input tile_image_t got, input tile_image_t expected);
    /* verilator no_inline_task */
    if (got.clear_bits != expected.clear_bits) begin
      return $sformatf("form: got %s tile, expected %s tile", got.clear_bits == '1 ? "clear" : "full",
                       expected.clear_bits == '1 ? "clear" : "full");
    end
    if (got.clear_color != expected.clear_color) begin
      return $sformatf("clear color %08h, expected %08h", got.clear_color, expected.clear_color);
    end
    for (int word = 0; word < 32; word++) begin
      for (int sample = 0; sample < 8; sample++) begin
        if (got.words[word][32*sample +: 32] != expected.words[word][32*sample +: 32]) begin
          return $sformatf("word %0d (coarse %0d row %0d) sample %0d: %08h, expected %08h", word, word / 2,
                           word % 2, sample, got.words[word][32*sample +: 32],
                           expected.words[word][32*sample +: 32]);
        end
      end
      if (got.equal[2*word +: 2] != expected.equal[2*word +: 2]) begin
        return $sformatf("word %0d equal bits %b, expected %b", word, got.equal[2*word +: 2],
                         expected.equal[2*word +: 2]);
      end
    end
    return "";
  endfunction

  localparam logic [15:0] VectorTileBase = 16'h2000;

  typedef enum logic [1:0] {
    TileAbsent,
    TileClean,
    TileDirty,
    TileClearedMaybe
  } residency_t;

  typedef struct packed {
    logic         command;
    logic [1:0]   code;
    logic [127:0] record;
    logic [31:0]  blend;
    logic [31:0]  constant;
    logic [31:0]  clear_color;
  } item_t;

  // records and commands are kept in acceptance order and resolved lazily, because the victim slot is free and a
  // clean tile can leave without any trace at the ports. A fill request or a command completion shows how far the
  // block has got, and every record up to that point is then applied and every eviction compared.
  class banksia_tb_model;

    residency_t residency [logic [15:0]];
    logic touched [logic [15:0]];
    tile_image_t content [logic [15:0]];
    tile_image_t l2_copy [logic [15:0]];
    item_t items [$];
    l2_event_t captured [$];
    logic [63:0] content_seed;

    logic [31:0] applied_blend;
    logic [31:0] applied_constant;
    logic [31:0] applied_clear;

    // blend vectors
    logic [15:0][31:0] vector_expected [int unsigned];
    logic vector_sent [int unsigned];
    int unsigned vector_checked;

    int unsigned records_resolved;
    int unsigned evictions_checked;
    int unsigned commands_resolved;

    function new();
      content_seed = 64'd1;
      applied_blend = BlendRegisterReset;
      applied_constant = '0;
      applied_clear = '0;
      vector_checked = 0;
      records_resolved = 0;
      evictions_checked = 0;
      commands_resolved = 0;
    endfunction

    function tile_image_t l2_image(input logic [15:0] tile);
      if (l2_copy.exists(tile)) return l2_copy[tile];
      return initial_image(content_seed, tile);
    endfunction

    function residency_t state_of(input logic [15:0] tile);
      if (residency.exists(tile)) return residency[tile];
      return TileAbsent;
    endfunction

    function tile_image_t image_of(input logic [15:0] tile);
      if (state_of(tile) == TileDirty || state_of(tile) == TileClearedMaybe) return content[tile];
      return l2_image(tile);
    endfunction

    function int dirty_count();
      int count;
      count = 0;
      foreach (residency[tile]) if (residency[tile] == TileDirty) count++;
      return count;
    endfunction

    function logic empty();
      return residency.size() == 0 && items.size() == 0 && captured.size() == 0;
    endfunction

    function void forget_tile(input logic [15:0] tile);
      residency.delete(tile);
      content.delete(tile);
      touched.delete(tile);
    endfunction

    function void push_record(input logic [127:0] record);
      items.push_back('{command: 1'b0, code: 2'd0, record: record, blend: '0, constant: '0, clear_color: '0});
    endfunction

    function void push_command(input logic [1:0] code, input logic [31:0] blend, input logic [31:0] constant,
                               input logic [31:0] clear_color);
      items.push_back('{command: 1'b1, code: code, record: '0, blend: blend, constant: constant,
                        clear_color: clear_color});
    endfunction

    function void compare_vectors(input logic [15:0] tile, input tile_image_t image);
      int unsigned number;
      logic [31:0] sample;
      if (tile < VectorTileBase || tile >= VectorTileBase + 16'd256) return;
      for (int coarse = 0; coarse < 16; coarse++) begin
        number = 16 * int'(tile - VectorTileBase) + coarse;
        if (vector_sent.exists(number)) begin
          vector_checked++;
          for (int sample_index = 0; sample_index < 16; sample_index++) begin
            sample = image.words[2*coarse + sample_index / 8][32*(sample_index % 8) +: 32];
            if (sample != vector_expected[number][sample_index]) begin
              fail($sformatf("blend vector case %0d sample %0d: block wrote %08h, vector file gives %08h", number,
                             sample_index, sample, vector_expected[number][sample_index]));
            end
          end
          vector_sent.delete(number);
        end
      end
    endfunction

    function void check_eviction(input l2_event_t eviction);
      residency_t state;
      tile_image_t expected;
      string difference;
      state = state_of(eviction.tile);
      if (state == TileAbsent || (state == TileClean && !touched.exists(eviction.tile))) begin
        fail($sformatf("eviction of tile %04h, which holds no dirty data", eviction.tile));
      end else begin
        expected = travel_form(image_of(eviction.tile));
        difference = image_difference(eviction.image, expected);
        if (difference != "") fail($sformatf("eviction of tile %04h: %s", eviction.tile, difference));
      end
      compare_vectors(eviction.tile, eviction.image);
      evictions_checked++;
      l2_copy[eviction.tile] = eviction.image;
      forget_tile(eviction.tile);
    endfunction

    function void resolve_record(input item_t item);
      logic [15:0] tile;
      tile = item.record[99:84];
      records_resolved++;
      case (state_of(tile))
        TileDirty: content[tile] = write_pixel(content[tile], item.record, applied_blend, applied_constant);
        TileClearedMaybe: begin
          content[tile] = write_pixel(content[tile], item.record, applied_blend, applied_constant);
          residency[tile] = TileDirty;
        end
        TileClean: begin
          if (item.record[79:64] != 0) begin
            content[tile] = write_pixel(l2_image(tile), item.record, applied_blend, applied_constant);
            residency[tile] = TileDirty;
            touched.delete(tile);
          end else begin
            touched[tile] = 1'b1;
          end
        end
        default: fail($sformatf("record to tile %04h completed without a fill request", tile));
      endcase
      if (tile >= VectorTileBase && tile < VectorTileBase + 16'd256) begin
        vector_sent[16 * int'(tile - VectorTileBase) + int'(item.record[83:80])] = 1'b1;
      end
    endfunction

    function void resolve_command(input item_t item);
      logic evicted [logic [15:0]];
      logic [15:0] keys [$];
      l2_event_t eviction;
      commands_resolved++;
      case (item.code)
        CommandApply: begin
          applied_blend = item.blend;
          applied_constant = item.constant;
          applied_clear = item.clear_color;
        end
        CommandFastClear: begin
          foreach (residency[tile]) keys.push_back(tile);
          foreach (keys[index]) begin
            if (residency[keys[index]] == TileClean) begin
              content[keys[index]] = fast_cleared(l2_image(keys[index]), applied_clear);
              residency[keys[index]] = TileClearedMaybe;
            end else begin
              content[keys[index]] = fast_cleared(content[keys[index]], applied_clear);
            end
          end
        end
        CommandFlush: begin
          foreach (residency[tile]) if (residency[tile] == TileDirty) keys.push_back(tile);
          while (captured.size() > 0) begin
            eviction = captured.pop_front();
            if (evicted.exists(eviction.tile)) fail($sformatf("tile %04h evicted twice by one flush", eviction.tile));
            evicted[eviction.tile] = 1'b1;
            check_eviction(eviction);
          end
          foreach (keys[index]) begin
            if (!evicted.exists(keys[index])) fail($sformatf("flush completed without evicting dirty tile %04h",
                                                             keys[index]));
          end
          residency.delete();
          content.delete();
          touched.delete();
        end
        default: ;
      endcase
    endfunction

    // a fill request ends the hits ahead of the record that missed
    function void resolve_request(input logic [15:0] tile);
      item_t item;
      logic [15:0] record_tile;
      while (items.size() > 0) begin
        item = items[0];
        if (item.command) begin
          resolve_command(item);
          void'(items.pop_front());
          continue;
        end
        record_tile = item.record[99:84];
        if (record_tile == tile) begin
          if (state_of(tile) == TileDirty) fail($sformatf("fill request for tile %04h, which is resident and dirty",
                                                          tile));
          if (captured.size() > 1) fail($sformatf("%0d evictions before the fill request for tile %04h",
                                                  captured.size(), tile));
          if (captured.size() == 0 && dirty_count() >= 4) begin
            fail($sformatf("fill request for tile %04h with four dirty tiles and no eviction", tile));
          end
          while (captured.size() > 0) check_eviction(captured.pop_front());
          forget_tile(tile);
          residency[tile] = TileClean;
          resolve_record(item);
          void'(items.pop_front());
          return;
        end
        if (state_of(record_tile) == TileAbsent) begin
          fail($sformatf("the record at the head needs tile %04h, but tile %04h was requested", record_tile, tile));
          return;
        end
        resolve_record(item);
        void'(items.pop_front());
      end
      fail($sformatf("fill request for tile %04h, which no waiting record needs", tile));
    endfunction

    function void resolve_all();
      item_t item;
      while (items.size() > 0) begin
        item = items.pop_front();
        if (item.command) resolve_command(item);
        else resolve_record(item);
      end
      if (captured.size() > 0) begin
        fail($sformatf("eviction of tile %04h with neither a fill request nor a flush after it", captured[0].tile));
        captured.delete();
      end
    endfunction

    // an eviction that a core reset cut off from its fill request must match the tile after some waiting records
    function void check_orphan(input l2_event_t eviction);
      tile_image_t image;
      logic matched;
      image = image_of(eviction.tile);
      matched = image_difference(eviction.image, travel_form(image)) == "";
      foreach (items[index]) begin
        if (matched || items[index].command) break;
        if (items[index].record[99:84] == eviction.tile) begin
          image = write_pixel(image, items[index].record, applied_blend, applied_constant);
          matched = image_difference(eviction.image, travel_form(image)) == "";
        end
      end
      if (!matched) fail($sformatf("eviction of tile %04h before a core reset matches no state of the tile",
                                   eviction.tile));
      evictions_checked++;
    endfunction

    function void core_reset();
      foreach (captured[index]) check_orphan(captured[index]);
      items.delete();
      captured.delete();
      residency.delete();
      content.delete();
      touched.delete();
      applied_blend = BlendRegisterReset;
      applied_constant = '0;
      applied_clear = '0;
    endfunction

  endclass

endpackage
