// Survivor 96: the value that reset gives a bank's read-capture flag stuck at
// 1 (rtl/bank_memory.sv:21, 'read_capture <= 1'b0;' in the reset branch
// becomes 'read_capture <= 1'b1;').
//
// The original bank and the patched copy share every input. Each has its own
// macro model (fakeregfile_stub.sv), whose read value is free. The proof
// asserts that both copies drive the same macro pins in every cycle, so both
// macros see the same reads and writes and hold the same contents; on that
// ground it assumes that the two macros give the same read data. It then
// asserts that read_data, the bank's only output, is the same in every cycle.
//
// The condition is the reset's length: the reset reaches the bank from the
// core reset synchronizer and lasts at least the pin's low time less one
// cycle, seven cycles for the specified eight. The proof assumes two cycles
// or more for every reset, and a reset over the first two edges at power-up.
module survivor96_miter (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_mask,
  input  logic        read_request,
  input  logic [6:0]  read_address
);

  logic [63:0] read_data_original;
  logic [63:0] read_data_mutant;

  bank_memory u_original (
    .clock (clock), .reset (reset), .scan_enable (scan_enable),
    .write_request (write_request), .write_address (write_address), .write_data (write_data),
    .write_mask (write_mask), .read_request (read_request), .read_address (read_address),
    .read_data (read_data_original)
  );

  bank_memory_mutant u_mutant (
    .clock (clock), .reset (reset), .scan_enable (scan_enable),
    .write_request (write_request), .write_address (write_address), .write_data (write_data),
    .write_mask (write_mask), .read_request (read_request), .read_address (read_address),
    .read_data (read_data_mutant)
  );

  // rising edges, counted up to four, and the reset of the last two cycles
  logic [2:0] edges = 3'd0;
  logic       reset_last;
  logic       reset_before;

  always_ff @(posedge clock) begin
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
    reset_last <= reset;
    reset_before <= reset_last;
  end

  always @* begin
    assume (!scan_enable);
    if (edges < 3'd2) begin
      assume (reset);
    end
    // no reset of a single cycle
`ifndef ANY_RESET_LENGTH
    if (edges >= 3'd2 && !reset && reset_last) begin
      assume (reset_before);
    end
`endif
    // the two macros hold the same contents, so they read the same data
    assume (u_original.macro_data == u_mutant.macro_data);

    if (edges >= 3'd2) begin
      assert (u_original.read_enable == u_mutant.read_enable);
      assert (u_original.read_address_pin == u_mutant.read_address_pin);
      assert (u_original.write_enable == u_mutant.write_enable);
      assert (u_original.write_address_pin == u_mutant.write_address_pin);
      assert (u_original.write_mask_pin == u_mutant.write_mask_pin);
      assert (u_original.write_data_pin == u_mutant.write_data_pin);
      assert (read_data_original == read_data_mutant);
    end
  end

endmodule
