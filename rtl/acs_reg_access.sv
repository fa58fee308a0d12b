// Register port handshake on the clk_corr side: one access per synchronized request.
module acs_reg_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,                     // from reg_clk
  output logic        access,
  input  logic [31:0] read_data,
  output logic        access_ack,
  output logic [31:0] access_rdata
);

  logic request_sync;
  logic ack_q;

  acs_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The acknowledge follows the synchronized request, so the access is its first cycle.
  assign access = request_sync && !ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  // READ DATA HOLDING REGISTER
  // Off the reset, so a clk_corr reset cannot clear data that reg_clk is about to catch.
  logic rdata_clk;

  acs_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= read_data;
  end

  assign access_ack = ack_q;

endmodule
