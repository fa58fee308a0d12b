// SRAM integrator of one partition: read, add the unloaded lag and write back two cycles later.
module acs_integrator
  import acs_pkg::*;
#(
  parameter int TAG_DELAY = 4                      // cycles from tag_in to this integrator
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tag_valid_in,
  input  logic                   tag_keep_in,
  input  logic [1:0]             tag_state_in,
  input  logic                   tag_first_in,
  input  logic                   tag_bank_in,
  input  logic                   tag_last_in,
  output logic                   tag_valid_out,
  output logic                   tag_keep_out,
  output logic [1:0]             tag_state_out,
  output logic                   tag_first_out,
  output logic                   tag_bank_out,
  output logic                   tag_last_out,
  input  logic [COUNT_WIDTH-1:0] lag_data,
  output logic                   read_en,
  output logic                   read_bank,
  output logic [7:0]             read_addr,
  input  logic [31:0]            read_data_a,
  input  logic [31:0]            read_data_b,
  output logic                   write_en,
  output logic                   write_bank,
  output logic [7:0]             write_addr,
  output logic [31:0]            write_data,
  output logic                   bank_written      // the last write of a bank has been presented
);

  localparam int TAG_WIDTH = 7;
  localparam int LAG_WIDTH = SRAM_ADDR_WIDTH - 2;
  localparam logic [LAG_WIDTH-1:0] LAST_LAG = LAG_WIDTH'(LAGS_PER_PARTITION - 1);

  // TAG DELAY
  // Matches the dump latency of this partition, so the tag opens the read of lag 0 one cycle
  // before the lag leaves the partition.
  logic [TAG_DELAY-1:0][TAG_WIDTH-1:0] tag_pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe_q <= '0;
    end else begin
      tag_pipe_q[0] <= {tag_valid_in, tag_keep_in, tag_state_in, tag_first_in, tag_bank_in, tag_last_in};
      for (int i = 1; i < TAG_DELAY; i++) begin
        tag_pipe_q[i] <= tag_pipe_q[i-1];
      end
    end
  end

  assign {tag_valid_out, tag_keep_out, tag_state_out, tag_first_out, tag_bank_out, tag_last_out} =
    tag_pipe_q[TAG_DELAY-1];

  // READ STAGE
  // The window runs for every frame so that the last frame of a bank is reported even when it
  // is discarded. Only kept frames touch the SRAM.
  logic                 read_valid_q;
  logic [LAG_WIDTH-1:0] read_lag_q;
  logic                 read_keep_q;
  logic [1:0]           read_state_q;
  logic                 read_first_q;
  logic                 read_bank_q;
  logic                 read_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_lag_q <= '0;
      read_keep_q <= 1'b0;
      read_state_q <= '0;
      read_first_q <= 1'b0;
      read_bank_q <= 1'b0;
      read_last_q <= 1'b0;
    end else if (tag_valid_out) begin
      read_valid_q <= 1'b1;
      read_lag_q <= '0;
      read_keep_q <= tag_keep_out;
      read_state_q <= tag_state_out;
      read_first_q <= tag_first_out;
      read_bank_q <= tag_bank_out;
      read_last_q <= tag_last_out;
    end else if (read_valid_q) begin
      read_lag_q <= read_lag_q + 1'b1;
      if (read_lag_q == LAST_LAG) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  assign read_en = read_valid_q && read_keep_q;
  assign read_bank = read_bank_q;
  assign read_addr = {read_state_q, read_lag_q};

  // DATA STAGE
  // The SRAM drives the read data after the falling edge, and the lag leaves the partition in
  // the same cycle.
  logic       data_valid_q;
  logic       data_keep_q;
  logic       data_first_q;
  logic       data_bank_q;
  logic       data_final_q;
  logic [7:0] data_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_keep_q <= 1'b0;
      data_first_q <= 1'b0;
      data_bank_q <= 1'b0;
      data_final_q <= 1'b0;
      data_addr_q <= '0;
    end else begin
      data_valid_q <= read_valid_q;
      data_keep_q <= read_keep_q;
      data_first_q <= read_first_q;
      data_bank_q <= read_bank_q;
      data_final_q <= read_last_q && read_lag_q == LAST_LAG;
      data_addr_q <= read_addr;
    end
  end

  // WRITE STAGE
  logic                   write_valid_q;
  logic                   write_keep_q;
  logic                   write_first_q;
  logic                   write_bank_q;
  logic                   write_final_q;
  logic [7:0]             write_addr_q;
  logic [31:0]            stored_q;                   // SRAM word caught on the rising edge
  logic [COUNT_WIDTH-2:0] lag_half_q;                 // lag sum without its bit 0
  logic [COUNT_WIDTH-1:0] lag_q;
  logic                   bank_written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_keep_q <= 1'b0;
      write_first_q <= 1'b0;
      write_bank_q <= 1'b0;
      write_final_q <= 1'b0;
      write_addr_q <= '0;
      bank_written_q <= 1'b0;
    end else begin
      write_valid_q <= data_valid_q;
      write_keep_q <= data_keep_q;
      write_first_q <= data_first_q;
      write_bank_q <= data_bank_q;
      write_final_q <= data_valid_q && data_final_q;
      write_addr_q <= data_addr_q;
      bank_written_q <= write_valid_q && write_final_q;
    end
  end

  always_ff @(posedge clk) begin
    stored_q <= data_bank_q ? read_data_b : read_data_a;
    lag_half_q <= lag_data[COUNT_WIDTH-1:1];
  end

  // Every offset product is even, so the partition ties bit 0 of a lag sum to 0 and only the
  // upper bits are registered here.
  assign lag_q = {lag_half_q, 1'b0};

  // The add feeds the SRAM write port directly and is the one-cycle path of the integrator.
  assign write_en = write_valid_q && write_keep_q;
  assign write_bank = write_bank_q;
  assign write_addr = write_addr_q;
  assign write_data = write_first_q ? 32'(lag_q) : stored_q + 32'(lag_q);
  assign bank_written = bank_written_q;

endmodule
