`ifndef GATE_SIM_BENCH
  `define GATE_SIM_BENCH rebun_tlp_tb
`endif

module gate_sim_clocks;

  timeunit 1ns;
  timeprecision 1fs;

  real core_period_ns;
  real core_first_rise_ns;
  real core_advance_ns;
  real reg_period_ns;
  real reg_first_rise_ns;
  real reg_advance_ns;
  logic clk_core_port = 1'b0;
  logic clk_reg_port = 1'b0;
  bit core_seen;
  bit reg_seen;
  realtime core_last_rise;
  realtime reg_last_rise;
  real reg_phase;
  real reg_phase_moved;
  int reg_rises_phased;

  function automatic real needed(input string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) begin
      $fatal(1, "gate-level clocks: +%s is needed", name);
    end
    return value;
  endfunction

  function automatic bit same_time(input realtime a, input realtime b);
    return (a - b) < 1.0e-6 && (b - a) < 1.0e-6;
  endfunction

  initial begin
    core_period_ns = needed("core_period_ns");
    core_first_rise_ns = needed("core_first_rise_ns");
    core_advance_ns = needed("core_advance_ns");
    reg_period_ns = needed("reg_period_ns");
    reg_first_rise_ns = needed("reg_first_rise_ns");
    reg_advance_ns = needed("reg_advance_ns");
    if (core_advance_ns < 0.0 || core_advance_ns >= core_first_rise_ns || core_advance_ns >= core_period_ns / 2.0
        || reg_advance_ns < 0.0 || reg_advance_ns >= reg_first_rise_ns || reg_advance_ns >= reg_period_ns / 2.0) begin
      $fatal(1, "gate-level clocks: an advance is negative, or not shorter than the first rise and half the period");
    end
    $display("GATE_SIM clocks: clk_core period %0.4f ns advanced %0.4f ns, clk_reg period %0.4f ns advanced %0.4f ns",
             core_period_ns, core_advance_ns, reg_period_ns, reg_advance_ns);
    $display("GATE_SIM first clock edge at the ports %0.4f ns",
             (core_first_rise_ns - core_advance_ns < reg_first_rise_ns - reg_advance_ns)
             ? core_first_rise_ns - core_advance_ns : reg_first_rise_ns - reg_advance_ns);
`ifdef GATE_SIM_REG_PERIOD
    force `GATE_SIM_BENCH.`GATE_SIM_REG_PERIOD = reg_period_ns;
`endif
    force `GATE_SIM_BENCH.dut.clk_core = clk_core_port;
    force `GATE_SIM_BENCH.dut.clk_reg = clk_reg_port;
  end

  initial begin
    #(core_first_rise_ns - core_advance_ns);
    clk_core_port = 1'b1;
    #(core_period_ns / 2.0);
    clk_core_port = 1'b0;
  end

  initial begin
    #(reg_first_rise_ns - reg_advance_ns);
    clk_reg_port = 1'b1;
    #(reg_period_ns / 2.0);
    clk_reg_port = 1'b0;
  end

  // the advance: each bench edge again one period less the insertion delay later, as a transport delay
  always @(`GATE_SIM_BENCH.clk_core) begin
    clk_core_port <= #(core_period_ns - core_advance_ns) `GATE_SIM_BENCH.clk_core;
    if (`GATE_SIM_BENCH.clk_core === 1'b1) begin
      if (!core_seen && !same_time($realtime, core_first_rise_ns)) begin
        $fatal(1, "gate-level clocks: the bench's clk_core first rises at %0.6f ns, not at %0.6f", $realtime, core_first_rise_ns);
      end
      if (core_seen && !same_time($realtime - core_last_rise, core_period_ns)) begin
        $fatal(1, "gate-level clocks: the bench's clk_core period is %0.6f ns, not %0.6f", $realtime - core_last_rise, core_period_ns);
      end
      core_seen = 1'b1;
      core_last_rise = $realtime;
    end
  end

  always @(`GATE_SIM_BENCH.clk_reg) begin
    clk_reg_port <= #(reg_period_ns - reg_advance_ns) `GATE_SIM_BENCH.clk_reg;
    if (`GATE_SIM_BENCH.clk_reg === 1'b1) begin
      if (!reg_seen && !same_time($realtime, reg_first_rise_ns)) begin
        $fatal(1, "gate-level clocks: the bench's clk_reg first rises at %0.6f ns, not at %0.6f", $realtime, reg_first_rise_ns);
      end
      if (reg_seen && !same_time($realtime - reg_last_rise, reg_period_ns)) begin
        $fatal(1, "gate-level clocks: the bench's clk_reg period is %0.6f ns, not %0.6f", $realtime - reg_last_rise, reg_period_ns);
      end
      reg_seen = 1'b1;
      reg_last_rise = $realtime;
      if (core_seen) begin
        real phase = ($realtime - core_last_rise) / core_period_ns;
        real step = phase - reg_phase;
        if (reg_rises_phased > 0) begin
          step = step - $floor(step + 0.5);
          reg_phase_moved = reg_phase_moved + step;
        end
        reg_phase = phase;
        reg_rises_phased++;
      end
    end
  end

  final begin
    $display("GATE_SIM clk_reg phase against clk_core moved %0.3f clk_core periods over %0d clk_reg cycles",
             (reg_phase_moved < 0.0) ? -reg_phase_moved : reg_phase_moved, reg_rises_phased);
  end

endmodule
