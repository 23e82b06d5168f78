module bank_address (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [7:0]   group_beats,
  input  logic [8:0]   group_step,

  input  logic         packed_valid,
  input  logic [255:0] packed_data,
  input  logic [31:0]  packed_masks,
  input  logic [35:0]  packed_offsets,
  input  logic [8:0]   packed_step,
  input  logic         packed_block_first,
  input  logic         packed_block_last,
  input  logic         packed_frame_end,

  input  logic         x_hold,
  input  logic [1:0]   writer_owned,
  input  logic [127:0] reader_flags,
  input  logic         row_clear,
  input  logic         clear_half,
  input  logic [5:0]   clear_row,

  output logic         a_hold,
  output logic         claim,
  output logic         claim_half,

  output logic         x_valid,
  output logic [255:0] x_data,
  output logic [31:0]  x_masks,
  output logic [31:0]  x_banks,
  output logic [3:0]   x_duplicates,
  output logic [23:0]  x_rows,
  output logic         x_half,
  output logic         x_block_last,
  output logic         x_frame_end,
  output logic         x_row_busy
);

  logic [8:0] position;
  logic [8:0] group_base;
  logic [7:0] group_count;
  logic       block_half;
  logic       capture;

  // target half and handover hold
  logic beat_half;

  assign beat_half = packed_block_first ? !block_half : block_half;
  assign a_hold = packed_valid && packed_block_first && writer_owned[beat_half];
  assign capture = packed_valid && !x_hold && !a_hold;
  assign claim = capture && packed_block_first;
  assign claim_half = beat_half;

  // word placement
  logic [8:0] word_address [4];
  logic [5:0] word_row [4];
  logic [2:0] word_bank [4];
  logic [3:0] word_enable;
  logic [31:0] bank_select;
  logic [3:0] duplicates;
  logic [23:0] rows;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_address[k] = position + packed_offsets[9*k +: 9];
      word_row[k] = word_address[k][8:3];
      word_bank[k] = word_address[k][2:0] + word_row[k][2:0] + word_row[k][5:3];
      word_enable[k] = packed_masks[8*k +: 8] != 8'd0;
      bank_select[8*k +: 8] = word_enable[k] ? 8'd1 << word_bank[k] : 8'd0;
      rows[6*k +: 6] = word_row[k];
    end
  end

  // words behind an earlier word of the same bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      duplicates[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (word_enable[j] && word_bank[j] == word_bank[k]) begin
          duplicates[k] = word_enable[k];
        end
      end
    end
  end

  // rows still held by the reader
  // flags of the half being written only clear while a beat waits, so a held word follows the
  // reader's clear requests instead of looking the flags up again
  logic [63:0] half_flags;
  logic [3:0]  new_busy;
  logic [3:0]  held_busy;
  logic [3:0]  word_busy;
  logic [3:0]  word_busy_next;

  assign half_flags = beat_half ? reader_flags[127:64] : reader_flags[63:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_busy[k] = word_enable[k] && half_flags[word_row[k]] && !(row_clear && clear_half == beat_half && clear_row == word_row[k]);
      held_busy[k] = word_busy[k] && !(row_clear && clear_half == x_half && clear_row == x_rows[6*k +: 6]);
    end
  end

  always_comb begin
    if (reset) begin
      word_busy_next = '0;
    end else if (x_hold) begin
      word_busy_next = held_busy;
    end else if (capture) begin
      word_busy_next = new_busy;
    end else begin
      word_busy_next = '0;
    end
  end

  // placement state after the beat
  // a block opens only after a close or a reset, both of which leave the state at zero
  logic [7:0] count_next;
  logic       group_done;
  logic [8:0] position_next;
  logic [8:0] group_base_next;
  logic [7:0] group_count_next;

  assign count_next = group_count + 8'd1;
  assign group_done = group_beats != 8'd0 && count_next == group_beats;

  always_comb begin
    if (reset || packed_block_last) begin
      position_next = '0;
      group_base_next = '0;
      group_count_next = '0;
    end else if (group_done) begin
      group_base_next = group_base + group_step;
      position_next = group_base_next;
      group_count_next = '0;
    end else begin
      group_base_next = group_base;
      position_next = position + packed_step;
      group_count_next = count_next;
    end
  end

  logic placement_clock;

  clock_gate u_placement_gate (
    .clock       (clock),
    .enable      (capture || reset),
    .test_enable (scan_enable),
    .gated_clock (placement_clock)
  );

  always_ff @(posedge placement_clock) begin
    position <= position_next;
    group_base <= group_base_next;
    group_count <= group_count_next;
    x_half <= beat_half;
    x_block_last <= packed_block_last;
    x_frame_end <= packed_frame_end;
  end

  // the first block after reset opens in half 0
  always_ff @(posedge clock) begin
    if (reset) begin
      block_half <= 1'b1;
    end else if (claim) begin
      block_half <= beat_half;
    end
  end

  // x stage registers
  always_ff @(posedge clock) begin
    if (reset) begin
      x_valid <= 1'b0;
    end else if (!x_hold) begin
      x_valid <= capture;
    end
  end

  // the combined bit keeps the stall one gate shorter
  always_ff @(posedge clock) begin
    word_busy <= word_busy_next;
    x_row_busy <= word_busy_next != 4'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : word
    logic        fields_clock;
    logic [7:0]  mask_stored;
    logic [7:0]  bank_stored;
    logic [5:0]  row_stored;
    logic        duplicate_stored;

    clock_gate u_fields_gate (
      .clock       (clock),
      .enable      (capture || reset),
      .test_enable (scan_enable),
      .gated_clock (fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      mask_stored <= packed_masks[8*k +: 8];
      bank_stored <= bank_select[8*k +: 8];
      row_stored <= rows[6*k +: 6];
      duplicate_stored <= duplicates[k];
    end

    assign x_masks[8*k +: 8] = mask_stored;
    assign x_banks[8*k +: 8] = bank_stored;
    assign x_rows[6*k +: 6] = row_stored;
    assign x_duplicates[k] = duplicate_stored;

    for (genvar h = 0; h < 2; h++) begin : data_slice
      logic        data_clock;
      logic [31:0] data_stored;

      clock_gate u_data_gate (
        .clock       (clock),
        .enable      (capture || reset),
        .test_enable (scan_enable),
        .gated_clock (data_clock)
      );

      always_ff @(posedge data_clock) begin
        data_stored <= packed_data[64*k + 32*h +: 32];
      end

      assign x_data[64*k + 32*h +: 32] = data_stored;
    end
  end

endmodule
