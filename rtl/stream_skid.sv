module stream_skid (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [1:0]   s_axis_tuser,

  input  logic         accept,
  input  logic         pop,
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [1:0]   head_user
);

  logic [1:0] count;
  logic       read_pointer;
  logic       write_pointer;
  logic       push;
  logic [1:0] count_next;

  assign push = s_axis_tvalid && s_axis_tready;
  assign head_valid = count != 2'd0;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // pointers and the registered ready
  always_ff @(posedge clock) begin
    if (reset) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      s_axis_tready <= accept && count_next != 2'd2;
    end
  end

  // two entries, written only on a transfer, so the stall never reaches these gates
  logic [513:0] incoming;
  logic [513:0] entry [2];

  assign incoming = {s_axis_tuser, s_axis_tdata};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic load;

    assign load = (push && write_pointer == 1'(e)) || reset;

    for (genvar g = 0; g < 17; g++) begin : g_slice
      localparam int LOW = 32 * g;
      localparam int SIZE = (g == 16) ? 2 : 32;

      logic            slice_clock;
      logic [SIZE-1:0] slice;

      clock_gate u_gate (
        .clock       (clock),
        .enable      (load),
        .test_enable (scan_enable),
        .gated_clock (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        slice <= incoming[LOW +: SIZE];
      end

      assign entry[e][LOW +: SIZE] = slice;
    end
  end

  assign {head_user, head_data} = read_pointer ? entry[1] : entry[0];

endmodule
