`timescale 1ns / 1ps

module lag_partition_tb;
  import acs_pkg::*;

  localparam int CYCLES = 1000;
  localparam int COUNT_MOD = 1 << COUNT_WIDTH;

  // The partition is driven as the second one of the chain sees its inputs, so that its lags
  // reach back past the first partition's 64.
  localparam int POSITION = 1;
  localparam int INPUT_SHIFT = PART_CHAIN_LATENCY * POSITION;
  localparam int DELAY_SHIFT = INPUT_SHIFT + DELAY_STAGES * POSITION;

  // STIMULUS SCHEDULE
  // Frames of 64 cycles, one of 100 and one of 127, then a reset in the middle of an unload.
  localparam int DUMPS = 13;
  localparam logic [10*DUMPS-1:0] DUMP_CYCLE = {
    10'd915, 10'd851, 10'd787, 10'd723, 10'd659, 10'd595, 10'd531,
    10'd404, 10'd340, 10'd240, 10'd176, 10'd112, 10'd48
  };
  localparam int RESET_START = 690;
  localparam int RESET_CYCLES = 3;
  localparam int FIRST_RESET_CYCLES = 4;

  real period_ns = 12.5;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] word [CYCLES];
  logic dump [CYCLES];
  logic reset_low [CYCLES];

  // PARTITION
  logic [7:0]  ref_in = '0;
  logic [7:0]  dly_in = '0;
  logic        dump_in = 1'b0;
  logic [7:0]  ref_out;
  logic [7:0]  dly_out;
  logic        dump_out;
  logic [12:0] lag_data;
  logic        lag_valid;
  logic [3:0]  scan_out;

  lag_partition dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out),
    .ref_in    (ref_in),
    .dly_in    (dly_in),
    .dump_in   (dump_in),
    .ref_out   (ref_out),
    .dly_out   (dly_out),
    .dump_out  (dump_out),
    .lag_data  (lag_data),
    .lag_valid (lag_valid)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // REFERENCE
  int errors = 0;

  function automatic int weight(input logic [1:0] code);
    case (code)
      2'd0: weight = -3;
      2'd1: weight = -1;
      2'd2: weight = 1;
      default: weight = 3;
    endcase
  endfunction

  function automatic logic [1:0] sample(input int index);
    logic [7:0] w;
    w = word[index / 4];
    sample = w[2 * (index % 4) +: 2];
  endfunction

  // Lag count over words first .. last - 1 of the chain's input stream.
  function automatic int lag_count(input int lag, input int first, input int last);
    int total;
    total = 0;
    for (int t = first; t < last; t++) begin
      for (int k = 0; k < SAMPLES_PER_CYCLE; k++) begin
        int older;
        older = 4 * t + k - LAGS_PER_PARTITION * POSITION - lag;
        if (older < 0) begin
          $display("BENCH FAIL schedule reaches before the first word (lag %0d word %0d)", lag, t);
          errors++;
          return 0;
        end
        total += weight(sample(4 * t + k)) * weight(sample(older)) + PRODUCT_OFFSET;
      end
    end
    lag_count = total % COUNT_MOD;
  endfunction

  logic expect_valid [CYCLES];
  int   expect_data [CYCLES];

  // The partition sees the dump of word t at its pins in cycle t + INPUT_SHIFT. A reset clears
  // the arming, and the first dump after it only starts a count.
  task automatic build_expectation();
    bit armed;
    int previous;
    armed = 0;
    previous = 0;
    for (int c = 0; c < CYCLES; c++) begin
      expect_valid[c] = 1'b0;
      expect_data[c] = 0;
    end
    for (int c = 0; c < CYCLES; c++) begin
      if (reset_low[c]) begin
        armed = 0;
      end else if (c >= INPUT_SHIFT && dump[c - INPUT_SHIFT]) begin
        if (armed) begin
          for (int lag = 0; lag < LAGS_PER_PARTITION; lag++) begin
            int when;
            bit cut;
            when = c + PART_UNLOAD_LATENCY + lag;
            cut = 0;
            for (int r = c; r < when && r < CYCLES; r++) begin
              if (reset_low[r]) cut = 1;
            end
            if (when < CYCLES && !cut) begin
              expect_valid[when] = 1'b1;
              expect_data[when] = lag_count(lag, previous - INPUT_SHIFT, c - INPUT_SHIFT);
            end
          end
        end
        armed = 1;
        previous = c;
      end
    end
  endtask

  // CHECKS
  int data_checks = 0;
  int chain_checks = 0;
  int after_reset_checks = 0;

  task automatic fail(input string what, input int c, input int seen, input int wanted);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s cycle %0d: got %0d, expected %0d", what, c, seen, wanted);
    end
  endtask

  function automatic logic [7:0] word_at(input int index);
    return index < 0 ? 8'd0 : word[index];
  endfunction

  task automatic check_cycle(input int c);
    int out_shift;
    bit recent_reset;
    out_shift = INPUT_SHIFT + PART_CHAIN_LATENCY;
    recent_reset = 0;
    for (int r = c - 3; r < c; r++) begin
      if (r >= 0 && reset_low[r]) recent_reset = 1;
    end

    if (lag_valid !== expect_valid[c]) begin
      fail("lag_valid", c, lag_valid, expect_valid[c]);
    end
    if (!expect_valid[c] && c > RESET_START && c < RESET_START + 200) after_reset_checks++;
    if (expect_valid[c]) begin
      data_checks++;
      if (lag_data !== 13'(expect_data[c])) begin
        fail("lag_data", c, lag_data, expect_data[c]);
      end
    end

    if (c >= out_shift) begin
      chain_checks++;
      if (ref_out !== word[c - out_shift]) begin
        fail("ref_out", c, ref_out, word[c - out_shift]);
      end
      if (!recent_reset && dump_out !== dump[c - out_shift]) begin
        fail("dump_out", c, dump_out, dump[c - out_shift]);
      end
    end
    if (c >= out_shift + DELAY_STAGES * (POSITION + 1)) begin
      if (dly_out !== word[c - out_shift - DELAY_STAGES * (POSITION + 1)]) begin
        fail("dly_out", c, dly_out, word[c - out_shift - DELAY_STAGES * (POSITION + 1)]);
      end
    end
  endtask

  // RUN
  initial begin
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CYCLES; c++) begin
      word[c] = 8'($random(seed));
      dump[c] = 1'b0;
      reset_low[c] = (c < FIRST_RESET_CYCLES) || (c >= RESET_START && c < RESET_START + RESET_CYCLES);
    end
    for (int d = 0; d < DUMPS; d++) begin
      dump[DUMP_CYCLE[10*d +: 10]] = 1'b1;
    end
    build_expectation();

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      check_cycle(c);
      ref_in = word_at(c - INPUT_SHIFT);
      dly_in = word_at(c - DELAY_SHIFT);
      dump_in = c >= INPUT_SHIFT ? dump[c - INPUT_SHIFT] : 1'b0;
      rst_n = !reset_low[c];
    end

    $display("chain checks %0d, lag words checked %0d, idle cycles checked after the reset %0d",
             chain_checks, data_checks, after_reset_checks);
    if (data_checks < 600) begin
      $display("BENCH FAIL only %0d lag words checked", data_checks);
      errors++;
    end
    if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(real'(CYCLES + 200) * period_ns * 2.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
