module register_port (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_enable,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request_level;
  logic        acknowledge_level;
  logic        request_synced;
  logic        acknowledge_synced;

  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  logic        response_error;

  logic        port_idle;
  logic        request_capture;
  logic        response_capture;
  logic        access_start;

  // level synchronizers
  sync_cell u_request_sync (
    .clock    (clk_core),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  sync_cell u_acknowledge_sync (
    .clock    (clk_reg),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_synced)
  );

  // register side handshake
  assign port_idle = !request_level && !reg_ack && !acknowledge_synced;
  assign request_capture = port_idle && reg_req && !reg_reset;
  assign response_capture = request_level && acknowledge_synced && !reg_ack;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      request_level <= 1'b0;
    end else if (request_capture) begin
      request_level <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
    end else if (response_capture) begin
      reg_ack <= 1'b1;
    end else if (!acknowledge_synced) begin
      reg_ack <= 1'b0;
    end
  end

  // request holding registers
  // reset is kept out of these gates because the core can still sample the held
  // request for a few of its cycles after a register reset clears the request level
  logic request_control_clock;
  logic request_data_clock;

  clock_gate u_request_control_gate (
    .clock       (clk_reg),
    .enable      (request_capture),
    .test_enable (scan_enable),
    .gated_clock (request_control_clock)
  );

  clock_gate u_request_data_gate (
    .clock       (clk_reg),
    .enable      (request_capture),
    .test_enable (scan_enable),
    .gated_clock (request_data_clock)
  );

  always_ff @(posedge request_control_clock) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
  end

  always_ff @(posedge request_data_clock) begin
    request_wdata <= reg_wdata;
  end

  // response to the initiator
  logic        reg_response_low_clock;
  logic        reg_response_high_clock;
  logic [15:0] reg_rdata_low;
  logic [15:0] reg_rdata_high;

  clock_gate u_reg_response_low_gate (
    .clock       (clk_reg),
    .enable      (response_capture || reg_reset),
    .test_enable (scan_enable),
    .gated_clock (reg_response_low_clock)
  );

  clock_gate u_reg_response_high_gate (
    .clock       (clk_reg),
    .enable      (response_capture || reg_reset),
    .test_enable (scan_enable),
    .gated_clock (reg_response_high_clock)
  );

  always_ff @(posedge reg_response_low_clock) begin
    reg_error <= response_error && !reg_reset;
    reg_rdata_low <= reg_reset ? 16'h0 : response_rdata[15:0];
  end

  always_ff @(posedge reg_response_high_clock) begin
    reg_rdata_high <= reg_reset ? 16'h0 : response_rdata[31:16];
  end

  assign reg_rdata = {reg_rdata_high, reg_rdata_low};

  // core side access
  assign access_start = request_synced && !acknowledge_level && !core_reset;

  // core reset only blocks a new start, so an acknowledge already raised
  // falls with the request and its access completes once
  always_ff @(posedge clk_core) begin
    acknowledge_level <= request_synced && (acknowledge_level || !core_reset);
  end

  assign access_valid = access_start;
  assign access_write = request_write;
  assign access_addr = request_addr;
  assign access_wdata = request_wdata;

  // held answer
  logic core_response_low_clock;
  logic core_response_high_clock;

  clock_gate u_core_response_low_gate (
    .clock       (clk_core),
    .enable      (access_start),
    .test_enable (scan_enable),
    .gated_clock (core_response_low_clock)
  );

  clock_gate u_core_response_high_gate (
    .clock       (clk_core),
    .enable      (access_start),
    .test_enable (scan_enable),
    .gated_clock (core_response_high_clock)
  );

  always_ff @(posedge core_response_low_clock) begin
    response_error <= access_error;
    response_rdata[15:0] <= access_rdata[15:0];
  end

  always_ff @(posedge core_response_high_clock) begin
    response_rdata[31:16] <= access_rdata[31:16];
  end

endmodule
