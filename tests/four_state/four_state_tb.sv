module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import four_state_setup::*;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_GEOMETRY = 16'h0003;

  localparam int HANDSHAKE_LIMIT = 64;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic [511:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [1:0]   s_axis_tuser = '0;
  logic [255:0] operand_data;
  logic         operand_valid;
  logic         operand_ready = 1'b1;
  logic         operand_last;
  logic         operand_frame_end;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_enable = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  rebun_tlp dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tuser      (s_axis_tuser),
    .operand_data      (operand_data),
    .operand_valid     (operand_valid),
    .operand_ready     (operand_ready),
    .operand_last      (operand_last),
    .operand_frame_end (operand_frame_end),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int report;
  int core_cycles;
  int reg_cycles;
  int samples;
  int unknown_samples;
  bit unknown_seen;
  int unknown_count [string];
  realtime first_unknown [string];
  int accesses;
  int timeouts;
  bit core_checked;
  bit reg_checked;

  initial begin
    $timeformat(-12, 0, "", 0);
    report = $fopen(REPORT_FILE, "w");
    if (report == 0) begin
      $fatal(1, "four-state: cannot write %s", REPORT_FILE);
    end
  end

  // clocks
  // clk_reg starts a quarter of a clk_core period late, so that no edges of the two clocks coincide.
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #(CORE_PERIOD / 4.0);
    forever #(REG_PERIOD / 2.0) clk_reg = !clk_reg;
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;
  always @(posedge clk_reg) reg_cycles <= reg_cycles + 1;

  // resets
  // each pin is low from time zero until it has seen its minimum count of rising edges of both clocks,
  // and rises on a falling edge of its own clock.
  initial begin
    if (CORE_RESET_CORE_CYCLES + CORE_RESET_REG_CYCLES > 0) begin
      rst_core_n = 1'b0;
      wait (core_cycles >= CORE_RESET_CORE_CYCLES && reg_cycles >= CORE_RESET_REG_CYCLES);
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
    $fwrite(report, "release rst_core_n %0t\n", $realtime);
    core_checked = 1'b1;
  end

  initial begin
    if (REG_RESET_REG_CYCLES + REG_RESET_CORE_CYCLES > 0) begin
      rst_reg_n = 1'b0;
      wait (reg_cycles >= REG_RESET_REG_CYCLES && core_cycles >= REG_RESET_CORE_CYCLES);
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
    end
    $fwrite(report, "release rst_reg_n %0t\n", $realtime);
    reg_checked = 1'b1;
  end

  // unknown outputs
  // outputs are judged 1 ps after any change or clock edge, once the values of that instant have settled.
  function automatic void check_outputs();
    unknown_seen = 1'b0;
    samples++;
    if (core_checked) begin
      note_unknown("s_axis_tready", s_axis_tready);
      note_unknown("operand_valid", operand_valid);
      note_unknown("operand_last", operand_last);
      note_unknown("operand_frame_end", operand_frame_end);
      for (int chain = 0; chain < 12; chain++) begin
        if (!REG_CHAINS[chain]) note_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
    if (reg_checked) begin
      note_unknown("reg_ack", reg_ack);
      note_unknown("reg_error", reg_error);
      if (reg_ack === 1'b1) note_unknown("reg_rdata", ^reg_rdata);
      for (int chain = 0; chain < 12; chain++) begin
        if (REG_CHAINS[chain]) note_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
    if (unknown_seen) unknown_samples++;
  endfunction

  function automatic void note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
      unknown_seen = 1'b1;
    end
  endfunction

  always @(clk_core, clk_reg, s_axis_tready, operand_valid, operand_last, operand_frame_end,
           reg_ack, reg_error, reg_rdata, scan_out) begin
    #0.001;
    check_outputs();
  end

  // register access, four-phase, driven and sampled on falling edges of clk_reg
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b1) timeouts++;
    $fwrite(report, "access %s 0x%04h data 0x%08h ack %b error %b rdata 0x%08h %0t\n",
            write ? "write" : "read", address, data, reg_ack, reg_error, reg_rdata, $realtime);
    accesses++;
    reg_req = 1'b0;
    reg_wdata = '0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b0) timeouts++;
  endtask

  // run
  initial begin
    wait (core_checked && reg_checked);
    access(1'b0, ADDRESS_ID, '0);
    access(1'b1, ADDRESS_GEOMETRY, 32'h0030_0040);
    access(1'b0, ADDRESS_GEOMETRY, '0);
    access(1'b1, ADDRESS_CONTROL, 32'h0000_0001);
    access(1'b0, ADDRESS_STATUS, '0);
    wait (core_cycles >= CORE_CYCLES);
    @(negedge clk_core);
    foreach (unknown_count[name]) begin
      $fwrite(report, "unknown %s %0d %0t\n", name, unknown_count[name], first_unknown[name]);
    end
    $fwrite(report, "summary core_cycles %0d reg_cycles %0d samples %0d unknown %0d accesses %0d timeouts %0d\n",
            core_cycles, reg_cycles, samples, unknown_samples, accesses, timeouts);
    $fclose(report);
    $finish;
  end

endmodule
