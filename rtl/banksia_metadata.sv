module banksia_metadata
  import banksia_pkg::Slots;
  import banksia_pkg::WordsPerTile;
(
  input  logic       core_clk,
  input  logic       rst_n,

  // pixel writes
  input  logic       pixel_write_valid,
  input  logic [6:0] pixel_write_address,
  input  logic [1:0] pixel_write_equal,

  // fill writes
  input  logic       fill_write_valid,
  input  logic [6:0] fill_write_address,
  input  logic [1:0] fill_write_equal,

  // eviction read
  input  logic [6:0] read_address,
  output logic [1:0] read_equal
);

  localparam int Words = Slots * WordsPerTile;

  // Bit 2w is the left fine pixel of word w and bit 2w+1 the right one. A cleared word needs no bits here,
  // because its eviction beat carries both equal bits set. The bits have no reset, since a word's bits are
  // always written by its fill or pixel write before the clear bit of the word is dropped.
  logic [2*Words-1:0] equal_bits;
  logic               write_valid;
  logic [6:0]         write_address;
  logic [1:0]         write_equal;

  assign write_valid = pixel_write_valid || fill_write_valid;
  assign write_address = pixel_write_valid ? pixel_write_address : fill_write_address;
  assign write_equal = pixel_write_valid ? pixel_write_equal : fill_write_equal;

  always_ff @(posedge core_clk) begin
    for (int word = 0; word < Words; word++) begin
      if (write_valid && write_address == 7'(word)) begin
        equal_bits[2*word +: 2] <= write_equal;
      end
    end
  end

  assign read_equal = equal_bits[2*read_address +: 2];

  // protocol checks
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(pixel_write_valid && fill_write_valid));
    end
  end

endmodule
