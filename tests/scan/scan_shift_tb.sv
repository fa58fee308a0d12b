// Shifts a pseudo-random pattern through every scan chain of a level's netlist and checks its delay.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 25.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN IN SHIFT MODE
`ifdef LEVEL_TOP
  motril_acs dut (
    .adc_clk    (1'b0),
    .adc_vin_p  (1'b0),
    .adc_vin_n  (1'b0),
    .corr_rst_n (1'b1),
    .sw_state   (2'b00),
    .cap_in     (72'd0),
    .cap_out    (),
    .ro_valid   (),
    .ro_data    (),
    .ro_last    (),
    .ro_ready   (1'b0),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lag_partition dut (
    .clk       (scan_clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ref_in    (8'd0),
    .dly_in    (8'd0),
    .dump_in   (1'b0),
    .ref_out   (),
    .dly_out   (),
    .dump_out  (),
    .lag_data  (),
    .lag_valid ()
  );
`endif

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int cycles;
  int given;

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given)) begin
        $display("SCAN FAIL: no length given for chain %0d", c);
        $finish;
      end
      length[c] = given;
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", c, length[c]);
        $finish;
      end
      if (length[c] + 64 > cycles) cycles = length[c] + 64;
    end
  end

  // SHIFT AND COMPARE
  // A new bit is driven after each falling edge and scan_out is read just before the rising edge,
  // so after k rising edges chain c shows the bit driven k - length[c] cycles earlier.
  logic [CHAINS-1:0] sent [MAX_LENGTH + 64];
  logic [31:0]       lfsr = 32'h1d87_2b41;
  int                errors = 0;
  int                checked [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) checked[c] = 0;
    #1;
    for (int k = 0; k < cycles; k++) begin
      @(negedge scan_clk);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[k] = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      scan_in = sent[k];
      #(HALF_PERIOD - 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== sent[k - length[c]][c]) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: out %b, sent %b", c, k, scan_out[c],
                       sent[k - length[c]][c]);
            end
          end
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d: %0d bits compared", c, length[c], checked[c]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
