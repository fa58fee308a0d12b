// Clock mux at the root of a functional tree, handing it to the scan clock in test mode.
module acs_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
