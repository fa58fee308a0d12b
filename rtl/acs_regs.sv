// Register map of the correlator in the clk_corr domain.
module acs_regs
  import acs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   access,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [31:0]            write_data,
  output logic [31:0]            read_data,
  output logic                   enable,
  output logic [18:0]            int_frames,
  output logic [31:0][31:0]      vv_table,
  input  logic                   aligned,
  input  logic                   integrating,
  input  logic                   readout_pending,
  input  logic                   next_bank,
  input  logic                   overrun_event,
  input  logic [31:0]            overrun_frames,
  input  logic [31:0]            banks_done,
  input  logic [3:0][31:0]       level_count,
  input  logic [1:0][3:0][19:0]  frame_count
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_INT_FRAMES = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_OVERRUN_FRAMES = 8'h03;
  localparam logic [7:0] ADDR_BANKS_DONE = 8'h04;
  localparam logic [5:0] PAGE_LEVEL_COUNT = 6'h02;    // 0x08 to 0x0B
  localparam logic [4:0] PAGE_FRAME_COUNT = 5'h02;    // 0x10 to 0x17
  localparam logic [2:0] PAGE_VV_TABLE = 3'h1;        // 0x20 to 0x3F
  localparam int VV_ENTRIES = 32;
  localparam logic [15:0] VV_RESET_SLOPE = 16'd1024;

  logic write_access;

  assign write_access = access && write;

  // CONTROL AND INT_FRAMES
  // Every gate below is open in reset, so the reset is also taken on a clock edge. A reset that
  // is low from the start never falls, and a flop behind a closed gate would keep its start value.
  logic       control_clk;
  logic       control_write;
  logic       enable_q;
  logic [18:0] int_frames_q;
  logic [18:0] int_frames_clamped;

  assign control_write = write_access && (address == ADDR_CONTROL || address == ADDR_INT_FRAMES);

  always_comb begin
    if (write_data > 32'(INT_FRAMES_MAX)) begin
      int_frames_clamped = 19'(INT_FRAMES_MAX);
    end else if (write_data < 32'(INT_FRAMES_MIN)) begin
      int_frames_clamped = 19'(INT_FRAMES_MIN);
    end else begin
      int_frames_clamped = write_data[18:0];
    end
  end

  acs_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      int_frames_q <= 19'(INT_FRAMES_RESET);
    end else if (address == ADDR_CONTROL) begin
      enable_q <= write_data[0];
    end else begin
      int_frames_q <= int_frames_clamped;
    end
  end

  // STATUS
  // An overrun in the same cycle as a clearing write stays set.
  logic overrun_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
    end else if (overrun_event) begin
      overrun_q <= 1'b1;
    end else if (write_access && address == ADDR_STATUS && write_data[3]) begin
      overrun_q <= 1'b0;
    end
  end

  // VAN VLECK TABLE, PENDING COPY
  for (genvar i = 0; i < VV_ENTRIES; i++) begin : g_vv_entry
    logic        entry_clk;
    logic        entry_write;
    logic [31:0] entry_q;

    assign entry_write = write_access && address == {PAGE_VV_TABLE, 5'(i)};

    acs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= {VV_RESET_SLOPE, 16'(1024 * i)};
      end else begin
        entry_q <= write_data;
      end
    end

    assign vv_table[i] = entry_q;
  end

  // READ MUX
  logic [7:0][19:0] frame_count_flat;               // bank and state as one index

  assign frame_count_flat = frame_count;

  always_comb begin
    read_data = '0;
    if (address == ADDR_CONTROL) begin
      read_data = {31'd0, enable_q};
    end else if (address == ADDR_INT_FRAMES) begin
      read_data = {13'd0, int_frames_q};
    end else if (address == ADDR_STATUS) begin
      read_data = {27'd0, next_bank, overrun_q, readout_pending, integrating, aligned};
    end else if (address == ADDR_OVERRUN_FRAMES) begin
      read_data = overrun_frames;
    end else if (address == ADDR_BANKS_DONE) begin
      read_data = banks_done;
    end else if (address[7:2] == PAGE_LEVEL_COUNT) begin
      read_data = level_count[address[1:0]];
    end else if (address[7:3] == PAGE_FRAME_COUNT) begin
      read_data = {12'd0, frame_count_flat[address[2:0]]};
    end else if (address[7:5] == PAGE_VV_TABLE) begin
      read_data = vv_table[address[4:0]];
    end
  end

  assign enable = enable_q;
  assign int_frames = int_frames_q;

endmodule
