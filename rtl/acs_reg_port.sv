// Register port handshake on the reg_clk side, with the request and acknowledge crossings.
module acs_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_rst_n,                  // clk_corr domain reset, asynchronous here
  input  logic        test_mode,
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
  logic       request_q;
  logic       ack_q;
  logic [1:0] released_q;                          // reg_req has fallen, delayed as far as ack_sync
  logic       ack_sync;
  logic       corr_ready;                          // clk_corr domain out of reset, as seen in clk_reg
  logic       accept;
  logic       ack_seen;
  logic       ack_rise;
  logic       finish;

  acs_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (ack_sync)
  );

  // An acknowledge still in the synchronizer when corr_rst_n falls was given before that reset and
  // must not complete the transfer. None is taken until the release has passed this domain's reset
  // synchronizer, and by then the acknowledge synchronizer holds only levels sampled after the release.
  acs_reset_sync u_corr_reset_sync (
    .clk       (clk),
    .rst_in_n  (corr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (corr_ready)
  );

  // A new request waits until the last one has finished and its acknowledge has been seen low.
  assign accept = rst_n && reg_req && !request_q && !ack_q && !ack_sync;

  // corr_ready falls at a moment unrelated to clk, so at any edge it may reach one register only:
  // ack_q through ack_rise, or request_q through finish, which are never true together
  // (released_q[0] is low in one and high in the other). The read data and released_q do without it.
  assign ack_seen = request_q && !released_q[0] && ack_sync && !ack_q;
  assign ack_rise = corr_ready && ack_seen;

  // The request stays up after reg_req falls, until an acknowledge is seen that the clk_corr side
  // gave after that. An earlier one may come from a clk_corr side that has been reset since, and
  // that side must see the request again to repeat the access.
  assign finish = corr_ready && request_q && released_q[1] && ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      released_q <= '0;
      ack_q <= 1'b0;
    end else begin
      if (accept) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      if (!request_q) begin
        released_q <= '0;
      end else begin
        released_q[0] <= released_q[0] || !reg_req;
        released_q[1] <= released_q[0];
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
  // Loaded on every acknowledge seen while the port waits, also one that ack_rise then refuses in a
  // clk_corr reset; reg_rdata counts only while reg_ack is high. The gate is held open in reset, so
  // the reset is also taken on a clock edge. A reset that is low from the start never falls, and a
  // flop behind a closed gate would keep its start value.
  logic rdata_clk;

  acs_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ack_seen || !rst_n),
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
