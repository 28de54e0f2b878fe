module banksia_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import banksia_tb_pkg::*;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [7:0]  address;
    logic [31:0] data;
  } transfer_t;

  transfer_t pending [$];
  logic [31:0] read_data [$];
  int unsigned completed;
  int unsigned abandoned;
  int unsigned last_wait;
  int unsigned longest_wait;
  int unsigned reset_edges;
  realtime drive_delay;

  logic address_active;
  transfer_t address_phase;
  logic data_active;
  transfer_t data_phase;
  int unsigned data_wait;
  logic taken;

  // the bus multiplexer gives the slave its own ready only in its data phase
  logic slave_data_phase;
  assign hready = slave_data_phase ? hreadyout : 1'b1;

  function automatic void sample_edge();
    if (!hresetn) begin
      reset_edges++;
      if (reset_edges >= 4 && !hreadyout) fail("ahb_hreadyout low during fabric reset");
      if (hresp) fail("ahb_hresp not OKAY during fabric reset");
      if (data_active) abandoned++;
      data_active = 1'b0;
      address_active = 1'b0;
      taken = 1'b1;
      return;
    end
    reset_edges = 0;
    if (hresp) fail("ahb_hresp not OKAY");
    taken = hready;
    if (!hready) begin
      data_wait++;
      return;
    end
    if (data_active) begin
      if (!data_phase.write) read_data.push_back(hrdata);
      completed++;
      last_wait = data_wait;
      if (data_wait > longest_wait) longest_wait = data_wait;
    end
    data_active = address_active && address_phase.select && address_phase.trans[1];
    data_phase = address_phase;
    data_wait = 0;
    address_active = 1'b0;
  endfunction

  // write data follows its data phase even when reset has just fallen, because the slave still runs for two edges.
  // A master in reset otherwise drives zero.
  function automatic void drive();
    if (taken) begin
      slave_data_phase = data_active && hresetn;
      hwdata = data_active && data_phase.write ? data_phase.data : hresetn ? 32'h0bad_0bad : 32'h0;
    end
    if (!hresetn) begin
      hsel = 1'b0;
      htrans = 2'b00;
      slave_data_phase = 1'b0;
      return;
    end
    if (!taken) return;
    if (pending.size() > 0) begin
      address_phase = pending.pop_front();
      address_active = 1'b1;
      hsel = address_phase.select;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
      haddr = address_phase.address;
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
    end
  endfunction

  function automatic void push_write(input logic [7:0] address, input logic [31:0] data);
    pending.push_back('{select: 1'b1, trans: 2'b10, write: 1'b1, size: 3'd2, address: address, data: data});
  endfunction

  function automatic void push_read(input logic [7:0] address);
    pending.push_back('{select: 1'b1, trans: 2'b10, write: 1'b0, size: 3'd2, address: address, data: '0});
  endfunction

  function automatic void push(input transfer_t transfer);
    pending.push_back(transfer);
  endfunction

  function automatic logic idle();
    return pending.size() == 0 && !address_active && !data_active;
  endfunction

  // waits are counted in fabric edges, and a transfer that never ends is an error
  task automatic wait_idle(input int unsigned limit = 64);
    int unsigned edges;
    edges = 0;
    while (!idle()) begin
      @(posedge hclk);
      #(drive_delay * 2);
      edges++;
      if (edges > limit) begin
        fail($sformatf("AHB transfers not complete after %0d fabric cycles", limit));
        pending.delete();
        return;
      end
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input int unsigned limit = 64);
    push_write(address, data);
    wait_idle(limit);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, input int unsigned limit = 64);
    read_data.delete();
    push_read(address);
    wait_idle(limit);
    data = read_data.size() > 0 ? read_data.pop_front() : 32'hxxxx_xxxx;
  endtask

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    slave_data_phase = 1'b0;
    completed = 0;
    abandoned = 0;
    last_wait = 0;
    longest_wait = 0;
    reset_edges = 0;
    drive_delay = 0.1;
    address_active = 1'b0;
    address_phase = '0;
    data_active = 1'b0;
    data_phase = '0;
    data_wait = 0;
    taken = 1'b1;
    forever begin
      @(posedge hclk);
      sample_edge();
      #(drive_delay);
      drive();
    end
  end

endmodule
