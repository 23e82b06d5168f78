// Survivor 22: the tiny-product bound of quantizer stage Q1 moved from an
// exponent sum of 240 to 242 (rtl/quant_lane.sv, 'exponent_sum < 9'd240').
// The original lane and the patched copy share every input, which is free,
// and their results must agree in every cycle once the core reset has loaded
// every register of both lanes.
module survivor22_miter (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         stall,
  input  logic         enable,
  input  logic [2:0]   channels_log2,
  input  logic         planar,
  input  logic         e4m3,
  input  logic [383:0] scale_table,
  input  logic         head_valid,
  input  logic [15:0]  head_sample,
  input  logic         s1_valid,
  input  logic         q1_valid,
  input  logic         q2_valid,
  input  logic         q3_valid,
  input  logic [15:0]  plane_scale,
  input  logic [7:0]   plane_zero,
  input  logic [8:0]   plane_negated_zero
);

  logic [7:0] result_original;
  logic [7:0] result_mutant;

  quant_lane #(.LANE(18)) u_original (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .enable (enable), .channels_log2 (channels_log2), .planar (planar), .e4m3 (e4m3),
    .scale_table (scale_table), .head_valid (head_valid), .head_sample (head_sample),
    .s1_valid (s1_valid), .q1_valid (q1_valid), .q2_valid (q2_valid), .q3_valid (q3_valid),
    .plane_scale (plane_scale), .plane_zero (plane_zero), .plane_negated_zero (plane_negated_zero),
    .result (result_original)
  );

  quant_lane_mutant #(.LANE(18)) u_mutant (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .enable (enable), .channels_log2 (channels_log2), .planar (planar), .e4m3 (e4m3),
    .scale_table (scale_table), .head_valid (head_valid), .head_sample (head_sample),
    .s1_valid (s1_valid), .q1_valid (q1_valid), .q2_valid (q2_valid), .q3_valid (q3_valid),
    .plane_scale (plane_scale), .plane_zero (plane_zero), .plane_negated_zero (plane_negated_zero),
    .result (result_mutant)
  );

  // rising edges of the clock, counted up to eight
  logic [3:0] edges = 4'd0;

  always_ff @(posedge clock) begin
    if (edges != 4'd8) begin
      edges <= edges + 4'd1;
    end
  end

  // functional mode, and the reset held over the first five edges, which
  // opens every gate of the lane and loads each of its five register stages
  always @* begin
    assume (!scan_enable);
    if (edges < 4'd6) begin
      assume (reset);
    end
    if (edges >= 4'd6) begin
      assert (result_original == result_mutant);
    end
  end

endmodule
