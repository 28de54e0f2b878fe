module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  // read data free in every step, which includes whatever the macro can return
  (* anyseq *) reg [63:0] data;

  assign rdata_out = data;

endmodule
