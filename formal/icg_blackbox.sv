// The kit's clock gate as a black box, which gate_to_enable.py turns into
// clock enables on the flops behind it.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// A free value for the proofs: the scripts delete these black boxes and make
// the nets they drove free inputs.
(* blackbox *)
module formal_free_value64 (
  output logic [63:0] value
);
endmodule

// The solver's global clock, one step per tick. gate_to_enable.py turns the
// flops on its output into global-clock flops and deletes it.
(* blackbox *)
module formal_global_clock (
  output logic clock
);
endmodule
