// One lag: four product lookups, their sum, the lag counter and its shadow register.
module lag_cell
  import acs_pkg::*;
#(
  localparam int HALF_WIDTH = COUNT_WIDTH - 1,
  localparam int SUM_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  shadow_clk,
  input  logic [7:0]            ref_codes,
  input  logic [7:0]            dly_codes,
  input  logic                  restart,
  input  logic [HALF_WIDTH-1:0] shadow_in,
  output logic [HALF_WIDTH-1:0] shadow_out
);

  // PRODUCT LOOKUP AND SUM
  // Every product w(a) * w(b) + 9 is even, so the lag keeps half counts and drops the
  // constant zero bit. The lookup is written as logic rather than a table because
  // synthesis turns a constant table into a ROM and copies its address registers.
  logic [SAMPLES_PER_CYCLE-1:0][SUM_WIDTH-1:0] product;
  logic [SUM_WIDTH-1:0]                        product_sum;

  for (genvar k = 0; k < SAMPLES_PER_CYCLE; k++) begin : g_product
    logic [1:0] ref_code;
    logic [1:0] dly_code;
    logic       positive;
    logic       ref_large;
    logic       dly_large;

    assign ref_code = ref_codes[2*k +: 2];
    assign dly_code = dly_codes[2*k +: 2];
    assign positive = ref_code[1] ~^ dly_code[1];
    assign ref_large = ref_code[1] ~^ ref_code[0];
    assign dly_large = dly_code[1] ~^ dly_code[0];

    // half products: 9 or 0 for two large weights, 6 or 3 for one, 5 or 4 for none
    assign product[k] = (ref_large & dly_large) ? (positive ? 6'd9 : 6'd0) :
                        (ref_large | dly_large) ? (positive ? 6'd6 : 6'd3) :
                                                  (positive ? 6'd5 : 6'd4);
  end

  always_ff @(posedge clk) begin
    product_sum <= product[0] + product[1] + product[2] + product[3];
  end

  // LAG COUNTER
  // The dump word itself is the first word of the new count. The restart select comes
  // after the adder, so the buffering of its wide fan-out overlaps the carry chain.
  logic [HALF_WIDTH-1:0] count;
  logic [HALF_WIDTH-1:0] count_sum;

  assign count_sum = count + HALF_WIDTH'(product_sum);

  always_ff @(posedge clk) begin
    count <= restart ? HALF_WIDTH'(product_sum) : count_sum;
  end

  // SHADOW REGISTER
  always_ff @(posedge shadow_clk) begin
    shadow_out <= restart ? count : shadow_in;
  end

endmodule
