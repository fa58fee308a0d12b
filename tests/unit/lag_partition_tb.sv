// Unit test of two chained lag partitions against lag counts computed from the sample stream.
`timescale 1ns / 1ps

module lag_partition_tb;
  import acs_pkg::*;

  localparam int CYCLES = 1000;
  localparam int CHAIN = 2;
  localparam int COUNT_MOD = 1 << COUNT_WIDTH;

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

  logic clk = 1'b0;
  logic rst_n;
  logic [7:0] word [CYCLES];
  logic dump [CYCLES];
  logic reset_low [CYCLES];

  // CHAIN OF TWO PARTITIONS
  logic [7:0]  ref_in [CHAIN+1];
  logic [7:0]  dly_in [CHAIN+1];
  logic        dump_in [CHAIN+1];
  logic [12:0] lag_data [CHAIN];
  logic        lag_valid [CHAIN];
  logic [3:0]  scan_out [CHAIN];
  logic [7:0]  word_in;
  logic        dump_top;

  assign ref_in[0] = word_in;
  assign dly_in[0] = word_in;
  assign dump_in[0] = dump_top;

  for (genvar p = 0; p < CHAIN; p++) begin : g_part
    lag_partition u_part (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .scan_in   (4'b0),
      .scan_out  (scan_out[p]),
      .ref_in    (ref_in[p]),
      .dly_in    (dly_in[p]),
      .dump_in   (dump_in[p]),
      .ref_out   (ref_in[p+1]),
      .dly_out   (dly_in[p+1]),
      .dump_out  (dump_in[p+1]),
      .lag_data  (lag_data[p]),
      .lag_valid (lag_valid[p])
    );
  end

  always #6.25 clk = ~clk;

  // REFERENCE MODEL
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

  // Lag count of partition p over reference words first .. last - 1.
  function automatic int lag_count(input int p, input int lag, input int first, input int last);
    int total;
    total = 0;
    for (int t = first; t < last; t++) begin
      for (int k = 0; k < SAMPLES_PER_CYCLE; k++) begin
        int older;
        older = 4 * t + k - LAGS_PER_PARTITION * p - lag;
        if (older < 0) begin
          $fatal(1, "schedule reaches before the first word (p %0d lag %0d word %0d)", p, lag, t);
        end
        total += weight(sample(4 * t + k)) * weight(sample(older)) + PRODUCT_OFFSET;
      end
    end
    lag_count = total % COUNT_MOD;
  endfunction

  logic        expect_valid [CHAIN][CYCLES];
  int          expect_data [CHAIN][CYCLES];

  // Partition p sees the dump of word t at its pins in cycle t + 2p. A reset clears the
  // arming, and the first dump after it only starts a count.
  task automatic build_expectation(input int p);
    bit armed;
    int previous;
    int shift;
    shift = PART_CHAIN_LATENCY * p;
    armed = 0;
    previous = 0;
    for (int c = 0; c < CYCLES; c++) begin
      expect_valid[p][c] = 1'b0;
      expect_data[p][c] = 0;
    end
    for (int c = 0; c < CYCLES; c++) begin
      if (reset_low[c]) begin
        armed = 0;
      end else if (c >= shift && dump[c - shift]) begin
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
              expect_valid[p][when] = 1'b1;
              expect_data[p][when] = lag_count(p, lag, previous - shift, c - shift);
            end
          end
        end
        armed = 1;
        previous = c;
      end
    end
  endtask

  // CHECKS
  int errors = 0;
  int data_checks = 0;
  int chain_checks = 0;
  int valid_cycles [CHAIN];

  task automatic fail(input string what, input int p, input int c, input int seen, input int wanted);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s partition %0d cycle %0d: got %0d, expected %0d", what, p, c, seen, wanted);
    end
  endtask

  task automatic check_cycle(input int c);
    for (int p = 0; p < CHAIN; p++) begin
      int shift;
      bit recent_reset;
      shift = PART_CHAIN_LATENCY * (p + 1);
      recent_reset = 0;
      for (int r = c - 3; r < c; r++) begin
        if (r >= 0 && reset_low[r]) recent_reset = 1;
      end

      if (lag_valid[p] !== expect_valid[p][c]) begin
        fail("lag_valid", p, c, lag_valid[p], expect_valid[p][c]);
      end
      if (expect_valid[p][c]) begin
        valid_cycles[p]++;
        data_checks++;
        if (lag_data[p] !== 13'(expect_data[p][c])) begin
          fail("lag_data", p, c, lag_data[p], expect_data[p][c]);
        end
      end

      if (c >= shift) begin
        chain_checks++;
        if (ref_in[p+1] !== word[c - shift]) begin
          fail("ref_out", p, c, ref_in[p+1], word[c - shift]);
        end
        if (!recent_reset && dump_in[p+1] !== dump[c - shift]) begin
          fail("dump_out", p, c, dump_in[p+1], dump[c - shift]);
        end
      end
      if (c >= shift + DELAY_STAGES * (p + 1)) begin
        if (dly_in[p+1] !== word[c - shift - DELAY_STAGES * (p + 1)]) begin
          fail("dly_out", p, c, dly_in[p+1], word[c - shift - DELAY_STAGES * (p + 1)]);
        end
      end
    end
  endtask

  // RUN
  initial begin
    int seed;
    seed = 7;
    for (int c = 0; c < CYCLES; c++) begin
      word[c] = 8'($random(seed));
      dump[c] = 1'b0;
      reset_low[c] = (c < FIRST_RESET_CYCLES) || (c >= RESET_START && c < RESET_START + RESET_CYCLES);
    end
    for (int d = 0; d < DUMPS; d++) begin
      dump[DUMP_CYCLE[10*d +: 10]] = 1'b1;
    end
    for (int p = 0; p < CHAIN; p++) begin
      build_expectation(p);
      valid_cycles[p] = 0;
    end

    rst_n = 1'b0;
    word_in = 8'd0;
    dump_top = 1'b0;
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      check_cycle(c);
      word_in = word[c];
      dump_top = dump[c];
      rst_n = !reset_low[c];
    end

    for (int p = 0; p < CHAIN; p++) begin
      $display("partition %0d: %0d lag words checked", p, valid_cycles[p]);
    end
    $display("chain checks %0d, lag data checks %0d, errors %0d", chain_checks, data_checks, errors);
    if (errors != 0 || data_checks == 0) begin
      $display("TEST FAILED");
      $fatal(1);
    end
    $display("TEST PASSED");
    $finish;
  end

endmodule
