module order_front (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         stall,

  input  logic         enable,
  input  logic [11:0]  width,
  input  logic [11:0]  height,
  input  logic [2:0]   channels_log2,
  input  logic [1:0]   order,
  input  logic [2:0]   patch_log2,
  input  logic [2:0]   program_start,
  input  logic [2:0]   program_last,
  input  logic [383:0] scale_table,

  input  logic         head_valid,
  input  logic [1:0]   head_user,
  output logic         accept,
  output logic         pop,

  output logic         s1_valid,
  output logic         s1_token,
  output logic         s1_block_first,
  output logic         s1_block_last,
  output logic         s1_frame_end,
  output logic [3:0]   s1_entry,
  output logic [15:0]  s1_plane_scale,
  output logic [7:0]   s1_plane_zero,
  output logic [8:0]   s1_plane_negated_zero,

  output logic         block_open,
  output logic         event_accepted,
  output logic         event_dropped,
  output logic         event_frame_done,
  output logic         event_row_error,
  output logic         event_frame_short
);

  // frame geometry, refreshed while disabled
  logic [2:0]  channel_shift;
  logic [2:0]  patch_shift;
  logic        planar;
  logic        patch;
  logic [3:0]  sample_shift;
  logic [20:0] samples;
  logic [15:0] rows;
  logic [15:0] columns_last;
  logic [15:0] rows_last;
  logic [11:0] height_last;
  logic        geometry_clock;
  logic        rows_clock;

  assign channel_shift = (channels_log2 > 3'd4) ? 3'd4 : channels_log2;
  assign planar = order == 2'd0;
  assign patch = order == 2'd2;

  always_comb begin
    if (patch_log2 == 3'd0) begin
      patch_shift = 3'd1;
    end else if (patch_log2 > 3'd5) begin
      patch_shift = 3'd5;
    end else begin
      patch_shift = patch_log2;
    end
  end

  always_comb begin
    if (planar) begin
      sample_shift = 4'd0;
    end else if (patch) begin
      sample_shift = {1'b0, channel_shift} + {1'b0, patch_shift};
    end else begin
      sample_shift = {1'b0, channel_shift};
    end
  end

  assign samples = {9'd0, width} << sample_shift;

  always_comb begin
    if (planar) begin
      rows = {4'd0, height} << channel_shift;
    end else if (patch) begin
      rows = {4'd0, height} >> patch_shift;
    end else begin
      rows = {4'd0, height};
    end
  end

  clock_gate u_geometry_gate (
    .clock       (clock),
    .enable      (!enable || reset),
    .test_enable (scan_enable),
    .gated_clock (geometry_clock)
  );

  clock_gate u_rows_gate (
    .clock       (clock),
    .enable      (!enable || reset),
    .test_enable (scan_enable),
    .gated_clock (rows_clock)
  );

  logic [20:0] samples_last;

  assign samples_last = samples - 21'd1;

  always_ff @(posedge geometry_clock) begin
    columns_last <= samples_last[20:5];
    height_last <= height - 12'd1;
  end

  always_ff @(posedge rows_clock) begin
    rows_last <= rows - 16'd1;
  end

  // frame state
  logic        frame_open;
  logic        draining;
  logic [15:0] column;
  logic [15:0] row;
  logic [11:0] row_in_plane;
  logic [3:0]  plane;
  logic [2:0]  phase;
  logic [6:0]  block_count;

  // beat decision
  logic frame_start;
  logic close_token;
  logic take;
  logic placed;
  logic dropped;

  assign frame_start = head_user[0];
  assign close_token = block_open && (head_valid ? frame_start : draining);
  assign take = head_valid && !close_token;
  assign placed = take && (frame_open || frame_start);
  assign dropped = take && !frame_open && !frame_start;
  assign pop = !stall && take;
  assign accept = enable && !draining;

  // position of the beat
  logic [15:0] column_now;
  logic [15:0] row_now;
  logic [11:0] row_in_plane_now;
  logic [3:0]  plane_now;
  logic [2:0]  phase_now;
  logic [6:0]  block_count_now;
  logic        row_end;
  logic        plane_end;
  logic        frame_last;
  logic        block_last;
  logic        row_error;

  assign column_now = frame_start ? 16'd0 : column;
  assign row_now = frame_start ? 16'd0 : row;
  assign row_in_plane_now = frame_start ? 12'd0 : row_in_plane;
  assign plane_now = frame_start ? 4'd0 : plane;
  assign phase_now = frame_start ? 3'd0 : phase;
  assign block_count_now = block_open ? block_count : 7'd0;

  assign row_end = column_now == columns_last;
  assign plane_end = row_in_plane_now == height_last;
  assign frame_last = row_end && row_now == rows_last;
  assign block_last = frame_last || block_count_now == 7'd127;
  assign row_error = placed && (head_user[1] != (column_now == 16'd0));

  // flags
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_open <= 1'b0;
      block_open <= 1'b0;
      draining <= 1'b0;
    end else begin
      draining <= !enable || (draining && (head_valid || frame_open));
      if (!stall) begin
        if (close_token) begin
          frame_open <= 1'b0;
          block_open <= 1'b0;
        end else if (placed) begin
          frame_open <= !frame_last;
          block_open <= !block_last;
        end else if (draining && !head_valid) begin
          frame_open <= 1'b0;
        end
      end
    end
  end

  // counters
  logic column_clock;
  logic row_clock;

  clock_gate u_column_gate (
    .clock       (clock),
    .enable      ((!stall && placed) || reset),
    .test_enable (scan_enable),
    .gated_clock (column_clock)
  );

  clock_gate u_row_gate (
    .clock       (clock),
    .enable      ((!stall && placed) || reset),
    .test_enable (scan_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge column_clock) begin
    if (reset || row_end) begin
      column <= 16'd0;
    end else begin
      column <= column_now + 16'd1;
    end

    if (reset || phase_now == program_last) begin
      phase <= 3'd0;
    end else begin
      phase <= phase_now + 3'd1;
    end

    if (reset) begin
      block_count <= 7'd0;
    end else begin
      block_count <= block_count_now + 7'd1;
    end
  end

  always_ff @(posedge row_clock) begin
    if (reset) begin
      row <= 16'd0;
      row_in_plane <= 12'd0;
      plane <= 4'd0;
    end else if (row_end) begin
      row <= row_now + 16'd1;
      row_in_plane <= plane_end ? 12'd0 : row_in_plane_now + 12'd1;
      plane <= plane_end ? plane_now + 4'd1 : plane_now;
    end else begin
      row <= row_now;
      row_in_plane <= row_in_plane_now;
      plane <= plane_now;
    end
  end

  // s1 register
  logic        s1_valid_next;
  logic [23:0] plane_entry;
  logic        s1_flags_clock;
  logic        s1_plane_clock;

  assign s1_valid_next = placed || close_token;
  assign plane_entry = scale_table[24 * plane_now +: 24];

  always_ff @(posedge clock) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= s1_valid_next;
    end
  end

  clock_gate u_s1_flags_gate (
    .clock       (clock),
    .enable      ((!stall && s1_valid_next) || reset),
    .test_enable (scan_enable),
    .gated_clock (s1_flags_clock)
  );

  clock_gate u_s1_plane_gate (
    .clock       (clock),
    .enable      ((!stall && s1_valid_next) || reset),
    .test_enable (scan_enable),
    .gated_clock (s1_plane_clock)
  );

  // a token writes nothing and closes the open block as a frame end
  always_ff @(posedge s1_flags_clock) begin
    s1_token <= close_token;
    s1_block_first <= !close_token && !block_open;
    s1_block_last <= close_token || block_last;
    s1_frame_end <= close_token || frame_last;
    s1_entry <= {1'b0, program_start} + {1'b0, phase_now};
  end

  always_ff @(posedge s1_plane_clock) begin
    s1_plane_scale <= plane_entry[15:0];
    s1_plane_zero <= plane_entry[23:16];
    s1_plane_negated_zero <= 9'd0 - {plane_entry[23], plane_entry[23:16]};
  end

  // events, one pulse per beat
  always_ff @(posedge clock) begin
    if (reset) begin
      event_accepted <= 1'b0;
      event_dropped <= 1'b0;
      event_frame_done <= 1'b0;
      event_row_error <= 1'b0;
      event_frame_short <= 1'b0;
    end else begin
      event_accepted <= !stall && placed;
      event_dropped <= !stall && dropped;
      event_frame_done <= !stall && placed && frame_last;
      event_row_error <= !stall && row_error;
      event_frame_short <= !stall && frame_open && head_valid && frame_start;
    end
  end

endmodule
