module prach_top
  import prach_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                fe0_valid,
  output logic                fe0_ready,
  input  logic [23:0]         fe0_iq,
  input  logic [9:0]          fe0_sc,
  input  logic [6:0]          fe0_rep,
  input  logic                fe1_valid,
  output logic                fe1_ready,
  input  logic [23:0]         fe1_iq,
  input  logic [9:0]          fe1_sc,
  input  logic [6:0]          fe1_rep,
  input  logic                fe2_valid,
  output logic                fe2_ready,
  input  logic [23:0]         fe2_iq,
  input  logic [9:0]          fe2_sc,
  input  logic [6:0]          fe2_rep,
  input  logic                fe3_valid,
  output logic                fe3_ready,
  input  logic [23:0]         fe3_iq,
  input  logic [9:0]          fe3_sc,
  input  logic [6:0]          fe3_rep,
  output logic                corr_out0_valid,
  output logic [9:0]          corr_out0_sc,
  output logic [LANES*32-1:0] corr_out0_data,
  output logic                corr_out0_first,
  output logic                corr_out0_last,
  output logic                corr_out1_valid,
  output logic [9:0]          corr_out1_sc,
  output logic [LANES*32-1:0] corr_out1_data,
  output logic                corr_out1_first,
  output logic                corr_out1_last,
  output logic                corr_out2_valid,
  output logic [9:0]          corr_out2_sc,
  output logic [LANES*32-1:0] corr_out2_data,
  output logic                corr_out2_first,
  output logic                corr_out2_last,
  output logic                corr_out3_valid,
  output logic [9:0]          corr_out3_sc,
  output logic [LANES*32-1:0] corr_out3_data,
  output logic                corr_out3_first,
  output logic                corr_out3_last,
  input  logic                corr_in_valid,
  input  logic [1:0]          corr_in_hyp,
  input  logic [9:0]          corr_in_lag,
  input  logic                corr_in_first,
  input  logic                corr_in_last,
  input  logic [127:0]        corr_in_data,
  output logic                det_valid,
  input  logic                det_ready,
  output logic [5:0]          det_zone,
  output logic [9:0]          det_lag,
  output logic [1:0]          det_hyp,
  output logic [31:0]         det_peak,
  output logic [7:0]          det_replay,
  input  logic                dl_in_valid,
  input  logic [127:0]        dl_in_data,
  output logic                dl_out_valid,
  output logic [127:0]        dl_out_data,
  input  logic                apb_pclk,
  input  logic                apb_presetn,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  input  logic                test_clk,
  input  logic                jtag_trst_n,
  input  logic                jtag_tms,
  input  logic                jtag_tdi,
  output logic                jtag_tdo,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  output logic                test_phase
);

  localparam int CONFIG_BITS = 65 + 16 * LANES;

  logic                core_clk;
  logic                apb_clk;
  logic [3:0]          branch_clk;
  logic                shift_clk_top;
  logic [3:0]          shift_clk_branch;
  logic                core_rst_n;
  logic                apb_rst_n;
  logic                test_rst_n;

  logic                cfg_req;
  logic                cfg_ack;
  logic [CONFIG_BITS-1:0] cfg_data;
  logic                status_req;
  logic                status_ack;
  logic [129:0]        status_data;
  logic                cfg_load_enable;
  logic                cfg_loaded;
  logic [3:0]          branch_cfg_loaded;
  logic [4:0]          branch_window_reps [4];
  logic [5:0]          branch_windows [4];
  logic [4:0]          cfg_shift;
  logic [9:0]          cfg_zone_len;
  logic [6:0]          cfg_zone_count;
  logic [31:0]         cfg_threshold;
  logic [LANES*16-1:0] branch_step [4];

  logic                mbist_start;
  logic                bist_busy;
  logic                tap_status_req;
  logic                tap_status_ack;
  logic [22:0]         tap_status;
  logic                bist_done;
  logic                bist_fail;
  logic [19:0]         bist_bank_fail;
  logic                bist_en;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [8:0]          bist_addr;
  logic                bist_data;
  logic                bist_clear;
  logic                bist_en_next;
  logic                bist_men_next;
  logic                bist_wen_next;
  logic                bist_ren_next;
  logic [8:0]          bist_addr_next;
  logic                bist_data_next;
  logic                bist_clear_next;
  logic [3:0]          branch_bist_en;
  logic [3:0]          branch_bist_men;
  logic [3:0]          branch_bist_wen;
  logic [3:0]          branch_bist_ren;
  logic [8:0]          branch_bist_addr [4];
  logic [3:0]          branch_bist_data;
  logic [3:0]          branch_bist_clear;
  logic [LANES-1:0]    bist_fail_branch [4];
  logic [LANES-1:0]    bist_fail_top;

  logic [15:0]         scan_link [5];

  logic                branch_corr_valid [4];
  logic [9:0]          branch_corr_sc [4];
  logic [LANES*32-1:0] branch_corr_data [4];
  logic                branch_corr_first [4];
  logic                branch_corr_last [4];
  logic [3:0]          branch_busy;
  logic [3:0]          branch_tag_error;
  logic [3:0]          readout_valid;
  logic [3:0]          readout_done;
  logic [3:0]          branch_behind;
  logic [3:0]          readout_busy;
  logic [3:0]          tag_error;

  logic                profile_pending;
  logic                word_valid;
  logic [1:0]          word_hyp;
  logic [9:0]          word_lag;
  logic                word_first;
  logic                word_last;
  logic [127:0]        word_data;
  logic                window_done;
  logic                profile_error;
  logic                profile_synchronised;

  logic                power_valid;
  logic [1:0]          power_hyp;
  logic [9:0]          power_lag;
  logic                power_first;
  logic                power_last;
  logic [31:0]         power;

  logic [67:0]         compare_chain [LANES+1];
  logic                final_valid;
  logic [9:0]          final_lag;
  logic [1:0]          final_hyp;
  logic [31:0]         final_value;
  logic                fifo_write_request;
  logic                fifo_read_request;
  logic [5:0]          fifo_address;
  logic [57:0]         fifo_write_data;
  logic                fifo_write_grant;
  logic                fifo_read_grant;
  logic                fifo_block;
  logic [63:0]         fifo_read_data;

  logic                record_valid;
  logic [5:0]          record_zone;
  logic [9:0]          record_lag;
  logic [1:0]          record_hyp;
  logic [31:0]         record_peak;
  logic [7:0]          record_replay;
  logic                zone_done;
  logic [7:0]          replay_number;
  logic [6:0]          records_lost;

  logic                datapath_idle;

  // clock roots
  clock_mux u_clock_core (
    .clk0    (clk_core),
    .clk1    (shift_clk_top),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_clock_apb (
    .clk0    (apb_pclk),
    .clk1    (shift_clk_top),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  clock_mux u_clock_branch0 (
    .clk0    (clk_core),
    .clk1    (shift_clk_branch[0]),
    .select  (test_mode),
    .clk_out (branch_clk[0])
  );

  clock_mux u_clock_branch1 (
    .clk0    (clk_core),
    .clk1    (shift_clk_branch[1]),
    .select  (test_mode),
    .clk_out (branch_clk[1])
  );

  clock_mux u_clock_branch2 (
    .clk0    (clk_core),
    .clk1    (shift_clk_branch[2]),
    .select  (test_mode),
    .clk_out (branch_clk[2])
  );

  clock_mux u_clock_branch3 (
    .clk0    (clk_core),
    .clk1    (shift_clk_branch[3]),
    .select  (test_mode),
    .clk_out (branch_clk[3])
  );

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // test access
  jtag_tap u_jtag_tap (
    .test_clk         (test_clk),
    .trst_n           (jtag_trst_n),
    .test_mode        (test_mode),
    .tms              (jtag_tms),
    .tdi              (jtag_tdi),
    .tdo              (jtag_tdo),
    .test_rst_n       (test_rst_n),
    .mbist_start      (mbist_start),
    .mbist_status_req (tap_status_req),
    .mbist_status_ack (tap_status_ack),
    .mbist_status     (tap_status)
  );

  test_clock_generator u_test_clock_generator (
    .clk           (test_clk),
    .rst_n         (test_rst_n),
    .shift_clk_top (shift_clk_top),
    .shift_clk_b3  (shift_clk_branch[3]),
    .shift_clk_b2  (shift_clk_branch[2]),
    .shift_clk_b1  (shift_clk_branch[1]),
    .shift_clk_b0  (shift_clk_branch[0]),
    .test_phase    (test_phase)
  );

  // registers and configuration
  apb_registers u_apb_registers (
    .clk          (apb_clk),
    .rst_n        (apb_rst_n),
    .core_reset_n (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_data     (cfg_data),
    .status_req   (status_req),
    .status_ack   (status_ack),
    .status_data  (status_data)
  );

  config_shadow u_config_shadow (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .apb_reset_n     (apb_presetn),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .datapath_idle   (datapath_idle),
    .cfg_load_enable (cfg_load_enable),
    .cfg_loaded      (cfg_loaded),
    .cfg_shift       (cfg_shift),
    .cfg_zone_len    (cfg_zone_len),
    .cfg_zone_count  (cfg_zone_count),
    .cfg_threshold   (cfg_threshold)
  );

  status_counters u_status_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .status_req     (status_req),
    .status_ack     (status_ack),
    .status_data    (status_data),
    .cfg_loaded     (cfg_loaded),
    .datapath_idle  (datapath_idle),
    .tag_error      (tag_error),
    .records_lost   (records_lost),
    .profile_error  (profile_error),
    .profile_sync   (profile_synchronised),
    .replay         (replay_number),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_bank_fail (bist_bank_fail)
  );

  // memory test
  mbist_controller u_mbist_controller (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (mbist_start),
    .datapath_idle     (datapath_idle),
    .bist_busy         (bist_busy),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_en_next      (bist_en_next),
    .bist_men_next     (bist_men_next),
    .bist_wen_next     (bist_wen_next),
    .bist_ren_next     (bist_ren_next),
    .bist_addr_next    (bist_addr_next),
    .bist_data_next    (bist_data_next),
    .bist_clear_next   (bist_clear_next),
    .bist_fail_branch0 (bist_fail_branch[0]),
    .bist_fail_branch1 (bist_fail_branch[1]),
    .bist_fail_branch2 (bist_fail_branch[2]),
    .bist_fail_branch3 (bist_fail_branch[3]),
    .bist_fail_top     (bist_fail_top),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bank_fail         (bist_bank_fail),
    .tap_status_req    (tap_status_req),
    .tap_status_ack    (tap_status_ack),
    .tap_status        (tap_status)
  );

  // Each partition's configuration and BIST command come from its own copy of the registers, placed
  // below its south pins, so that no single register drives a bus across the whole band.
  for (genvar branch = 0; branch < 4; branch++) begin : g_port
    branch_port_register u_port_register (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .cfg_load_enable (cfg_load_enable),
      .cfg_data        (cfg_data),
      .cfg_loaded_in   (cfg_loaded),
      .bist_busy       (bist_busy),
      .branch_busy     (branch_busy[branch]),
      .branch_behind   (branch_behind[branch]),
      .bist_en_next    (bist_en_next),
      .bist_men_next   (bist_men_next),
      .bist_wen_next   (bist_wen_next),
      .bist_ren_next   (bist_ren_next),
      .bist_addr_next  (bist_addr_next),
      .bist_data_next  (bist_data_next),
      .bist_clear_next (bist_clear_next),
      .cfg_loaded      (branch_cfg_loaded[branch]),
      .cfg_window_reps (branch_window_reps[branch]),
      .cfg_windows     (branch_windows[branch]),
      .cfg_step        (branch_step[branch]),
      .bist_en         (branch_bist_en[branch]),
      .bist_men        (branch_bist_men[branch]),
      .bist_wen        (branch_bist_wen[branch]),
      .bist_ren        (branch_bist_ren[branch]),
      .bist_addr       (branch_bist_addr[branch]),
      .bist_data       (branch_bist_data[branch]),
      .bist_clear      (branch_bist_clear[branch])
    );
  end

  // partitions, scan chains in series from u_branch0
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[4];

  prach_branch u_branch0 (
    .clk             (branch_clk[0]),
    .rst_n           (core_rst_n),
    .fe_valid        (fe0_valid),
    .fe_ready        (fe0_ready),
    .fe_iq           (fe0_iq),
    .fe_sc           (fe0_sc),
    .fe_rep          (fe0_rep),
    .corr_valid      (branch_corr_valid[0]),
    .corr_sc         (branch_corr_sc[0]),
    .corr_data       (branch_corr_data[0]),
    .corr_first      (branch_corr_first[0]),
    .corr_last       (branch_corr_last[0]),
    .cfg_loaded      (branch_cfg_loaded[0]),
    .cfg_window_reps (branch_window_reps[0]),
    .cfg_windows     (branch_windows[0]),
    .cfg_step        (branch_step[0]),
    .sts_busy        (branch_busy[0]),
    .sts_tag_error   (branch_tag_error[0]),
    .bist_en         (branch_bist_en[0]),
    .bist_men        (branch_bist_men[0]),
    .bist_wen        (branch_bist_wen[0]),
    .bist_ren        (branch_bist_ren[0]),
    .bist_addr       (branch_bist_addr[0]),
    .bist_data       (branch_bist_data[0]),
    .bist_clear      (branch_bist_clear[0]),
    .bist_fail       (bist_fail_branch[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1])
  );

  prach_branch u_branch1 (
    .clk             (branch_clk[1]),
    .rst_n           (core_rst_n),
    .fe_valid        (fe1_valid),
    .fe_ready        (fe1_ready),
    .fe_iq           (fe1_iq),
    .fe_sc           (fe1_sc),
    .fe_rep          (fe1_rep),
    .corr_valid      (branch_corr_valid[1]),
    .corr_sc         (branch_corr_sc[1]),
    .corr_data       (branch_corr_data[1]),
    .corr_first      (branch_corr_first[1]),
    .corr_last       (branch_corr_last[1]),
    .cfg_loaded      (branch_cfg_loaded[1]),
    .cfg_window_reps (branch_window_reps[1]),
    .cfg_windows     (branch_windows[1]),
    .cfg_step        (branch_step[1]),
    .sts_busy        (branch_busy[1]),
    .sts_tag_error   (branch_tag_error[1]),
    .bist_en         (branch_bist_en[1]),
    .bist_men        (branch_bist_men[1]),
    .bist_wen        (branch_bist_wen[1]),
    .bist_ren        (branch_bist_ren[1]),
    .bist_addr       (branch_bist_addr[1]),
    .bist_data       (branch_bist_data[1]),
    .bist_clear      (branch_bist_clear[1]),
    .bist_fail       (bist_fail_branch[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2])
  );

  prach_branch u_branch2 (
    .clk             (branch_clk[2]),
    .rst_n           (core_rst_n),
    .fe_valid        (fe2_valid),
    .fe_ready        (fe2_ready),
    .fe_iq           (fe2_iq),
    .fe_sc           (fe2_sc),
    .fe_rep          (fe2_rep),
    .corr_valid      (branch_corr_valid[2]),
    .corr_sc         (branch_corr_sc[2]),
    .corr_data       (branch_corr_data[2]),
    .corr_first      (branch_corr_first[2]),
    .corr_last       (branch_corr_last[2]),
    .cfg_loaded      (branch_cfg_loaded[2]),
    .cfg_window_reps (branch_window_reps[2]),
    .cfg_windows     (branch_windows[2]),
    .cfg_step        (branch_step[2]),
    .sts_busy        (branch_busy[2]),
    .sts_tag_error   (branch_tag_error[2]),
    .bist_en         (branch_bist_en[2]),
    .bist_men        (branch_bist_men[2]),
    .bist_wen        (branch_bist_wen[2]),
    .bist_ren        (branch_bist_ren[2]),
    .bist_addr       (branch_bist_addr[2]),
    .bist_data       (branch_bist_data[2]),
    .bist_clear      (branch_bist_clear[2]),
    .bist_fail       (bist_fail_branch[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3])
  );

  prach_branch u_branch3 (
    .clk             (branch_clk[3]),
    .rst_n           (core_rst_n),
    .fe_valid        (fe3_valid),
    .fe_ready        (fe3_ready),
    .fe_iq           (fe3_iq),
    .fe_sc           (fe3_sc),
    .fe_rep          (fe3_rep),
    .corr_valid      (branch_corr_valid[3]),
    .corr_sc         (branch_corr_sc[3]),
    .corr_data       (branch_corr_data[3]),
    .corr_first      (branch_corr_first[3]),
    .corr_last       (branch_corr_last[3]),
    .cfg_loaded      (branch_cfg_loaded[3]),
    .cfg_window_reps (branch_window_reps[3]),
    .cfg_windows     (branch_windows[3]),
    .cfg_step        (branch_step[3]),
    .sts_busy        (branch_busy[3]),
    .sts_tag_error   (branch_tag_error[3]),
    .bist_en         (branch_bist_en[3]),
    .bist_men        (branch_bist_men[3]),
    .bist_wen        (branch_bist_wen[3]),
    .bist_ren        (branch_bist_ren[3]),
    .bist_addr       (branch_bist_addr[3]),
    .bist_data       (branch_bist_data[3]),
    .bist_clear      (branch_bist_clear[3]),
    .bist_fail       (bist_fail_branch[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4])
  );

  // correlation output registers at the south pins

  correlation_output u_correlation_output0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (branch_corr_valid[0]),
    .in_sc        (branch_corr_sc[0]),
    .in_data      (branch_corr_data[0]),
    .in_first     (branch_corr_first[0]),
    .in_last      (branch_corr_last[0]),
    .in_busy      (branch_busy[0]),
    .in_tag_error (branch_tag_error[0]),
    .out_valid    (corr_out0_valid),
    .out_sc       (corr_out0_sc),
    .out_data     (corr_out0_data),
    .out_first    (corr_out0_first),
    .out_last     (corr_out0_last),
    .busy         (readout_busy[0]),
    .tag_error    (tag_error[0])
  );

  correlation_output u_correlation_output1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (branch_corr_valid[1]),
    .in_sc        (branch_corr_sc[1]),
    .in_data      (branch_corr_data[1]),
    .in_first     (branch_corr_first[1]),
    .in_last      (branch_corr_last[1]),
    .in_busy      (branch_busy[1]),
    .in_tag_error (branch_tag_error[1]),
    .out_valid    (corr_out1_valid),
    .out_sc       (corr_out1_sc),
    .out_data     (corr_out1_data),
    .out_first    (corr_out1_first),
    .out_last     (corr_out1_last),
    .busy         (readout_busy[1]),
    .tag_error    (tag_error[1])
  );

  correlation_output u_correlation_output2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (branch_corr_valid[2]),
    .in_sc        (branch_corr_sc[2]),
    .in_data      (branch_corr_data[2]),
    .in_first     (branch_corr_first[2]),
    .in_last      (branch_corr_last[2]),
    .in_busy      (branch_busy[2]),
    .in_tag_error (branch_tag_error[2]),
    .out_valid    (corr_out2_valid),
    .out_sc       (corr_out2_sc),
    .out_data     (corr_out2_data),
    .out_first    (corr_out2_first),
    .out_last     (corr_out2_last),
    .busy         (readout_busy[2]),
    .tag_error    (tag_error[2])
  );

  correlation_output u_correlation_output3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (branch_corr_valid[3]),
    .in_sc        (branch_corr_sc[3]),
    .in_data      (branch_corr_data[3]),
    .in_first     (branch_corr_first[3]),
    .in_last      (branch_corr_last[3]),
    .in_busy      (branch_busy[3]),
    .in_tag_error (branch_tag_error[3]),
    .out_valid    (corr_out3_valid),
    .out_sc       (corr_out3_sc),
    .out_data     (corr_out3_data),
    .out_first    (corr_out3_first),
    .out_last     (corr_out3_last),
    .busy         (readout_busy[3]),
    .tag_error    (tag_error[3])
  );

  assign readout_valid = {corr_out3_valid, corr_out2_valid, corr_out1_valid, corr_out0_valid};
  assign readout_done = {corr_out3_valid && corr_out3_sc == 10'(SUBCARRIERS - 1),
                         corr_out2_valid && corr_out2_sc == 10'(SUBCARRIERS - 1),
                         corr_out1_valid && corr_out1_sc == 10'(SUBCARRIERS - 1),
                         corr_out0_valid && corr_out0_sc == 10'(SUBCARRIERS - 1)};

  // profile input and power
  profile_input u_profile_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .corr_in_valid (corr_in_valid),
    .corr_in_hyp   (corr_in_hyp),
    .corr_in_lag   (corr_in_lag),
    .corr_in_first (corr_in_first),
    .corr_in_last  (corr_in_last),
    .corr_in_data  (corr_in_data),
    .word_valid    (word_valid),
    .word_hyp      (word_hyp),
    .word_lag      (word_lag),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_data     (word_data),
    .pin_valid     (profile_pending),
    .window_done   (window_done),
    .profile_error (profile_error),
    .synchronised  (profile_synchronised)
  );

  power_combiner u_power_combiner (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cfg_shift (cfg_shift),
    .in_valid  (word_valid),
    .in_hyp    (word_hyp),
    .in_lag    (word_lag),
    .in_first  (word_first),
    .in_last   (word_last),
    .in_data   (word_data),
    .out_valid (power_valid),
    .out_hyp   (power_hyp),
    .out_lag   (power_lag),
    .out_first (power_first),
    .out_last  (power_last),
    .out_power (power)
  );

  // one accumulator and bank per hypothesis, the compare chain running east along the banks
  assign compare_chain[0] = '0;

  for (genvar h = 0; h < LANES; h++) begin : g_hypothesis
    if (h == LANES - 1) begin : g_last
      hypothesis_accumulator #(.HYP(h)) u_accumulator (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .in_valid           (power_valid),
        .in_hyp             (power_hyp),
        .in_lag             (power_lag),
        .in_first           (power_first),
        .in_last            (power_last),
        .in_power           (power),
        .chain_in           (compare_chain[h]),
        .chain_out          (compare_chain[h+1]),
        .out_valid          (final_valid),
        .out_lag            (final_lag),
        .out_hyp            (final_hyp),
        .out_value          (final_value),
        .fifo_write_request (fifo_write_request),
        .fifo_read_request  (fifo_read_request),
        .fifo_address       (fifo_address),
        .fifo_write_data    (fifo_write_data),
        .fifo_write_grant   (fifo_write_grant),
        .fifo_read_grant    (fifo_read_grant),
        .fifo_block         (fifo_block),
        .bank_read_data     (fifo_read_data),
        .bist_request       (bist_busy),
        .bist_en            (bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail_top[h])
      );
    end else begin : g_compare
      hypothesis_accumulator #(.HYP(h)) u_accumulator (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .in_valid           (power_valid),
        .in_hyp             (power_hyp),
        .in_lag             (power_lag),
        .in_first           (power_first),
        .in_last            (power_last),
        .in_power           (power),
        .chain_in           (compare_chain[h]),
        .chain_out          (compare_chain[h+1]),
        .out_valid          (),
        .out_lag            (),
        .out_hyp            (),
        .out_value          (),
        .fifo_write_request (1'b0),
        .fifo_read_request  (1'b0),
        .fifo_address       (6'd0),
        .fifo_write_data    (58'd0),
        .fifo_write_grant   (),
        .fifo_read_grant    (),
        .fifo_block         (),
        .bank_read_data     (),
        .bist_request       (1'b0),
        .bist_en            (bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail_top[h])
      );
    end
  end

  // detection
  peak_detector u_peak_detector (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_zone_len   (cfg_zone_len),
    .cfg_zone_count (cfg_zone_count),
    .cfg_threshold  (cfg_threshold),
    .in_valid       (final_valid),
    .in_hyp         (final_hyp),
    .in_lag         (final_lag),
    .in_value       (final_value),
    .record_valid   (record_valid),
    .record_zone    (record_zone),
    .record_lag     (record_lag),
    .record_hyp     (record_hyp),
    .record_peak    (record_peak),
    .record_replay  (record_replay),
    .zone_done      (zone_done),
    .replay_number  (replay_number)
  );

  record_fifo u_record_fifo (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .zone_done          (zone_done),
    .write_valid        (record_valid),
    .write_zone         (record_zone),
    .write_lag          (record_lag),
    .write_hyp          (record_hyp),
    .write_peak         (record_peak),
    .write_replay       (record_replay),
    .bank_block         (fifo_block),
    .bank_write_request (fifo_write_request),
    .bank_read_request  (fifo_read_request),
    .bank_address       (fifo_address),
    .bank_write_data    (fifo_write_data),
    .bank_write_grant   (fifo_write_grant),
    .bank_read_grant    (fifo_read_grant),
    .bank_read_data     (fifo_read_data),
    .det_valid          (det_valid),
    .det_ready          (det_ready),
    .det_zone           (det_zone),
    .det_lag            (det_lag),
    .det_hyp            (det_hyp),
    .det_peak           (det_peak),
    .det_replay         (det_replay),
    .dropped            (records_lost)
  );

  // activity
  datapath_activity u_datapath_activity (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .branch_busy     (readout_busy),
    .readout_valid   (readout_valid),
    .readout_done    (readout_done),
    .profile_pending (profile_pending),
    .profile_accept  (word_valid),
    .window_done     (window_done),
    .branch_behind   (branch_behind),
    .datapath_idle   (datapath_idle)
  );

  // downlink
  downlink_feedthrough u_downlink_feedthrough (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (dl_in_valid),
    .in_data   (dl_in_data),
    .out_valid (dl_out_valid),
    .out_data  (dl_out_data)
  );

endmodule
