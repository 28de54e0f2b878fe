`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CorePeriod = 0.943;
  localparam real FabricPeriod = 2.0;
  localparam int CoreResetCycles = 17;
  localparam int FabricResetCycles = 8;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         se_valid = 1'b0;
  logic         se_ready;
  logic [127:0] se_data = 'x;

  logic         l2_req_valid;
  logic         l2_req_ready = 1'b1;
  logic [15:0]  l2_req_tile;

  logic         l2_fill_valid = 1'b0;
  logic         l2_fill_ready;
  logic [255:0] l2_fill_data = 'x;
  logic [1:0]   l2_fill_equal = 'x;
  logic         l2_fill_clear = 1'bx;
  logic         l2_fill_last = 1'bx;
  logic [15:0]  l2_fill_tile = 'x;
  logic [4:0]   l2_fill_beat = 'x;

  logic         l2_evict_valid;
  logic         l2_evict_ready = 1'b1;
  logic [255:0] l2_evict_data;
  logic [1:0]   l2_evict_equal;
  logic         l2_evict_clear;
  logic         l2_evict_last;
  logic [15:0]  l2_evict_tile;
  logic [4:0]   l2_evict_beat;

  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  banksia_rop dut (.*);

  // clocks, with fabric_clk rising at multiples of its period
  always #(CorePeriod / 2.0) core_clk = ~core_clk;

  initial begin
    #(FabricPeriod / 2.0);
    forever #(FabricPeriod / 2.0) fabric_clk = ~fabric_clk;
  end

  // outputs watched once each domain has left reset
  bit core_watch = 0;
  bit fabric_watch = 0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int failures = 0;
  bit reported [0:15];

  always @(posedge core_clk) begin
    core_cycle <= core_rst_n ? core_cycle + 1 : 0;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_rst_n ? fabric_cycle + 1 : 0;
  end

  // each output is reported at its first unknown cycle only
  function automatic void unknown(input int index, input string name, input string domain, input int cycle);
    if (!reported[index]) begin
      reported[index] = 1;
      failures++;
      $display("XCHECK FAIL %s unknown at %t, %s cycle %0d after its reset pin released", name, $realtime, domain, cycle);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_watch) begin
      if ($isunknown(se_ready)) unknown(0, "se_ready", "core_clk", core_cycle);
      if ($isunknown(l2_fill_ready)) unknown(1, "l2_fill_ready", "core_clk", core_cycle);
      if ($isunknown(l2_req_valid)) unknown(2, "l2_req_valid", "core_clk", core_cycle);
      if ($isunknown(l2_evict_valid)) unknown(3, "l2_evict_valid", "core_clk", core_cycle);
      if (l2_req_valid === 1'b1 && $isunknown(l2_req_tile)) unknown(4, "l2_req_tile", "core_clk", core_cycle);
      if (l2_evict_valid === 1'b1) begin
        if ($isunknown(l2_evict_data)) unknown(5, "l2_evict_data", "core_clk", core_cycle);
        if ($isunknown(l2_evict_equal)) unknown(6, "l2_evict_equal", "core_clk", core_cycle);
        if ($isunknown(l2_evict_clear)) unknown(7, "l2_evict_clear", "core_clk", core_cycle);
        if ($isunknown(l2_evict_last)) unknown(8, "l2_evict_last", "core_clk", core_cycle);
        if ($isunknown(l2_evict_tile)) unknown(9, "l2_evict_tile", "core_clk", core_cycle);
        if ($isunknown(l2_evict_beat)) unknown(10, "l2_evict_beat", "core_clk", core_cycle);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_watch) begin
      if ($isunknown(ahb_hreadyout)) unknown(11, "ahb_hreadyout", "fabric_clk", fabric_cycle);
      if ($isunknown(ahb_hresp)) unknown(12, "ahb_hresp", "fabric_clk", fabric_cycle);
    end
  end

  // register read, with the bus ready held high as for a slave that never waits on reads
  task automatic read_register(input logic [7:0] address);
    int waits;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    ahb_haddr <= address;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
    ahb_haddr <= 'x;
    waits = 0;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 && waits < 8) begin
      waits++;
      @(negedge fabric_clk);
    end
    if (ahb_hreadyout !== 1'b1) begin
      failures++;
      $display("XCHECK FAIL read of 0x%02h still waiting after %0d cycles", address, waits);
    end else if ($isunknown(ahb_hrdata)) begin
      unknown(13, $sformatf("ahb_hrdata (read of 0x%02h is %h)", address, ahb_hrdata), "fabric_clk", fabric_cycle);
    end else begin
      $display("read 0x%02h = 0x%08h after %0d wait states", address, ahb_hrdata, waits);
    end
    @(posedge fabric_clk);
  endtask

  task automatic read_registers();
    for (int offset = 0; offset <= 'h14; offset += 4) begin
      read_register(offset[7:0]);
    end
  endtask

  // one record on a tile that is not resident, so that a fill request is made
  task automatic offer_record();
    int cycles;
    @(negedge core_clk);
    se_valid = 1'b1;
    se_data = {28'd0, 16'h1234, 4'd0, 16'hffff, {4{16'h3c00}}};
    cycles = 0;
    while (se_ready !== 1'b1 && cycles < 64) begin
      cycles++;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    se_valid = 1'b0;
    se_data = 'x;
    cycles = 0;
    while (l2_req_valid !== 1'b1 && cycles < 64) begin
      cycles++;
      @(negedge core_clk);
    end
    if (l2_req_valid === 1'b1) begin
      $display("fill request for tile 0x%h, %0d cycles after the record", l2_req_tile, cycles);
    end else begin
      failures++;
      $display("XCHECK FAIL no fill request within %0d cycles of the record, so l2_req_tile went unchecked", cycles);
    end
  endtask

  // a release of fabric_rst_n follows a fabric_clk edge, as the interface requires
  task automatic pulse_fabric_reset();
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (FabricResetCycles) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CoreResetCycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets from the unknown start, both pins low from time zero
    fork
      begin
        repeat (CoreResetCycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_watch = 1;
      end
      begin
        repeat (FabricResetCycles) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
        @(negedge fabric_clk);
        fabric_watch = 1;
      end
    join
    repeat (16) @(posedge fabric_clk);
    $display("after both resets: se_ready %b, l2_fill_ready %b, l2_req_valid %b, l2_evict_valid %b, ahb_hreadyout %b, ahb_hresp %b",
             se_ready, l2_fill_ready, l2_req_valid, l2_evict_valid, ahb_hreadyout, ahb_hresp);
    read_registers();
    offer_record();

    // each reset alone, the core one with the fill outstanding
    pulse_core_reset();
    repeat (16) @(posedge fabric_clk);
    read_registers();
    pulse_fabric_reset();
    repeat (16) @(posedge fabric_clk);
    read_registers();

    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL (%0d failures)", failures);
    end
    $finish(0);
  end

  initial begin
    #2000;
    $display("RESET XCHECK FAIL (time-out)");
    $finish(0);
  end

endmodule
