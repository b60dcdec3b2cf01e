// Workload activity of a netlist: the locked testbench, with the block's nets dumped for power
module power_tb;

  balas_req_tb bench ();

  string activity = "activity.saif";

  initial begin
    void'($value$plusargs("activity=%s", activity));
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

endmodule
