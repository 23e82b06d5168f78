module read_sequencer (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [1:0]   reader_valid,
  input  logic [11:0]  reader_top,
  input  logic [1:0]   reader_frame_end,
  input  logic [127:0] reader_flags,
  input  logic         pop,

  output logic [7:0]   read_request,
  output logic [6:0]   read_address,

  output logic         row_clear,
  output logic         clear_half,
  output logic [5:0]   clear_row,
  output logic         read_done,
  output logic         done_half,

  output logic         fetch_valid,
  output logic         fetch_zero,
  output logic [2:0]   fetch_rotation,
  output logic         fetch_last,
  output logic         fetch_frame_end
);

  // operand buffer depth, one more than the read loop of issue, macro, read register, alignment and pop
  localparam logic [2:0] CREDITS = 3'd6;

  logic       read_half;
  logic [5:0] row;
  logic       second_beat;
  logic [2:0] credits;

  // issue
  logic       issue;
  logic [5:0] top;
  logic       row_written;
  logic       last;
  logic [2:0] skew;
  logic [2:0] rotation;

  assign issue = reader_valid[read_half] && credits != 3'd0;
  assign top = read_half ? reader_top[11:6] : reader_top[5:0];
  assign row_written = reader_flags[{read_half, row}];
  assign last = second_beat && row == top;

  // word column c of row r sits in bank (c + r + r/8) mod 8
  assign skew = row[2:0] + row[5:3];
  assign rotation = {skew[2] ^ second_beat, skew[1:0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] distance;
      distance = 3'(b) - rotation;
      read_request[b] = issue && row_written && !distance[2];
    end
  end

  assign read_address = {read_half, row};

  // position in the block
  logic position_clock;

  clock_gate u_position_gate (
    .clock       (clock),
    .enable      (issue || reset),
    .test_enable (scan_enable),
    .gated_clock (position_clock)
  );

  logic       half_next;
  logic [5:0] row_next;
  logic       second_next;

  always_comb begin
    half_next = read_half;
    row_next = row;
    second_next = !second_beat;
    if (reset) begin
      half_next = 1'b0;
      row_next = '0;
      second_next = 1'b0;
    end else if (last) begin
      half_next = !read_half;
      row_next = '0;
    end else if (second_beat) begin
      row_next = row + 6'd1;
    end
  end

  always_ff @(posedge position_clock) begin
    read_half <= half_next;
    row <= row_next;
    second_beat <= second_next;
  end

  // credits taken at issue and returned at pop
  logic credit_clock;

  clock_gate u_credit_gate (
    .clock       (clock),
    .enable      (issue != pop || reset),
    .test_enable (scan_enable),
    .gated_clock (credit_clock)
  );

  logic [2:0] credits_next;

  always_comb begin
    if (reset) begin
      credits_next = CREDITS;
    end else if (pop) begin
      credits_next = credits + 3'd1;
    end else begin
      credits_next = credits - 3'd1;
    end
  end

  always_ff @(posedge credit_clock) begin
    credits <= credits_next;
  end

  // tags beside the read pipeline
  logic       issued_valid;
  logic       issued_zero;
  logic [2:0] issued_rotation;
  logic       issued_last;
  logic       issued_frame_end;
  logic       issued_half;
  logic [5:0] issued_row;
  logic       issued_second;

  logic       access_valid;
  logic       access_zero;
  logic [2:0] access_rotation;
  logic       access_last;
  logic       access_frame_end;
  logic       access_half;
  logic [5:0] access_row;
  logic       access_second;

  always_ff @(posedge clock) begin
    if (reset) begin
      issued_valid <= 1'b0;
      access_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      access_valid <= issued_valid;
      fetch_valid <= access_valid;
    end
  end

  always_ff @(posedge clock) begin
    issued_zero <= !row_written;
    issued_rotation <= rotation;
    issued_last <= last;
    issued_frame_end <= last && reader_frame_end[read_half];
    issued_half <= read_half;
    issued_row <= row;
    issued_second <= second_beat;

    access_zero <= issued_zero;
    access_rotation <= issued_rotation;
    access_last <= issued_last;
    access_frame_end <= issued_frame_end;
    access_half <= issued_half;
    access_row <= issued_row;
    access_second <= issued_second;

    fetch_zero <= access_zero;
    fetch_rotation <= access_rotation;
    fetch_last <= access_last;
    fetch_frame_end <= access_frame_end;
  end

  // a row goes back to the writer once its second read is in the read register
  assign row_clear = access_valid && access_second && !access_zero;
  assign clear_half = access_half;
  assign clear_row = access_row;
  assign read_done = access_valid && access_last;
  assign done_half = access_half;

endmodule
