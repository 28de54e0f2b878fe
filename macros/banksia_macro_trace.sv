package banksia_macro_trace;

  // the bench advances cycle at each core_clk edge; the tile-buffer model stamps its writes with it
  longint unsigned cycle;
  longint unsigned write_cycle [0:127];
  longint unsigned write_count [0:127];

  function automatic void note_write(input int unsigned address);
    write_cycle[address] = cycle;
    write_count[address] = write_count[address] + 1;
  endfunction

endpackage
