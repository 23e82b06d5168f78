module tile_store (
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
  output logic         stall,

  output logic         busy,
  output logic         event_block_closed,
  output logic         event_stall,

  output logic [255:0] operand_data,
  output logic         operand_valid,
  input  logic         operand_ready,
  output logic         operand_last,
  output logic         operand_frame_end
);

  logic         a_hold;
  logic         x_hold;
  logic         claim;
  logic         claim_half;

  logic         x_valid;
  logic [255:0] x_data;
  logic [31:0]  x_masks;
  logic [31:0]  x_banks;
  logic [3:0]   x_duplicates;
  logic [23:0]  x_rows;
  logic         x_half;
  logic         x_block_last;
  logic         x_frame_end;
  logic         x_row_busy;

  logic [7:0]   write_request;
  logic [55:0]  write_address;
  logic [511:0] write_data;
  logic [63:0]  write_mask;
  logic [1:0]   queue_half;
  logic         queue_empty;

  logic [1:0]   writer_owned;
  logic [127:0] reader_flags;
  logic [1:0]   reader_valid;
  logic [11:0]  reader_top;
  logic [1:0]   reader_frame_end;

  logic [7:0]   read_request;
  logic [6:0]   read_address;
  logic [511:0] read_data;
  logic         row_clear;
  logic         clear_half;
  logic [5:0]   clear_row;
  logic         read_done;
  logic         done_half;
  logic         fetch_valid;
  logic         fetch_zero;
  logic [2:0]   fetch_rotation;
  logic         fetch_last;
  logic         fetch_frame_end;

  logic         aligned_valid;
  logic [255:0] aligned_data;
  logic         aligned_last;
  logic         aligned_frame_end;
  logic         pop;

  // stall to the stream side
  assign stall = x_hold || a_hold;
  assign busy = packed_valid || x_valid || !queue_empty;

  // both holds imply a waiting beat
  always_ff @(posedge clock) begin
    if (reset) begin
      event_stall <= 1'b0;
    end else begin
      event_stall <= stall;
    end
  end

  // stage a
  bank_address u_bank_address (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .group_beats        (group_beats),
    .group_step         (group_step),
    .packed_valid       (packed_valid),
    .packed_data        (packed_data),
    .packed_masks       (packed_masks),
    .packed_offsets     (packed_offsets),
    .packed_step        (packed_step),
    .packed_block_first (packed_block_first),
    .packed_block_last  (packed_block_last),
    .packed_frame_end   (packed_frame_end),
    .x_hold             (x_hold),
    .writer_owned       (writer_owned),
    .reader_flags       (reader_flags),
    .row_clear          (row_clear),
    .clear_half         (clear_half),
    .clear_row          (clear_row),
    .a_hold             (a_hold),
    .claim              (claim),
    .claim_half         (claim_half),
    .x_valid            (x_valid),
    .x_data             (x_data),
    .x_masks            (x_masks),
    .x_banks            (x_banks),
    .x_duplicates       (x_duplicates),
    .x_rows             (x_rows),
    .x_half             (x_half),
    .x_block_last       (x_block_last),
    .x_frame_end        (x_frame_end),
    .x_row_busy         (x_row_busy)
  );

  // stage x
  write_crossbar u_write_crossbar (
    .clock         (clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .x_valid       (x_valid),
    .x_data        (x_data),
    .x_masks       (x_masks),
    .x_banks       (x_banks),
    .x_duplicates  (x_duplicates),
    .x_rows        (x_rows),
    .x_half        (x_half),
    .x_row_busy    (x_row_busy),
    .x_hold        (x_hold),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .queue_half    (queue_half),
    .queue_empty   (queue_empty)
  );

  // halves, row flags and handover
  buffer_control u_buffer_control (
    .clock            (clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .claim            (claim),
    .claim_half       (claim_half),
    .x_valid          (x_valid),
    .x_hold           (x_hold),
    .x_banks          (x_banks),
    .x_rows           (x_rows),
    .x_half           (x_half),
    .x_block_last     (x_block_last),
    .x_frame_end      (x_frame_end),
    .queue_half       (queue_half),
    .row_clear        (row_clear),
    .clear_half       (clear_half),
    .clear_row        (clear_row),
    .read_done        (read_done),
    .done_half        (done_half),
    .writer_owned     (writer_owned),
    .reader_flags     (reader_flags),
    .reader_valid     (reader_valid),
    .reader_top       (reader_top),
    .reader_frame_end (reader_frame_end),
    .block_closed     (event_block_closed)
  );

  // banks
  for (genvar b = 0; b < 8; b++) begin : bank
    bank_memory u_bank_memory (
      .clock         (clock),
      .reset         (reset),
      .scan_enable   (scan_enable),
      .write_request (write_request[b]),
      .write_address (write_address[7*b +: 7]),
      .write_data    (write_data[64*b +: 64]),
      .write_mask    (write_mask[8*b +: 8]),
      .read_request  (read_request[b]),
      .read_address  (read_address),
      .read_data     (read_data[64*b +: 64])
    );
  end

  // read side
  read_sequencer u_read_sequencer (
    .clock            (clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .reader_valid     (reader_valid),
    .reader_top       (reader_top),
    .reader_frame_end (reader_frame_end),
    .reader_flags     (reader_flags),
    .pop              (pop),
    .read_request     (read_request),
    .read_address     (read_address),
    .row_clear        (row_clear),
    .clear_half       (clear_half),
    .clear_row        (clear_row),
    .read_done        (read_done),
    .done_half        (done_half),
    .fetch_valid      (fetch_valid),
    .fetch_zero       (fetch_zero),
    .fetch_rotation   (fetch_rotation),
    .fetch_last       (fetch_last),
    .fetch_frame_end  (fetch_frame_end)
  );

  read_align u_read_align (
    .clock             (clock),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .read_data         (read_data),
    .fetch_valid       (fetch_valid),
    .fetch_zero        (fetch_zero),
    .fetch_rotation    (fetch_rotation),
    .fetch_last        (fetch_last),
    .fetch_frame_end   (fetch_frame_end),
    .aligned_valid     (aligned_valid),
    .aligned_data      (aligned_data),
    .aligned_last      (aligned_last),
    .aligned_frame_end (aligned_frame_end)
  );

  operand_buffer u_operand_buffer (
    .clock             (clock),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .aligned_valid     (aligned_valid),
    .aligned_data      (aligned_data),
    .aligned_last      (aligned_last),
    .aligned_frame_end (aligned_frame_end),
    .operand_ready     (operand_ready),
    .operand_valid     (operand_valid),
    .operand_data      (operand_data),
    .operand_last      (operand_last),
    .operand_frame_end (operand_frame_end),
    .pop               (pop)
  );

endmodule
