module read_align (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [511:0] read_data,
  input  logic         fetch_valid,
  input  logic         fetch_zero,
  input  logic [2:0]   fetch_rotation,
  input  logic         fetch_last,
  input  logic         fetch_frame_end,

  output logic         aligned_valid,
  output logic [255:0] aligned_data,
  output logic         aligned_last,
  output logic         aligned_frame_end
);

  // word columns back in order, zeros for an unwritten row
  logic [255:0] columns;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] bank;
      bank = fetch_rotation + 3'(i);
      columns[64*i +: 64] = fetch_zero ? 64'd0 : read_data[64*bank +: 64];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : data_slice
    logic        data_clock;
    logic [31:0] data_stored;

    clock_gate u_data_gate (
      .clock       (clock),
      .enable      (fetch_valid || reset),
      .test_enable (scan_enable),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_stored <= columns[32*s +: 32];
    end

    assign aligned_data[32*s +: 32] = data_stored;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clock) begin
    aligned_last <= fetch_last;
    aligned_frame_end <= fetch_frame_end;
  end

endmodule
