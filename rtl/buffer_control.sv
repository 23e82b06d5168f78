module buffer_control (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         claim,
  input  logic         claim_half,

  input  logic         x_valid,
  input  logic         x_hold,
  input  logic [31:0]  x_banks,
  input  logic [23:0]  x_rows,
  input  logic         x_half,
  input  logic         x_block_last,
  input  logic         x_frame_end,
  input  logic [1:0]   queue_half,

  input  logic         row_clear,
  input  logic         clear_half,
  input  logic [5:0]   clear_row,
  input  logic         read_done,
  input  logic         done_half,

  output logic [1:0]   writer_owned,
  output logic [127:0] reader_flags,
  output logic [1:0]   reader_valid,
  output logic [11:0]  reader_top,
  output logic [1:0]   reader_frame_end,
  output logic         block_closed
);

  function automatic logic [2:0] highest_of_eight(input logic [7:0] bits);
    highest_of_eight[2] = bits[7] || bits[6] || bits[5] || bits[4];
    highest_of_eight[1] = bits[7] || bits[6] || (!bits[5] && !bits[4] && (bits[3] || bits[2]));
    highest_of_eight[0] = bits[7] || (!bits[6] && bits[5]) || (!bits[6] && !bits[4] && bits[3]) || (!bits[6] && !bits[4] && !bits[2] && bits[1]);
  endfunction

  logic [127:0] writer_flags;
  logic [1:0]   writer_closed;
  logic [1:0]   writer_frame_end;
  logic         handover_half;

  // block close in x
  logic block_close;

  assign block_close = x_valid && x_block_last && !x_hold;

  // handover in close order
  // halves alternate from half 0 after reset, so close order is handover_half
  // the reader copy also counts as empty in the cycle of its last capture, which saves a bubble between short blocks
  logic       handover;
  logic [1:0] handover_select;
  logic       reader_empty;

  assign reader_empty = !reader_valid[handover_half] || (read_done && done_half == handover_half);
  assign handover = writer_closed[handover_half] && !queue_half[handover_half] && reader_empty;
  assign handover_select[0] = handover && !handover_half;
  assign handover_select[1] = handover && handover_half;

  // written rows, set while the beat sits in x
  // setting them before the beat is accepted is safe because its block closes only after it
  logic [127:0] row_set;

  always_comb begin
    row_set = '0;
    for (int k = 0; k < 4; k++) begin
      if (x_valid && x_banks[8*k +: 8] != 8'd0) begin
        row_set[{x_half, x_rows[6*k +: 6]}] = 1'b1;
      end
    end
  end

  // rows released by the reader
  logic [127:0] row_release;

  always_comb begin
    row_release = '0;
    if (row_clear) begin
      row_release[{clear_half, clear_row}] = 1'b1;
    end
  end

  // flag slices
  for (genvar s = 0; s < 4; s++) begin : flag_slice
    localparam int HALF = s / 2;

    logic        writer_clock;
    logic        reader_clock;
    logic [31:0] writer_stored;
    logic [31:0] reader_stored;
    logic        writer_load;
    logic        reader_load;

    assign writer_load = row_set[32*s +: 32] != 32'd0 || handover_select[HALF] || reset;
    assign reader_load = row_release[32*s +: 32] != 32'd0 || handover_select[HALF] || reset;

    clock_gate u_writer_gate (
      .clock       (clock),
      .enable      (writer_load),
      .test_enable (scan_enable),
      .gated_clock (writer_clock)
    );

    clock_gate u_reader_gate (
      .clock       (clock),
      .enable      (reader_load),
      .test_enable (scan_enable),
      .gated_clock (reader_clock)
    );

    always_ff @(posedge writer_clock) begin
      writer_stored <= (reset || handover_select[HALF]) ? 32'd0 : writer_stored | row_set[32*s +: 32];
    end

    always_ff @(posedge reader_clock) begin
      reader_stored <= reset ? 32'd0 : handover_select[HALF] ? writer_stored : reader_stored & ~row_release[32*s +: 32];
    end

    assign writer_flags[32*s +: 32] = writer_stored;
    assign reader_flags[32*s +: 32] = reader_stored;
  end

  // highest written row of the half handed over
  logic [63:0] handover_flags;
  logic [7:0]  group_written;
  logic [2:0]  top_group;
  logic [2:0]  group_top [8];
  logic [5:0]  top_row;

  assign handover_flags = handover_half ? writer_flags[127:64] : writer_flags[63:0];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_written[g] = handover_flags[8*g +: 8] != 8'd0;
      group_top[g] = highest_of_eight(handover_flags[8*g +: 8]);
    end
  end

  assign top_group = highest_of_eight(group_written);
  assign top_row = {top_group, group_top[top_group]};

  // reader copy of each half
  for (genvar h = 0; h < 2; h++) begin : reader_copy
    logic       copy_clock;
    logic [5:0] top_stored;
    logic       frame_end_stored;

    clock_gate u_copy_gate (
      .clock       (clock),
      .enable      (handover_select[h] || reset),
      .test_enable (scan_enable),
      .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      top_stored <= top_row;
      frame_end_stored <= writer_frame_end[h];
    end

    assign reader_top[6*h +: 6] = top_stored;
    assign reader_frame_end[h] = frame_end_stored;
  end

  // half ownership
  always_ff @(posedge clock) begin
    if (reset) begin
      writer_owned <= '0;
      writer_closed <= '0;
      reader_valid <= '0;
      handover_half <= 1'b0;
      block_closed <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (handover_select[h]) begin
          writer_owned[h] <= 1'b0;
          writer_closed[h] <= 1'b0;
          reader_valid[h] <= 1'b1;
        end else begin
          if (claim && claim_half == h[0]) begin
            writer_owned[h] <= 1'b1;
          end
          if (block_close && x_half == h[0]) begin
            writer_closed[h] <= 1'b1;
          end
          if (read_done && done_half == h[0]) begin
            reader_valid[h] <= 1'b0;
          end
        end
      end
      if (handover) begin
        handover_half <= !handover_half;
      end
      block_closed <= block_close;
    end
  end

  always_ff @(posedge clock) begin
    for (int h = 0; h < 2; h++) begin
      if (block_close && x_half == h[0]) begin
        writer_frame_end[h] <= x_frame_end;
      end
    end
  end

endmodule
