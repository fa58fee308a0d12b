// Four-state run of the top from both resets: no control output may be unknown once reset has acted.
`timescale 1ns/1ps
module four_state_tb;

  // Icarus takes package variables as targets only when imported.
  import acs_digitizer_stim::*;

  localparam real CORR_HALF = 6.25;
  localparam real REG_HALF = 25.0;
  localparam int RESET_NS = 400;
  localparam int CYCLES = 600;

  logic        adc_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        corr_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [1:0]  sw_state = 2'b00;
  logic [71:0] cap_in = '0;
  logic [71:0] cap_out;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic        ro_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  motril_acs dut (
    .adc_clk    (adc_clk),
    .adc_vin_p  (1'b0),
    .adc_vin_n  (1'b0),
    .corr_rst_n (corr_rst_n),
    .sw_state   (sw_state),
    .cap_in     (cap_in),
    .cap_out    (cap_out),
    .ro_valid   (ro_valid),
    .ro_data    (ro_data),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(CORR_HALF) adc_clk = ~adc_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // DIGITIZER STIMULUS
  // Random codes with a frame bit every 64 cycles, written before each rising edge of adc_clk.
  int cycle = 0;

  always @(negedge adc_clk) begin
    next_code = $urandom;
    next_frame = (cycle % 64) == 0;
    cap_in = {$urandom, $urandom, $urandom};
    cycle++;
  end

  // RESETS AND ONE REGISTER TRANSFER
  // CONTROL.ENABLE is written so that frames, integration and the readout logic run.
  initial begin
    #(RESET_NS);
    @(negedge adc_clk) corr_rst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = 8'h00;
    reg_wdata = 32'd1;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk) reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = 8'h02;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk) reg_req = 1'b0;
  end

  // CONTROL OUTPUTS
  // Each reset acts asynchronously, so the outputs are judged from 20 ns into reset to the end.
  int errors = 0;
  int samples = 0;
  int acknowledged = 0;

  always @(posedge reg_ack) acknowledged++;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) $display("FOUR STATE X: %s is %b at %0t", name, value, $time);
    end
  endtask

  initial begin
    #20;
    repeat (CYCLES) begin
      @(posedge adc_clk);
      #(CORR_HALF / 2);
      samples++;
      judge("ro_valid", ro_valid);
      judge("ro_last", ro_last);
      judge("reg_ack", reg_ack);
      // scan_out is 0 while test_mode is 0, in the RTL and, through its gate, in a netlist.
      for (int i = 0; i < 8; i++) begin
        if (scan_out[i] !== 1'b0) begin
          errors++;
          if (errors <= 10) $display("FOUR STATE X: scan_out[%0d] is %b in functional mode at %0t", i, scan_out[i], $time);
        end
      end
    end
    $display("FOUR STATE %0d samples over %0d correlator cycles, %0d register transfers, %0d errors", samples,
             CYCLES, acknowledged, errors);
    if (acknowledged != 2) begin
      errors++;
      $display("FOUR STATE: %0d of 2 register transfers acknowledged", acknowledged);
    end
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
