// Wrapper of the locked testbench that records the switching activity of the design under test.
module power_bench;

  korhogo_tb bench ();

  initial begin
    string file_name;
    if (!$value$plusargs("activity=%s", file_name))
      file_name = "activity.saif";
    $dumpfile(file_name);
    $dumpvars(1, bench.dut);
  end

endmodule
