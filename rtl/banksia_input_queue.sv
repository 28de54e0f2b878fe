module banksia_input_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [99:0] write_record,

  input  logic        head_take,
  output logic        record_read,
  output logic [15:0] read_tile,
  output logic [3:0]  read_coarse,
  output logic        head_load,
  output logic        head_valid,
  output logic [99:0] head_record,
  output logic        queue_idle
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        empty;
  logic        read_valid;
  logic        head_open;
  logic        read_free;
  logic        read_advance;
  logic [6:0]  pointer_advanced;
  logic [6:0]  pointer_kept;
  logic [63:0] read_low;
  logic [35:0] read_high;
  logic [99:0] read_record;
  logic [27:0] unused_reserved;
  logic        head_clk;

  // pointers
  assign empty = write_pointer == read_pointer;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // the read enable arrives late from the hold, so it only selects between two values that already
  // include the reset
  assign pointer_advanced = rst_n ? read_pointer + 7'd1 : 7'd0;
  assign pointer_kept = rst_n ? read_pointer : 7'd0;

  always_ff @(posedge core_clk) begin
    read_pointer <= record_read ? pointer_advanced : pointer_kept;
  end

  // macros
  banksia_sram_64x64 u_ram_low (
    .clk           (core_clk),
    .read_enable   (record_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_low),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (write_record[63:0]),
    .write_mask    ({64{1'b1}})
  );

  // reserved record bits are stored as zero
  banksia_sram_64x64 u_ram_high (
    .clk           (core_clk),
    .read_enable   (record_read),
    .read_address  (read_pointer[5:0]),
    .read_data     ({unused_reserved, read_high}),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    ({28'd0, write_record[99:64]}),
    .write_mask    ({64{1'b1}})
  );

  // read stage and head advance
  // the macro output holds while read_enable is low, so it serves as the stage ahead of the head register
  assign read_free = !read_valid || !head_valid;
  assign head_open = !head_valid || head_take;
  assign read_advance = read_free || head_take;
  assign record_read = read_advance && !empty;
  assign head_load = head_open && read_valid;
  assign read_record = {read_high, read_low};
  assign read_tile = read_record[99:84];
  assign read_coarse = read_record[83:80];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (read_advance) begin
        read_valid <= !empty;
      end
      if (head_open) begin
        head_valid <= read_valid;
      end
    end
  end

  // head register
  banksia_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= read_record;
  end

  assign queue_idle = empty && !read_valid && !head_valid;

  // occupancy never exceeds the 64 entries
  assert property (@(posedge core_clk) disable iff (!rst_n) !write_enable || (write_pointer - read_pointer) != 7'd64);
  assert property (@(posedge core_clk) disable iff (!rst_n) !head_take || head_valid);

endmodule
