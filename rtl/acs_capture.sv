// Digitizer capture on the falling edge, retimed with the switching state on the rising edge.
module acs_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] code,
  input  logic       frame,
  input  logic [1:0] sw_state,
  output logic [7:0] word,
  output logic       word_frame,
  output logic [1:0] word_state
);

  // FALLING-EDGE CAPTURE
  // These registers are placed next to the digitizer keep-out. Catching on the falling edge
  // keeps the capture window independent of the clock tree depth. The reset is only there
  // because the library has no falling-edge flop without one.
  logic [7:0] code_fall_q;
  logic       frame_fall_q;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_fall_q <= '0;
      frame_fall_q <= 1'b0;
    end else begin
      code_fall_q <= code;
      frame_fall_q <= frame;
    end
  end

  // RETIME
  always_ff @(posedge clk) begin
    word <= code_fall_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_frame <= 1'b0;
      word_state <= '0;
    end else begin
      word_frame <= frame_fall_q;
      word_state <= sw_state;
    end
  end

endmodule
