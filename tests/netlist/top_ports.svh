  logic clk_core = '0;
  logic rst_core_n;
  logic fe0_valid = '0;
  wire fe0_ready;
  logic [23:0] fe0_iq = '0;
  logic [9:0] fe0_sc = '0;
  logic [6:0] fe0_rep = '0;
  logic fe1_valid = '0;
  wire fe1_ready;
  logic [23:0] fe1_iq = '0;
  logic [9:0] fe1_sc = '0;
  logic [6:0] fe1_rep = '0;
  logic fe2_valid = '0;
  wire fe2_ready;
  logic [23:0] fe2_iq = '0;
  logic [9:0] fe2_sc = '0;
  logic [6:0] fe2_rep = '0;
  logic fe3_valid = '0;
  wire fe3_ready;
  logic [23:0] fe3_iq = '0;
  logic [9:0] fe3_sc = '0;
  logic [6:0] fe3_rep = '0;
  wire corr_out0_valid;
  wire [9:0] corr_out0_sc;
  wire [127:0] corr_out0_data;
  wire corr_out0_first;
  wire corr_out0_last;
  wire corr_out1_valid;
  wire [9:0] corr_out1_sc;
  wire [127:0] corr_out1_data;
  wire corr_out1_first;
  wire corr_out1_last;
  wire corr_out2_valid;
  wire [9:0] corr_out2_sc;
  wire [127:0] corr_out2_data;
  wire corr_out2_first;
  wire corr_out2_last;
  wire corr_out3_valid;
  wire [9:0] corr_out3_sc;
  wire [127:0] corr_out3_data;
  wire corr_out3_first;
  wire corr_out3_last;
  logic corr_in_valid = '0;
  logic [1:0] corr_in_hyp = '0;
  logic [9:0] corr_in_lag = '0;
  logic corr_in_first = '0;
  logic corr_in_last = '0;
  logic [127:0] corr_in_data = '0;
  wire det_valid;
  logic det_ready = '0;
  wire [5:0] det_zone;
  wire [9:0] det_lag;
  wire [1:0] det_hyp;
  wire [31:0] det_peak;
  wire [7:0] det_replay;
  logic dl_in_valid = '0;
  logic [127:0] dl_in_data = '0;
  wire dl_out_valid;
  wire [127:0] dl_out_data;
  logic apb_pclk = '0;
  logic apb_presetn;
  logic apb_psel = '0;
  logic apb_penable = '0;
  logic apb_pwrite = '0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_clk = '0;
  logic jtag_trst_n;
  logic jtag_tms = '0;
  logic jtag_tdi = '0;
  wire jtag_tdo;
  logic test_mode = '0;
  logic scan_en = '0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire test_phase;

  prach_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .fe0_valid(fe0_valid),
    .fe0_ready(fe0_ready),
    .fe0_iq(fe0_iq),
    .fe0_sc(fe0_sc),
    .fe0_rep(fe0_rep),
    .fe1_valid(fe1_valid),
    .fe1_ready(fe1_ready),
    .fe1_iq(fe1_iq),
    .fe1_sc(fe1_sc),
    .fe1_rep(fe1_rep),
    .fe2_valid(fe2_valid),
    .fe2_ready(fe2_ready),
    .fe2_iq(fe2_iq),
    .fe2_sc(fe2_sc),
    .fe2_rep(fe2_rep),
    .fe3_valid(fe3_valid),
    .fe3_ready(fe3_ready),
    .fe3_iq(fe3_iq),
    .fe3_sc(fe3_sc),
    .fe3_rep(fe3_rep),
    .corr_out0_valid(corr_out0_valid),
    .corr_out0_sc(corr_out0_sc),
    .corr_out0_data(corr_out0_data),
    .corr_out0_first(corr_out0_first),
    .corr_out0_last(corr_out0_last),
    .corr_out1_valid(corr_out1_valid),
    .corr_out1_sc(corr_out1_sc),
    .corr_out1_data(corr_out1_data),
    .corr_out1_first(corr_out1_first),
    .corr_out1_last(corr_out1_last),
    .corr_out2_valid(corr_out2_valid),
    .corr_out2_sc(corr_out2_sc),
    .corr_out2_data(corr_out2_data),
    .corr_out2_first(corr_out2_first),
    .corr_out2_last(corr_out2_last),
    .corr_out3_valid(corr_out3_valid),
    .corr_out3_sc(corr_out3_sc),
    .corr_out3_data(corr_out3_data),
    .corr_out3_first(corr_out3_first),
    .corr_out3_last(corr_out3_last),
    .corr_in_valid(corr_in_valid),
    .corr_in_hyp(corr_in_hyp),
    .corr_in_lag(corr_in_lag),
    .corr_in_first(corr_in_first),
    .corr_in_last(corr_in_last),
    .corr_in_data(corr_in_data),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_zone(det_zone),
    .det_lag(det_lag),
    .det_hyp(det_hyp),
    .det_peak(det_peak),
    .det_replay(det_replay),
    .dl_in_valid(dl_in_valid),
    .dl_in_data(dl_in_data),
    .dl_out_valid(dl_out_valid),
    .dl_out_data(dl_out_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_clk(test_clk),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_phase(test_phase)
  );
