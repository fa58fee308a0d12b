// Radix-2 sequential divider that forms the zero-lag reciprocal of one switching state.
module acs_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] divisor,     // positive, held from start until done
  output logic        done,        // one cycle, with the result
  output logic [4:0]  length,      // bit length e of the divisor
  output logic [17:0] reciprocal   // floor(2^(e+16) / divisor)
);

  localparam int STEPS = 18;

  logic [30:0] smeared;
  logic [30:0] leading;
  logic [4:0]  length_next;
  logic [31:0] remainder;
  logic [16:0] low_difference;
  logic [16:0] high_difference;
  logic [16:0] high_borrowed;
  logic [15:0] low_kept;
  logic        low_borrow;
  logic [16:0] high_even;
  logic [16:0] high_odd;
  logic [16:0] high_selected;
  logic        fits;
  logic [31:0] kept;
  logic [4:0]  step;
  logic        busy;
  logic        select;

  // LEADING ONE
  always_comb begin
    smeared = divisor;
    smeared = smeared | (smeared >> 1);
    smeared = smeared | (smeared >> 2);
    smeared = smeared | (smeared >> 4);
    smeared = smeared | (smeared >> 8);
    smeared = smeared | (smeared >> 16);
  end

  assign leading = smeared & ~(smeared >> 1);

  always_comb begin
    length_next = '0;
    for (int i = 0; i < 31; i++) begin
      length_next = length_next | ({5{leading[i]}} & 5'(i + 1));
    end
  end

  // RESTORING STEP
  // The remainder starts at 2^(e-1), which is the numerator 2^(e+16) scaled down by the
  // 2^17 weight of the first quotient bit, so no normalizing shift is needed.
  // Each step takes two cycles. The first forms both halves of remainder - divisor, the high
  // half with and without a borrow, and the second selects, so no cycle holds a 33-bit carry.
  assign low_difference = {1'b0, remainder[15:0]} - {1'b0, divisor[15:0]};
  assign high_difference = {1'b0, remainder[31:16]} - {2'b00, divisor[30:16]};
  assign high_borrowed = {1'b0, remainder[31:16]} - {2'b00, divisor[30:16]} - 17'd1;

  always_ff @(posedge clk) begin
    if (busy && !select) begin
      low_kept <= low_difference[15:0];
      low_borrow <= low_difference[16];
      high_even <= high_difference;
      high_odd <= high_borrowed;
    end
  end

  assign high_selected = low_borrow ? high_odd : high_even;
  assign fits = ~high_selected[16];
  assign kept = fits ? {high_selected[15:0], low_kept} : remainder;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, leading};
      length <= length_next;
    end else if (busy && select) begin
      remainder <= kept << 1;
      reciprocal <= {reciprocal[16:0], fits};
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      select <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        select <= 1'b0;
        step <= '0;
      end else if (busy) begin
        select <= ~select;
        if (select) begin
          step <= step + 5'd1;
          if (step == 5'(STEPS - 1)) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
