// Dumps the design's ports in one bench run, as the activity that power-weighted synthesis reads.
module rcb_port_dump;

  `DUMP_BENCH bench ();

  initial begin
    $dumpfile(`DUMP_FILE);
    $dumpvars(1, bench.dut);
  end

endmodule
