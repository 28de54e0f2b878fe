module banksia_input_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        port_valid,
  input  logic [99:0] port_record,

  input  logic        head_take,
  output logic        record_read,
  output logic        record_bypass,
  output logic [15:0] prefetch_tile,
  output logic [3:0]  prefetch_coarse,
  output logic        head_load,
  output logic        head_valid,
  output logic [99:0] head_record,
  output logic        queue_idle
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        empty;
  logic        queue_write;
  logic        read_valid;
  logic        read_open;
  logic        prefetch_valid;
  logic        prefetch_open;
  logic        bypass_ready;
  logic        prefetch_load;
  logic        head_open;
  logic [6:0]  write_advanced;
  logic [6:0]  write_kept;
  logic [6:0]  read_advanced;
  logic [6:0]  read_kept;
  logic [63:0] read_low;
  logic [35:0] read_high;
  logic [99:0] read_record;
  logic [99:0] prefetch_next;
  logic [99:0] prefetch_record;
  logic [27:0] unused_reserved;
  logic        prefetch_clk;
  logic        head_clk;

  // pointers
  // both enables arrive late from the hold, so they only select between two values that already include
  // the reset
  assign empty = write_pointer == read_pointer;
  assign write_advanced = rst_n ? write_pointer + 7'd1 : 7'd0;
  assign write_kept = rst_n ? write_pointer : 7'd0;
  assign read_advanced = rst_n ? read_pointer + 7'd1 : 7'd0;
  assign read_kept = rst_n ? read_pointer : 7'd0;

  always_ff @(posedge core_clk) begin
    write_pointer <= queue_write ? write_advanced : write_kept;
    read_pointer <= record_read ? read_advanced : read_kept;
  end

  // macros
  banksia_sram_64x64 u_ram_low (
    .clk           (core_clk),
    .read_enable   (record_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_low),
    .write_enable  (queue_write),
    .write_address (write_pointer[5:0]),
    .write_data    (port_record[63:0]),
    .write_mask    ({64{1'b1}})
  );

  // reserved record bits are stored as zero
  banksia_sram_64x64 u_ram_high (
    .clk           (core_clk),
    .read_enable   (record_read),
    .read_address  (read_pointer[5:0]),
    .read_data     ({unused_reserved, read_high}),
    .write_enable  (queue_write),
    .write_address (write_pointer[5:0]),
    .write_data    ({28'd0, port_record[99:64]}),
    .write_mask    ({64{1'b1}})
  );

  // read stage, prefetch and head advance
  // The macro output holds while read_enable is low, so it serves as the read stage. Each advance is a
  // prepared term or-ed with the late head take.
  assign head_open = !head_valid || head_take;
  assign head_load = head_open && prefetch_valid;
  assign prefetch_open = !prefetch_valid || head_open;
  assign read_open = !read_valid || prefetch_open;
  assign record_read = read_open && !empty;
  assign read_record = {read_high, read_low};

  // bypass
  // A record that finds the queue and its read stage empty goes from the port register straight into the
  // prefetch register, because a pass through the macros would reach the head two edges later. The macros'
  // write enable then depends on the head take and arrives as late as the read enable.
  assign bypass_ready = port_valid && empty && !read_valid;
  assign record_bypass = bypass_ready && prefetch_open;
  assign queue_write = port_valid && !record_bypass;
  assign prefetch_load = prefetch_open && (read_valid || bypass_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (read_open) begin
        read_valid <= !empty;
      end
      if (prefetch_open) begin
        prefetch_valid <= read_valid || bypass_ready;
      end
      if (head_open) begin
        head_valid <= prefetch_valid;
      end
    end
  end

  // prefetch register
  assign prefetch_next = read_valid ? read_record : port_record;

  banksia_clock_gate u_prefetch_gate (
    .clk         (core_clk),
    .enable      (prefetch_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_record <= prefetch_next;
  end

  assign prefetch_tile = prefetch_record[99:84];
  assign prefetch_coarse = prefetch_record[83:80];

  // head register
  banksia_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= prefetch_record;
  end

  assign queue_idle = empty && !read_valid && !prefetch_valid && !head_valid;

  // occupancy never exceeds the 64 entries
  assert property (@(posedge core_clk) disable iff (!rst_n) !queue_write || (write_pointer - read_pointer) != 7'd64);
  assert property (@(posedge core_clk) disable iff (!rst_n) !head_take || head_valid);

  // a bypassed record overtakes nothing and is never written to or read from the macros
  assert property (@(posedge core_clk) disable iff (!rst_n) !record_bypass || (empty && !read_valid));
  assert property (@(posedge core_clk) disable iff (!rst_n) !(record_bypass && (record_read || queue_write)));

endmodule
