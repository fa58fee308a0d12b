// Four carry-save levels that reduce eleven partial-product rows to three.
module acs_correction_compressor #(
  parameter int WIDTH = 36
) (
  input  logic [10:0][WIDTH-1:0] rows,
  output logic [2:0][WIDTH-1:0]  reduced
);

  logic [WIDTH-1:0] sum0, carry0, sum1, carry1, sum2, carry2;
  logic [WIDTH-1:0] sum3, carry3, sum4, carry4;
  logic [WIDTH-1:0] sum5, carry5, sum6, carry6;
  logic [WIDTH-1:0] sum7, carry7;

  // LEVEL 1, eleven rows to eight
  acs_correction_csa #(.WIDTH(WIDTH)) u_level1_0 (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(sum0), .carry(carry0));
  acs_correction_csa #(.WIDTH(WIDTH)) u_level1_1 (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(sum1), .carry(carry1));
  acs_correction_csa #(.WIDTH(WIDTH)) u_level1_2 (.a(rows[6]), .b(rows[7]), .c(rows[8]), .sum(sum2), .carry(carry2));

  // LEVEL 2, eight rows to six
  acs_correction_csa #(.WIDTH(WIDTH)) u_level2_0 (.a(sum0), .b(carry0), .c(sum1), .sum(sum3), .carry(carry3));
  acs_correction_csa #(.WIDTH(WIDTH)) u_level2_1 (.a(carry1), .b(sum2), .c(carry2), .sum(sum4), .carry(carry4));

  // LEVEL 3, six rows to four
  acs_correction_csa #(.WIDTH(WIDTH)) u_level3_0 (.a(sum3), .b(carry3), .c(sum4), .sum(sum5), .carry(carry5));
  acs_correction_csa #(.WIDTH(WIDTH)) u_level3_1 (.a(carry4), .b(rows[9]), .c(rows[10]), .sum(sum6), .carry(carry6));

  // LEVEL 4, four rows to three
  acs_correction_csa #(.WIDTH(WIDTH)) u_level4_0 (.a(sum5), .b(carry5), .c(sum6), .sum(sum7), .carry(carry7));

  assign reduced[0] = sum7;
  assign reduced[1] = carry7;
  assign reduced[2] = carry6;

endmodule
