// Frame alignment, keep rule, integration and bank state of the correlator.
module acs_frame_control
  import acs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            word,
  input  logic                  word_frame,
  input  logic [1:0]            word_state,
  input  logic                  enable,
  input  logic [18:0]           int_frames,
  output logic [7:0]            part_word,
  output logic                  part_dump,
  output logic                  tag_keep,
  output logic [1:0]            tag_state,
  output logic                  tag_first,
  output logic                  tag_bank,
  output logic                  tag_last,
  input  logic                  bank_written,     // last write of a bank presented by the last integrator
  input  logic                  readout_done,
  output logic                  swap,
  output logic                  readout_bank,
  output logic [3:0][19:0]      readout_frames,
  output logic                  readout_overrun,
  output logic                  aligned,
  output logic                  integrating,
  output logic                  readout_pending,
  output logic                  next_bank,        // bank of the running or next integration
  output logic                  overrun_event,
  output logic [31:0]           overrun_frames,
  output logic [31:0]           banks_done,
  output logic [3:0][31:0]      level_count,
  output logic [1:0][3:0][19:0] frame_count
);

  localparam int PHASE_WIDTH = 6;
  localparam int LENGTH_WIDTH = 7;
  localparam int LEVEL_WIDTH = 9;                  // codes of one value in a frame of up to 127 cycles
  localparam logic [PHASE_WIDTH-1:0] LAST_PHASE = PHASE_WIDTH'(FRAME_CYCLES - 1);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_INTEGRATING = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;
  localparam logic [1:0] BANK_READING = 2'd3;

  // ALIGNMENT
  logic                    aligned_q;
  logic [PHASE_WIDTH-1:0]  phase_q;                // cycles since the last frame bit, less one
  logic [LENGTH_WIDTH-1:0] length_q;               // cycles since the current frame started
  logic [1:0]              state_last_q;
  logic                    in_phase;
  logic                    long_enough;
  logic                    boundary;
  logic                    misplaced;
  logic                    state_change;

  assign in_phase = phase_q == LAST_PHASE;
  assign long_enough = length_q >= LENGTH_WIDTH'(FRAME_CYCLES);
  assign boundary = word_frame ? (!aligned_q || long_enough) : (aligned_q && long_enough && in_phase);
  assign misplaced = aligned_q && word_frame && !in_phase;
  assign state_change = word_state != state_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      phase_q <= '0;
      length_q <= '0;
      state_last_q <= '0;
    end else begin
      aligned_q <= aligned_q | word_frame;
      phase_q <= word_frame ? '0 : phase_q + 1'b1;
      if (boundary) begin
        length_q <= LENGTH_WIDTH'(1);
      end else if (!(&length_q)) begin
        length_q <= length_q + 1'b1;
      end
      state_last_q <= word_state;
    end
  end

  // DECISION STAGE
  logic [7:0] word_d_q;
  logic       boundary_d_q;
  logic       misplaced_d_q;
  logic       change_d_q;
  logic [1:0] state_d_q;

  always_ff @(posedge clk) begin
    word_d_q <= word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_d_q <= 1'b0;
      misplaced_d_q <= 1'b0;
      change_d_q <= 1'b0;
      state_d_q <= '0;
    end else begin
      boundary_d_q <= boundary;
      misplaced_d_q <= misplaced;
      change_d_q <= state_change;
      state_d_q <= word_state;
    end
  end

  // FRAME FLAGS
  // The flags of the frame in progress cover the cycles before the current one. At a boundary
  // the current cycle opens the next frame.
  logic       in_frame_q;                          // the frame in progress started at a boundary
  logic [1:0] frame_state_q;
  logic       head_change_q;                       // sw_state changed in the first cycle
  logic       tail_change_q;                       // sw_state changed in a later cycle
  logic       disturbed_q;
  logic       prev_clean_q;                        // the frame before was whole and undisturbed

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      frame_state_q <= '0;
      head_change_q <= 1'b0;
      tail_change_q <= 1'b0;
      disturbed_q <= 1'b0;
      prev_clean_q <= 1'b0;
    end else if (boundary_d_q) begin
      in_frame_q <= 1'b1;
      frame_state_q <= state_d_q;
      head_change_q <= change_d_q;
      tail_change_q <= 1'b0;
      disturbed_q <= misplaced_d_q;
      prev_clean_q <= in_frame_q && !disturbed_q && !tail_change_q;
    end else begin
      tail_change_q <= tail_change_q | change_d_q;
      disturbed_q <= disturbed_q | misplaced_d_q;
    end
  end

  // FRAME DECISION
  logic                  integrating_q;
  logic                  bank_q;                   // bank of the running or next integration
  logic [18:0]           remaining_q;              // frame periods left in the running integration
  logic [STATES-1:0]     written_q;                // states already written in this integration
  logic [1:0][1:0]       bank_state_q;
  logic [1:0]            bank_overrun_q;
  logic                  overrun_pending_q;
  logic                  frame_end;
  logic                  frame_kept;
  logic                  target_free;
  logic                  starting;
  logic                  overrun;
  logic                  counting;
  logic                  closing;
  logic                  in_integration;
  logic                  record;

  assign frame_end = boundary_d_q && in_frame_q;
  assign frame_kept = prev_clean_q && !disturbed_q && !head_change_q && !tail_change_q;
  assign target_free = bank_state_q[bank_q] == BANK_FREE;
  assign starting = frame_end && !integrating_q && enable && target_free;
  assign overrun = frame_end && !integrating_q && enable && !target_free;
  assign counting = frame_end && integrating_q;
  assign closing = counting && remaining_q == 19'd1;
  assign in_integration = starting || counting;
  assign record = in_integration && frame_kept;

  // SWAP AND READOUT
  logic       written_seen_q;                      // the full bank has had its last write
  logic       swap_q;
  logic       readout_bank_q;
  logic       full_bank;
  logic       any_reading;
  logic       swap_now;

  assign full_bank = bank_state_q[1] == BANK_FULL;
  assign any_reading = bank_state_q[0] == BANK_READING || bank_state_q[1] == BANK_READING;
  assign swap_now = written_seen_q && !any_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrating_q <= 1'b0;
      bank_q <= 1'b0;
      remaining_q <= '0;
      written_q <= '0;
      bank_overrun_q <= '0;
      overrun_pending_q <= 1'b0;
    end else begin
      if (starting) begin
        integrating_q <= 1'b1;
        remaining_q <= int_frames - 19'd1;
        bank_overrun_q[bank_q] <= overrun_pending_q;
        overrun_pending_q <= 1'b0;
      end else if (closing) begin
        integrating_q <= 1'b0;
        bank_q <= !bank_q;
      end else if (counting) begin
        remaining_q <= remaining_q - 19'd1;
      end else if (overrun) begin
        overrun_pending_q <= 1'b1;
      end

      if (starting) begin
        written_q <= '0;
      end
      if (record) begin
        written_q[frame_state_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state_q <= {BANK_FREE, BANK_FREE};
      written_seen_q <= 1'b0;
      swap_q <= 1'b0;
      readout_bank_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (starting && bank_q == 1'(b)) begin
          bank_state_q[b] <= BANK_INTEGRATING;
        end else if (closing && bank_q == 1'(b)) begin
          bank_state_q[b] <= BANK_FULL;
        end else if (swap_now && full_bank == 1'(b)) begin
          bank_state_q[b] <= BANK_READING;
        end else if (readout_done && readout_bank_q == 1'(b)) begin
          bank_state_q[b] <= BANK_FREE;
        end
      end

      if (swap_now) begin
        written_seen_q <= 1'b0;
      end else if (bank_written) begin
        written_seen_q <= 1'b1;
      end

      swap_q <= swap_now;
      if (swap_now) begin
        readout_bank_q <= full_bank;
      end
    end
  end

  // FRAME TAG AND PARTITION INPUT
  always_ff @(posedge clk) begin
    part_word <= word_d_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_dump <= 1'b0;
      tag_keep <= 1'b0;
      tag_state <= '0;
      tag_first <= 1'b0;
      tag_bank <= 1'b0;
      tag_last <= 1'b0;
    end else begin
      part_dump <= boundary_d_q;
      if (boundary_d_q) begin
        tag_keep <= record;
        tag_state <= frame_state_q;
        tag_first <= starting || !written_q[frame_state_q];
        tag_bank <= bank_q;
        tag_last <= closing;
      end
    end
  end

  // KEPT-FRAME COUNTS
  // The count and level gates are open in reset, so the reset is also taken on a clock edge. A
  // reset that is low from the start never falls, and a gated flop would keep its start value.
  for (genvar b = 0; b < 2; b++) begin : g_bank_count
    logic                 count_enable;
    logic                 count_clk;
    logic [3:0][19:0]     count_q;

    assign count_enable = in_integration && bank_q == 1'(b);

    acs_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        for (int s = 0; s < STATES; s++) begin
          if (starting) begin
            count_q[s] <= (frame_kept && frame_state_q == 2'(s)) ? 20'd1 : 20'd0;
          end else if (frame_kept && frame_state_q == 2'(s)) begin
            count_q[s] <= count_q[s] + 20'd1;
          end
        end
      end
    end

    assign frame_count[b] = count_q;
  end

  assign readout_frames = frame_count[readout_bank_q];
  assign readout_overrun = bank_overrun_q[readout_bank_q];

  // EVENT COUNTERS
  logic [31:0] overrun_frames_q;
  logic [31:0] banks_done_q;
  logic        overrun_event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_frames_q <= '0;
      banks_done_q <= '0;
      overrun_event_q <= 1'b0;
    end else begin
      if (overrun) begin
        overrun_frames_q <= overrun_frames_q + 32'd1;
      end
      if (readout_done) begin
        banks_done_q <= banks_done_q + 32'd1;
      end
      overrun_event_q <= overrun;
    end
  end

  // LEVEL OCCUPANCY
  // Each frame counts its own codes, and the frame is added to the integration once it is decided.
  logic [3:0][2:0]             word_levels;
  logic [3:0][LEVEL_WIDTH-1:0] frame_level_q;
  logic [3:0][LEVEL_WIDTH-1:0] ending_level_q;
  logic                        level_add_q;
  logic                        level_restart_q;
  logic                        level_snap_q;
  logic                        level_snap_late_q;

  always_comb begin
    word_levels = '0;
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < SAMPLES_PER_CYCLE; k++) begin
        if (word_d_q[2*k +: 2] == 2'(v)) begin
          word_levels[v] = word_levels[v] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_level_q <= '0;
      ending_level_q <= '0;
      level_add_q <= 1'b0;
      level_restart_q <= 1'b0;
      level_snap_q <= 1'b0;
      level_snap_late_q <= 1'b0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (boundary_d_q) begin
          frame_level_q[v] <= LEVEL_WIDTH'(word_levels[v]);
        end else begin
          frame_level_q[v] <= frame_level_q[v] + LEVEL_WIDTH'(word_levels[v]);
        end
      end
      if (in_integration) begin
        ending_level_q <= frame_level_q;
      end
      level_add_q <= in_integration;
      level_restart_q <= starting;
      level_snap_q <= closing;
      level_snap_late_q <= level_snap_q;
    end
  end

  logic             integ_level_clk;
  logic             snapshot_clk;
  logic [3:0][31:0] integ_level_q;
  logic [3:0][31:0] level_count_q;

  acs_clock_gate u_integ_level_gate (
    .clk         (clk),
    .enable      (level_add_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (integ_level_clk)
  );

  always_ff @(posedge integ_level_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_level_q <= '0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        integ_level_q[v] <= (level_restart_q ? 32'd0 : integ_level_q[v]) + 32'(ending_level_q[v]);
      end
    end
  end

  acs_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (level_snap_late_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_count_q <= '0;
    end else begin
      level_count_q <= integ_level_q;
    end
  end

  // OUTPUTS
  assign swap = swap_q;
  assign readout_bank = readout_bank_q;
  assign aligned = aligned_q;
  assign integrating = integrating_q;
  assign readout_pending = bank_state_q[0][1] || bank_state_q[1][1];
  assign next_bank = bank_q;
  assign overrun_event = overrun_event_q;
  assign overrun_frames = overrun_frames_q;
  assign banks_done = banks_done_q;
  assign level_count = level_count_q;

endmodule
