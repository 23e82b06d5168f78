module stream_front (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [1:0]   s_axis_tuser,

  input  logic         enable,
  input  logic [11:0]  width,
  input  logic [11:0]  height,
  input  logic [2:0]   channels_log2,
  input  logic [1:0]   order,
  input  logic [2:0]   patch_log2,
  input  logic         e4m3,
  input  logic [2:0]   program_start,
  input  logic [2:0]   program_last,
  input  logic [383:0] scale_table,

  output logic [2:0]   switch_entry,
  input  logic [143:0] switch_settings,
  output logic [2:0]   layout_entry,
  input  logic [31:0]  layout_masks,
  input  logic [35:0]  layout_offsets,
  input  logic [8:0]   layout_step,

  input  logic         stall,
  output logic         busy,

  output logic         packed_valid,
  output logic [255:0] packed_data,
  output logic [31:0]  packed_masks,
  output logic [35:0]  packed_offsets,
  output logic [8:0]   packed_step,
  output logic         packed_block_first,
  output logic         packed_block_last,
  output logic         packed_frame_end,

  output logic         event_accepted,
  output logic         event_dropped,
  output logic         event_frame_done,
  output logic         event_row_error,
  output logic         event_frame_short
);

  // s0 skid
  logic         accept;
  logic         pop;
  logic         head_valid;
  logic [511:0] head_data;
  logic [1:0]   head_user;

  stream_skid u_skid (
    .clock         (clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .accept        (accept),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user)
  );

  // s1 order front
  logic        s1_valid;
  logic        s1_token;
  logic        s1_block_first;
  logic        s1_block_last;
  logic        s1_frame_end;
  logic [3:0]  s1_entry;
  logic [15:0] s1_plane_scale;
  logic [7:0]  s1_plane_zero;
  logic [8:0]  s1_plane_negated_zero;
  logic        block_open;

  order_front u_order_front (
    .clock                 (clock),
    .reset                 (reset),
    .scan_enable           (scan_enable),
    .stall                 (stall),
    .enable                (enable),
    .width                 (width),
    .height                (height),
    .channels_log2         (channels_log2),
    .order                 (order),
    .patch_log2            (patch_log2),
    .program_start         (program_start),
    .program_last          (program_last),
    .scale_table           (scale_table),
    .head_valid            (head_valid),
    .head_user             (head_user),
    .accept                (accept),
    .pop                   (pop),
    .s1_valid              (s1_valid),
    .s1_token              (s1_token),
    .s1_block_first        (s1_block_first),
    .s1_block_last         (s1_block_last),
    .s1_frame_end          (s1_frame_end),
    .s1_entry              (s1_entry),
    .s1_plane_scale        (s1_plane_scale),
    .s1_plane_zero         (s1_plane_zero),
    .s1_plane_negated_zero (s1_plane_negated_zero),
    .block_open            (block_open),
    .event_accepted        (event_accepted),
    .event_dropped         (event_dropped),
    .event_frame_done      (event_frame_done),
    .event_row_error       (event_row_error),
    .event_frame_short     (event_frame_short)
  );

  // sideband through the quantizer stages
  // flags are token, block_first, block_last, frame_end
  logic        q1_valid;
  logic [7:0]  q1_flags;
  logic [7:0]  q1_plane_zero;
  logic [8:0]  q1_plane_negated_zero;
  logic        q2_valid;
  logic [7:0]  q2_flags;
  logic [7:0]  q2_plane_zero;
  logic [8:0]  q2_plane_negated_zero;
  logic        q3_valid;
  logic [7:0]  q3_flags;

  front_sideband #(
    .WIDTH (25)
  ) u_q1_sideband (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .stall       (stall),
    .in_valid    (s1_valid),
    .in_data     ({s1_token, s1_block_first, s1_block_last, s1_frame_end, s1_entry, s1_plane_zero, s1_plane_negated_zero}),
    .out_valid   (q1_valid),
    .out_data    ({q1_flags, q1_plane_zero, q1_plane_negated_zero})
  );

  front_sideband #(
    .WIDTH (25)
  ) u_q2_sideband (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .stall       (stall),
    .in_valid    (q1_valid),
    .in_data     ({q1_flags, q1_plane_zero, q1_plane_negated_zero}),
    .out_valid   (q2_valid),
    .out_data    ({q2_flags, q2_plane_zero, q2_plane_negated_zero})
  );

  front_sideband #(
    .WIDTH (8)
  ) u_q3_sideband (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .stall       (stall),
    .in_valid    (q2_valid),
    .in_data     (q2_flags),
    .out_valid   (q3_valid),
    .out_data    (q3_flags)
  );

  // q1 to q4 quantizer lanes
  logic         planar;
  logic [255:0] q4_data;

  assign planar = order == 2'd0;

  for (genvar i = 0; i < 32; i++) begin : g_lane
    quant_lane #(
      .LANE (i)
    ) u_lane (
      .clock              (clock),
      .reset              (reset),
      .scan_enable        (scan_enable),
      .stall              (stall),
      .enable             (enable),
      .channels_log2      (channels_log2),
      .planar             (planar),
      .e4m3               (e4m3),
      .scale_table        (scale_table),
      .head_valid         (head_valid),
      .head_sample        (head_data[16 * i +: 16]),
      .s1_valid           (s1_valid),
      .q1_valid           (q1_valid),
      .q2_valid           (q2_valid),
      .q3_valid           (q3_valid),
      .plane_scale        (s1_plane_scale),
      .plane_zero         (q2_plane_zero),
      .plane_negated_zero (q2_plane_negated_zero),
      .result             (q4_data[8 * i +: 8])
    );
  end

  // switch settings, read one stage ahead
  // entries 8 and up read as zeros, which the 3-bit read port cannot express
  logic         q4_valid;
  logic [7:0]   q4_flags;
  logic [143:0] q4_settings;

  assign switch_entry = q3_flags[2:0];

  front_sideband #(
    .WIDTH (152)
  ) u_q4_sideband (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .stall       (stall),
    .in_valid    (q3_valid),
    .in_data     ({q3_flags, switch_settings & {144{!q3_flags[3]}}}),
    .out_valid   (q4_valid),
    .out_data    ({q4_flags, q4_settings})
  );

  // b1 and b2 permutation
  logic b1_valid;
  logic [7:0] b1_flags;

  front_sideband #(
    .WIDTH (8)
  ) u_b1_sideband (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .stall       (stall),
    .in_valid    (q4_valid),
    .in_data     (q4_flags),
    .out_valid   (b1_valid),
    .out_data    (b1_flags)
  );

  benes_network u_benes_network (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .stall        (stall),
    .in_valid     (q4_valid),
    .in_data      (q4_data),
    .settings     (q4_settings),
    .middle_valid (b1_valid),
    .out_data     (packed_data)
  );

  // layout fields arrive with the beat at b2
  logic b1_token;
  logic b1_beyond;

  assign layout_entry = b1_flags[2:0];
  assign b1_token = b1_flags[7];
  assign b1_beyond = b1_flags[3];

  front_sideband #(
    .WIDTH (80)
  ) u_b2_sideband (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .stall       (stall),
    .in_valid    (b1_valid),
    .in_data     ({b1_flags[6:4], layout_masks & {32{!b1_token && !b1_beyond}}, layout_offsets & {36{!b1_beyond}}, layout_step & {9{!b1_beyond}}}),
    .out_valid   (packed_valid),
    .out_data    ({packed_block_first, packed_block_last, packed_frame_end, packed_masks, packed_offsets, packed_step})
  );

  // anything still on its way
  assign busy = head_valid || (s_axis_tvalid && s_axis_tready) || s1_valid || q1_valid || q2_valid || q3_valid || q4_valid || b1_valid || packed_valid || block_open;

endmodule
