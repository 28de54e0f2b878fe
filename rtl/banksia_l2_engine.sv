module banksia_l2_engine
  import banksia_pkg::SamplesPerWord;
  import banksia_pkg::WordsPerTile;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         scan_en,

  // directory
  input  logic         evict_start,
  input  logic [1:0]   evict_slot,
  input  logic [15:0]  evict_tile,
  output logic         evict_done,
  input  logic         fill_start,
  input  logic [1:0]   fill_slot,
  input  logic [15:0]  fill_tile,
  output logic         fill_clear_valid,
  output logic [31:0]  fill_clear_color,
  output logic [1:0]   fill_write_equal,
  output logic         fill_done,
  input  logic [127:0] clear_bits,
  input  logic [127:0] clear_colors,
  output logic [7:0]   dropped_count,

  // equal bits of the word being evicted
  input  logic [1:0]   evict_read_equal,

  // tile-buffer ports
  output logic         seq_read_enable,
  output logic [6:0]   seq_read_address,
  input  logic [255:0] tile_read_data,
  output logic         seq_write_enable,
  output logic [6:0]   seq_write_address,
  output logic [255:0] seq_write_data,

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
  output logic [4:0]   l2_evict_beat
);

  // An eviction read is issued only against a free skid-buffer entry (a credit), and the credit returns when
  // the beat moves on to the output register. A credit comes back four edges after its read is issued (read
  // address register, bank read into the buffer, output register, credit count), so four entries keep one
  // beat a cycle. At most four beats are then in flight or buffered when l2_evict_ready falls, and all fit.
  localparam int BufferDepth = 4;
  localparam logic [2:0] Credits = 3'(BufferDepth);
  localparam logic [4:0] LastBeat = 5'(WordsPerTile - 1);

  // fill request
  logic        request_pending;
  logic [15:0] request_tile;
  logic [1:0]  target_slot;
  logic        fill_outstanding;
  logic [4:0]  expected_beat;

  always_ff @(posedge core_clk) begin
    if (fill_start) begin
      request_tile <= fill_tile;
      target_slot <= fill_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_pending) begin
      l2_req_tile <= request_tile;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      l2_req_valid <= 1'b0;
    end else if (fill_start) begin
      request_pending <= 1'b1;
    end else if (request_pending) begin
      request_pending <= 1'b0;
      l2_req_valid <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  // fill port register
  logic         fill_port_clk;
  logic         port_valid;
  logic [255:0] port_data;
  logic [1:0]   port_equal;
  logic         port_clear;
  logic         port_last;
  logic [15:0]  port_tile;
  logic [4:0]   port_beat;

  banksia_clock_gate u_fill_port_gate (
    .clk         (core_clk),
    .enable      (l2_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_port_clk)
  );

  always_ff @(posedge fill_port_clk) begin
    port_data <= l2_fill_data;
    port_equal <= l2_fill_equal;
    port_clear <= l2_fill_clear;
    port_last <= l2_fill_last;
    port_tile <= l2_fill_tile;
    port_beat <= l2_fill_beat;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_fill_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      l2_fill_ready <= rst_next_n;
      port_valid <= l2_fill_valid && l2_fill_ready;
    end
  end

  // beat check
  // A beat counts only with its last flag where the channel puts it (the clear beat or beat 31). Any other
  // beat is dropped and counted like a stray one.
  logic port_framed;
  logic port_expected;
  logic take_data;
  logic take_clear;
  logic take_drop;
  logic fill_end;

  assign port_framed = port_last == (port_clear || port_beat == LastBeat);
  assign port_expected = fill_outstanding && port_framed && port_tile == l2_req_tile && port_beat == expected_beat;
  assign take_data = port_valid && port_expected && !port_clear;
  assign take_clear = port_valid && port_expected && port_clear && expected_beat == 5'd0;
  assign take_drop = port_valid && !take_data && !take_clear;
  assign fill_end = take_clear || (take_data && expected_beat == LastBeat);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_outstanding <= 1'b0;
      expected_beat <= '0;
    end else if (l2_req_valid && l2_req_ready) begin
      fill_outstanding <= 1'b1;
      expected_beat <= '0;
    end else if (fill_end) begin
      fill_outstanding <= 1'b0;
    end else if (take_data) begin
      expected_beat <= expected_beat + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (take_drop && dropped_count != 8'hff) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // fill write register
  logic fill_write_clk;

  banksia_clock_gate u_fill_write_gate (
    .clk         (core_clk),
    .enable      (take_data || take_clear),
    .test_enable (scan_en),
    .gated_clk   (fill_write_clk)
  );

  always_ff @(posedge fill_write_clk) begin
    seq_write_address <= {target_slot, port_beat};
    seq_write_data <= port_data;
    fill_write_equal <= port_equal;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seq_write_enable <= 1'b0;
      fill_clear_valid <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      seq_write_enable <= take_data;
      fill_clear_valid <= take_clear;
      fill_done <= fill_end;
    end
  end

  assign fill_clear_color = seq_write_data[31:0];

  // eviction issue
  logic       evict_issuing;
  logic       evict_cleared;
  logic [1:0] evict_slot_held;
  logic [4:0] issue_beat;
  logic [2:0] credit_count;
  logic       issue;
  logic       final_issue;
  logic       buffer_pop;

  assign issue = evict_issuing && credit_count != 3'd0;
  assign final_issue = evict_cleared || issue_beat == LastBeat;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evict_issuing <= 1'b0;
      evict_cleared <= 1'b0;
      evict_slot_held <= '0;
      issue_beat <= '0;
    end else if (evict_start) begin
      evict_issuing <= 1'b1;
      evict_cleared <= &clear_bits[WordsPerTile*evict_slot +: WordsPerTile];
      evict_slot_held <= evict_slot;
      issue_beat <= '0;
    end else if (issue) begin
      evict_issuing <= !final_issue;
      issue_beat <= issue_beat + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count <= Credits;
    end else if (issue && !buffer_pop) begin
      credit_count <= credit_count - 3'd1;
    end else if (buffer_pop && !issue) begin
      credit_count <= credit_count + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (evict_start) begin
      l2_evict_tile <= evict_tile;
    end
  end

  // read address register
  logic issue_valid;
  logic issue_clear;
  logic issue_last;

  always_ff @(posedge core_clk) begin
    seq_read_address <= {evict_slot_held, issue_beat};
    issue_clear <= evict_cleared;
    issue_last <= final_issue;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seq_read_enable <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      seq_read_enable <= issue && !evict_cleared;
      issue_valid <= issue;
    end
  end

  // macro access
  logic       access_valid;
  logic       access_clear;
  logic       access_last;
  logic       access_substitute;
  logic [1:0] access_equal;
  logic [4:0] access_beat;

  always_ff @(posedge core_clk) begin
    access_clear <= issue_clear;
    access_last <= issue_last;
    access_substitute <= clear_bits[seq_read_address];
    access_equal <= evict_read_equal;
    access_beat <= seq_read_address[4:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
    end
  end

  // clear substitution
  logic [31:0]  evict_color;
  logic [255:0] beat_data;
  logic [1:0]   beat_equal;

  assign evict_color = clear_colors[32*evict_slot_held +: 32];

  always_comb begin
    if (access_clear) begin
      beat_data = {224'd0, evict_color};
    end else if (access_substitute) begin
      beat_data = {SamplesPerWord{evict_color}};
    end else begin
      beat_data = tile_read_data;
    end
  end

  assign beat_equal = (access_clear || access_substitute) ? 2'b11 : access_equal;

  // skid buffer
  // The entries take the bank outputs directly and are the read data register, so they belong next to the
  // banks. Bank data arrives 218 ps after the edge and passes only the substitution mux on its way in.
  logic [BufferDepth-1:0]        write_pointer;
  logic [BufferDepth-1:0]        read_pointer;
  logic [2:0]                    buffer_count;
  logic [BufferDepth-1:0][255:0] buffer_data;
  logic [BufferDepth-1:0][1:0]   buffer_equal;
  logic [BufferDepth-1:0]        buffer_clear;
  logic [BufferDepth-1:0]        buffer_last;
  logic [BufferDepth-1:0][4:0]   buffer_beat;

  for (genvar entry = 0; entry < BufferDepth; entry++) begin : gen_entry
    logic entry_clk;

    banksia_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (access_valid && write_pointer[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_data[entry] <= beat_data;
      buffer_equal[entry] <= beat_equal;
      buffer_clear[entry] <= access_clear;
      buffer_last[entry] <= access_last;
      buffer_beat[entry] <= access_beat;
    end
  end

  assign buffer_pop = buffer_count != 3'd0 && (!l2_evict_valid || l2_evict_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= BufferDepth'(1);
      read_pointer <= BufferDepth'(1);
      buffer_count <= '0;
    end else begin
      if (access_valid) begin
        write_pointer <= {write_pointer[BufferDepth-2:0], write_pointer[BufferDepth-1]};
      end
      if (buffer_pop) begin
        read_pointer <= {read_pointer[BufferDepth-2:0], read_pointer[BufferDepth-1]};
      end
      if (access_valid && !buffer_pop) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (buffer_pop && !access_valid) begin
        buffer_count <= buffer_count - 3'd1;
      end
    end
  end

  // output register
  logic [255:0] head_data;
  logic [1:0]   head_equal;
  logic         head_clear;
  logic         head_last;
  logic [4:0]   head_beat;
  logic         evict_port_clk;

  always_comb begin
    head_data = '0;
    head_equal = '0;
    head_clear = 1'b0;
    head_last = 1'b0;
    head_beat = '0;
    for (int entry = 0; entry < BufferDepth; entry++) begin
      if (read_pointer[entry]) begin
        head_data = head_data | buffer_data[entry];
        head_equal = head_equal | buffer_equal[entry];
        head_clear = head_clear | buffer_clear[entry];
        head_last = head_last | buffer_last[entry];
        head_beat = head_beat | buffer_beat[entry];
      end
    end
  end

  banksia_clock_gate u_evict_port_gate (
    .clk         (core_clk),
    .enable      (buffer_pop),
    .test_enable (scan_en),
    .gated_clk   (evict_port_clk)
  );

  always_ff @(posedge evict_port_clk) begin
    l2_evict_data <= head_data;
    l2_evict_equal <= head_equal;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_evict_valid <= 1'b0;
      l2_evict_clear <= 1'b0;
      l2_evict_last <= 1'b0;
      l2_evict_beat <= '0;
    end else begin
      l2_evict_valid <= buffer_count != 3'd0 || (l2_evict_valid && !l2_evict_ready);
      if (buffer_pop) begin
        l2_evict_clear <= head_clear;
        l2_evict_last <= head_last;
        l2_evict_beat <= head_beat;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evict_done <= 1'b0;
    end else begin
      evict_done <= l2_evict_valid && l2_evict_ready && l2_evict_last;
    end
  end

  // protocol checks
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (credit_count + 3'(issue_valid) + 3'(access_valid) + buffer_count == Credits);
      assert (!(evict_start && (evict_issuing || l2_evict_valid || buffer_count != 3'd0)));
      assert (!(fill_start && (request_pending || l2_req_valid || fill_outstanding)));
      assert (!(evict_start && fill_start));
    end
  end

endmodule
