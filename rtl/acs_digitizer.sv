// Port stub of the digitizer macro, kept as a black box in synthesis.
(* blackbox *)
module acs_digitizer (
  input  logic       clk_ref,
  output logic       clk_out,
  output logic [7:0] code,
  output logic       frame,
  input  logic       vin_p,
  input  logic       vin_n
);
endmodule
