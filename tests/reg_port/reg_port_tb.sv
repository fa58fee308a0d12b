`timescale 1ps / 1ps

module reg_port_tb;

  localparam longint REG_PERIOD = 50000;
  localparam longint CORR_PERIOD = 12500;
  localparam longint RATIO = REG_PERIOD / CORR_PERIOD;

  // clk_corr edges stay 3 ns or more away from every reg_clk edge, so the two trials of an edge
  // (reset 10 ps before and 10 ps after it) see the same clk_corr edges.
  localparam longint CORR_PHASE = 3000;

  localparam longint RESET_PULSE = 200000;                 // 16 clk_corr cycles
  localparam longint SKEW = 10;
  localparam longint PROBE = 1;
  localparam longint SAMPLE = 2;
  localparam longint DRIVE = 10000;
  localparam int START_RESET = 8;
  localparam int START_SETTLE = 6;
  localparam int ACK_LIMIT = 40;
  localparam int DRAIN_LIMIT = 30;
  localparam longint WATCHDOG = 64'd20_000_000_000;
  localparam int LISTED = 40;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] SIGNATURE = 8'h05;
  localparam logic [31:0] SIGNATURE_VALUE = 32'h5A3C_0F96;
  localparam logic [31:0] READ_TAG = 32'hFEED_0000;   // reg_wdata of a read, so each access names its transfer

  localparam int NONE = 0;
  localparam int BEFORE = 1;
  localparam int AFTER = 2;

  localparam int SCENARIOS = 3;
  localparam int TRANSFERS = 4;
  localparam int GROUPS = 10;
  localparam int META_GROUP = 5;
  localparam int LOG_SIZE = 32;

  // CLOCKS AND RESETS
  logic reg_clk = 1'b0;
  logic clk_corr = 1'b0;
  logic reg_rst_n = 1'b0;
  logic corr_rst_n = 1'b0;
  logic reg_rst_sync_n;
  logic corr_rst_sync_n;

  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  initial begin
    #(CORR_PHASE);
    forever #(CORR_PERIOD / 2) clk_corr = ~clk_corr;
  end

  acs_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_sync_n)
  );

  acs_reset_sync u_corr_reset_sync (
    .clk       (clk_corr),
    .rst_in_n  (corr_rst_n),
    .test_mode (1'b0),
    .rst_out_n (corr_rst_sync_n)
  );

  // PORT AND CLK_CORR SIDE
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        access;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic [31:0] read_data;

  acs_reg_port u_reg_port (
    .clk          (reg_clk),
    .rst_n        (reg_rst_sync_n),
    .corr_rst_n   (corr_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  acs_reg_access u_reg_access (
    .clk          (clk_corr),
    .rst_n        (corr_rst_sync_n),
    .scan_en      (1'b0),
    .request      (request),
    .access       (access),
    .read_data    (read_data),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  // REGISTER MODEL
  logic [31:0] control_q;

  assign read_data = hold_addr == CONTROL ? control_q : hold_addr == SIGNATURE ? SIGNATURE_VALUE : 32'd0;

  always @(posedge clk_corr or negedge corr_rst_sync_n) begin
    if (!corr_rst_sync_n) begin
      control_q <= '0;
    end else if (access && hold_we && hold_addr == CONTROL) begin
      control_q <= hold_wdata;
    end
  end

  // TRIAL PLAN
  string       scenario_name [SCENARIOS] = '{"read CONTROL", "write CONTROL", "read CONTROL after write"};
  int          transfers;
  int          target;
  logic        plan_write [TRANSFERS];
  logic [7:0]  plan_address [TRANSFERS];
  logic [31:0] plan_data [TRANSFERS];

  task automatic plan(input int index, input logic write, input logic [7:0] address, input logic [31:0] data);
    plan_write[index] = write;
    plan_address[index] = address;
    plan_data[index] = write ? data : READ_TAG + index;
    transfers = index + 1;
  endtask

  // The transfer before the target leaves reg_rdata and access_rdata at a value other than the
  // target's, so an acknowledge over old data shows.
  task automatic load_plan(input int scenario);
    case (scenario)
      0: begin
        plan(0, 1'b1, CONTROL, 32'd1);
        plan(1, 1'b0, SIGNATURE, 0);
        plan(2, 1'b0, CONTROL, 0);
        plan(3, 1'b0, SIGNATURE, 0);
        target = 2;
      end
      1: begin
        plan(0, 1'b0, SIGNATURE, 0);
        plan(1, 1'b1, CONTROL, 32'd1);
        plan(2, 1'b0, CONTROL, 0);
        target = 1;
      end
      default: begin
        plan(0, 1'b0, SIGNATURE, 0);
        plan(1, 1'b1, CONTROL, 32'd1);
        plan(2, 1'b0, CONTROL, 0);
        plan(3, 1'b0, SIGNATURE, 0);
        target = 2;
      end
    endcase
  endtask

  function automatic string transfer_name(input int index);
    string register;
    register = plan_address[index] == CONTROL ? "CONTROL" : "SIGNATURE";
    if (plan_write[index]) return $sformatf("transfer %0d (write %s=%0d)", index, register, plan_data[index]);
    return $sformatf("transfer %0d (read %s)", index, register);
  endfunction

  // FAILURES
  string failures [$];
  string trial_label;

  task automatic fail(input string message);
    failures.push_back({trial_label, ": ", message});
  endtask

  // TRIAL STATE
  logic   trial_active = 1'b0;
  int     trial_mode;
  longint base_edge;
  longint fall_time;
  longint probe_time;
  int     host_index;
  logic   aborted;
  longint release_time [TRANSFERS];
  logic   acknowledged [TRANSFERS];
  int     accept_edge;
  int     idle_edge;

  function automatic longint edge_time(input longint index);
    return REG_PERIOD / 2 + index * REG_PERIOD;
  endfunction

  function automatic longint edge_at(input longint moment);
    return (moment - REG_PERIOD / 2) / REG_PERIOD;
  endfunction

  function automatic logic reset_met(input longint moment);
    return trial_mode != NONE && moment > fall_time;
  endfunction

  // ACCESS LOG
  int          accesses;
  longint      access_time [LOG_SIZE];
  int          access_transfer [LOG_SIZE];
  logic [31:0] access_data [LOG_SIZE];

  always @(posedge clk_corr) begin
    if (trial_active && access === 1'b1 && accesses < LOG_SIZE) begin
      access_time[accesses] = $time;
      access_transfer[accesses] = -1;
      for (int i = 0; i < transfers; i++) begin
        if (hold_we === plan_write[i] && hold_addr === plan_address[i] && hold_wdata === plan_data[i]) begin
          access_transfer[accesses] = i;
        end
      end
      access_data[accesses] = hold_we ? hold_wdata : read_data;
      accesses++;
    end
  end

  // CLK_REG REGISTERS
  // reg_rdata stands for the read-data gate's latch as well as its flip-flops.
  function automatic string group_name(input int group);
    case (group)
      0: return "request_q";
      1: return "released_q[0]";
      2: return "released_q[1]";
      3: return "ack_q";
      4: return "reg_rdata";
      5: return "u_ack_sync.meta_q";
      6: return "u_ack_sync.q";
      7: return "hold_we";
      8: return "hold_addr";
      default: return "hold_wdata";
    endcase
  endfunction

  function automatic logic [31:0] group_value(input int group);
    case (group)
      0: return {31'd0, u_reg_port.request_q};
      1: return {31'd0, u_reg_port.released_q[0]};
      2: return {31'd0, u_reg_port.released_q[1]};
      3: return {31'd0, u_reg_port.ack_q};
      4: return u_reg_port.reg_rdata;
      5: return {31'd0, u_reg_port.u_ack_sync.meta_q};
      6: return {31'd0, u_reg_port.u_ack_sync.q};
      7: return {31'd0, u_reg_port.hold_we};
      8: return {24'd0, u_reg_port.hold_addr};
      default: return u_reg_port.hold_wdata;
    endcase
  endfunction

  task automatic deposit(input int group, input logic [31:0] value);
    case (group)
      0: u_reg_port.request_q = value[0];
      1: u_reg_port.released_q[0] = value[0];
      2: u_reg_port.released_q[1] = value[0];
      3: u_reg_port.ack_q = value[0];
      4: u_reg_port.reg_rdata = value;
      5: u_reg_port.u_ack_sync.meta_q = value[0];
      6: u_reg_port.u_ack_sync.q = value[0];
      7: u_reg_port.hold_we = value[0];
      8: u_reg_port.hold_addr = value[7:0];
      default: u_reg_port.hold_wdata = value;
    endcase
  endtask

  // RESET AND PROBE AT EDGE K
  // The probe reads the registers 1 ps after the edge, and then overwrites the chosen ones with
  // another trial's values, which stands for each of them resolving a metastable sample its own way.
  event        arm_reset;
  event        arm_probe;
  logic [31:0] probe [GROUPS];
  logic        deposit_mask [GROUPS];
  logic [31:0] deposit_value [GROUPS];

  always @(arm_reset) begin
    #(fall_time - $time);
    corr_rst_n = 1'b0;
    #(RESET_PULSE);
    corr_rst_n = 1'b1;
  end

  always @(arm_probe) begin
    #(probe_time - $time);
    for (int g = 0; g < GROUPS; g++) begin
      probe[g] = group_value(g);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (deposit_mask[g]) deposit(g, deposit_value[g]);
    end
  end

  // PORT MONITOR
  // Samples 2 ps after each reg_clk edge, after any deposit, as the host sees the port.
  logic        ack_previous;
  logic        request_previous;
  logic [31:0] ack_data;
  logic        target_acknowledged;

  always @(posedge reg_clk) begin
    #(SAMPLE);
    if (trial_active) observe();
  end

  task automatic observe();
    longint moment;
    int     k;
    int     last;

    moment = $time - SAMPLE;
    k = edge_at(moment) - base_edge;

    if ($isunknown(reg_ack)) fail($sformatf("reg_ack unknown at edge %0d", k));

    // Acknowledge rules
    if (ack_previous === 1'b1 && reg_req === 1'b1 && reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack fell at edge %0d with reg_req high", k));
    end
    if (ack_previous === 1'b1 && reg_req === 1'b0 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stayed high at edge %0d after reg_req fell", k));
    end

    if (ack_previous !== 1'b1 && reg_ack === 1'b1) begin
      if (reset_met(moment) && moment <= fall_time + RESET_PULSE + 2 * CORR_PERIOD) begin
        fail($sformatf("reg_ack rose at edge %0d while the clk_corr domain was in reset", k));
      end

      last = -1;
      for (int i = 0; i < accesses; i++) begin
        if (access_transfer[i] == host_index && access_time[i] < moment) last = i;
      end

      if (last < 0) begin
        fail($sformatf("reg_ack rose at edge %0d for %s, which was not performed", k, transfer_name(host_index)));
      end else begin
        if (reset_met(moment) && access_time[last] < fall_time) begin
          fail($sformatf("reg_ack rose at edge %0d after the reset for %s, performed only before it", k,
                         transfer_name(host_index)));
        end
        if (!plan_write[host_index] && reg_rdata !== access_data[last]) begin
          fail($sformatf("reg_ack rose at edge %0d with stale reg_rdata 0x%h for %s, which read 0x%h", k,
                         reg_rdata, transfer_name(host_index), access_data[last]));
        end
      end

      ack_data = reg_rdata;
      if (host_index == target) target_acknowledged = 1'b1;
    end

    if (ack_previous === 1'b1 && reg_ack === 1'b1 && reg_rdata !== ack_data) begin
      fail($sformatf("reg_rdata changed at edge %0d while reg_ack was high", k));
    end

    // Window of the reference trial
    if (trial_mode == NONE) begin
      if (host_index == target && u_reg_port.request_q === 1'b1 && request_previous !== 1'b1 && accept_edge < 0) begin
        accept_edge = k;
      end
      if (target_acknowledged && idle_edge < 0 && u_reg_port.request_q === 1'b0 && u_reg_port.ack_q === 1'b0 &&
          u_reg_port.released_q === 2'b00 && u_reg_port.u_ack_sync.meta_q === 1'b0 &&
          u_reg_port.u_ack_sync.q === 1'b0) begin
        idle_edge = k;
      end
    end

    ack_previous = reg_ack;
    request_previous = u_reg_port.request_q;
  endtask

  // HOST
  // Drives 10 ns after a reg_clk edge and judges reg_ack from the monitor's sample.
  task automatic transfer(input int index);
    int cycles;

    host_index = index;
    reg_we = plan_write[index];
    reg_addr = plan_address[index];
    reg_wdata = plan_data[index];
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(posedge reg_clk);
      #(SAMPLE);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s not acknowledged within %0d cycles", transfer_name(index), ACK_LIMIT));
      reg_req = 1'b0;
      aborted = 1'b1;
      return;
    end
    acknowledged[index] = 1'b1;

    #(DRIVE - SAMPLE);
    reg_req = 1'b0;
    release_time[index] = $time;

    cycles = 0;
    do begin
      @(posedge reg_clk);
      #(SAMPLE);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack of %s stays high after reg_req fell", transfer_name(index)));
      aborted = 1'b1;
      return;
    end
    #(DRIVE - SAMPLE);
  endtask

  // TRIAL
  int trials = 0;

  task automatic run_trial(input int scenario, input int mode, input int k, input string label);
    int cycles;
    int earlier;
    int later;

    load_plan(scenario);
    trial_mode = mode;
    trial_label = $sformatf("%s edge %0d %s", scenario_name[scenario], k, label);
    trials++;

    // Start reset
    // Every trial starts from both resets at the same reg_clk edge modulo the clock ratio, so the
    // trials of one scenario repeat exactly up to the edge under test.
    @(posedge reg_clk);
    #(DRIVE);
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    corr_rst_n = 1'b0;
    repeat (START_RESET) @(posedge reg_clk);
    #(DRIVE);
    reg_rst_n = 1'b1;
    corr_rst_n = 1'b1;
    repeat (START_SETTLE) @(posedge reg_clk);
    while (edge_at($time) % RATIO != 0) @(posedge reg_clk);
    base_edge = edge_at($time);

    accesses = 0;
    aborted = 1'b0;
    ack_previous = 1'b0;
    request_previous = 1'b0;
    target_acknowledged = 1'b0;
    host_index = 0;
    for (int i = 0; i < TRANSFERS; i++) begin
      release_time[i] = 0;
      acknowledged[i] = 1'b0;
    end
    if (mode == NONE) begin
      accept_edge = -1;
      idle_edge = -1;
    end else begin
      fall_time = edge_time(base_edge + k) + (mode == BEFORE ? -SKEW : SKEW);
      probe_time = edge_time(base_edge + k) + PROBE;
      -> arm_reset;
      -> arm_probe;
    end
    trial_active = 1'b1;

    // Transfers
    #(DRIVE);
    for (int i = 0; i < transfers && !aborted; i++) begin
      transfer(i);
    end

    // Drain
    cycles = 0;
    while (cycles < DRAIN_LIMIT && (u_reg_port.request_q !== 1'b0 || u_reg_port.ack_q !== 1'b0 ||
                                    u_reg_port.u_ack_sync.q !== 1'b0)) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (cycles == DRAIN_LIMIT) fail("port not idle after the last transfer");
    if (mode != NONE && $time < fall_time + RESET_PULSE) #(fall_time + RESET_PULSE - $time);
    repeat (4) @(posedge reg_clk);
    trial_active = 1'b0;

    // Access counts
    for (int i = 0; i < accesses; i++) begin
      if (access_transfer[i] < 0) fail($sformatf("access at %0t matches no transfer", access_time[i]));
    end
    for (int i = 0; i < transfers; i++) begin
      earlier = 0;
      later = 0;
      for (int j = 0; j < accesses; j++) begin
        if (access_transfer[j] == i) begin
          if (mode != NONE && access_time[j] > fall_time) later++;
          else earlier++;
        end
      end
      if (mode != NONE && i == target) begin
        if (earlier > 1 || later > 1 || earlier + later == 0) begin
          fail($sformatf("%s performed %0d times before the reset and %0d times after it", transfer_name(i),
                         earlier, later));
        end
      end else if (earlier + later != 1) begin
        fail($sformatf("%s performed %0d times", transfer_name(i), earlier + later));
      end
    end

    // Written value
    // A reset after reg_req has fallen may clear the write without a repeat, which the
    // specification allows, so only the value is judged there.
    if (mode != NONE && plan_write[target]) begin
      if (fall_time < release_time[target] && control_q !== plan_data[target]) begin
        fail($sformatf("CONTROL holds %0d after %s met the reset", control_q, transfer_name(target)));
      end
      if (control_q !== plan_data[target] && control_q !== 32'd0) begin
        fail($sformatf("CONTROL holds %0d after %s", control_q, transfer_name(target)));
      end
    end
  endtask

  // SWEEP
  int          edges = 0;
  int          combinations = 0;
  logic [31:0] before_values [GROUPS];
  logic [31:0] after_values [GROUPS];
  int          differ [GROUPS];
  int          differing;
  int          reaching;
  string       names;
  string       reached;
  string       chosen;

  initial begin
    for (int g = 0; g < GROUPS; g++) deposit_mask[g] = 1'b0;

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      run_trial(scenario, NONE, 0, "reference");
      if (accept_edge < 0 || idle_edge < 0) begin
        fail("reference trial gives no window");
        continue;
      end

      for (int k = accept_edge; k <= idle_edge; k++) begin
        edges++;

        run_trial(scenario, BEFORE, k, "before");
        for (int g = 0; g < GROUPS; g++) before_values[g] = probe[g];
        run_trial(scenario, AFTER, k, "after");
        for (int g = 0; g < GROUPS; g++) after_values[g] = probe[g];

        // Differing registers
        // u_ack_sync's first stage samples access_ack, which the reset also clears. That is a
        // synchronized crossing, so it is left out of the one-register rule.
        differing = 0;
        reaching = 0;
        names = "";
        reached = "";
        for (int g = 0; g < GROUPS; g++) begin
          if (before_values[g] !== after_values[g]) begin
            differ[differing] = g;
            differing++;
            names = {names, " ", group_name(g)};
            if (g != META_GROUP) begin
              reaching++;
              reached = {reached, " ", group_name(g)};
            end
          end
        end
        $display("REG PORT %s edge %0d (accept+%0d): D ={%s }", scenario_name[scenario], k, k - accept_edge,
                 names);
        if (reaching > 1) begin
          trial_label = $sformatf("%s edge %0d", scenario_name[scenario], k);
          fail($sformatf("corr_rst_n reaches %0d clk_reg registers at this edge:%s", reaching, reached));
        end

        // Every mix of the two trials
        for (int subset = 0; subset < (1 << differing); subset++) begin
          chosen = "";
          for (int j = 0; j < differing; j++) begin
            deposit_mask[differ[j]] = subset[j];
            deposit_value[differ[j]] = before_values[differ[j]];
            if (subset[j]) chosen = {chosen, " ", group_name(differ[j])};
          end
          run_trial(scenario, AFTER, k, $sformatf("after with before's {%s }", chosen));
          combinations++;
          for (int g = 0; g < GROUPS; g++) deposit_mask[g] = 1'b0;
        end
      end
    end

    // SUMMARY
    $display("REG PORT %0d scenarios, %0d edges, %0d trials, %0d combinations, %0d failures", SCENARIOS, edges,
             trials, combinations, failures.size());
    foreach (failures[i]) begin
      if (i < LISTED) $display("REG PORT: %s", failures[i]);
    end
    if (failures.size() > LISTED) $display("REG PORT: %0d more failures not listed", failures.size() - LISTED);
    if (failures.size() == 0) $display("REG PORT PASS");
    else $display("REG PORT FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("REG PORT: watchdog at %0t", $time);
    $display("REG PORT FAIL");
    $finish;
  end

endmodule
