module front_sideband #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             stall,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLICES = (WIDTH + 31) / 32;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= in_valid;
    end
  end

  // at most 32 flops behind each gate
  for (genvar g = 0; g < SLICES; g++) begin : g_slice
    localparam int LOW = 32 * g;
    localparam int SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    logic            slice_clock;
    logic [SIZE-1:0] slice;

    clock_gate u_gate (
      .clock       (clock),
      .enable      ((!stall && in_valid) || reset),
      .test_enable (scan_enable),
      .gated_clock (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice <= in_data[LOW +: SIZE];
    end

    assign out_data[LOW +: SIZE] = slice;
  end

endmodule
