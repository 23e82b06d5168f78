module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;

  // both edges of the pin are synchronized, so the reset reaches the logic,
  // the clock gates and the port gating only on clock edges
  sync_cell u_sync (
    .clock    (clock),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  assign reset = !reset_n_synced;

endmodule
