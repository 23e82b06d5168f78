module bank_memory (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_mask,

  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_enable;
  logic read_enable;
  logic read_capture;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      write_enable <= write_request;
      read_enable <= read_request;
      read_capture <= read_enable;
    end
  end

  // write registers at the macro pins
  logic        write_fields_clock;
  logic [6:0]  write_address_pin;
  logic [7:0]  write_mask_pin;
  logic [63:0] write_data_pin;
  logic [63:0] write_bit_mask;

  clock_gate u_write_fields_gate (
    .clock       (clock),
    .enable      (write_request || reset),
    .test_enable (scan_enable),
    .gated_clock (write_fields_clock)
  );

  always_ff @(posedge write_fields_clock) begin
    write_address_pin <= write_address;
    write_mask_pin <= write_mask;
  end

  for (genvar h = 0; h < 2; h++) begin : write_slice
    logic        data_clock;
    logic [31:0] data_stored;

    clock_gate u_data_gate (
      .clock       (clock),
      .enable      (write_request || reset),
      .test_enable (scan_enable),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_stored <= write_data[32*h +: 32];
    end

    assign write_data_pin[32*h +: 32] = data_stored;
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write_bit_mask[8*m +: 8] = {8{write_mask_pin[m]}};
    end
  end

  // read address at the macro pins
  logic       read_address_clock;
  logic [6:0] read_address_pin;

  clock_gate u_read_address_gate (
    .clock       (clock),
    .enable      (read_request || reset),
    .test_enable (scan_enable),
    .gated_clock (read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_address_pin <= read_address;
  end

  // macro clocks run only in cycles with an access
  logic macro_write_clock;
  logic macro_read_clock;
  logic [63:0] macro_data;

  clock_gate u_macro_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .gated_clock (macro_write_clock)
  );

  clock_gate u_macro_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .gated_clock (macro_read_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address_pin),
    .rdata_out (macro_data),
    .wclk      (macro_write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address_pin),
    .wdata_in  (write_data_pin),
    .wmask_in  (write_bit_mask)
  );

  // read register
  for (genvar h = 0; h < 2; h++) begin : read_slice
    logic        data_clock;
    logic [31:0] data_stored;

    clock_gate u_data_gate (
      .clock       (clock),
      .enable      (read_capture || reset),
      .test_enable (scan_enable),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_stored <= macro_data[32*h +: 32];
    end

    assign read_data[32*h +: 32] = data_stored;
  end

endmodule
