// Top level of the Motril-ACS autocorrelation spectrometer.
module motril_acs
  import acs_pkg::*;
(
  input  logic        adc_clk,
  input  logic        adc_vin_p,
  input  logic        adc_vin_n,
  input  logic        corr_rst_n,
  input  logic [1:0]  sw_state,
  input  logic [71:0] cap_in,
  output logic [71:0] cap_out,
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,
  input  logic        ro_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // DIGITIZER
  logic       digitizer_clk;
  logic [7:0] digitizer_code;
  logic       digitizer_frame;

  acs_digitizer u_digitizer (
    .clk_ref (adc_clk),
    .clk_out (digitizer_clk),
    .code    (digitizer_code),
    .frame   (digitizer_frame),
    .vin_p   (adc_vin_p),
    .vin_n   (adc_vin_n)
  );

  // CLOCKS
  logic clk_corr;
  logic clk_reg;

  acs_clock_mux u_corr_clock_mux (
    .clk_func  (digitizer_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_corr)
  );

  acs_clock_mux u_reg_clock_mux (
    .clk_func  (reg_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_reg)
  );

  // RESETS
  logic corr_rst_sync_n;
  logic reg_rst_sync_n;

  acs_reset_sync u_corr_reset_sync (
    .clk       (clk_corr),
    .rst_in_n  (corr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (corr_rst_sync_n)
  );

  acs_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // CAPTURE BUS
  acs_capture_bus u_capture_bus (
    .clk     (clk_corr),
    .cap_in  (cap_in),
    .cap_out (cap_out)
  );

  // SAMPLE CAPTURE
  logic [7:0] word;
  logic       word_frame;
  logic [1:0] word_state;

  acs_capture u_capture (
    .clk        (clk_corr),
    .rst_n      (corr_rst_sync_n),
    .code       (digitizer_code),
    .frame      (digitizer_frame),
    .sw_state   (sw_state),
    .word       (word),
    .word_frame (word_frame),
    .word_state (word_state)
  );

  // FRAME CONTROL
  logic                  control_enable;
  logic [18:0]           int_frames;
  logic [3:0][7:0]       chain_ref;
  logic [3:0][7:0]       chain_dly;
  logic [3:0]            chain_dump;
  logic [4:0][3:0]       chain_scan;
  logic [3:0]            tag_valid;
  logic [3:0]            tag_keep;
  logic [3:0][1:0]       tag_state;
  logic [3:0]            tag_first;
  logic [3:0]            tag_bank;
  logic [3:0]            tag_last;
  logic                  bank_written;
  logic                  readout_done;
  logic                  swap;
  logic                  readout_bank;
  logic [3:0][19:0]      readout_frames;
  logic                  readout_overrun;
  logic                  status_aligned;
  logic                  status_integrating;
  logic                  status_readout;
  logic                  status_bank;
  logic                  overrun_event;
  logic [31:0]           overrun_frames;
  logic [31:0]           banks_done;
  logic [3:0][31:0]      level_count;
  logic [1:0][3:0][19:0] frame_count;

  acs_frame_control u_frame_control (
    .clk             (clk_corr),
    .rst_n           (corr_rst_sync_n),
    .scan_en         (scan_en),
    .word            (word),
    .word_frame      (word_frame),
    .word_state      (word_state),
    .enable          (control_enable),
    .int_frames      (int_frames),
    .part_word       (chain_ref[0]),
    .part_dump       (chain_dump[0]),
    .tag_keep        (tag_keep[0]),
    .tag_state       (tag_state[0]),
    .tag_first       (tag_first[0]),
    .tag_bank        (tag_bank[0]),
    .tag_last        (tag_last[0]),
    .bank_written    (bank_written),
    .readout_done    (readout_done),
    .swap            (swap),
    .readout_bank    (readout_bank),
    .readout_frames  (readout_frames),
    .readout_overrun (readout_overrun),
    .aligned         (status_aligned),
    .integrating     (status_integrating),
    .readout_pending (status_readout),
    .next_bank       (status_bank),
    .overrun_event   (overrun_event),
    .overrun_frames  (overrun_frames),
    .banks_done      (banks_done),
    .level_count     (level_count),
    .frame_count     (frame_count)
  );

  // The tag travels with the dump strobe, and one word feeds both sample streams.
  assign tag_valid[0] = chain_dump[0];
  assign chain_dly[0] = chain_ref[0];

  // LAG PARTITIONS
  // The integrators run on the frame tag, so lag_valid is left open.
  logic [3:0][COUNT_WIDTH-1:0] lag_data;

  assign chain_scan[0] = scan_in[3:0];

  lag_partition u_part0 (
    .clk       (clk_corr),
    .rst_n     (corr_rst_sync_n),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[0]),
    .scan_out  (chain_scan[1]),
    .ref_in    (chain_ref[0]),
    .dly_in    (chain_dly[0]),
    .dump_in   (chain_dump[0]),
    .ref_out   (chain_ref[1]),
    .dly_out   (chain_dly[1]),
    .dump_out  (chain_dump[1]),
    .lag_data  (lag_data[0]),
    .lag_valid ()
  );

  lag_partition u_part1 (
    .clk       (clk_corr),
    .rst_n     (corr_rst_sync_n),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[1]),
    .scan_out  (chain_scan[2]),
    .ref_in    (chain_ref[1]),
    .dly_in    (chain_dly[1]),
    .dump_in   (chain_dump[1]),
    .ref_out   (chain_ref[2]),
    .dly_out   (chain_dly[2]),
    .dump_out  (chain_dump[2]),
    .lag_data  (lag_data[1]),
    .lag_valid ()
  );

  lag_partition u_part2 (
    .clk       (clk_corr),
    .rst_n     (corr_rst_sync_n),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[2]),
    .scan_out  (chain_scan[3]),
    .ref_in    (chain_ref[2]),
    .dly_in    (chain_dly[2]),
    .dump_in   (chain_dump[2]),
    .ref_out   (chain_ref[3]),
    .dly_out   (chain_dly[3]),
    .dump_out  (chain_dump[3]),
    .lag_data  (lag_data[2]),
    .lag_valid ()
  );

  lag_partition u_part3 (
    .clk       (clk_corr),
    .rst_n     (corr_rst_sync_n),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[3]),
    .scan_out  (chain_scan[4]),
    .ref_in    (chain_ref[3]),
    .dly_in    (chain_dly[3]),
    .dump_in   (chain_dump[3]),
    .ref_out   (),
    .dly_out   (),
    .dump_out  (),
    .lag_data  (lag_data[3]),
    .lag_valid ()
  );
  // Chains 4 to 7 are stitched by the scan flow.
  assign scan_out = {4'd0, chain_scan[4]};

  // INTEGRATORS AND SRAMS
  // The tag reaches integrator p one cycle before the read of lag 0, which is itself registered
  // one cycle before the lag leaves the partition. Each hop adds the partition chain latency.
  localparam int FIRST_TAG_DELAY = PART_UNLOAD_LATENCY - 2;

  logic [3:0]             integ_read_en;
  logic [3:0]             integ_read_bank;
  logic [3:0][7:0]        integ_read_addr;
  logic [3:0]             integ_write_en;
  logic [3:0]             integ_write_bank;
  logic [3:0][7:0]        integ_write_addr;
  logic [3:0][31:0]       integ_write_data;
  logic                   corr_read_bank;
  logic [3:0]             corr_rd_en0;
  logic [3:0]             corr_rd_en1;
  logic [3:0][7:0]        corr_rd_addr0;
  logic [3:0][7:0]        corr_rd_addr1;
  logic [3:0][31:0]       corr_rd_data0;
  logic [3:0][31:0]       corr_rd_data1;
  logic [3:0][1:0]        sram_csb0;
  logic [3:0][1:0]        sram_web0;
  logic [3:0][1:0][7:0]   sram_addr0;
  logic [3:0][1:0][31:0]  sram_dout0;
  logic [3:0][1:0]        sram_csb1;
  logic [3:0][1:0][7:0]   sram_addr1;
  logic [3:0][1:0][31:0]  sram_dout1;

  acs_integrator #(
    .TAG_DELAY (FIRST_TAG_DELAY)
  ) u_integ0 (
    .clk           (clk_corr),
    .rst_n         (corr_rst_sync_n),
    .tag_valid_in  (tag_valid[0]),
    .tag_keep_in   (tag_keep[0]),
    .tag_state_in  (tag_state[0]),
    .tag_first_in  (tag_first[0]),
    .tag_bank_in   (tag_bank[0]),
    .tag_last_in   (tag_last[0]),
    .tag_valid_out (tag_valid[1]),
    .tag_keep_out  (tag_keep[1]),
    .tag_state_out (tag_state[1]),
    .tag_first_out (tag_first[1]),
    .tag_bank_out  (tag_bank[1]),
    .tag_last_out  (tag_last[1]),
    .lag_data      (lag_data[0]),
    .read_en       (integ_read_en[0]),
    .read_bank     (integ_read_bank[0]),
    .read_addr     (integ_read_addr[0]),
    .read_data_a   (sram_dout1[0][0]),
    .read_data_b   (sram_dout1[0][1]),
    .write_en      (integ_write_en[0]),
    .write_bank    (integ_write_bank[0]),
    .write_addr    (integ_write_addr[0]),
    .write_data    (integ_write_data[0]),
    .bank_written  ()
  );

  acs_bank_select u_bank_select0 (
    .clk              (clk_corr),
    .integ_read_en    (integ_read_en[0]),
    .integ_read_bank  (integ_read_bank[0]),
    .integ_read_addr  (integ_read_addr[0]),
    .integ_write_en   (integ_write_en[0]),
    .integ_write_bank (integ_write_bank[0]),
    .integ_write_addr (integ_write_addr[0]),
    .corr_bank        (corr_read_bank),
    .corr_en0         (corr_rd_en0[0]),
    .corr_addr0       (corr_rd_addr0[0]),
    .corr_en1         (corr_rd_en1[0]),
    .corr_addr1       (corr_rd_addr1[0]),
    .corr_data0       (corr_rd_data0[0]),
    .corr_data1       (corr_rd_data1[0]),
    .csb0             (sram_csb0[0]),
    .web0             (sram_web0[0]),
    .addr0            (sram_addr0[0]),
    .dout0            (sram_dout0[0]),
    .csb1             (sram_csb1[0]),
    .addr1            (sram_addr1[0]),
    .dout1            (sram_dout1[0])
  );

  acs_sram u_sram_a0 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[0][0]),
    .web0  (sram_web0[0][0]),
    .addr0 (sram_addr0[0][0]),
    .din0  (integ_write_data[0]),
    .dout0 (sram_dout0[0][0]),
    .csb1  (sram_csb1[0][0]),
    .addr1 (sram_addr1[0][0]),
    .dout1 (sram_dout1[0][0])
  );

  acs_sram u_sram_b0 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[0][1]),
    .web0  (sram_web0[0][1]),
    .addr0 (sram_addr0[0][1]),
    .din0  (integ_write_data[0]),
    .dout0 (sram_dout0[0][1]),
    .csb1  (sram_csb1[0][1]),
    .addr1 (sram_addr1[0][1]),
    .dout1 (sram_dout1[0][1])
  );

  acs_integrator #(
    .TAG_DELAY (PART_CHAIN_LATENCY)
  ) u_integ1 (
    .clk           (clk_corr),
    .rst_n         (corr_rst_sync_n),
    .tag_valid_in  (tag_valid[1]),
    .tag_keep_in   (tag_keep[1]),
    .tag_state_in  (tag_state[1]),
    .tag_first_in  (tag_first[1]),
    .tag_bank_in   (tag_bank[1]),
    .tag_last_in   (tag_last[1]),
    .tag_valid_out (tag_valid[2]),
    .tag_keep_out  (tag_keep[2]),
    .tag_state_out (tag_state[2]),
    .tag_first_out (tag_first[2]),
    .tag_bank_out  (tag_bank[2]),
    .tag_last_out  (tag_last[2]),
    .lag_data      (lag_data[1]),
    .read_en       (integ_read_en[1]),
    .read_bank     (integ_read_bank[1]),
    .read_addr     (integ_read_addr[1]),
    .read_data_a   (sram_dout1[1][0]),
    .read_data_b   (sram_dout1[1][1]),
    .write_en      (integ_write_en[1]),
    .write_bank    (integ_write_bank[1]),
    .write_addr    (integ_write_addr[1]),
    .write_data    (integ_write_data[1]),
    .bank_written  ()
  );

  acs_bank_select u_bank_select1 (
    .clk              (clk_corr),
    .integ_read_en    (integ_read_en[1]),
    .integ_read_bank  (integ_read_bank[1]),
    .integ_read_addr  (integ_read_addr[1]),
    .integ_write_en   (integ_write_en[1]),
    .integ_write_bank (integ_write_bank[1]),
    .integ_write_addr (integ_write_addr[1]),
    .corr_bank        (corr_read_bank),
    .corr_en0         (corr_rd_en0[1]),
    .corr_addr0       (corr_rd_addr0[1]),
    .corr_en1         (corr_rd_en1[1]),
    .corr_addr1       (corr_rd_addr1[1]),
    .corr_data0       (corr_rd_data0[1]),
    .corr_data1       (corr_rd_data1[1]),
    .csb0             (sram_csb0[1]),
    .web0             (sram_web0[1]),
    .addr0            (sram_addr0[1]),
    .dout0            (sram_dout0[1]),
    .csb1             (sram_csb1[1]),
    .addr1            (sram_addr1[1]),
    .dout1            (sram_dout1[1])
  );

  acs_sram u_sram_a1 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[1][0]),
    .web0  (sram_web0[1][0]),
    .addr0 (sram_addr0[1][0]),
    .din0  (integ_write_data[1]),
    .dout0 (sram_dout0[1][0]),
    .csb1  (sram_csb1[1][0]),
    .addr1 (sram_addr1[1][0]),
    .dout1 (sram_dout1[1][0])
  );

  acs_sram u_sram_b1 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[1][1]),
    .web0  (sram_web0[1][1]),
    .addr0 (sram_addr0[1][1]),
    .din0  (integ_write_data[1]),
    .dout0 (sram_dout0[1][1]),
    .csb1  (sram_csb1[1][1]),
    .addr1 (sram_addr1[1][1]),
    .dout1 (sram_dout1[1][1])
  );

  acs_integrator #(
    .TAG_DELAY (PART_CHAIN_LATENCY)
  ) u_integ2 (
    .clk           (clk_corr),
    .rst_n         (corr_rst_sync_n),
    .tag_valid_in  (tag_valid[2]),
    .tag_keep_in   (tag_keep[2]),
    .tag_state_in  (tag_state[2]),
    .tag_first_in  (tag_first[2]),
    .tag_bank_in   (tag_bank[2]),
    .tag_last_in   (tag_last[2]),
    .tag_valid_out (tag_valid[3]),
    .tag_keep_out  (tag_keep[3]),
    .tag_state_out (tag_state[3]),
    .tag_first_out (tag_first[3]),
    .tag_bank_out  (tag_bank[3]),
    .tag_last_out  (tag_last[3]),
    .lag_data      (lag_data[2]),
    .read_en       (integ_read_en[2]),
    .read_bank     (integ_read_bank[2]),
    .read_addr     (integ_read_addr[2]),
    .read_data_a   (sram_dout1[2][0]),
    .read_data_b   (sram_dout1[2][1]),
    .write_en      (integ_write_en[2]),
    .write_bank    (integ_write_bank[2]),
    .write_addr    (integ_write_addr[2]),
    .write_data    (integ_write_data[2]),
    .bank_written  ()
  );

  acs_bank_select u_bank_select2 (
    .clk              (clk_corr),
    .integ_read_en    (integ_read_en[2]),
    .integ_read_bank  (integ_read_bank[2]),
    .integ_read_addr  (integ_read_addr[2]),
    .integ_write_en   (integ_write_en[2]),
    .integ_write_bank (integ_write_bank[2]),
    .integ_write_addr (integ_write_addr[2]),
    .corr_bank        (corr_read_bank),
    .corr_en0         (corr_rd_en0[2]),
    .corr_addr0       (corr_rd_addr0[2]),
    .corr_en1         (corr_rd_en1[2]),
    .corr_addr1       (corr_rd_addr1[2]),
    .corr_data0       (corr_rd_data0[2]),
    .corr_data1       (corr_rd_data1[2]),
    .csb0             (sram_csb0[2]),
    .web0             (sram_web0[2]),
    .addr0            (sram_addr0[2]),
    .dout0            (sram_dout0[2]),
    .csb1             (sram_csb1[2]),
    .addr1            (sram_addr1[2]),
    .dout1            (sram_dout1[2])
  );

  acs_sram u_sram_a2 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[2][0]),
    .web0  (sram_web0[2][0]),
    .addr0 (sram_addr0[2][0]),
    .din0  (integ_write_data[2]),
    .dout0 (sram_dout0[2][0]),
    .csb1  (sram_csb1[2][0]),
    .addr1 (sram_addr1[2][0]),
    .dout1 (sram_dout1[2][0])
  );

  acs_sram u_sram_b2 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[2][1]),
    .web0  (sram_web0[2][1]),
    .addr0 (sram_addr0[2][1]),
    .din0  (integ_write_data[2]),
    .dout0 (sram_dout0[2][1]),
    .csb1  (sram_csb1[2][1]),
    .addr1 (sram_addr1[2][1]),
    .dout1 (sram_dout1[2][1])
  );

  acs_integrator #(
    .TAG_DELAY (PART_CHAIN_LATENCY)
  ) u_integ3 (
    .clk           (clk_corr),
    .rst_n         (corr_rst_sync_n),
    .tag_valid_in  (tag_valid[3]),
    .tag_keep_in   (tag_keep[3]),
    .tag_state_in  (tag_state[3]),
    .tag_first_in  (tag_first[3]),
    .tag_bank_in   (tag_bank[3]),
    .tag_last_in   (tag_last[3]),
    .tag_valid_out (),
    .tag_keep_out  (),
    .tag_state_out (),
    .tag_first_out (),
    .tag_bank_out  (),
    .tag_last_out  (),
    .lag_data      (lag_data[3]),
    .read_en       (integ_read_en[3]),
    .read_bank     (integ_read_bank[3]),
    .read_addr     (integ_read_addr[3]),
    .read_data_a   (sram_dout1[3][0]),
    .read_data_b   (sram_dout1[3][1]),
    .write_en      (integ_write_en[3]),
    .write_bank    (integ_write_bank[3]),
    .write_addr    (integ_write_addr[3]),
    .write_data    (integ_write_data[3]),
    .bank_written  (bank_written)
  );

  acs_bank_select u_bank_select3 (
    .clk              (clk_corr),
    .integ_read_en    (integ_read_en[3]),
    .integ_read_bank  (integ_read_bank[3]),
    .integ_read_addr  (integ_read_addr[3]),
    .integ_write_en   (integ_write_en[3]),
    .integ_write_bank (integ_write_bank[3]),
    .integ_write_addr (integ_write_addr[3]),
    .corr_bank        (corr_read_bank),
    .corr_en0         (corr_rd_en0[3]),
    .corr_addr0       (corr_rd_addr0[3]),
    .corr_en1         (corr_rd_en1[3]),
    .corr_addr1       (corr_rd_addr1[3]),
    .corr_data0       (corr_rd_data0[3]),
    .corr_data1       (corr_rd_data1[3]),
    .csb0             (sram_csb0[3]),
    .web0             (sram_web0[3]),
    .addr0            (sram_addr0[3]),
    .dout0            (sram_dout0[3]),
    .csb1             (sram_csb1[3]),
    .addr1            (sram_addr1[3]),
    .dout1            (sram_dout1[3])
  );

  acs_sram u_sram_a3 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[3][0]),
    .web0  (sram_web0[3][0]),
    .addr0 (sram_addr0[3][0]),
    .din0  (integ_write_data[3]),
    .dout0 (sram_dout0[3][0]),
    .csb1  (sram_csb1[3][0]),
    .addr1 (sram_addr1[3][0]),
    .dout1 (sram_dout1[3][0])
  );

  acs_sram u_sram_b3 (
    .clk   (clk_corr),
    .csb0  (sram_csb0[3][1]),
    .web0  (sram_web0[3][1]),
    .addr0 (sram_addr0[3][1]),
    .din0  (integ_write_data[3]),
    .dout0 (sram_dout0[3][1]),
    .csb1  (sram_csb1[3][1]),
    .addr1 (sram_addr1[3][1]),
    .dout1 (sram_dout1[3][1])
  );
  // CORRECTION UNIT
  logic [31:0][31:0] vv_table;

  acs_correction u_correction (
    .clk              (clk_corr),
    .rst_n            (corr_rst_sync_n),
    .scan_en          (scan_en),
    .start            (swap),
    .start_bank       (readout_bank),
    .state_frames     (readout_frames),
    .overrun_flag     (readout_overrun),
    .vv_table_pending (vv_table),
    .read_bank        (corr_read_bank),
    .rd_en0           (corr_rd_en0),
    .rd_en1           (corr_rd_en1),
    .rd_addr0         (corr_rd_addr0),
    .rd_addr1         (corr_rd_addr1),
    .rd_data0         (corr_rd_data0),
    .rd_data1         (corr_rd_data1),
    .ro_valid         (ro_valid),
    .ro_data          (ro_data),
    .ro_last          (ro_last),
    .ro_ready         (ro_ready),
    .busy             (),
    .done             (readout_done)
  );

  // REGISTER PORT
  logic        port_request;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        access;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic [31:0] read_data;

  acs_reg_port u_reg_port (
    .clk          (clk_reg),
    .rst_n        (reg_rst_sync_n),
    .corr_rst_n   (corr_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (port_request),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  acs_reg_access u_reg_access (
    .clk          (clk_corr),
    .rst_n        (corr_rst_sync_n),
    .scan_en      (scan_en),
    .request      (port_request),
    .access       (access),
    .read_data    (read_data),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  // REGISTER FILE
  acs_regs u_regs (
    .clk             (clk_corr),
    .rst_n           (corr_rst_sync_n),
    .scan_en         (scan_en),
    .access          (access),
    .write           (hold_we),
    .address         (hold_addr),
    .write_data      (hold_wdata),
    .read_data       (read_data),
    .enable          (control_enable),
    .int_frames      (int_frames),
    .vv_table        (vv_table),
    .aligned         (status_aligned),
    .integrating     (status_integrating),
    .readout_pending (status_readout),
    .next_bank       (status_bank),
    .overrun_event   (overrun_event),
    .overrun_frames  (overrun_frames),
    .banks_done      (banks_done),
    .level_count     (level_count),
    .frame_count     (frame_count)
  );

endmodule
