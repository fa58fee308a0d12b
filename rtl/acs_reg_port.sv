// Register port handshake on the reg_clk side, with the request and acknowledge crossings.
module acs_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        access_ack,                  // from clk_corr
  input  logic [31:0] access_rdata                 // from clk_corr, stable while access_ack is high
);

  // HANDSHAKE
  logic request_q;
  logic ack_q;
  logic ack_sync;
  logic accept;
  logic ack_rise;

  acs_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (ack_sync)
  );

  // A new request waits until the clk_corr side has dropped the acknowledge of the last one.
  assign accept = reg_req && !request_q && !ack_q && !ack_sync;
  assign ack_rise = request_q && ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (accept) begin
        request_q <= 1'b1;
      end else if (ack_rise) begin
        request_q <= 1'b0;
      end

      if (ack_rise) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  // No reset here, so a reset of either domain can never change the address or data of a
  // transfer that the clk_corr side may still perform.
  logic hold_clk;

  acs_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // READ DATA
  logic rdata_clk;

  acs_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ack_rise),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= access_rdata;
    end
  end

  assign request = request_q;
  assign reg_ack = ack_q;

endmodule
