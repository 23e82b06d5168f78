module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  string file_name;

  // the block's own nets only, from the start of the run; the workload's window is cut out afterwards
  initial begin
    if (!$value$plusargs("power_vcd=%s", file_name)) begin
      $fatal(1, "power window: +power_vcd is needed");
    end
    $dumpfile(file_name);
    $dumpvars(1, rebun_tlp_tb.dut);
  end

endmodule
