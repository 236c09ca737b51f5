module power_tb;

  centaury_prs_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file))
      file = "activity.saif";
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
