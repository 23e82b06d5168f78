module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  real start_ns;
  real end_ns;
  string file_name;

  // the block's own nets only, over the workload's window
  initial begin
    if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns) ||
        !$value$plusargs("power_vcd=%s", file_name)) begin
      $fatal(1, "power window: +power_start_ns, +power_end_ns and +power_vcd are needed");
    end
    $dumpfile(file_name);
    #(start_ns);
    $dumpvars(1, rebun_tlp_tb.dut);
    #(end_ns - start_ns);
    $dumpoff;
    $dumpflush;
  end

endmodule
