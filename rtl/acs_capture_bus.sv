// Raw-sample bus from the west edge to the east edge through exactly two register stages.
module acs_capture_bus (
  input  logic        clk,
  input  logic [71:0] cap_in,
  output logic [71:0] cap_out
);

  // Stage 1 is placed a third of the way across and stage 2 two thirds.
  logic [71:0] cap_stage1_q;
  logic [71:0] cap_stage2_q;

  always_ff @(posedge clk) begin
    cap_stage1_q <= cap_in;
    cap_stage2_q <= cap_stage1_q;
  end

  assign cap_out = cap_stage2_q;

endmodule
