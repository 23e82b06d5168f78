module operand_buffer (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         aligned_valid,
  input  logic [255:0] aligned_data,
  input  logic         aligned_last,
  input  logic         aligned_frame_end,

  input  logic         operand_ready,
  output logic         operand_valid,
  output logic [255:0] operand_data,
  output logic         operand_last,
  output logic         operand_frame_end,
  output logic         pop
);

  // the head register drives the port, five more entries sit behind it
  localparam int STORE = 5;
  localparam int WIDTH = 258;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] store_entry [STORE];
  logic [WIDTH-1:0] head;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       count;

  assign incoming = {aligned_frame_end, aligned_last, aligned_data};

  // head
  logic store_empty;
  logic head_free;
  logic head_load;
  logic store_write;
  logic store_read;
  logic [WIDTH-1:0] head_next;

  assign pop = operand_valid && operand_ready;
  assign store_empty = count == 3'd0;
  assign head_free = !operand_valid || operand_ready;
  assign head_load = head_free && (!store_empty || aligned_valid);
  assign store_read = head_free && !store_empty;
  assign store_write = aligned_valid && !(head_free && store_empty);
  assign head_next = store_empty ? incoming : store_entry[read_pointer];

  always_ff @(posedge clock) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else if (head_free) begin
      operand_valid <= !store_empty || aligned_valid;
    end
  end

  // slices of 32 flops, the last one also carries last and frame_end
  for (genvar s = 0; s < 8; s++) begin : head_slice
    localparam int LOW = 32 * s;
    localparam int SIZE = (s == 7) ? WIDTH - LOW : 32;

    logic            head_clock;
    logic [SIZE-1:0] head_stored;

    clock_gate u_head_gate (
      .clock       (clock),
      .enable      (head_load || reset),
      .test_enable (scan_enable),
      .gated_clock (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_stored <= head_next[LOW +: SIZE];
    end

    assign head[LOW +: SIZE] = head_stored;
  end

  assign operand_data = head[255:0];
  assign operand_last = head[256];
  assign operand_frame_end = head[257];

  // store entries
  for (genvar e = 0; e < STORE; e++) begin : store
    logic entry_write;

    assign entry_write = store_write && write_pointer == 3'(e);

    for (genvar s = 0; s < 8; s++) begin : entry_slice
      localparam int LOW = 32 * s;
      localparam int SIZE = (s == 7) ? WIDTH - LOW : 32;

      logic            entry_clock;
      logic [SIZE-1:0] entry_stored;

      clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (entry_write || reset),
        .test_enable (scan_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_stored <= incoming[LOW +: SIZE];
      end

      assign store_entry[e][LOW +: SIZE] = entry_stored;
    end
  end

  // store pointers
  logic       pointer_clock;
  logic [2:0] write_pointer_next;
  logic [2:0] read_pointer_next;
  logic [2:0] count_next;

  always_comb begin
    write_pointer_next = write_pointer;
    read_pointer_next = read_pointer;
    count_next = count;
    if (store_write) begin
      write_pointer_next = (write_pointer == 3'(STORE - 1)) ? 3'd0 : write_pointer + 3'd1;
    end
    if (store_read) begin
      read_pointer_next = (read_pointer == 3'(STORE - 1)) ? 3'd0 : read_pointer + 3'd1;
    end
    if (store_write && !store_read) begin
      count_next = count + 3'd1;
    end
    if (store_read && !store_write) begin
      count_next = count - 3'd1;
    end
    if (reset) begin
      write_pointer_next = '0;
      read_pointer_next = '0;
      count_next = '0;
    end
  end

  clock_gate u_pointer_gate (
    .clock       (clock),
    .enable      (store_write || store_read || reset),
    .test_enable (scan_enable),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    write_pointer <= write_pointer_next;
    read_pointer <= read_pointer_next;
    count <= count_next;
  end

endmodule
