`timescale 1ns / 1ps

module lag_partition_tb;
  import acs_pkg::*;

  localparam int CYCLES = 4400;
  localparam int COUNT_MOD = 1 << COUNT_WIDTH;
  localparam int FRAME_MIN = 64;
  localparam int FRAME_MAX = 127;

  // The partition is driven as the second one of the chain sees its inputs, so that its lags
  // reach back past the first partition's 64.
  localparam int POSITION = 1;
  localparam int INPUT_SHIFT = PART_CHAIN_LATENCY * POSITION;
  localparam int DELAY_SHIFT = INPUT_SHIFT + DELAY_STAGES * POSITION;

  // STIMULUS SCHEDULE
  // Dumps and resets are placed in cycles at the partition's pins. A reset trial asserts rst_n
  // some cycles after a dump, holds it for a few cycles and places the next dump relative to
  // the release (negative: inside the reset).
  localparam int FIRST_RESET_CYCLES = 4;
  localparam int FIRST_DUMP = 48;
  localparam int OPENING_FRAMES = 4;
  int opening_length [OPENING_FRAMES] = '{64, 100, 127, 80};

  localparam int LAST_FRAME = 80;

  localparam int RESET_TRIALS = 9;
  int reset_after [RESET_TRIALS] = '{1, 2, 3, 4, 5, 6, 7, 30, 70};
  int reset_length [RESET_TRIALS] = '{3, 2, 4, 1, 3, 2, 1, 3, 2};
  int reset_dump [RESET_TRIALS] = '{-1, 0, -2, -1, 1, -1, 0, -1, -2};

  // A pulse trial drops rst_n between two rising edges, so only the asynchronous clear can
  // act. The top passes its reset port straight through in test mode, so such a pulse can
  // reach the partition.
  localparam int PULSE_TRIALS = 7;
  int pulse_after [PULSE_TRIALS] = '{1, 2, 3, 4, 5, 6, 40};

  real period_ns = 12.5;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] word [CYCLES];
  logic dump_pin [CYCLES];
  logic reset_low [CYCLES];
  logic reset_pulse [CYCLES];

  // PARTITION
  logic [7:0]  ref_in = '0;
  logic [7:0]  dly_in = '0;
  logic        dump_in = 1'b0;
  logic [7:0]  ref_out;
  logic [7:0]  dly_out;
  logic        dump_out;
  logic [12:0] lag_data;
  logic        lag_valid;
  logic [3:0]  scan_out;  // the chains in a netlist, judged by the scan shift simulation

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

  function automatic bit reset_between(input int first, input int last);
    reset_between = 0;
    for (int c = first; c <= last && c < CYCLES; c++) begin
      if (reset_low[c] || reset_pulse[c]) reset_between = 1;
    end
  endfunction

  logic expect_valid [CYCLES];
  int   expect_data [CYCLES];
  logic shadow_load [CYCLES];
  int   unloads = 0;

  // A dump reaches the unload control four cycles after its pins, and a reset in that time
  // drops it. Any reset clears the arming, so the first dump after it only starts a count.
  // The shadow load shows on lag_data one cycle before lag 0 (the old chain end, zero).
  task automatic build_expectation();
    bit armed;
    int previous;
    armed = 0;
    previous = 0;
    for (int c = 0; c < CYCLES; c++) begin
      expect_valid[c] = 1'b0;
      expect_data[c] = 0;
      shadow_load[c] = 1'b0;
    end
    for (int c = 0; c < CYCLES; c++) begin
      if (reset_low[c] || reset_pulse[c]) begin
        armed = 0;
      end
      if (!reset_low[c] && dump_pin[c]) begin
        if (armed) begin
          if (c + PART_UNLOAD_LATENCY - 1 < CYCLES &&
              !reset_between(c + 1, c + PART_UNLOAD_LATENCY - 2)) begin
            shadow_load[c + PART_UNLOAD_LATENCY - 1] = 1'b1;
          end
          if (c + PART_UNLOAD_LATENCY + LAGS_PER_PARTITION <= CYCLES &&
              !reset_between(c + 1, c + PART_UNLOAD_LATENCY + LAGS_PER_PARTITION - 2)) begin
            unloads++;
          end
          for (int lag = 0; lag < LAGS_PER_PARTITION; lag++) begin
            int when;
            when = c + PART_UNLOAD_LATENCY + lag;
            if (when < CYCLES && !reset_between(c + 1, when - 1)) begin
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

  // SCHEDULE
  int reset_trials = 0;
  int pulse_trials = 0;

  task automatic place_dump(input int c);
    if (c >= CYCLES - LAGS_PER_PARTITION - 10) begin
      $display("BENCH FAIL schedule does not fit in %0d cycles", CYCLES);
      errors++;
    end else begin
      dump_pin[c] = 1'b1;
    end
  endtask

  // Frames without a reset between their dumps keep to the allowed lengths.
  task automatic check_schedule();
    int last;
    last = -1;
    for (int c = 0; c < CYCLES; c++) begin
      if (dump_pin[c]) begin
        if (last >= 0 && !reset_between(last + 1, c) &&
            (c - last < FRAME_MIN || c - last > FRAME_MAX)) begin
          $display("BENCH FAIL schedule has a frame of %0d cycles at cycle %0d", c - last, c);
          errors++;
        end
        last = c;
      end
    end
  endtask

  task automatic build_schedule();
    int cycle;
    for (int c = 0; c < CYCLES; c++) begin
      dump_pin[c] = 1'b0;
      reset_low[c] = c < FIRST_RESET_CYCLES;
      reset_pulse[c] = 1'b0;
    end

    cycle = FIRST_DUMP;
    place_dump(cycle);
    for (int f = 0; f < OPENING_FRAMES; f++) begin
      cycle += opening_length[f];
      place_dump(cycle);
    end

    // Three dumps follow each trial, so that the first unload after the reset is checked.
    // The last frame is long enough for the unload before it to end ahead of the next trial.
    for (int t = 0; t < RESET_TRIALS; t++) begin
      int start;
      int release_cycle;
      start = cycle + reset_after[t];
      release_cycle = start + reset_length[t];
      for (int c = start; c < release_cycle; c++) begin
        reset_low[c] = 1'b1;
      end
      cycle = release_cycle + reset_dump[t];
      place_dump(cycle);
      cycle += FRAME_MIN + 5 * (t % 4);
      place_dump(cycle);
      cycle += FRAME_MIN;
      place_dump(cycle);
      cycle += LAST_FRAME;
      place_dump(cycle);
      reset_trials++;
    end

    for (int t = 0; t < PULSE_TRIALS; t++) begin
      reset_pulse[cycle + pulse_after[t]] = 1'b1;
      cycle += FRAME_MIN + 3 * t;
      place_dump(cycle);
      cycle += FRAME_MIN;
      place_dump(cycle);
      cycle += LAST_FRAME;
      place_dump(cycle);
      pulse_trials++;
    end

    check_schedule();
  endtask

  // CHECKS
  int data_checks = 0;
  int idle_checks = 0;
  int chain_checks = 0;
  logic [12:0] held_data;

  task automatic fail(input string what, input int c, input int seen, input int wanted);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s cycle %0d: got %0d, expected %0d", what, c, seen, wanted);
    end
  endtask

  function automatic logic [7:0] word_at(input int index);
    return index < 0 ? 8'd0 : word[index];
  endfunction

  function automatic logic dump_out_expected(input int c);
    if (c < 2) return 1'b0;
    return dump_pin[c - 2] && !reset_low[c - 2] && !reset_low[c - 1] && !reset_pulse[c - 1];
  endfunction

  task automatic check_cycle(input int c);
    int out_shift;
    out_shift = INPUT_SHIFT + PART_CHAIN_LATENCY;

    // Unload words
    if (lag_valid !== expect_valid[c]) begin
      fail("lag_valid", c, lag_valid, expect_valid[c]);
    end
    if (expect_valid[c]) begin
      data_checks++;
      if (lag_data !== 13'(expect_data[c])) begin
        fail("lag_data", c, lag_data, expect_data[c]);
      end
      held_data = 13'(expect_data[c]);
    end else if (c == 0 || shadow_load[c]) begin
      held_data = lag_data;
    end else begin
      // Between unloads lag_data holds the last word unloaded, lag 63 after a whole unload.
      idle_checks++;
      if (lag_data !== held_data) begin
        fail("lag_data between unloads", c, lag_data, held_data);
      end
    end

    // Chain outputs
    if (dump_out !== dump_out_expected(c)) begin
      fail("dump_out", c, dump_out, dump_out_expected(c));
    end
    if (c >= out_shift) begin
      chain_checks++;
      if (ref_out !== word[c - out_shift]) begin
        fail("ref_out", c, ref_out, word[c - out_shift]);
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
    end
    build_schedule();
    build_expectation();

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      check_cycle(c);
      ref_in = word_at(c - INPUT_SHIFT);
      dly_in = word_at(c - DELAY_SHIFT);
      dump_in = dump_pin[c];
      rst_n = !reset_low[c];
      if (reset_pulse[c]) begin
        #(period_ns / 8.0);
        rst_n = 1'b0;
        #(period_ns / 8.0);
        rst_n = 1'b1;
      end
    end

    $display("reset trials %0d, pulse trials %0d, whole unloads %0d", reset_trials, pulse_trials, unloads);
    $display("chain checks %0d, lag words checked %0d, idle cycles checked %0d",
             chain_checks, data_checks, idle_checks);
    if (unloads < 20 || data_checks < 20 * LAGS_PER_PARTITION || idle_checks < 1000) begin
      $display("BENCH FAIL too few checks");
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
