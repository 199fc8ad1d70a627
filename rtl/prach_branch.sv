module prach_branch
  import prach_pkg::LANES;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fe_valid,
  output logic                fe_ready,
  input  logic [23:0]         fe_iq,
  input  logic [9:0]          fe_sc,
  input  logic [6:0]          fe_rep,

  output logic                corr_valid,
  output logic [9:0]          corr_sc,
  output logic [LANES*32-1:0] corr_data,
  output logic                corr_first,
  output logic                corr_last,

  input  logic                cfg_loaded,
  input  logic [4:0]          cfg_window_reps,
  input  logic [5:0]          cfg_windows,
  input  logic [LANES*16-1:0] cfg_step,

  output logic                sts_busy,
  output logic                sts_tag_error,

  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_clear,
  output logic [LANES-1:0]    bist_fail,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  logic                   sample_valid;
  logic [23:0]            sample_iq;
  logic [9:0]             sample_sc;
  logic                   sample_first;
  logic                   sample_last;
  logic                   sample_window_first;
  logic                   sample_window_last;
  logic                   readout_done;

  logic [LANES-1:0][11:0] term_c;
  logic [LANES-1:0][11:0] term_dmc;
  logic [LANES-1:0][11:0] term_cpd;

  logic                   bist_en_q;
  logic                   bist_men_q;
  logic                   bist_wen_q;
  logic                   bist_ren_q;
  logic [8:0]             bist_addr_q;
  logic                   bist_data_q;
  logic                   bist_clear_q;

  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][9:0]  word_sc;
  logic [LANES-1:0]       word_window_first;
  logic [LANES-1:0]       word_window_last;
  logic [LANES-1:0][31:0] word_data;

  logic                   cfg_loaded_q;
  logic [4:0]             cfg_window_reps_q;
  logic [5:0]             cfg_windows_q;
  logic [LANES*16-1:0]    cfg_step_q;

  // configuration stage at the south pins, to keep the top's wire out of the phasor path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded_q <= 1'b0;
    end else begin
      cfg_loaded_q <= cfg_loaded;
    end
  end

  always_ff @(posedge clk) begin
    cfg_window_reps_q <= cfg_window_reps;
    cfg_windows_q <= cfg_windows;
    cfg_step_q <= cfg_step;
  end

  // scan insertion connects the chains
  assign scan_out = '0;

  branch_input_buffer u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fe_valid            (fe_valid),
    .fe_ready            (fe_ready),
    .fe_iq               (fe_iq),
    .fe_sc               (fe_sc),
    .fe_rep              (fe_rep),
    .cfg_loaded          (cfg_loaded_q),
    .cfg_window_reps     (cfg_window_reps_q),
    .cfg_windows         (cfg_windows_q),
    .bist_en             (bist_en),
    .readout_done        (readout_done),
    .sample_valid        (sample_valid),
    .sample_iq           (sample_iq),
    .sample_sc           (sample_sc),
    .sample_first        (sample_first),
    .sample_last         (sample_last),
    .sample_window_first (sample_window_first),
    .sample_window_last  (sample_window_last),
    .sts_busy            (sts_busy),
    .sts_tag_error       (sts_tag_error)
  );

  phasor_generator u_phasor (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_step     (cfg_step_q),
    .sample_valid (sample_valid),
    .sample_sc    (sample_sc),
    .sample_last  (sample_last),
    .term_c       (term_c),
    .term_dmc     (term_dmc),
    .term_cpd     (term_cpd)
  );

  // BIST command stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  for (genvar h = 0; h < LANES; h++) begin : g_lane
    lane u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .sample_valid        (sample_valid),
      .sample_iq           (sample_iq),
      .sample_sc           (sample_sc),
      .sample_first        (sample_first),
      .sample_last         (sample_last),
      .sample_window_first (sample_window_first),
      .sample_window_last  (sample_window_last),
      .next_c              (term_c[h]),
      .next_dmc            (term_dmc[h]),
      .next_cpd            (term_cpd[h]),
      .bist_en             (bist_en_q),
      .bist_men            (bist_men_q),
      .bist_wen            (bist_wen_q),
      .bist_ren            (bist_ren_q),
      .bist_addr           (bist_addr_q),
      .bist_data           (bist_data_q),
      .bist_clear          (bist_clear_q),
      .bist_fail           (bist_fail[h]),
      .word_valid          (word_valid[h]),
      .word_sc             (word_sc[h]),
      .word_window_first   (word_window_first[h]),
      .word_window_last    (word_window_last[h]),
      .word_data           (word_data[h])
    );
  end

  // the lanes run in step, so lane 0 supplies the word's position
  branch_readout u_readout (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid[0]),
    .word_sc           (word_sc[0]),
    .word_window_first (word_window_first[0]),
    .word_window_last  (word_window_last[0]),
    .word_data         (word_data),
    .corr_valid        (corr_valid),
    .corr_sc           (corr_sc),
    .corr_data         (corr_data),
    .corr_first        (corr_first),
    .corr_last         (corr_last),
    .readout_done      (readout_done)
  );

endmodule
