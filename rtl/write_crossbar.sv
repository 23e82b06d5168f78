module write_crossbar (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         x_valid,
  input  logic [255:0] x_data,
  input  logic [31:0]  x_masks,
  input  logic [31:0]  x_banks,
  input  logic [3:0]   x_duplicates,
  input  logic [23:0]  x_rows,
  input  logic         x_half,
  input  logic         x_row_busy,

  output logic         x_hold,

  output logic [7:0]   write_request,
  output logic [55:0]  write_address,
  output logic [511:0] write_data,
  output logic [63:0]  write_mask,

  output logic [1:0]   queue_half,
  output logic         queue_empty
);

  logic [7:0]   occupied;
  logic [4:0]   free_entries;
  logic [511:0] drain_data;
  logic [63:0]  drain_masks;
  logic [55:0]  drain_addresses;
  logic         enqueue;

  // losers of the new beat
  logic [3:0] losers;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      losers[k] = x_duplicates[k] || (x_banks[8*k +: 8] & occupied) != 8'd0;
    end
  end

  // queue space at the start of the cycle
  logic at_least_one;
  logic at_least_two;
  logic at_least_three;
  logic all_four;
  logic queue_full;

  assign at_least_one = |losers;
  assign at_least_two = (losers[0] && losers[1]) || (losers[0] && losers[2]) || (losers[0] && losers[3]) || (losers[1] && losers[2]) || (losers[1] && losers[3]) || (losers[2] && losers[3]);
  assign at_least_three = (losers[0] && losers[1] && losers[2]) || (losers[0] && losers[1] && losers[3]) || (losers[0] && losers[2] && losers[3]) || (losers[1] && losers[2] && losers[3]);
  assign all_four = &losers;

  assign queue_full = (free_entries[0] && at_least_one) || (free_entries[1] && at_least_two) || (free_entries[2] && at_least_three) || (free_entries[3] && all_four);

  // hold and accept
  assign x_hold = x_valid && (x_row_busy || queue_full);
  assign enqueue = x_valid && !x_hold;

  // bank grants
  // a beat held for queue space still writes its winners, so the stall stays out of the grants
  logic [7:0] new_grant [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        new_grant[k][b] = x_valid && !x_row_busy && !x_duplicates[k] && x_banks[8*k + b] && !occupied[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_request[b] = occupied[b];
      write_data[64*b +: 64] = drain_data[64*b +: 64];
      write_mask[8*b +: 8] = drain_masks[8*b +: 8];
      write_address[7*b +: 7] = drain_addresses[7*b +: 7];
      for (int k = 0; k < 4; k++) begin
        if (new_grant[k][b]) begin
          write_request[b] = 1'b1;
          write_data[64*b +: 64] = write_data[64*b +: 64] | x_data[64*k +: 64];
          write_mask[8*b +: 8] = write_mask[8*b +: 8] | x_masks[8*k +: 8];
          write_address[7*b +: 7] = write_address[7*b +: 7] | {x_half, x_rows[6*k +: 6]};
        end
      end
    end
  end

  conflict_queue u_conflict_queue (
    .clock           (clock),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .enqueue         (enqueue),
    .losers          (losers),
    .word_data       (x_data),
    .word_masks      (x_masks),
    .word_banks      (x_banks),
    .word_rows       (x_rows),
    .word_half       (x_half),
    .occupied        (occupied),
    .free_entries    (free_entries),
    .drain_data      (drain_data),
    .drain_masks     (drain_masks),
    .drain_addresses (drain_addresses),
    .half_pending    (queue_half),
    .empty           (queue_empty)
  );

endmodule
