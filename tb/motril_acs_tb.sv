`timescale 1ns/1ps

module motril_acs_tb;

  // CASE LIMITS
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_OPS = 256;
  localparam int MAX_EPOCHS = 16;
  localparam int MAX_BANKS = 16;
  localparam int WORDS_PER_BANK = 520;
  localparam int WORDS_PER_STATE = 130;
  int max_errors = 10;

  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_READ = 8'h02;
  localparam logic [7:0] KIND_CORR_RESET = 8'h03;
  localparam logic [7:0] KIND_REG_RESET = 8'h04;
  localparam logic [7:0] KIND_BOTH_RESETS = 8'h05;
  localparam logic [7:0] KIND_SWEEP = 8'h06;
  localparam logic [7:0] KIND_CONTROL_SWEEP = 8'h07;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] INT_FRAMES = 8'h01;
  localparam logic [7:0] VV_TABLE = 8'h20;
  localparam real RESET_NS = 200.0;
  localparam int POWER_ON_RELEASE = 18;

  // PORTS
  logic        adc_clk = 1'b0;
  logic        adc_vin_p = 1'b0;
  logic        adc_vin_n = 1'b0;
  logic        corr_rst_n = 1'b1;
  logic [1:0]  sw_state = '0;
  logic [71:0] cap_in = '0;
  logic [71:0] cap_out;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic        ro_ready = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  motril_acs dut (
    .adc_clk   (adc_clk),
    .adc_vin_p (adc_vin_p),
    .adc_vin_n (adc_vin_n),
    .corr_rst_n(corr_rst_n),
    .sw_state  (sw_state),
    .cap_in    (cap_in),
    .cap_out   (cap_out),
    .ro_valid  (ro_valid),
    .ro_data   (ro_data),
    .ro_last   (ro_last),
    .ro_ready  (ro_ready),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CASE DATA
  logic [11:0]  stim [MAX_CYCLES];
  logic [127:0] ops [MAX_OPS];
  logic [35:0]  expected [MAX_WORDS];
  logic [63:0]  epochs [MAX_EPOCHS];
  logic [135:0] banks [MAX_BANKS];
  logic [31:0]  meta [8];

  string test_name;
  real   period_ns = 12.5;
  real   reg_period_ns = 50.0;
  real   reg_phase_ns;
  int    cycles;
  int    word_count;
  int    op_count;
  int    epoch_count;
  int    bank_count;
  bit    workload;

  int errors = 0;
  int cycle = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  string case_folder = "tests/cases";

  function automatic string case_file(input string name);
    return {case_folder, "/", test_name, "/", name};
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    reg_period_ns = 4.0 * period_ns;
  end

  initial begin
    #1;
    forever #(period_ns / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #2;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // STIMULUS
  // Each digitizer word is handed to the model half a cycle before the edge that samples it,
  // and every clk_corr input changes on the falling edge, far from the capturing edge.
  logic [71:0] cap_history [4];

  always @(negedge adc_clk) begin
    if (cycle >= 0 && !scan_run) begin
      logic [11:0] now;
      logic [11:0] next;
      now = (cycle < cycles) ? stim[cycle] : 12'h800;
      next = (cycle + 1 < cycles) ? stim[cycle + 1] : 12'h800;
      acs_digitizer_stim::next_code = next[7:0];
      acs_digitizer_stim::next_frame = next[8];
      sw_state <= now[10:9];
      ro_ready <= now[11];
      cap_in <= {$urandom, $urandom, $urandom};
    end
  end

  // CAPTURE BUS
  int cap_checked = 0;
  bit scan_run = 1'b0;

  always @(posedge adc_clk) begin
    if (cycle >= 3 && !scan_run) begin
      if (cap_out !== cap_history[(cycle - 2) % 4]) begin
        fail($sformatf("cap_out %h, expected cap_in of cycle %0d %h", cap_out, cycle - 2, cap_history[(cycle - 2) % 4]));
      end
      cap_checked++;
    end
    if (cycle >= 0) cap_history[cycle % 4] = cap_in;
  end

  // READOUT STREAM
  int  pointer = 0;
  int  epoch = 0;
  bit  stalled = 1'b0;
  logic [31:0] stalled_data;
  logic        stalled_last;
  int  corr_quiet_until = 1 << 30;
  int  banks_seen = 0;
  int  worst_readout = 0;
  longint steady_products = 0;
  longint steady_cycles = 0;
  longint bank_frames = 0;
  bit  corr_reset_active = 1'b1;

  function automatic int bank_of(input int word);
    for (int index = bank_count - 1; index >= 0; index--) begin
      if (word >= int'(banks[index][71:40])) return index;
    end
    return -1;
  endfunction

  function automatic string word_name(input int word);
    int offset;
    int state;
    int slot;
    offset = word % WORDS_PER_BANK;
    state = offset / WORDS_PER_STATE;
    slot = offset % WORDS_PER_STATE;
    if (slot == 0) return $sformatf("bank %0d state %0d header", word / WORDS_PER_BANK, state);
    if (slot == 1) return $sformatf("bank %0d state %0d zero-lag power", word / WORDS_PER_BANK, state);
    return $sformatf("bank %0d state %0d lags %0d and %0d (partition %0d)", word / WORDS_PER_BANK, state,
                     2 * (slot - 2), 2 * (slot - 2) + 1, (2 * (slot - 2)) / 64);
  endfunction

  task automatic accept_word(input int n);
    logic [35:0] want;
    int bank;
    if (pointer >= word_count || (epoch < epoch_count && pointer >= int'(epochs[epoch][31:0]))) begin
      fail($sformatf("unexpected word %h (last %b) after word %0d", ro_data, ro_last, pointer));
      return;
    end
    want = expected[pointer];
    if (ro_data !== want[31:0] || ro_last !== want[32]) begin
      fail($sformatf("%s: got %h last %b, expected %h last %b", word_name(pointer), ro_data, ro_last, want[31:0], want[32]));
    end
    if (pointer % WORDS_PER_STATE == 0) bank_frames += ro_data[19:0];
    if (want[32]) begin
      bank = bank_of(pointer);
      if (bank >= 0) begin
        int finish_bound;
        int readout;
        readout = n - int'(banks[bank][135:104]);
        finish_bound = banks[bank][39:8] == '1 ? cycles + 100000 : int'(banks[bank][39:8]);
        if (readout > worst_readout) worst_readout = readout;
        if (n > finish_bound) begin
          fail($sformatf("bank %0d ended its readout at cycle %0d, later than the %0d that the case allows", bank, n, finish_bound));
        end
        if (banks[bank][7:0] != 0) begin
          steady_products += bank_frames * 64 * 1024;
          steady_cycles += longint'(banks[bank][103:72]) * 64;
        end
        $display("bank %0d readout done at cycle %0d, %0d cycles after its last frame", bank, n, readout);
      end
      bank_frames = 0;
      banks_seen++;
    end
    pointer++;
  endtask

  always @(posedge adc_clk) begin
    if (cycle >= 3) begin
      if (!corr_rst_n || cycle <= corr_quiet_until) begin
        if (ro_valid) fail("ro_valid high while the clk_corr domain is in reset");
        stalled = 1'b0;
      end else begin
        if (stalled) begin
          if (!ro_valid) fail("ro_valid fell before its word moved");
          else if (ro_data !== stalled_data || ro_last !== stalled_last) fail("ro_data or ro_last changed while stalled");
        end
        if (ro_valid && ro_ready) accept_word(cycle);
        stalled = ro_valid && !ro_ready;
        stalled_data = ro_data;
        stalled_last = ro_last;
      end
    end
    cycle = cycle + 1;
  end

  always @(negedge corr_rst_n) begin
    #0.5;
    if (cycle > 2 && ro_valid) fail("ro_valid did not fall at once with corr_rst_n");
  end

  // REGISTER PORT
  int reg_quiet = 0;
  int issue_cycle;
  realtime req_rise_time;
  realtime ack_rise_time;
  realtime ack_fall_time;
  realtime ack_low_time = 0;
  event req_raised;
  bit reg_busy = 1'b0;

  int reg_edges = 0;

  always @(negedge reg_ack) ack_low_time = $realtime;

  always @(negedge reg_rst_n) begin
    #0.5;
    if (reg_edges > 2 && reg_ack) fail("reg_ack did not fall at once with reg_rst_n");
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges <= 2) begin
    end else if (!reg_rst_n) begin
      reg_quiet = 2;
      if (reg_ack) fail("reg_ack high during reg_rst_n");
    end else if (reg_quiet > 0) begin
      reg_quiet--;
      if (reg_ack) fail("reg_ack high in the two reg_clk cycles after reg_rst_n");
    end
  end

  // Status 0 completed, 1 abandoned by reg_rst_n before the acknowledge, 2 reset after it.
  // With release_cycle set, reg_req stays high until that clk_corr cycle, however early reg_ack rises.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data, input int hold,
                          output logic [31:0] read_data, output int status, input int release_cycle = 0);
    int count;
    status = 0;
    read_data = '0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    issue_cycle = cycle;
    req_rise_time = $realtime;
    ack_rise_time = 0;
    ack_fall_time = 0;
    ->req_raised;

    count = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        status = 1;
        break;
      end
      if (reg_ack) break;
      count++;
      if (count > 400) begin
        fail($sformatf("no reg_ack for address %h", address));
        status = 1;
        break;
      end
    end
    if (status == 0) begin
      read_data = reg_rdata;
      ack_rise_time = $realtime;
      for (int index = 0; index < hold || cycle < release_cycle; index++) begin
        @(posedge reg_clk);
        if (!reg_ack && reg_rst_n) fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_rdata !== read_data && !write) fail("reg_rdata changed while reg_ack was high");
      end
    end

    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    if (status == 1) begin
      wait (reg_rst_n);
      return;
    end

    count = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        status = 2;
        wait (reg_rst_n);
        break;
      end
      if (!reg_ack) break;
      count++;
      if (count > 400) begin
        fail($sformatf("reg_ack stuck high for address %h", address));
        break;
      end
    end
    ack_fall_time = $realtime;
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] value;
    int status;
    transfer(1'b0, address, '0, 0, value, status);
    if (status == 1) return;
    if (((value ^ want) & mask) != 0) begin
      fail($sformatf("%s: read %h at %h, expected %h (mask %h)", what, value, address, want, mask));
    end
  endtask

  // RESETS
  task automatic pulse_corr_reset(input real length_ns);
    corr_rst_n = 1'b0;
    corr_reset_active = 1'b1;
    #(length_ns);
    corr_rst_n = 1'b1;
    corr_quiet_until = cycle + 3;
    corr_reset_active = 1'b0;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic end_epoch();
    int must;
    int last;
    if (epoch >= epoch_count) begin
      fail("more clk_corr resets than the case has epochs");
      return;
    end
    must = int'(epochs[epoch][63:32]);
    last = int'(epochs[epoch][31:0]);
    if (pointer < must) fail($sformatf("only %0d words moved before the reset, %0d were due", pointer, must));
    pointer = last;
    bank_frames = 0;
    epoch++;
  endtask

  // OPERATION SEQUENCER
  task automatic run_op(input int index);
    logic [127:0] op;
    logic [31:0] value;
    int status;
    int release_cycle;
    op = ops[index];
    release_cycle = op[111:96] == 0 ? 0 : int'(op[95:64]) + int'(op[111:96]);
    reg_busy = 1'b1;
    if (op[127:120] == KIND_WRITE) begin
      transfer(1'b1, op[119:112], op[63:32], 0, value, status, release_cycle);
    end else begin
      read_check(op[119:112], op[63:32], op[31:0], $sformatf("read scheduled at cycle %0d", int'(op[95:64])));
    end
    if (issue_cycle > int'(op[95:64]) + 8) begin
      fail($sformatf("transfer scheduled at cycle %0d was raised at %0d", int'(op[95:64]), issue_cycle));
    end
    reg_busy = 1'b0;
  endtask

  bit sequence_done = 1'b0;

  task automatic sequencer();
    for (int index = 0; index < op_count; index++) begin
      automatic int number = index;
      automatic logic [127:0] op = ops[index];
      automatic int when = int'(op[95:64]);
      automatic real length_ns = real'(op[63:32]) * period_ns;
      while (cycle < when) @(negedge adc_clk);
      case (op[127:120])
        KIND_WRITE, KIND_READ: begin
          if (reg_busy) fail($sformatf("register port still busy at the transfer due at cycle %0d", when));
          wait (!reg_busy);
          fork
            run_op(number);
          join_none
          #1;
        end
        KIND_CORR_RESET: begin
          end_epoch();
          fork
            pulse_corr_reset(length_ns);
          join_none
        end
        KIND_REG_RESET: begin
          @(negedge reg_clk);
          fork
            pulse_reg_reset(length_ns);
          join_none
        end
        KIND_BOTH_RESETS: begin
          end_epoch();
          fork
            pulse_corr_reset(length_ns);
            pulse_reg_reset(length_ns);
          join_none
        end
        KIND_SWEEP: begin
          wait (!reg_busy);
          sweep();
        end
        KIND_CONTROL_SWEEP: begin
          wait (!reg_busy);
          control_sweep();
        end
        default: fail($sformatf("unknown operation %h", op[127:120]));
      endcase
    end
    wait (!reg_busy);
    sequence_done = 1'b1;
  endtask

  // RESETS ACROSS A TRANSFER
  // Each reset is applied at every clock cycle of a table write, at its minimum length. The
  // outcome allowed by the register port rules is checked on the target entry, and the
  // registers that a misdirected write would reach are checked each time.
  logic [31:0] shadow [32];
  int trials = 0;

  localparam int RELEASE_LIMIT_CYCLES = 5;  // reg_clk cycles from reg_ack falling until the port releases the request

  function automatic logic [31:0] identity_entry(input int index);
    return {16'd1024, 16'(1024 * index)};
  endfunction

  task automatic reset_identity();
    for (int index = 0; index < 32; index++) shadow[index] = identity_entry(index);
  endtask

  task automatic check_entry(input int index, input string what);
    read_check(VV_TABLE + 8'(index), shadow[index], '1, what);
  endtask

  task automatic check_map(input int target, input string what);
    read_check(CONTROL, 32'h0, '1, {what, ", CONTROL"});
    read_check(INT_FRAMES, 32'd32, '1, {what, ", INT_FRAMES"});
    check_entry(target ^ 1, {what, ", neighbour"});
    check_entry((target + 11) % 32, {what, ", other entry"});
  endtask

  // kind: 0 reg_rst_n, 1 corr_rst_n, 2 both
  task automatic reset_trial(input int kind, input real delay_ns, input int number);
    int target;
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    int status;
    realtime reset_time;
    bit req_high_at_reset;
    bit done_at_reset;
    string what;

    target = (number * 7 + 3) % 32;
    data = {8'(number), 8'(kind), 6'($urandom), 10'h3FF};
    old = shadow[target];
    what = $sformatf("%s reset %0.1f ns into a write of entry %0d", kind == 0 ? "reg" : kind == 1 ? "corr" : "both",
                     delay_ns, target);
    reset_time = 0;
    req_high_at_reset = 1'b0;
    done_at_reset = 1'b0;
    fork
      transfer(1'b1, VV_TABLE + 8'(target), data, 2, value, status);
      begin
        @(req_raised);
        #(delay_ns);
        reset_time = $realtime;
        req_high_at_reset = reg_req;
        done_at_reset = ack_fall_time != 0;
        fork
          if (kind != 1) pulse_reg_reset(RESET_NS);
          if (kind != 0) pulse_corr_reset(RESET_NS);
        join
      end
    join
    wait (reg_rst_n && corr_rst_n);
    trials++;
    if (ack_rise_time != 0 && ack_rise_time <= reset_time) what = {what, ", reset while reg_ack high"};
    else if (done_at_reset) what = {what, ", reset after the transfer"};
    else what = {what, ", reset before reg_ack rose"};

    if (kind == 0) begin
      read_check(VV_TABLE + 8'(target), 0, 0, what);
      transfer(1'b0, VV_TABLE + 8'(target), '0, 0, value, status);
      if (value !== old && value !== data) fail($sformatf("%s: entry reads %h, neither %h nor %h", what, value, old, data));
      shadow[target] = value;
      check_map(target, what);
    end else begin
      reset_identity();
      if (kind == 1 && req_high_at_reset && !done_at_reset) shadow[target] = data;
      if (kind == 1 && !req_high_at_reset && !done_at_reset) begin
        // reg_req already low: the write had been performed and the reset may or may not clear it
        transfer(1'b0, VV_TABLE + 8'(target), '0, 0, value, status);
        if (value !== data && value !== identity_entry(target)) fail($sformatf("%s: entry reads %h", what, value));
        shadow[target] = value;
      end
      check_entry(target, what);
      check_map(target, what);
    end
  endtask

  task automatic read_trial(input real delay_ns, input int number);
    logic [31:0] value;
    logic [31:0] length;
    logic [31:0] held;
    int status;
    realtime write_end_time;
    realtime reset_time;
    realtime release_time;
    bit write_pending;
    string what;
    length = 32'd40 + 32'(number);
    transfer(1'b1, INT_FRAMES, length, 0, value, status);
    write_end_time = ack_low_time;
    what = $sformatf("corr reset %0.1f ns into a read of INT_FRAMES", delay_ns);
    reset_time = 0;
    fork
      transfer(1'b0, INT_FRAMES, '0, 0, value, status);
      begin
        @(req_raised);
        #(delay_ns);
        reset_time = $realtime;
        pulse_corr_reset(RESET_NS);
        release_time = $realtime;
      end
    join
    wait (corr_rst_n);
    trials++;

    // A corr reset before the port has released the write may perform the write again, and the
    // port releases it within five reg_clk cycles of its reg_ack falling. INT_FRAMES then holds
    // either the written value or the reset value.
    write_pending = reset_time <= write_end_time + RELEASE_LIMIT_CYCLES * reg_period_ns;
    if (write_pending) what = {what, ", before the write was released"};

    // Value read
    if (ack_rise_time != 0 && ack_rise_time < reset_time) begin
      if (value !== length) fail($sformatf("%s: read %0d before the reset, expected %0d", what, value, length));
    end else if (ack_rise_time > release_time && !write_pending) begin
      if (value !== 32'd32) fail($sformatf("%s: read %0d after the reset, expected the reset value 32", what, value));
    end else if (value !== length && value !== 32'd32) begin
      fail($sformatf("%s: read %0d, neither %0d nor the reset value 32", what, value, length));
    end
    reset_identity();

    // Value kept
    if (!write_pending || (ack_rise_time != 0 && ack_rise_time < reset_time)) begin
      read_check(INT_FRAMES, 32'd32, '1, {what, ", after"});
    end else if (ack_rise_time > release_time) begin
      read_check(INT_FRAMES, value, '1, {what, ", after"});
    end else begin
      transfer(1'b0, INT_FRAMES, '0, 0, held, status);
      if (held !== length && held !== 32'd32) fail($sformatf("%s, after: read %0d, neither %0d nor 32", what, held, length));
    end
  endtask

  task automatic sweep();
    logic [31:0] value;
    int status;
    int span_reg;
    int span_corr;
    int number;
    realtime start;

    reset_identity();
    start = $realtime;
    transfer(1'b1, VV_TABLE, 32'h0400_0001, 2, value, status);
    shadow[0] = 32'h0400_0001;
    span_reg = int'((ack_fall_time - req_rise_time) / reg_period_ns) + 2;
    span_corr = int'((ack_fall_time - req_rise_time) / period_ns) + 4;
    $display("transfer: reg_ack rises after %0.1f ns and falls after %0.1f ns; sweeping %0d reg_clk and %0d clk_corr offsets",
             ack_rise_time - req_rise_time, ack_fall_time - req_rise_time, span_reg, span_corr);
    number = 0;
    for (int offset = 0; offset < span_reg; offset++) reset_trial(0, offset * reg_period_ns + 3.1, number++);
    for (int offset = 0; offset < span_corr; offset++) reset_trial(1, offset * period_ns + 1.7, number++);
    for (int offset = 0; offset < span_reg; offset++) reset_trial(2, offset * reg_period_ns + 3.1, number++);
    for (int offset = 0; offset < span_corr; offset += 2) read_trial(offset * period_ns + 4.3, number++);
    for (int index = 0; index < 32; index++) check_entry(index, "table after the reset trials");
    $display("%0d reset trials in %0.1f us", trials, ($realtime - start) / 1000.0);
  endtask


  // RESETS ACROSS A CONTROL TRANSFER
  // corr_rst_n at its minimum length starts at stepped offsets from reg_req rising, up to one
  // reg_clk cycle past the acknowledge of an undisturbed transfer, for a read and a write of
  // CONTROL. The host holds reg_req for two cycles after reg_ack, so every reset comes while it
  // is high. A queued request is raised as soon as the transfer before it ends, and waits in the
  // port until the clk_corr side has released that one.

  // The slowest reg_clk whose three-cycle handshake still fits in the minimum corr_rst_n
  localparam real CONTROL_SLOW_REG_NS = 65.0;

  // The port releases a request up to five reg_clk cycles after it ends, and a reset before then
  // may perform a write again. Trials wait this long after a write, or read in between, so that
  // the expected value of every read is exact.
  localparam int PORT_RELEASE_CYCLES = 6;

  bit    corr_quiet = 1'b0;
  bit    ack_watch = 1'b0;
  string trial_name;

  always @(posedge reg_ack) begin
    if (corr_quiet) fail($sformatf("%s: reg_ack rose while the clk_corr domain was in reset", trial_name));
  end

  always @(negedge reg_ack) begin
    if (ack_watch && reg_req && reg_rst_n) fail($sformatf("%s: reg_ack fell while reg_req was high", trial_name));
  end

  // CONTROL at 1, then the transfer that comes before a trial
  task automatic control_lead(input bit write, input bit queued);
    logic [31:0] value;
    int status;
    if (!write) begin
      transfer(1'b1, CONTROL, 32'h1, 0, value, status);
      repeat (PORT_RELEASE_CYCLES) @(posedge reg_clk);
      if (queued) read_check(CONTROL, 32'h1, '1, "CONTROL ahead of a queued read");
    end else if (!queued) begin
      repeat (PORT_RELEASE_CYCLES) @(posedge reg_clk);
    end
  endtask

  task automatic control_trial(input bit write, input bit queued, input real delay_ns);
    logic [31:0] value;
    int status;
    bit acknowledged;
    bit requested;
    string order;
    string access;

    control_lead(write, queued);
    order = "an idle-port";
    if (queued) order = "a queued";
    access = "read";
    if (write) access = "write";
    trial_name = $sformatf("corr reset %0.2f ns into %s %s of CONTROL, reg_clk %0.1f ns", delay_ns, order, access,
                           reg_period_ns);
    acknowledged = 1'b0;
    requested = 1'b0;
    fork
      transfer(write, CONTROL, 32'h1, 2, value, status);
      begin
        @(req_raised);
        #(delay_ns);
        acknowledged = reg_ack || ack_rise_time != 0;
        requested = reg_req;
        corr_quiet = 1'b1;
        pulse_corr_reset(RESET_NS);
        repeat (2) @(posedge adc_clk);
        corr_quiet = 1'b0;
      end
    join
    trials++;
    if (status != 0) return;

    if (write) begin
      if (requested) read_check(CONTROL, 32'h1, '1, {trial_name, ", read back"});
      else begin
        transfer(1'b0, CONTROL, '0, 0, value, status);
        if (value !== 32'h0 && value !== 32'h1) fail($sformatf("%s: read back %h", trial_name, value));
      end
    end else if (acknowledged) begin
      if (value !== 32'h1) fail($sformatf("%s: reg_ack rose before the reset, read %h, expected 1", trial_name, value));
    end else if (value !== 32'h0) begin
      fail($sformatf("%s: reg_ack rose after the reset, read %h, expected the reset value 0", trial_name, value));
    end
  endtask

  task automatic control_window(input bit queued, output real window_ns);
    logic [31:0] value;
    int status;
    string order;
    control_lead(1'b0, queued);
    transfer(1'b0, CONTROL, '0, 2, value, status);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h without a reset, expected 1", value));
    window_ns = ack_rise_time - req_rise_time + reg_period_ns;
    order = "idle port";
    if (queued) order = "queued";
    $display("reg_clk %0.1f ns, %s: reg_ack seen %0.1f ns after reg_req; resets start up to %0.1f ns after it",
             reg_period_ns, order, ack_rise_time - req_rise_time, window_ns);
  endtask

  task automatic control_sweep();
    real window_ns;
    real step_ns;
    realtime start;
    bit queued;

    start = $realtime;
    ack_watch = 1'b1;
    for (int pass = 0; pass < 3; pass++) begin
      queued = pass == 1;

      // The new period takes effect from the next reg_clk edge.
      @(negedge reg_clk);
      reg_period_ns = pass == 2 ? CONTROL_SLOW_REG_NS : 4.0 * period_ns;
      repeat (2) @(posedge reg_clk);

      // Ten starts per reg_clk cycle, and the extra 0.1 ns walks them across the clk_corr phases.
      // With the case's reg_clk phase every start ends in 0.x3 ns, clear of every clock edge, so
      // reg_ack is never sampled in a tie.
      control_window(queued, window_ns);
      step_ns = reg_period_ns / 10.0 + 0.1;
      for (int write = 0; write < 2; write++) begin
        for (real delay_ns = 0.13; delay_ns < window_ns; delay_ns += step_ns) control_trial(write, queued, delay_ns);
      end
    end
    reg_period_ns = 4.0 * period_ns;
    ack_watch = 1'b0;
    $display("%0d reset trials across CONTROL transfers in %0.1f us", trials, ($realtime - start) / 1000.0);
  endtask


  // TEST MODE
  // Both domains run on scan_clk with scan_en low. Inputs change a quarter period after the
  // rising edge, and cap_out is checked on each side of the falling edge, so a domain clocked
  // on the wrong edge of scan_clk is seen.
  real scan_period_ns;
  bit  scan_capture_done = 1'b0;

  initial begin
    #3;
    wait (scan_run);
    forever #(scan_period_ns / 2.0) scan_clk = ~scan_clk;
  end

  task automatic scan_capture(input int count);
    logic [71:0] sent [4];
    for (int n = 0; n < count; n++) begin
      @(posedge scan_clk);
      #(scan_period_ns / 4.0);
      cap_in = {$urandom, $urandom, $urandom};
      sent[n % 4] = cap_in;
      #(scan_period_ns / 8.0);
      if (n >= 2 && cap_out !== sent[(n - 2) % 4]) begin
        fail($sformatf("test mode: cap_out %h before the falling edge of scan cycle %0d, expected %h", cap_out, n,
                       sent[(n - 2) % 4]));
      end
      #(scan_period_ns / 2.0);
      if (n >= 2 && cap_out !== sent[(n - 2) % 4]) begin
        fail($sformatf("test mode: cap_out %h after the falling edge of scan cycle %0d, expected %h", cap_out, n,
                       sent[(n - 2) % 4]));
      end
      cap_checked++;
    end
    scan_capture_done = 1'b1;
  endtask

  task automatic scan_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    int count;
    @(posedge scan_clk);
    #(scan_period_ns / 4.0);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    count = 0;
    do begin
      @(negedge scan_clk);
      count++;
    end while (!reg_ack && count < 100);
    if (!reg_ack) fail($sformatf("test mode: no reg_ack for address %h", address));
    read_data = reg_rdata;
    @(posedge scan_clk);
    #(scan_period_ns / 4.0);
    reg_req = 1'b0;
    count = 0;
    do begin
      @(negedge scan_clk);
      count++;
    end while (reg_ack && count < 100);
    if (reg_ack) fail($sformatf("test mode: reg_ack stuck high for address %h", address));
  endtask

  task automatic scan_read(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] value;
    scan_transfer(1'b0, address, '0, value);
    if (((value ^ want) & mask) != 0) begin
      fail($sformatf("test mode: read %h at %h, expected %h (mask %h)", value, address, want, mask));
    end
  endtask

  task automatic test_mode_run();
    logic [31:0] value;
    scan_period_ns = 4.0 * period_ns;
    acs_digitizer_stim::next_code = '0;
    acs_digitizer_stim::next_frame = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    corr_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_run = 1'b1;
    fork
      scan_capture(60);
      begin
        #(400.0 * scan_period_ns);
        $display("BENCH FAIL %s: watchdog at %0t", test_name, $realtime);
        $finish;
      end
    join_none

    // resets act directly in test mode
    repeat (4) @(posedge scan_clk);
    #(scan_period_ns / 4.0);
    corr_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    corr_reset_active = 1'b0;
    repeat (3) @(posedge scan_clk);

    scan_read(CONTROL, 32'h0, '1);
    scan_read(INT_FRAMES, 32'd32, '1);
    scan_transfer(1'b1, INT_FRAMES, 32'd77, value);
    scan_read(INT_FRAMES, 32'd77, '1);
    scan_transfer(1'b1, VV_TABLE + 8'd9, 32'h1234_5678, value);
    scan_read(VV_TABLE + 8'd9, 32'h1234_5678, '1);
    scan_read(VV_TABLE + 8'd10, identity_entry(10), '1);
    scan_read(8'h02, 32'h0, 32'h0000_001E);
    wait (scan_capture_done);
    if (cap_checked < 58) fail($sformatf("test mode: only %0d capture cycles checked", cap_checked));
    $display("test mode: %0d capture cycles checked", cap_checked);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    // $finish ends the run only at the end of the time step, so the case run stays in its own branch.
    if (test_name == "test_mode") begin
      test_mode_run();
    end else begin
      void'($value$plusargs("cases=%s", case_folder));
      void'($value$plusargs("max_errors=%d", max_errors));
      $readmemh(case_file("meta.hex"), meta);
      cycles = int'(meta[0]);
      word_count = int'(meta[1]);
      op_count = int'(meta[2]);
      epoch_count = int'(meta[3]);
      bank_count = int'(meta[4]);
      workload = meta[5][0];
      reg_phase_ns = real'(meta[6]) / 1000.0;
      begin
        process main_process;
        main_process = process::self();
        main_process.srandom(int'(meta[7]));
      end
      if (cycles <= 0 || cycles > MAX_CYCLES || word_count > MAX_WORDS || op_count > MAX_OPS || epoch_count > MAX_EPOCHS
          || bank_count > MAX_BANKS) begin
        $display("BENCH FAIL %s: case files missing or too large", test_name);
        $finish;
      end
      $readmemh(case_file("stim.hex"), stim, 0, cycles - 1);
      if (op_count > 0) $readmemh(case_file("ops.hex"), ops, 0, op_count - 1);
      if (word_count > 0) $readmemh(case_file("expect.hex"), expected, 0, word_count - 1);
      $readmemh(case_file("epochs.hex"), epochs, 0, epoch_count - 1);
      if (bank_count > 0) $readmemh(case_file("banks.hex"), banks, 0, bank_count - 1);
      acs_digitizer_stim::next_code = stim[0][7:0];
      acs_digitizer_stim::next_frame = stim[0][8];
      $display("case %s: %0d cycles, %0d words, %0d operations", test_name, cycles, word_count, op_count);

      // power-on reset of both domains
      // The resets are asserted only after a few clock cycles from the random start, so that the
      // reset synchronizers are seen to fall as well.
      fork
        begin
          wait (cycle == 2);
          @(negedge adc_clk);
          corr_rst_n = 1'b0;
          reg_rst_n = 1'b0;
          wait (cycle == POWER_ON_RELEASE);
          @(negedge adc_clk);
          corr_rst_n = 1'b1;
          corr_reset_active = 1'b0;
          corr_quiet_until = cycle + 3;
        end
        begin
          wait (cycle == 2);
          @(negedge adc_clk);
          #(RESET_NS);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join_none

      fork
        sequencer();
      join_none
      wait (cycle >= cycles && sequence_done);
      @(negedge adc_clk);

      if (epoch != epoch_count - 1) fail($sformatf("%0d clk_corr resets seen, the case has %0d", epoch, epoch_count - 1));
      else if (pointer < int'(epochs[epoch][63:32]) || pointer > int'(epochs[epoch][31:0])) begin
        fail($sformatf("%0d words moved, expected %0d to %0d", pointer, int'(epochs[epoch][63:32]), int'(epochs[epoch][31:0])));
      end
      $display("%0d words checked, %0d banks, %0d capture cycles checked", pointer, banks_seen, cap_checked);
      if (workload) begin
        if (steady_cycles == 0) fail("no steady-state bank in the workload");
        else begin
          $display("FIGURE products_per_cycle %0.1f", real'(steady_products) / real'(steady_cycles));
          $display("FIGURE readout_cycles %0d", worst_readout);
          if (real'(steady_products) / real'(steady_cycles) < 1024.0) fail("fewer than 1024 products per cycle");
          if (worst_readout > 1200) fail("a readout took longer than 1200 cycles");
        end
      end
    end
    if (errors != 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (cycles > 0);
    #(real'(cycles + 60000) * period_ns);
    $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
