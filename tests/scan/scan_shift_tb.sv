module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_setup::*;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         scan_enable = 1'b1;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         s_axis_tready;
  logic [255:0] operand_data;
  logic         operand_valid;
  logic         operand_last;
  logic         operand_frame_end;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  // functional inputs held at known values, resets released
  rebun_tlp dut (
    .clk_core          (clk_core),
    .rst_core_n        (1'b1),
    .clk_reg           (clk_reg),
    .rst_reg_n         (1'b1),
    .s_axis_tdata      ('0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tuser      (2'b00),
    .operand_data      (operand_data),
    .operand_valid     (operand_valid),
    .operand_ready     (1'b0),
    .operand_last      (operand_last),
    .operand_frame_end (operand_frame_end),
    .reg_req           (1'b0),
    .reg_ack           (reg_ack),
    .reg_write         (1'b0),
    .reg_addr          (16'h0000),
    .reg_wdata         (32'h0000_0000),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  logic [11:0] stimulus [0:STIMULUS_DEPTH-1];
  int          response;
  bit          core_done;
  bit          reg_done;

  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
    response = $fopen(RESPONSE_FILE, "w");
    if (response == 0) begin
      $fatal(1, "scan shift: cannot write %s", RESPONSE_FILE);
    end
  end

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #(REG_PERIOD / 4.0);
    forever #(REG_PERIOD / 2.0) clk_reg = !clk_reg;
  end

  // core chains
  initial begin
    #0;
    for (int chain = 0; chain < 12; chain++) begin
      if (!REG_CHAINS[chain]) scan_in[chain] = stimulus[0][chain];
    end
    for (int cycle = 1; cycle <= CORE_CYCLES; cycle++) begin
      @(negedge clk_core);
      $fwrite(response, "core %0d %b\n", cycle, scan_out & ~REG_CHAINS);
      for (int chain = 0; chain < 12; chain++) begin
        if (!REG_CHAINS[chain]) scan_in[chain] = stimulus[cycle][chain];
      end
    end
    core_done = 1'b1;
  end

  // register chains
  initial begin
    #0;
    for (int chain = 0; chain < 12; chain++) begin
      if (REG_CHAINS[chain]) scan_in[chain] = stimulus[0][chain];
    end
    for (int cycle = 1; cycle <= REG_CYCLES; cycle++) begin
      @(negedge clk_reg);
      $fwrite(response, "reg %0d %b\n", cycle, scan_out & REG_CHAINS);
      for (int chain = 0; chain < 12; chain++) begin
        if (REG_CHAINS[chain]) scan_in[chain] = stimulus[cycle][chain];
      end
    end
    reg_done = 1'b1;
  end

  initial begin
    wait (core_done && reg_done);
    $fwrite(response, "end\n");
    $fclose(response);
    $finish;
  end

endmodule
