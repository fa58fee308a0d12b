// Shared sizes, code weights and fixed latencies of the spectrometer.
package acs_pkg;

  // SIZES
  localparam int LAGS_PER_PARTITION = 64;
  localparam int PARTITIONS = 4;
  localparam int LAGS = PARTITIONS * LAGS_PER_PARTITION;
  localparam int SAMPLES_PER_CYCLE = 4;
  localparam int DELAY_STAGES = LAGS_PER_PARTITION / SAMPLES_PER_CYCLE;
  localparam int FRAME_CYCLES = 64;
  localparam int STATES = 4;
  localparam int COUNT_WIDTH = 13;
  localparam int WORD_WIDTH = 32;
  localparam int SRAM_ADDR_WIDTH = 8;

  // PRODUCT OFFSET
  // Each looked-up product carries +9, so a kept frame adds 9 x 256 to every lag word.
  localparam int PRODUCT_OFFSET = 9;
  localparam int FRAME_OFFSET = PRODUCT_OFFSET * SAMPLES_PER_CYCLE * FRAME_CYCLES;

  // PARTITION LATENCIES
  // ref_out, dump_out follow ref_in, dump_in by PART_CHAIN_LATENCY cycles, and dly_out follows
  // dly_in by PART_CHAIN_LATENCY + DELAY_STAGES. Lag l of a frame leaves on lag_data
  // PART_UNLOAD_LATENCY + l cycles after the dump_in that ends the frame.
  localparam int PART_CHAIN_LATENCY = 2;
  localparam int PART_UNLOAD_LATENCY = 6;

  // INTEGRATION LENGTH
  localparam int INT_FRAMES_MIN = 32;
  localparam int INT_FRAMES_MAX = 524287;
  localparam int INT_FRAMES_RESET = 32;

endpackage
