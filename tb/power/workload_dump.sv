// a second top level, so that the bench itself stays free of dump calls
module workload_dump;

  string file;

  initial begin
    if (!$value$plusargs("vcd=%s", file)) file = "workload.vcd";
    $dumpfile(file);
    $dumpvars(0, murten_rob_tb.dut);
  end

endmodule
