module quant_lane #(
  parameter int LANE = 0
) (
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
  input  logic [8:0]   plane_negated_zero,

  output logic [7:0]   result
);

  // local copy of the lane's channel entry
  logic [23:0] table_entry;
  logic [23:0] local_entry;
  logic [8:0]  local_negated_zero;
  logic        local_clock;

  always_comb begin
    case (channels_log2)
      3'd0:    table_entry = scale_table[0 +: 24];
      3'd1:    table_entry = scale_table[24 * (LANE % 2) +: 24];
      3'd2:    table_entry = scale_table[24 * (LANE % 4) +: 24];
      3'd3:    table_entry = scale_table[24 * (LANE % 8) +: 24];
      default: table_entry = scale_table[24 * (LANE % 16) +: 24];
    endcase
  end

  clock_gate u_local_gate (
    .clock       (clock),
    .enable      (!enable || reset),
    .test_enable (scan_enable),
    .gated_clock (local_clock)
  );

  always_ff @(posedge local_clock) begin
    local_entry <= table_entry;
    local_negated_zero <= 9'd0 - {table_entry[23], table_entry[23:16]};
  end

  // s1 sample
  logic [15:0] sample;
  logic        sample_clock;

  clock_gate u_sample_gate (
    .clock       (clock),
    .enable      ((!stall && head_valid) || reset),
    .test_enable (scan_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample <= head_sample;
  end

  // q1 unpack and significand product
  logic [15:0] scale;
  logic        sample_zero;
  logic        sample_top;
  logic        scale_zero;
  logic        scale_top;
  logic        sample_nan;
  logic        sample_infinite;
  logic        scale_nan;
  logic        scale_infinite;
  logic [8:0]  exponent_sum;

  assign scale = planar ? plane_scale : local_entry[15:0];

  assign sample_zero = sample[14:7] == 8'd0;
  assign sample_top = &sample[14:7];
  assign sample_nan = sample_top && |sample[6:0];
  assign sample_infinite = sample_top && !(|sample[6:0]);

  assign scale_zero = scale[14:7] == 8'd0;
  assign scale_top = &scale[14:7];
  assign scale_nan = scale_top && |scale[6:0];
  assign scale_infinite = scale_top && !(|scale[6:0]);

  assign exponent_sum = {1'b0, sample[14:7]} + {1'b0, scale[14:7]};

  logic [15:0] q1_product;
  logic [4:0]  q1_shift;
  logic        q1_large;
  logic        q1_tiny;
  logic        q1_zero;
  logic        q1_nan;
  logic        q1_sign;
  logic        q1_clock;

  clock_gate u_q1_gate (
    .clock       (clock),
    .enable      ((!stall && s1_valid) || reset),
    .test_enable (scan_enable),
    .gated_clock (q1_clock)
  );

  // the hidden bits are always set: zero and subnormal operands are
  // carried by the zero flag instead
  always_ff @(posedge q1_clock) begin
    q1_product <= {1'b1, sample[6:0]} * {1'b1, scale[6:0]};
    q1_shift <= exponent_sum[4:0] + 5'd16;
    q1_large <= sample_infinite || scale_infinite || exponent_sum >= 9'd264;
    q1_tiny <= exponent_sum < 9'd240;
    q1_zero <= sample_zero || scale_zero;
    q1_nan <= sample_nan || scale_nan || (sample_infinite && scale_zero) || (scale_infinite && sample_zero);
    q1_sign <= sample[15] ^ scale[15];
  end

  // q2 alignment into 2^-12 units
  logic [38:0] shifted;
  logic [15:0] dropped_mask;
  logic        dropped_nonzero;
  logic [21:0] magnitude;
  logic        sticky;

  assign shifted = {23'd0, q1_product} << q1_shift;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dropped_mask[i] = ({1'b0, q1_shift} + 6'(i)) < 6'd16;
    end
  end

  assign dropped_nonzero = |(q1_product & dropped_mask);

  always_comb begin
    if (q1_zero) begin
      magnitude = '0;
      sticky = 1'b0;
    end else if (q1_tiny) begin
      magnitude = '0;
      sticky = 1'b1;
    end else if (q1_large || shifted[38]) begin
      magnitude = '1;
      sticky = 1'b0;
    end else begin
      magnitude = shifted[37:16];
      sticky = dropped_nonzero;
    end
  end

  logic [21:0] q2_magnitude;
  logic        q2_sign;
  logic        q2_sticky;
  logic        q2_nan;
  logic        q2_clock;

  clock_gate u_q2_gate (
    .clock       (clock),
    .enable      ((!stall && q1_valid) || reset),
    .test_enable (scan_enable),
    .gated_clock (q2_clock)
  );

  // negative products are held as one's complement, the missing one is
  // added as a carry in q3
  always_ff @(posedge q2_clock) begin
    q2_magnitude <= magnitude ^ {22{q1_sign}};
    q2_sign <= q1_sign;
    q2_sticky <= sticky;
    q2_nan <= q1_nan;
  end

  // q3 zero point add
  logic [7:0]  zero_point;
  logic [8:0]  negated_zero;
  logic        floor_carry;
  logic        ceiling_carry;
  logic [23:0] sum;
  logic [23:0] negated_sum;

  assign zero_point = planar ? plane_zero : local_entry[23:16];
  assign negated_zero = planar ? plane_negated_zero : local_negated_zero;

  assign floor_carry = q2_sign && !q2_sticky;
  assign ceiling_carry = !q2_sign && !q2_sticky;

  // sum is the floor of the exact sum, negated_sum the floor of its
  // negation, so both keep the sticky meaning
  assign sum = {{2{q2_sign}}, q2_magnitude} + {{4{zero_point[7]}}, zero_point, 11'd0, floor_carry};
  assign negated_sum = {{2{!q2_sign}}, ~q2_magnitude} + {{3{negated_zero[8]}}, negated_zero, 11'd0, ceiling_carry};

  logic [23:0] q3_value;
  logic        q3_sticky;
  logic        q3_nan;
  logic        q3_clock;

  clock_gate u_q3_gate (
    .clock       (clock),
    .enable      ((!stall && q2_valid) || reset),
    .test_enable (scan_enable),
    .gated_clock (q3_clock)
  );

  // e4m3 takes sign and magnitude, int8 the two's complement sum
  always_ff @(posedge q3_clock) begin
    q3_value <= (e4m3 && sum[23]) ? {1'b1, negated_sum[22:0]} : sum;
    q3_sticky <= q2_sticky;
    q3_nan <= q2_nan;
  end

  // q4 leading one
  logic [13:0] leading;
  logic        value_large;
  logic        value_small;

  always_comb begin
    for (int i = 7; i <= 20; i++) begin
      leading[i - 7] = q3_value[i] && !(|(q3_value[22:0] >> (i + 1)));
    end
  end

  assign value_large = |q3_value[22:21];
  assign value_small = !(|q3_value[22:7]);

  // q4 e4m3 rounding
  logic [6:0] code_floor;
  logic       guard;
  logic       rest;
  logic       round_up;
  logic [6:0] code;
  logic       e4m3_limit;
  logic [7:0] e4m3_result;

  always_comb begin
    code_floor = {7{value_small}} & {3'd0, q3_value[6:3]};
    guard = value_small && q3_value[2];
    rest = q3_sticky || (value_small && |q3_value[1:0]);
    for (int i = 7; i <= 20; i++) begin
      code_floor = code_floor | ({7{leading[i - 7]}} & {4'(i - 5), q3_value[i - 1 -: 3]});
      guard = guard || (leading[i - 7] && q3_value[i - 4]);
      rest = rest || (leading[i - 7] && |(q3_value[22:0] << (27 - i)));
    end
  end

  assign round_up = guard && (rest || code_floor[0]);
  assign code = round_up ? code_floor + 7'd1 : code_floor;
  assign e4m3_limit = value_large || (&code_floor[6:1] && (code_floor[0] || round_up));

  always_comb begin
    if (q3_nan) begin
      e4m3_result = 8'h7f;
    end else if (e4m3_limit) begin
      e4m3_result = {q3_value[23], 7'h7e};
    end else begin
      e4m3_result = {q3_value[23], code};
    end
  end

  // q4 int8 rounding
  logic [11:0] integer_part;
  logic        integer_round_up;
  logic        positive_limit;
  logic        negative_limit;
  logic [7:0]  integer_result;

  assign integer_part = q3_value[23:12];
  assign integer_round_up = q3_value[11] && (|q3_value[10:0] || q3_sticky || q3_value[12]);
  assign positive_limit = !integer_part[11] && (|integer_part[10:7] || (&integer_part[6:0] && integer_round_up));
  assign negative_limit = integer_part[11] && !(&integer_part[10:7]);

  always_comb begin
    if (q3_nan) begin
      integer_result = 8'h00;
    end else if (positive_limit) begin
      integer_result = 8'h7f;
    end else if (negative_limit) begin
      integer_result = 8'h80;
    end else begin
      integer_result = integer_part[7:0] + {7'd0, integer_round_up};
    end
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clock       (clock),
    .enable      ((!stall && q3_valid) || reset),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= e4m3 ? e4m3_result : integer_result;
  end

endmodule
