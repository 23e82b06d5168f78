module conflict_queue (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         enqueue,
  input  logic [3:0]   losers,
  input  logic [255:0] word_data,
  input  logic [31:0]  word_masks,
  input  logic [31:0]  word_banks,
  input  logic [23:0]  word_rows,
  input  logic         word_half,

  output logic [7:0]   occupied,
  output logic [4:0]   free_entries,
  output logic [511:0] drain_data,
  output logic [63:0]  drain_masks,
  output logic [55:0]  drain_addresses,
  output logic [1:0]   half_pending,
  output logic         empty
);

  logic [3:0]  entry_valid;
  logic [7:0]  entry_bank [4];
  logic [5:0]  entry_row [4];
  logic        entry_half [4];
  logic [7:0]  entry_mask [4];
  logic [63:0] entry_data [4];

  // older[i][j] is set when entry j was queued before entry i
  logic [3:0]  older [4];

  // oldest entry of each bank drains
  logic [3:0] draining;
  logic [3:0] remaining;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      draining[i] = entry_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && entry_valid[j] && older[i][j] && (entry_bank[i] & entry_bank[j]) != 8'd0) begin
          draining[i] = 1'b0;
        end
      end
    end
  end

  assign remaining = entry_valid & ~draining;

  // drain ports per bank
  always_comb begin
    drain_data = '0;
    drain_masks = '0;
    drain_addresses = '0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (draining[i] && entry_bank[i][b]) begin
          drain_data[64*b +: 64] = drain_data[64*b +: 64] | entry_data[i];
          drain_masks[8*b +: 8] = drain_masks[8*b +: 8] | entry_mask[i];
          drain_addresses[7*b +: 7] = drain_addresses[7*b +: 7] | {entry_half[i], entry_row[i]};
        end
      end
    end
  end

  // losers take free entries in word order
  logic [1:0] loser_rank [4];
  logic [1:0] free_rank [4];
  logic [3:0] slot_source [4];
  logic [3:0] slot_write;

  always_comb begin
    loser_rank[0] = 2'd0;
    free_rank[0] = 2'd0;
    for (int k = 1; k < 4; k++) begin
      loser_rank[k] = loser_rank[k-1] + 2'(losers[k-1]);
      free_rank[k] = free_rank[k-1] + 2'(!entry_valid[k-1]);
    end
  end

  // the data select leaves out enqueue, so the stall only reaches the slot gates
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        slot_source[s][k] = !entry_valid[s] && losers[k] && loser_rank[k] == free_rank[s];
      end
      slot_write[s] = enqueue && slot_source[s] != 4'd0;
    end
  end

  // entry storage
  logic [7:0] bank_next [4];
  logic [3:0] valid_next;

  for (genvar s = 0; s < 4; s++) begin : slot
    logic [7:0]  new_bank;
    logic [5:0]  new_row;
    logic [7:0]  new_mask;
    logic [63:0] new_data;
    logic        fields_clock;

    always_comb begin
      new_bank = '0;
      new_row = '0;
      new_mask = '0;
      new_data = '0;
      for (int k = 0; k < 4; k++) begin
        if (slot_source[s][k]) begin
          new_bank = new_bank | word_banks[8*k +: 8];
          new_row = new_row | word_rows[6*k +: 6];
          new_mask = new_mask | word_masks[8*k +: 8];
          new_data = new_data | word_data[64*k +: 64];
        end
      end
    end

    clock_gate u_fields_gate (
      .clock       (clock),
      .enable      (slot_write[s] || reset),
      .test_enable (scan_enable),
      .gated_clock (fields_clock)
    );

    logic [7:0]  bank_stored;
    logic [5:0]  row_stored;
    logic        half_stored;
    logic [7:0]  mask_stored;

    always_ff @(posedge fields_clock) begin
      bank_stored <= new_bank;
      row_stored <= new_row;
      half_stored <= word_half;
      mask_stored <= new_mask;
    end

    assign entry_bank[s] = bank_stored;
    assign entry_row[s] = row_stored;
    assign entry_half[s] = half_stored;
    assign entry_mask[s] = mask_stored;

    for (genvar h = 0; h < 2; h++) begin : data_slice
      logic        data_clock;
      logic [31:0] data_stored;

      clock_gate u_data_gate (
        .clock       (clock),
        .enable      (slot_write[s] || reset),
        .test_enable (scan_enable),
        .gated_clock (data_clock)
      );

      always_ff @(posedge data_clock) begin
        data_stored <= new_data[32*h +: 32];
      end

      assign entry_data[s][32*h +: 32] = data_stored;
    end

    assign bank_next[s] = slot_write[s] ? new_bank : entry_bank[s];
    assign valid_next[s] = remaining[s] || slot_write[s];
  end

  // age order
  logic [3:0] older_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j == i) begin
          older_next[i][j] = 1'b0;
        end else if (slot_write[i]) begin
          older_next[i][j] = remaining[j] || (slot_write[j] && j < i);
        end else if (slot_write[j]) begin
          older_next[i][j] = 1'b0;
        end else begin
          older_next[i][j] = older[i][j];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    older <= older_next;
  end

  // registered bank occupancy and free count for the stall
  logic [7:0] occupied_next;
  logic [4:0] free_next;

  always_comb begin
    occupied_next = '0;
    for (int s = 0; s < 4; s++) begin
      if (valid_next[s]) begin
        occupied_next = occupied_next | bank_next[s];
      end
    end
  end

  always_comb begin
    free_next = '0;
    case (valid_next)
      4'b0000: free_next[4] = 1'b1;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: free_next[3] = 1'b1;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: free_next[1] = 1'b1;
      4'b1111: free_next[0] = 1'b1;
      default: free_next[2] = 1'b1;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= '0;
      occupied <= '0;
      free_entries <= 5'b10000;
    end else begin
      entry_valid <= valid_next;
      occupied <= occupied_next;
      free_entries <= free_next;
    end
  end

  // status
  always_comb begin
    half_pending = '0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i]) begin
        half_pending[entry_half[i]] = 1'b1;
      end
    end
  end

  assign empty = entry_valid == 4'd0;

endmodule
