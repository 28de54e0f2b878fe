module banksia_tile_buffer #(
  parameter int LANES = 8
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                pipe_read_enable,
  input  logic [6:0]          pipe_read_address,
  input  logic                pipe_read_valid,
  input  logic                pipe_read_half,
  output logic [LANES*32-1:0] pipe_read_data,
  input  logic [3:0]          pipe_write_enable,
  input  logic [6:0]          pipe_write_address,
  input  logic [255:0]        pipe_write_data,
  input  logic [255:0]        pipe_write_mask,

  input  logic                seq_read_enable,
  input  logic [6:0]          seq_read_address,
  input  logic                seq_write_enable,
  input  logic [6:0]          seq_write_address,
  input  logic [255:0]        seq_write_data,

  output logic [255:0]        read_data
);

  logic                read_enable;
  logic [6:0]          read_address;
  logic [3:0]          write_enable;
  logic [6:0]          write_address;
  logic [255:0]        write_data;
  logic [255:0]        write_mask;
  logic [LANES*32-1:0] lane_read_data;
  logic                read_register_clk;

  // port mux
  // the sequencer only runs with no pixel in flight, so the two sides never meet on a port
  assign read_enable = pipe_read_enable | seq_read_enable;
  assign read_address = seq_read_enable ? seq_read_address : pipe_read_address;

  assign write_enable = pipe_write_enable | {4{seq_write_enable}};
  assign write_address = seq_write_enable ? seq_write_address : pipe_write_address;
  assign write_data = seq_write_enable ? seq_write_data : pipe_write_data;
  assign write_mask = seq_write_enable ? {256{1'b1}} : pipe_write_mask;

  // banks
  banksia_sram_128x64 u_bank0 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .write_mask    (write_mask[63:0])
  );

  banksia_sram_128x64 u_bank1 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .write_mask    (write_mask[127:64])
  );

  banksia_sram_128x64 u_bank2 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .write_mask    (write_mask[191:128])
  );

  banksia_sram_128x64 u_bank3 (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .write_mask    (write_mask[255:192])
  );

  // bank read register
  // The lanes take the read data from a register beside the bank pins, because the macros' clock-to-output
  // leaves too little of the cycle for lane stage 1. With four lanes a beat is half a word, and the half is
  // selected ahead of the register to halve its width.
  if (LANES == 8) begin : gen_full_word
    assign lane_read_data = read_data;
  end else begin : gen_half_word
    assign lane_read_data = pipe_read_half ? read_data[255:128] : read_data[127:0];
  end

  banksia_clock_gate u_read_register_gate (
    .clk         (core_clk),
    .enable      (pipe_read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_register_clk)
  );

  always_ff @(posedge read_register_clk) begin
    pipe_read_data <= lane_read_data;
  end

  assert property (@(posedge core_clk) disable iff (!rst_n) !(pipe_read_enable && seq_read_enable));
  assert property (@(posedge core_clk) disable iff (!rst_n) !(pipe_write_enable != 4'd0 && seq_write_enable));

endmodule
