// Output queue and link register of the readout stream.
module acs_correction_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,
  input  logic        ro_ready,
  output logic        moved          // a word left in this cycle
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][32:0] entries;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic                   load;
  logic [32:0]            head;

  // STORAGE
  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= {write_last, write_data};
    end
  end

  // POINTERS
  assign load = (count != '0) && (!ro_valid || ro_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(write) - 5'(load);
    end
  end

  // LINK REGISTER
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_data <= '0;
      ro_last <= 1'b0;
    end else if (load) begin
      ro_valid <= 1'b1;
      ro_data <= head[31:0];
      ro_last <= head[32];
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
    end
  end

  assign moved = ro_valid & ro_ready;

endmodule
