// Lag partition: the sample chain, 64 lag counters and the shadow chain that unloads them.
module lag_partition
  import acs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [7:0]  ref_in,
  input  logic [7:0]  dly_in,
  input  logic        dump_in,
  output logic [7:0]  ref_out,
  output logic [7:0]  dly_out,
  output logic        dump_out,
  output logic [12:0] lag_data,
  output logic        lag_valid
);

  localparam int GROUPS = LAGS_PER_PARTITION / SAMPLES_PER_CYCLE;
  localparam int GROUPS_PER_BRANCH = 4;
  localparam int BRANCHES = (GROUPS + GROUPS_PER_BRANCH - 1) / GROUPS_PER_BRANCH;
  localparam int HALF_WIDTH = COUNT_WIDTH - 1;
  localparam int LAST_STAGE = DELAY_STAGES + 1;
  localparam int FANOUT_DEPTH = 2;
  localparam int INDEX_WIDTH = 6;  // lag index, 48 to 64 lags
  localparam logic [INDEX_WIDTH-1:0] LAST_LAG = INDEX_WIDTH'(LAGS_PER_PARTITION - 1);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // CHAIN INPUT AND OUTPUT REGISTERS
  // The output registers are kept apart from the fan-out copies below, which have the
  // same inputs, so that each stays next to its own pins.
  logic [7:0] ref_first;
  logic       dump_first;

  always_ff @(posedge clk) begin
    ref_first <= ref_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_first <= 1'b0;
    end else begin
      dump_first <= dump_in;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ref_out <= ref_first;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_out <= 1'b0;
    end else begin
      dump_out <= dump_first;
    end
  end

  // DELAY LINE
  // Stage 0 is the input register and the last stage drives dly_out. The taps of the
  // lags run FANOUT_DEPTH stages behind, to match the reference fan-out below, so the
  // oldest lags read one stage past dly_out (dly_tail, samples 1 to 3 only).
  logic [LAST_STAGE:0][7:0] dly_stage;
  logic [7:2]               dly_tail;

  always_ff @(posedge clk) begin
    dly_stage <= {dly_stage[LAST_STAGE-1:0], dly_in};
    dly_tail <= dly_stage[LAST_STAGE][7:2];
  end

  assign dly_out = dly_stage[LAST_STAGE];

  // REFERENCE AND DUMP FAN-OUT
  // The copies are kept so that synthesis does not merge them back into one register.
  logic [BRANCHES-1:0][7:0] ref_branch;
  logic [GROUPS-1:0][7:0]   ref_group;
  logic [BRANCHES-1:0]      dump_branch;
  logic [GROUPS-1:0]        dump_group;
  logic [GROUPS-1:0]        restart_group;
  logic                     restart_control;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    (* keep *)
    always_ff @(posedge clk) begin
      ref_branch[branch] <= ref_first;
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dump_branch[branch] <= 1'b0;
      end else begin
        dump_branch[branch] <= dump_first;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int BRANCH = group / GROUPS_PER_BRANCH;

    (* keep *)
    always_ff @(posedge clk) begin
      ref_group[group] <= ref_branch[BRANCH];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dump_group[group] <= 1'b0;
        restart_group[group] <= 1'b0;
      end else begin
        dump_group[group] <= dump_branch[BRANCH];
        restart_group[group] <= dump_group[group];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_control <= 1'b0;
    end else begin
      restart_control <= dump_group[0];
    end
  end

  // UNLOAD SEQUENCE
  // The six cycles from dump_in to lag 0 on lag_data are the input register, two fan-out
  // stages, the product sum, the counter and shadow load, and lag_half.
  // The first dump after reset only restarts the counters. The frame before it is partial,
  // so its unload is suppressed and lag_valid first rises for the frame that it starts.
  logic                                  armed;
  logic                                  unloading;
  logic [INDEX_WIDTH-1:0]                unload_count;
  logic                                  unload_start;
  logic                                  shadow_enable;

  assign unload_start = restart_control & armed;
  assign shadow_enable = unload_start | unloading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      unloading <= 1'b0;
      unload_count <= '0;
      lag_valid <= 1'b0;
    end else begin
      if (restart_control) begin
        armed <= 1'b1;
      end
      if (unload_start) begin
        unloading <= 1'b1;
        unload_count <= '0;
      end else if (unloading) begin
        unload_count <= unload_count + 1'b1;
        if (unload_count == LAST_LAG) begin
          unloading <= 1'b0;
        end
      end
      lag_valid <= unloading;
    end
  end

  // SHADOW CLOCK GATES
  logic [BRANCHES-1:0] shadow_clk;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_gate
    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[branch])
    );
  end

  // LAGS
  // Lag l pairs reference code k with delayed sample k - l, taken from delay stage
  // ceil((l - k) / 4) at position (k - l) mod 4, plus the fan-out depth.
  logic [LAGS_PER_PARTITION:0][HALF_WIDTH-1:0] shadow;

  assign shadow[LAGS_PER_PARTITION] = '0;

  for (genvar lag = 0; lag < LAGS_PER_PARTITION; lag++) begin : g_lag
    localparam int GROUP = lag / SAMPLES_PER_CYCLE;
    localparam int BRANCH = GROUP / GROUPS_PER_BRANCH;
    logic [7:0] dly_codes;

    for (genvar k = 0; k < SAMPLES_PER_CYCLE; k++) begin : g_code
      localparam int AGE = (lag - k + SAMPLES_PER_CYCLE - 1) / SAMPLES_PER_CYCLE;
      localparam int POSITION = k - lag + SAMPLES_PER_CYCLE * AGE;
      localparam int TAP = AGE + FANOUT_DEPTH;

      if (TAP <= LAST_STAGE) begin : g_line
        assign dly_codes[2*k +: 2] = dly_stage[TAP][2*POSITION +: 2];
      end else begin : g_tail
        assign dly_codes[2*k +: 2] = dly_tail[2*POSITION +: 2];
      end
    end

    lag_cell u_cell (
      .clk        (clk),
      .shadow_clk (shadow_clk[BRANCH]),
      .ref_codes  (ref_group[GROUP]),
      .dly_codes  (dly_codes),
      .restart    (restart_group[GROUP]),
      .shadow_in  (shadow[lag+1]),
      .shadow_out (shadow[lag])
    );
  end

  // LAG OUTPUT
  // Bit 0 of every count is zero because every product is even.
  logic [HALF_WIDTH-1:0] lag_half;

  always_ff @(posedge shadow_clk[0]) begin
    lag_half <= shadow[0];
  end

  assign lag_data = {lag_half, 1'b0};

endmodule
