module banksia_tile_buffer (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         pipe_read_enable,
  input  logic [6:0]   pipe_read_address,
  input  logic [3:0]   pipe_write_enable,
  input  logic [6:0]   pipe_write_address,
  input  logic [255:0] pipe_write_data,
  input  logic [255:0] pipe_write_mask,

  input  logic         seq_read_enable,
  input  logic [6:0]   seq_read_address,
  input  logic         seq_write_enable,
  input  logic [6:0]   seq_write_address,
  input  logic [255:0] seq_write_data,

  output logic [255:0] read_data
);

  logic         read_enable;
  logic [6:0]   read_address;
  logic [3:0]   write_enable;
  logic [6:0]   write_address;
  logic [255:0] write_data;
  logic [255:0] write_mask;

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

  assert property (@(posedge core_clk) disable iff (!rst_n) !(pipe_read_enable && seq_read_enable));
  assert property (@(posedge core_clk) disable iff (!rst_n) !(pipe_write_enable != 4'd0 && seq_write_enable));

endmodule
