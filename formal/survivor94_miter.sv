// Survivor 94: the register port's response clock gate held open
// (rtl/register_port.sv:114, the enable of u_reg_response_low_gate,
// 'response_capture || reg_reset', stuck at 1), so reg_error and the low half
// of reg_rdata follow the core's held answer in every clk_reg cycle.
//
// The mutant changes reg_rdata and reg_error while reg_ack is low: the next
// access's answer shows there a cycle or two before reg_ack rises. The
// specification defines them only while reg_ack is high ("valid while reg_ack
// is high"), and no test may read them elsewhere. The proof shows that reg_ack
// and the core side access strobe are always the same, the access fields
// whenever the strobe is high, and reg_rdata and reg_error whenever reg_ack is
// high. The two ports start from one state, any state, as one block would at
// power-up.
//
// Every input is free, apart from the specification's reset rules: both pins
// low at power-up, and each low time at least its minimum, 8 clk_core and
// 4 clk_reg cycles for rst_core_n, 4 clk_reg and 4 clk_core cycles for
// rst_reg_n. The pins reach the port through the block's own reset
// synchronizers. The core's read data and error are free. The clocks are free
// and unrelated, except that clk_reg is at most half as fast as clk_core: two
// rising edges of clk_reg have at least two rising edges of clk_core between
// them. The specification's clocks (clk_reg at 200 MHz, clk_core at 960 MHz or
// 1 GHz) meet it.
//
// With clk_reg as fast as clk_core the proof fails ('fast_reg' task), and not
// because of the mutant alone: a request taken in the cycles before rst_reg_n
// reaches the port is cleared by the reset, and if the core has not seen that
// request fall before the port takes the next one, the next request pairs with
// the acknowledge of the interrupted access. The minimum low time of rst_reg_n
// in clk_core cycles excludes that only with clocks of steady periods, which a
// proof with free clocks does not have. Both ports then answer the new request
// with the old access's data, and the mutant changes it while reg_ack is high.
module survivor94_miter (
  input  logic        clk_reg,
  input  logic        clk_core,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        scan_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic reg_reset;
  logic core_reset;

  reset_sync u_reg_reset (
    .clock   (clk_reg),
    .reset_n (rst_reg_n),
    .reset   (reg_reset)
  );

  reset_sync u_core_reset (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  logic        reg_ack_original;
  logic [31:0] reg_rdata_original;
  logic        reg_error_original;
  logic        access_valid_original;
  logic        access_write_original;
  logic [15:0] access_addr_original;
  logic [31:0] access_wdata_original;

  logic        reg_ack_mutant;
  logic [31:0] reg_rdata_mutant;
  logic        reg_error_mutant;
  logic        access_valid_mutant;
  logic        access_write_mutant;
  logic [15:0] access_addr_mutant;
  logic [31:0] access_wdata_mutant;

  register_port u_original (
    .clk_reg (clk_reg), .reg_reset (reg_reset), .reg_req (reg_req), .reg_ack (reg_ack_original),
    .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata_original), .reg_error (reg_error_original),
    .clk_core (clk_core), .core_reset (core_reset), .scan_enable (scan_enable),
    .access_valid (access_valid_original), .access_write (access_write_original),
    .access_addr (access_addr_original), .access_wdata (access_wdata_original),
    .access_rdata (access_rdata), .access_error (access_error)
  );

  register_port_mutant u_mutant (
    .clk_reg (clk_reg), .reg_reset (reg_reset), .reg_req (reg_req), .reg_ack (reg_ack_mutant),
    .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata_mutant), .reg_error (reg_error_mutant),
    .clk_core (clk_core), .core_reset (core_reset), .scan_enable (scan_enable),
    .access_valid (access_valid_mutant), .access_write (access_write_mutant),
    .access_addr (access_addr_mutant), .access_wdata (access_wdata_mutant),
    .access_rdata (access_rdata), .access_error (access_error)
  );

  // watchers on the solver's global clock
  logic global_clock;

  formal_global_clock u_global_clock (
    .clock (global_clock)
  );

  logic       started = 1'b0;
  logic       armed = 1'b0;
  logic       reg_clock_last;
  logic       core_clock_last;
  logic       reg_pin_last;
  logic       core_pin_last;
  logic [3:0] reg_pin_reg_edges;
  logic [3:0] reg_pin_core_edges;
  logic [3:0] core_pin_reg_edges;
  logic [3:0] core_pin_core_edges;
  logic       reg_rise;
  logic       core_rise;
  logic [1:0] core_edges_between;

  assign reg_rise = clk_reg && !reg_clock_last;
  assign core_rise = clk_core && !core_clock_last;

  // rising edges of each clock at which a pin, as sampled, was low, counted
  // up to fifteen since the pin last fell
  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    reg_clock_last <= clk_reg;
    core_clock_last <= clk_core;
    reg_pin_last <= rst_reg_n;
    core_pin_last <= rst_core_n;
    // rising edges of clk_core since the last one of clk_reg
    if (!started) begin
      core_edges_between <= 2'd2;
    end else if (reg_rise) begin
      core_edges_between <= 2'd0;
    end else if (core_rise && core_edges_between != 2'd3) begin
      core_edges_between <= core_edges_between + 2'd1;
    end
    if (!started || (reg_pin_last && !rst_reg_n)) begin
      reg_pin_reg_edges <= 4'd0;
      reg_pin_core_edges <= 4'd0;
    end else if (!reg_pin_last) begin
      if (reg_rise && reg_pin_reg_edges != 4'd15) reg_pin_reg_edges <= reg_pin_reg_edges + 4'd1;
      if (core_rise && reg_pin_core_edges != 4'd15) reg_pin_core_edges <= reg_pin_core_edges + 4'd1;
    end
    if (!started || (core_pin_last && !rst_core_n)) begin
      core_pin_reg_edges <= 4'd0;
      core_pin_core_edges <= 4'd0;
    end else if (!core_pin_last) begin
      if (reg_rise && core_pin_reg_edges != 4'd15) core_pin_reg_edges <= core_pin_reg_edges + 4'd1;
      if (core_rise && core_pin_core_edges != 4'd15) core_pin_core_edges <= core_pin_core_edges + 4'd1;
    end
    // outputs are compared from the first release of rst_reg_n, which has
    // cleared the answer registers of both ports
    if (started && !reg_pin_last && rst_reg_n) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    assume (!scan_enable);
    // both pins low at power-up, and the two ports in the same state
    if (!started) begin
      assume (!rst_reg_n && !rst_core_n);
      assume (u_original.request_level == u_mutant.request_level);
      assume (u_original.reg_ack == u_mutant.reg_ack);
      assume (u_original.request_write == u_mutant.request_write);
      assume (u_original.request_addr == u_mutant.request_addr);
      assume (u_original.request_wdata == u_mutant.request_wdata);
      assume (u_original.reg_error == u_mutant.reg_error);
      assume (u_original.reg_rdata_low == u_mutant.reg_rdata_low);
      assume (u_original.reg_rdata_high == u_mutant.reg_rdata_high);
      assume (u_original.response_rdata == u_mutant.response_rdata);
      assume (u_original.response_error == u_mutant.response_error);
      assume (u_original.acknowledge_level == u_mutant.acknowledge_level);
      assume (u_original.u_request_sync.first_stage == u_mutant.u_request_sync.first_stage);
      assume (u_original.u_request_sync.data_out == u_mutant.u_request_sync.data_out);
      assume (u_original.u_acknowledge_sync.first_stage == u_mutant.u_acknowledge_sync.first_stage);
      assume (u_original.u_acknowledge_sync.data_out == u_mutant.u_acknowledge_sync.data_out);
    end
`ifndef FAST_REG
    if (started && reg_rise) begin
      assume (core_edges_between >= 2'd2);
    end
`endif
    // a pin rises only after its minimum low time
    if (started && !reg_pin_last && rst_reg_n) begin
      assume (reg_pin_reg_edges >= 4'd4 && reg_pin_core_edges >= 4'd4);
    end
    if (started && !core_pin_last && rst_core_n) begin
      assume (core_pin_reg_edges >= 4'd4 && core_pin_core_edges >= 4'd8);
    end

    if (armed) begin
      assert (reg_ack_original == reg_ack_mutant);
      assert (access_valid_original == access_valid_mutant);
      if (access_valid_original) begin
        assert (access_write_original == access_write_mutant);
        assert (access_addr_original == access_addr_mutant);
        assert (access_wdata_original == access_wdata_mutant);
      end
      if (reg_ack_original) begin
        assert (reg_rdata_original == reg_rdata_mutant);
        assert (reg_error_original == reg_error_mutant);
      end
    end
`ifdef ANY_TIME
    if (armed) begin
      assert (reg_rdata_original == reg_rdata_mutant);
      assert (reg_error_original == reg_error_mutant);
    end
`endif
  end

endmodule
