// The SRAM macro for the proofs: the read register of the macro, loaded on a
// read clock edge with read enable, with a read value that the proof chooses.
// It keeps no contents; a miter states which read values its copies share.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // the proof script removes this black box, which leaves read_value free in
  // every cycle
  logic [63:0] read_value;

  formal_free_value64 u_free (
    .value (read_value)
  );

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_value;
    end
  end

endmodule
