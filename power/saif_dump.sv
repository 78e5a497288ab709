// Workload activity dump

module power_saif_dump;

  string path;

  // Dump the activity to the file that +saif= names
  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "workload.saif";
    $display("power: writing the activity of ame_tb.dut to %s", path);
    $dumpfile(path);
    $dumpvars(0, ame_tb.dut);
  end

endmodule

bind ame_tb power_saif_dump u_power_saif_dump ();
