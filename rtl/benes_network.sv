module benes_network (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         stall,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [143:0] settings,
  input  logic         middle_valid,

  output logic [255:0] out_data
);

  // input position of stage t + 1 driven by output position of stage t,
  // for the unshuffle after stages 0 to 3
  function automatic int unshuffle(int stage, int position);
    int block;
    int offset;
    block = 32 >> stage;
    offset = position % block;
    return position - offset + (offset % 2) * (block / 2) + offset / 2;
  endfunction

  logic [255:0] middle;
  logic [63:0]  middle_settings;
  logic [255:0] out_data_next;

  // nine switch stages with their wiring
  for (genvar t = 0; t < 9; t++) begin : g_stage
    logic [255:0] stage_in;
    logic [255:0] stage_out;
    logic [15:0]  crossed;

    if (t == 0) begin : g_input
      assign stage_in = in_data;
      assign crossed = settings[15:0];
    end else if (t < 5) begin : g_unshuffle
      for (genvar p = 0; p < 32; p++) begin : g_position
        assign stage_in[8 * unshuffle(t - 1, p) +: 8] = g_stage[t - 1].stage_out[8 * p +: 8];
      end
      assign crossed = settings[16 * t +: 16];
    end else if (t == 5) begin : g_middle
      for (genvar p = 0; p < 32; p++) begin : g_position
        assign stage_in[8 * p +: 8] = middle[8 * unshuffle(3, p) +: 8];
      end
      assign crossed = middle_settings[15:0];
    end else begin : g_shuffle
      for (genvar p = 0; p < 32; p++) begin : g_position
        assign stage_in[8 * p +: 8] = g_stage[t - 1].stage_out[8 * unshuffle(8 - t, p) +: 8];
      end
      assign crossed = middle_settings[16 * (t - 5) +: 16];
    end

    for (genvar j = 0; j < 16; j++) begin : g_switch
      assign stage_out[16 * j +: 8] = crossed[j] ? stage_in[16 * j + 8 +: 8] : stage_in[16 * j +: 8];
      assign stage_out[16 * j + 8 +: 8] = crossed[j] ? stage_in[16 * j +: 8] : stage_in[16 * j + 8 +: 8];
    end
  end

  assign out_data_next = g_stage[8].stage_out;

  // b1 register after stage 4, one gate per four bytes
  for (genvar g = 0; g < 8; g++) begin : g_middle_slice
    logic        slice_clock;
    logic [31:0] slice;

    clock_gate u_gate (
      .clock       (clock),
      .enable      ((!stall && in_valid) || reset),
      .test_enable (scan_enable),
      .gated_clock (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice <= g_stage[4].stage_out[32 * g +: 32];
    end

    assign middle[32 * g +: 32] = slice;
  end

  for (genvar g = 0; g < 2; g++) begin : g_settings_slice
    logic        slice_clock;
    logic [31:0] slice;

    clock_gate u_gate (
      .clock       (clock),
      .enable      ((!stall && in_valid) || reset),
      .test_enable (scan_enable),
      .gated_clock (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice <= settings[80 + 32 * g +: 32];
    end

    assign middle_settings[32 * g +: 32] = slice;
  end

  // b2 register after stage 8
  for (genvar g = 0; g < 8; g++) begin : g_out_slice
    logic        slice_clock;
    logic [31:0] slice;

    clock_gate u_gate (
      .clock       (clock),
      .enable      ((!stall && middle_valid) || reset),
      .test_enable (scan_enable),
      .gated_clock (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice <= out_data_next[32 * g +: 32];
    end

    assign out_data[32 * g +: 32] = slice;
  end

endmodule
