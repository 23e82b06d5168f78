// Survivor 0: the load condition of a lane's local scale copy inverted
// (rtl/quant_lane.sv:46, '!enable || reset' becomes 'enable || reset'), so the
// copy loads while CONTROL.enable is set instead of while it is clear.
//
// Lane 18 and its patched copy sit behind the real register file, stream skid,
// order front and quantizer sideband stages, wired as in rtl/stream_front.sv
// and rtl/rebun_tlp.sv. The register accesses, the stream port, the storage
// side's stall and its busy signal are free inputs, so the environment can do
// at least all that the block can. The idle flag is the one of rtl/rebun_tlp.sv
// with the storage side free and the stream side's busy signal reduced to the
// stages modelled here, so it may rise earlier than in the block, never later.
//
// The lane reads its local copy in two places only: stage Q1 takes the scale
// when it loads a beat (s1_valid), and stage Q3 takes the zero point and its
// negation when it loads one (q2_valid). Every other register of the lane is
// the same function of the shared inputs in both lanes. The proof shows that
// the two copies agree at each such load outside reset, and that the lane
// results agree whenever stage B1 takes them (q4_valid), so the beats that go
// on to the banks are the same.
module survivor0_miter (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic [1:0]   s_axis_tuser,

  input  logic         stall,
  input  logic         store_busy
);

  // register file
  logic         enable;
  logic         idle;
  logic [11:0]  width;
  logic [11:0]  height;
  logic [2:0]   channels_log2;
  logic [1:0]   order;
  logic [2:0]   patch_log2;
  logic         e4m3;
  logic [2:0]   program_start;
  logic [2:0]   program_last;
  logic [7:0]   group_beats;
  logic [8:0]   group_step;
  logic [383:0] scale_table;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic [143:0] switch_settings;
  logic [31:0]  layout_masks;
  logic [35:0]  layout_offsets;
  logic [8:0]   layout_step;

  logic event_accepted;
  logic event_dropped;
  logic event_frame_done;
  logic event_row_error;
  logic event_frame_short;

  register_file #(
    .DESCRIPTOR_ENTRIES (4)
  ) u_register_file (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .idle               (idle),
    .enable             (enable),
    .width              (width),
    .height             (height),
    .channels_log2      (channels_log2),
    .order              (order),
    .patch_log2         (patch_log2),
    .e4m3               (e4m3),
    .program_start      (program_start),
    .program_last       (program_last),
    .group_beats        (group_beats),
    .group_step         (group_step),
    .scale_table        (scale_table),
    .switch_entry       (3'd0),
    .switch_settings    (switch_settings),
    .layout_entry       (3'd0),
    .layout_masks       (layout_masks),
    .layout_offsets     (layout_offsets),
    .layout_step        (layout_step),
    .event_accepted     (event_accepted),
    .event_dropped      (event_dropped),
    .event_frame_done   (event_frame_done),
    .event_row_error    (event_row_error),
    .event_frame_short  (event_frame_short),
    .event_block_closed (1'b0),
    .event_stall        (stall)
  );

  // s0 skid
  logic         s_axis_tready;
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

  // sideband stages q1 to q4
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
  logic        q4_valid;
  logic [7:0]  q4_flags;

  front_sideband #(.WIDTH (25)) u_q1_sideband (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .in_valid (s1_valid),
    .in_data ({s1_token, s1_block_first, s1_block_last, s1_frame_end, s1_entry, s1_plane_zero, s1_plane_negated_zero}),
    .out_valid (q1_valid), .out_data ({q1_flags, q1_plane_zero, q1_plane_negated_zero})
  );

  front_sideband #(.WIDTH (25)) u_q2_sideband (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .in_valid (q1_valid), .in_data ({q1_flags, q1_plane_zero, q1_plane_negated_zero}),
    .out_valid (q2_valid), .out_data ({q2_flags, q2_plane_zero, q2_plane_negated_zero})
  );

  front_sideband #(.WIDTH (8)) u_q3_sideband (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .in_valid (q2_valid), .in_data (q2_flags),
    .out_valid (q3_valid), .out_data (q3_flags)
  );

  front_sideband #(.WIDTH (8)) u_q4_sideband (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .in_valid (q3_valid), .in_data (q3_flags),
    .out_valid (q4_valid), .out_data (q4_flags)
  );

  // lane 18, original and patched
  logic       planar;
  logic [7:0] result_original;
  logic [7:0] result_mutant;

  assign planar = order == 2'd0;

  quant_lane #(.LANE (18)) u_original (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .enable (enable), .channels_log2 (channels_log2), .planar (planar), .e4m3 (e4m3),
    .scale_table (scale_table), .head_valid (head_valid), .head_sample (head_data[16 * 18 +: 16]),
    .s1_valid (s1_valid), .q1_valid (q1_valid), .q2_valid (q2_valid), .q3_valid (q3_valid),
    .plane_scale (s1_plane_scale), .plane_zero (q2_plane_zero), .plane_negated_zero (q2_plane_negated_zero),
    .result (result_original)
  );

  quant_lane_mutant #(.LANE (18)) u_mutant (
    .clock (clock), .reset (reset), .scan_enable (scan_enable), .stall (stall),
    .enable (enable), .channels_log2 (channels_log2), .planar (planar), .e4m3 (e4m3),
    .scale_table (scale_table), .head_valid (head_valid), .head_sample (head_data[16 * 18 +: 16]),
    .s1_valid (s1_valid), .q1_valid (q1_valid), .q2_valid (q2_valid), .q3_valid (q3_valid),
    .plane_scale (s1_plane_scale), .plane_zero (q2_plane_zero), .plane_negated_zero (q2_plane_negated_zero),
    .result (result_mutant)
  );

  // idle flag as in rtl/rebun_tlp.sv, with the stages after q4 left to store_busy
  logic front_busy;

  assign front_busy = head_valid || (s_axis_tvalid && s_axis_tready) || s1_valid || q1_valid || q2_valid
                   || q3_valid || q4_valid || block_open;

  always_ff @(posedge clock) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= !enable && !front_busy && !store_busy;
    end
  end

  // rising edges, counted up to four
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clock) begin
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  // functional mode and a power-up reset over the first three edges, which
  // clears every control flop of the modelled logic
  always @* begin
    assume (!scan_enable);
    if (edges < 3'd3) begin
      assume (reset);
    end
    if (edges >= 3'd3 && !reset && !stall) begin
      if (s1_valid || q2_valid) begin
        assert (u_original.local_entry == u_mutant.local_entry);
        assert (u_original.local_negated_zero == u_mutant.local_negated_zero);
      end
    end
    if (edges >= 3'd3 && !reset && !stall && q4_valid) begin
      assert (result_original == result_mutant);
    end
  end

endmodule
