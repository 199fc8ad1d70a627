`timescale 1ns/1ps

module prach_tb;

  import prach_pkg::LANES;
  import prach_model_pkg::*;

  localparam int WORD_BITS = LANES * 32;
  localparam int SLOTS = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_POWER = 12'h008;
  localparam logic [11:0] ADDR_ZONE = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_STEP = 12'h020;
  localparam logic [11:0] ADDR_CFG_STATUS = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_TAG_ERR01 = 12'h044;
  localparam logic [11:0] ADDR_TAG_ERR23 = 12'h048;
  localparam logic [11:0] ADDR_DETECT = 12'h04C;
  localparam logic [11:0] ADDR_PROFILE_ERR = 12'h050;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h5052_4143;
  localparam logic [31:0] IDCODE_VALUE = 32'h1505_2001;

  localparam int DET_READY = 0;
  localparam int DET_RANDOM = 1;
  localparam int DET_HOLD = 2;
  localparam int DET_FROM = 3;

  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_FULLSCALE = 1;
  localparam int SOURCE_VECTORS = 2;

  // clocks and resets
  real core_period = 7.84;
  real apb_period = 20.0;
  real test_period = 10.0;
  logic clk_core = 1'b0;
  logic apb_pclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic jtag_trst_n = 1'b1;

  // front end
  logic [3:0] fe_valid = '0;
  wire [3:0] fe_ready;
  logic [23:0] fe_iq [4];
  logic [9:0] fe_sc [4];
  logic [6:0] fe_rep [4];

  // readout
  wire [3:0] corr_valid;
  wire [9:0] corr_sc [4];
  wire [WORD_BITS-1:0] corr_data [4];
  wire [3:0] corr_first;
  wire [3:0] corr_last;

  // profiles
  logic corr_in_valid = 1'b0;
  logic [1:0] corr_in_hyp = '0;
  logic [9:0] corr_in_lag = '0;
  logic corr_in_first = 1'b0;
  logic corr_in_last = 1'b0;
  logic [127:0] corr_in_data = '0;

  // detections
  wire det_valid;
  logic det_ready = 1'b1;
  wire [5:0] det_zone;
  wire [9:0] det_lag;
  wire [1:0] det_hyp;
  wire [31:0] det_peak;
  wire [7:0] det_replay;

  // feedthrough
  logic dl_in_valid = 1'b0;
  logic [127:0] dl_in_data = '0;
  wire dl_out_valid;
  wire [127:0] dl_out_data;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // jtag and scan
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire test_phase;

  prach_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .fe0_valid(fe_valid[0]), .fe0_ready(fe_ready[0]), .fe0_iq(fe_iq[0]), .fe0_sc(fe_sc[0]), .fe0_rep(fe_rep[0]),
    .fe1_valid(fe_valid[1]), .fe1_ready(fe_ready[1]), .fe1_iq(fe_iq[1]), .fe1_sc(fe_sc[1]), .fe1_rep(fe_rep[1]),
    .fe2_valid(fe_valid[2]), .fe2_ready(fe_ready[2]), .fe2_iq(fe_iq[2]), .fe2_sc(fe_sc[2]), .fe2_rep(fe_rep[2]),
    .fe3_valid(fe_valid[3]), .fe3_ready(fe_ready[3]), .fe3_iq(fe_iq[3]), .fe3_sc(fe_sc[3]), .fe3_rep(fe_rep[3]),
    .corr_out0_valid(corr_valid[0]), .corr_out0_sc(corr_sc[0]), .corr_out0_data(corr_data[0]),
    .corr_out0_first(corr_first[0]), .corr_out0_last(corr_last[0]),
    .corr_out1_valid(corr_valid[1]), .corr_out1_sc(corr_sc[1]), .corr_out1_data(corr_data[1]),
    .corr_out1_first(corr_first[1]), .corr_out1_last(corr_last[1]),
    .corr_out2_valid(corr_valid[2]), .corr_out2_sc(corr_sc[2]), .corr_out2_data(corr_data[2]),
    .corr_out2_first(corr_first[2]), .corr_out2_last(corr_last[2]),
    .corr_out3_valid(corr_valid[3]), .corr_out3_sc(corr_sc[3]), .corr_out3_data(corr_data[3]),
    .corr_out3_first(corr_first[3]), .corr_out3_last(corr_last[3]),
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

  // run bookkeeping
  string test_name = "";
  int errors = 0;
  longint unsigned cycle = 0;
  int unsigned count_accepted = 0;
  int unsigned count_readout = 0;
  int unsigned count_profile = 0;
  int unsigned count_record = 0;
  int unsigned count_feedthrough = 0;
  int unsigned count_apb = 0;
  int unsigned count_jtag = 0;
  int unsigned count_reset = 0;
  int unsigned count_first_accept = 0;
  int unsigned count_sweep = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.2f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.2f ns: %s", $realtime, message);
  endfunction

  // configuration as apb holds it and as the core uses it
  settings_t cfg_apb;
  settings_t cfg_core;

  // front-end drivers
  int unsigned fe_budget [4] = '{0, 0, 0, 0};
  bit fe_taken [4] = '{0, 0, 0, 0};
  int fe_stall_pct = 0;
  int fe_edge_stall_pct = 0;
  int fe_start_delay [4] = '{0, 0, 0, 0};
  int fe_pause [4] = '{0, 0, 0, 0};
  int unsigned fe_pause_at [4] = '{0, 0, 0, 0};
  longint fe_pause_from [4] = '{-1, -1, -1, -1};
  int fe_source = SOURCE_RANDOM;
  int tag_error_pending [4] = '{0, 0, 0, 0};
  int tag_error_pct [4] = '{2, 2, 2, 2};
  bit fe_wait_ready_after_reset = 1'b0;

  // partition model
  int pos_sc [4] = '{0, 0, 0, 0};
  int pos_rep [4] = '{0, 0, 0, 0};
  shortint acc_i [4][LANES][SUBCARRIERS];
  shortint acc_q [4][LANES][SUBCARRIERS];
  int rot_c [4][LANES];
  int rot_d [4][LANES];
  int tag_errors [4] = '{0, 0, 0, 0};
  longint unsigned rep_first_cycle [4];
  int max_rep_cycles = 0;
  bit measure_reps = 1'b0;

  typedef struct packed {
    logic [9:0] sc;
    logic first;
    logic last;
    logic [WORD_BITS-1:0] data;
  } readout_t;

  readout_t readout_expected [4][$];

  // model vectors of one case
  logic [31:0] case_config [19];
  logic [43:0] case_input0 [2*16*SUBCARRIERS];
  logic [43:0] case_input1 [2*16*SUBCARRIERS];
  logic [43:0] case_input2 [2*16*SUBCARRIERS];
  logic [43:0] case_input3 [2*16*SUBCARRIERS];
  logic [WORD_BITS+11:0] case_readout0 [2*SUBCARRIERS];
  logic [WORD_BITS+11:0] case_readout1 [2*SUBCARRIERS];
  logic [WORD_BITS+11:0] case_readout2 [2*SUBCARRIERS];
  logic [WORD_BITS+11:0] case_readout3 [2*SUBCARRIERS];
  logic [59:0] case_record [FIFO_DEPTH];
  logic [127:0] case_profile [2*LANES*SUBCARRIERS];
  int case_profile_windows = 0;
  int case_profile_base = 0;
  int case_readout_index [4];
  int case_input_index [4];
  int case_record_index = 0;
  int case_replay_base = 0;
  bit case_active = 1'b0;
  int unsigned count_case_words = 0;

  // engine
  logic [31:0] engine_word [SLOTS][4][LANES][SUBCARRIERS];
  int engine_done [4] = '{0, 0, 0, 0};
  int engine_scheduled = 0;
  int engine_sent = 0;
  logic engine_first [SLOTS];
  logic engine_last [SLOTS];
  int engine_latency_min = 1;
  int engine_latency_max = 2000;
  int engine_gap_pct = 0;

  typedef struct packed {
    int slot;
    logic first;
    logic last;
    longint start;
  } return_t;

  return_t engine_queue [$];
  bit engine_active = 1'b0;
  int engine_slot = 0;
  int engine_hyp = 0;
  int engine_lag = 0;
  logic engine_mark_first = 1'b0;
  logic engine_mark_last = 1'b0;
  bit engine_keep_on_reset = 1'b0;
  real engine_first_word_ns = -1.0;

  // profile faults: kind 1 lag, 2 hyp, 3 first mark, 4 last mark
  int fault_window = -1;
  int fault_hyp = 0;
  int fault_lag = 0;
  int fault_kind = 0;

  // top model
  bit top_sync = 1'b0;
  int top_hyp = 0;
  int top_lag = 0;
  logic top_first = 1'b0;
  logic top_last = 1'b0;
  logic [31:0] hyp_acc [LANES][SUBCARRIERS];
  logic [31:0] zone_max [ZONES];
  int zone_lag [ZONES];
  int zone_hyp [ZONES];
  int replay_number = 0;
  int profile_errors = 0;
  int records_dropped = 0;

  typedef struct packed {
    logic [5:0] zone;
    logic [9:0] lag;
    logic [1:0] hyp;
    logic [31:0] peak;
    logic [7:0] replay;
  } record_t;

  // records on their way to the fifo: in the write buffer in cycle due, timed from the profile
  // word of cycle word, with kind 0 for an even last lag, 1 for an odd one and 2 for lag 838
  typedef struct {
    record_t record;
    longint word;
    longint due;
    int kind;
  } arrival_t;

  arrival_t arrivals [$];
  arrival_t arrival_held;
  bit arrival_waiting = 1'b0;
  record_t record_expected [$];
  arrival_t record_arrival [$];
  int det_mode = DET_READY;
  int det_ready_pct = 100;
  longint det_ready_from = -1;
  int det_switch_mode = -1;
  int det_switch_pct = 100;
  bit det_pending = 1'b0;
  bit det_ready_last = 1'b0;
  longint det_rise = -1;
  record_t det_previous;
  int records_this_run = 0;

  // det_ timing against the slot parity of the fifo's bank
  bit det_timing = 1'b0;
  int slot_phase = -1;
  int unsigned count_timed [2][2][3];

  // records that reach the fifo one or two cycles after the one before, by the first one's slot
  int unsigned count_close [2][2];

  // record port blocked by the memory test
  longint block_from = -1;
  bit block_guard = 1'b0;
  longint last_due = -1;

  // replay number steps
  longint replay_due = -1;
  int unsigned count_replay_steps = 0;

  // feedthrough
  int dl_mode = 0;
  logic dl_hist_valid [4];
  logic [127:0] dl_hist_data [4];
  bit dl_hist_known [4];

  // reset bookkeeping
  int core_reset_age = 0;
  bit checking = 1'b0;
  bit bist_window = 1'b0;
  real bist_ready_ns = -1.0;
  bit ready_must_hold = 1'b0;
  bit fe_fall_armed = 1'b0;
  longint fe_fall = -1;
  longint det_plan = -1;
  logic [3:0] fe_ready_last = '0;

  // test mode
  realtime top_edge_ns = -1.0;
  realtime core_release_ns = -1.0;
  int phase_edges = 0;
  int phase_last = 0;
  bit phase_seen = 1'b0;
  logic [3:0] fe_ready_before = '0;
  int unsigned count_phase = 0;
  int unsigned count_stagger = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    #1.7;
    forever #(test_period / 2.0) test_clk = ~test_clk;
  end

  // watchdog
  initial begin
    #8ms;
    fail("watchdog expired");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // partition model: one accepted sample
  task automatic model_accept(int b);
    int sc;
    int rep;
    int reps;
    int k;
    int window;
    int a;
    int q;
    int re;
    int im;
    readout_t word;
    sc = pos_sc[b];
    rep = pos_rep[b];
    reps = int'(cfg_core.window_reps);
    k = rep % reps;
    window = rep / reps;
    count_accepted++;

    if (fe_sc[b] != 10'(sc) || fe_rep[b] != 7'(rep))
      tag_errors[b] = (tag_errors[b] < 65535) ? tag_errors[b] + 1 : 65535;

    if (sc == 0)
      for (int h = 0; h < LANES; h++)
        phasor((k * int'(step_of(cfg_core, h))) & 32'hFFFF, rot_c[b][h], rot_d[b][h]);

    a = int'($signed(fe_iq[b][11:0]));
    q = int'($signed(fe_iq[b][23:12]));
    word.sc = 10'(sc);
    word.first = (window == 0);
    word.last = (window == int'(cfg_core.windows) - 1);
    for (int h = 0; h < LANES; h++) begin
      rotate(a, q, rot_c[b][h], rot_d[b][h], re, im);
      if (k == 0) begin
        acc_i[b][h][sc] = shortint'(re);
        acc_q[b][h][sc] = shortint'(im);
      end else begin
        acc_i[b][h][sc] = shortint'(int'(acc_i[b][h][sc]) + re);
        acc_q[b][h][sc] = shortint'(int'(acc_q[b][h][sc]) + im);
      end
      word.data[32*h +: 32] = {acc_q[b][h][sc], acc_i[b][h][sc]};
    end
    if (k == reps - 1) begin
      readout_expected[b].push_back(word);
      case_check_readout(b, word);
    end

    if (sc == 0)
      rep_first_cycle[b] = cycle;
    if (sc == SUBCARRIERS - 1 && measure_reps)
      if (int'(cycle - rep_first_cycle[b]) + 1 > max_rep_cycles)
        max_rep_cycles = int'(cycle - rep_first_cycle[b]) + 1;

    pos_sc[b] = sc + 1;
    if (pos_sc[b] == SUBCARRIERS) begin
      pos_sc[b] = 0;
      pos_rep[b] = rep + 1;
      if (pos_rep[b] == reps * int'(cfg_core.windows))
        pos_rep[b] = 0;
    end
  endtask

  // top model: one profile word as the design registers it
  task automatic model_profile(int hyp, int lag, logic first, logic last, logic [127:0] data);
    logic [31:0] p;
    logic [31:0] value;
    int zone_len;
    int zone;
    record_t record;
    count_profile++;

    // a zone that ends on an even lag is timed from its pair's odd word
    if (arrival_waiting) begin
      arrival_held.word = longint'(cycle);
      arrival_held.due = longint'(cycle) + LANES + 15;
      arrivals.push_back(arrival_held);
      arrival_waiting = 1'b0;
    end

    if (!top_sync) begin
      if (hyp != 0 || lag != 0 || !first)
        return;
      top_sync = 1'b1;
      top_hyp = 0;
      top_lag = 0;
      for (int z = 0; z < ZONES; z++)
        zone_max[z] = '0;
    end

    if (top_hyp == 0 && top_lag == 0) begin
      if (hyp != 0 || lag != 0) begin
        abandon_replay();
        return;
      end
      top_first = first;
      top_last = last;
    end else if (hyp != top_hyp || lag != top_lag || first != top_first || last != top_last) begin
      abandon_replay();
      return;
    end

    p = power(data, int'(cfg_core.shift));
    value = first ? p : add_saturate(hyp_acc[hyp][lag], p);
    if (!last)
      hyp_acc[hyp][lag] = value;

    zone_len = int'(cfg_core.zone_len);
    if (last && lag < zone_len * int'(cfg_core.zone_count)) begin
      zone = lag / zone_len;
      if (value > zone_max[zone]) begin
        zone_max[zone] = value;
        zone_lag[zone] = lag;
        zone_hyp[zone] = hyp;
      end
      if (hyp == LANES - 1 && lag == zone_last_lag(zone)) begin
        if (zone_max[zone] > cfg_core.threshold) begin
          record.zone = 6'(zone);
          record.lag = 10'(zone_lag[zone]);
          record.hyp = 2'(zone_hyp[zone]);
          record.peak = zone_max[zone];
          record.replay = 8'(replay_number);
          case_check_record(record);
          record_arrives(record, lag);
          records_this_run++;
        end
        zone_max[zone] = '0;
      end
    end

    if (hyp == LANES - 1 && lag == SUBCARRIERS - 1 && last) begin
      replay_number = (replay_number + 1) % 256;
      replay_due = longint'(cycle) + LANES + 16;
    end

    top_lag = lag + 1;
    top_hyp = hyp;
    if (top_lag == SUBCARRIERS) begin
      top_lag = 0;
      top_hyp = (hyp + 1) % LANES;
    end
  endtask

  // a zone that runs past lag 838 ends there
  function automatic int zone_last_lag(int zone);
    int end_lag;
    end_lag = (zone + 1) * int'(cfg_core.zone_len);
    return (end_lag < SUBCARRIERS ? end_lag : SUBCARRIERS) - 1;
  endfunction

  task automatic record_arrives(record_t record, int lag);
    arrival_t arrival;
    arrival.record = record;
    arrival.word = longint'(cycle);
    if (lag == SUBCARRIERS - 1) begin
      arrival.kind = 2;
      arrival.due = longint'(cycle) + LANES + 16;
      arrivals.push_back(arrival);
    end else if (lag % 2 == 1) begin
      arrival.kind = 1;
      arrival.due = longint'(cycle) + LANES + 16;
      arrivals.push_back(arrival);
    end else begin
      arrival.kind = 0;
      arrival_held = arrival;
      arrival_waiting = 1'b1;
    end
  endtask

  function automatic void drop_record();
    records_dropped = (records_dropped < 65535) ? records_dropped + 1 : 65535;
  endfunction

  // A record arrives in the cycle before it is in the write buffer, as a transfer counts in the
  // cycle at whose end it is taken. Fullness is the count at the start of that cycle, so a record
  // that leaves in the same cycle still counts.
  task automatic fifo_arrivals();
    arrival_t arrival;
    if (block_from >= 0 && longint'(cycle) == block_from)
      while (record_expected.size() > 2) begin
        void'(record_expected.pop_back());
        void'(record_arrival.pop_back());
        drop_record();
      end
    while (arrivals.size() > 0 && arrivals[0].due - 1 <= longint'(cycle)) begin
      arrival = arrivals.pop_front();
      if (last_due >= 0 && arrival.due - last_due inside {[1:2]} && slot_phase >= 0)
        count_close[arrival.due - last_due - 1][(last_due + slot_phase) % 2]++;
      last_due = arrival.due;
      if (block_guard && arrival.due >= block_from - 24 && arrival.due <= block_from)
        fail($sformatf("bench: zone %0d reaches the fifo in cycle %0d, too close to the memory test request (%0d)",
                       arrival.record.zone, arrival.due, block_from - 12));
      if (block_from >= 0 && arrival.due >= block_from) begin
        drop_record();
      end else if (record_expected.size() >= FIFO_DEPTH) begin
        drop_record();
      end else begin
        record_expected.push_back(arrival.record);
        record_arrival.push_back(arrival);
      end
    end
  endtask

  function automatic longint record_shown(arrival_t arrival, int phase);
    longint write;
    write = ((arrival.due + phase) % 2 == 1) ? arrival.due : arrival.due + 1;
    return write + 10 - LANES;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "even last lag";
      1: return "odd last lag";
      default: return "lag 838";
    endcase
  endfunction

  // first cycle of a record on det_*, with the fifo empty and det_ready at 1
  task automatic check_record_timing(arrival_t arrival);
    longint seen;
    longint shown [2];
    string where;
    seen = longint'(cycle);
    shown[0] = record_shown(arrival, 0);
    shown[1] = record_shown(arrival, 1);
    where = kind_name(arrival.kind);
    if (slot_phase < 0) begin
      if (seen == shown[0])
        slot_phase = 0;
      else if (seen == shown[1])
        slot_phase = 1;
      else
        fail($sformatf("zone %0d (%s): det_valid rose %0d cycles after its word, expected %0d or %0d",
                       arrival.record.zone, where, seen - arrival.word, shown[0] - arrival.word,
                       shown[1] - arrival.word));
    end
    if (slot_phase < 0)
      return;
    if (seen != shown[slot_phase])
      fail($sformatf("zone %0d (%s): det_valid rose %0d cycles after its word, expected %0d",
                     arrival.record.zone, where, seen - arrival.word, shown[slot_phase] - arrival.word));
    else
      count_timed[cfg_core.windows > 1][(arrival.word + slot_phase) % 2][arrival.kind]++;
  endtask

  task automatic abandon_replay();
    profile_errors = (profile_errors < 65535) ? profile_errors + 1 : 65535;
    top_sync = 1'b0;
    for (int z = 0; z < ZONES; z++)
      zone_max[z] = '0;
  endtask

  // engine: a complete readout of one partition
  task automatic engine_window_done(int b, logic first, logic last);
    int slot;
    int latency;
    slot = engine_done[b] % SLOTS;
    engine_first[slot] = first;
    engine_last[slot] = last;
    engine_done[b]++;
    while (engine_done[0] > engine_scheduled && engine_done[1] > engine_scheduled &&
           engine_done[2] > engine_scheduled && engine_done[3] > engine_scheduled) begin
      return_t entry;
      latency = $urandom_range(engine_latency_max, engine_latency_min);
      entry.slot = engine_scheduled % SLOTS;
      entry.first = engine_first[entry.slot];
      entry.last = engine_last[entry.slot];
      entry.start = longint'(cycle) + latency;
      engine_queue.push_back(entry);
      engine_scheduled++;
    end
  endtask

  function automatic logic [127:0] engine_profile_word(int slot, int hyp, int lag);
    logic [127:0] word;
    for (int b = 0; b < 4; b++)
      word[32*b +: 32] = engine_word[slot][b][hyp][lag];
    return word;
  endfunction

  // reset of the core-side model
  task automatic model_core_reset();
    for (int b = 0; b < 4; b++) begin
      fe_budget[b] = 0;
      fe_valid[b] = 1'b0;
      pos_sc[b] = 0;
      pos_rep[b] = 0;
      readout_expected[b].delete();
      tag_errors[b] = 0;
      engine_done[b] = 0;
      fe_taken[b] = 1'b0;
      fe_pause[b] = 0;
    end
    engine_scheduled = 0;
    engine_sent = 0;
    engine_queue.delete();
    if (!engine_keep_on_reset)
      engine_active = 1'b0;
    top_sync = 1'b0;
    for (int z = 0; z < ZONES; z++)
      zone_max[z] = '0;
    replay_number = 0;
    replay_due = -1;
    profile_errors = 0;
    records_dropped = 0;
    record_expected.delete();
    record_arrival.delete();
    arrivals.delete();
    arrival_waiting = 1'b0;
    block_from = -1;
    slot_phase = -1;
    det_pending = 1'b0;
    for (int i = 0; i < 4; i++)
      dl_hist_known[i] = 1'b0;
  endtask

  function automatic logic [23:0] corner_sample(int corner);
    case (corner & 3)
      0: return {12'sd2047, 12'sd2047};
      1: return {12'sd2047, -12'sd2048};
      2: return {-12'sd2048, -12'sd2048};
      default: return {-12'sd2048, 12'sd2047};
    endcase
  endfunction

  // full-scale corners, aligned for a 45 degree step on hypothesis 0
  function automatic logic [23:0] fullscale_sample(int sc, int rep);
    int k;
    k = rep % int'(cfg_core.window_reps);
    case (sc % 4)
      0: return corner_sample(2);
      1: return corner_sample((5 - k) >>> 1);
      2: return corner_sample($urandom_range(3, 0));
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic [40:0] case_input(int b, int index);
    case (b)
      0: return case_input0[index][40:0];
      1: return case_input1[index][40:0];
      2: return case_input2[index][40:0];
      default: return case_input3[index][40:0];
    endcase
  endfunction

  function automatic logic [WORD_BITS+11:0] case_readout(int b, int index);
    case (b)
      0: return case_readout0[index];
      1: return case_readout1[index];
      2: return case_readout2[index];
      default: return case_readout3[index];
    endcase
  endfunction

  function automatic logic [23:0] next_sample(int b, int sc, int rep);
    if (fe_source == SOURCE_FULLSCALE)
      return fullscale_sample(sc, rep);
    return 24'($urandom);
  endfunction

  // core-side monitors
  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    if (!checking || test_mode) begin
      core_reset_age <= 0;
    end else if (!rst_core_n) begin
      core_reset_age <= 0;
      begin
        if (fe_ready !== 4'b0)
          fail($sformatf("fe_ready %b during core reset", fe_ready));
        if (corr_valid !== 4'b0)
          fail($sformatf("corr_out valid %b during core reset", corr_valid));
        if (det_valid !== 1'b0)
          fail("det_valid during core reset");
        if (dl_out_valid !== 1'b0)
          fail("dl_out_valid during core reset");
      end
    end else begin
      core_reset_age <= core_reset_age + 1;
      monitor_core();
    end
  end

  task automatic monitor_core();
    readout_t expected;
    record_t seen;

    if ($isunknown(fe_ready) || $isunknown(corr_valid) || $isunknown(det_valid) || $isunknown(dl_out_valid))
      fail($sformatf("unknown control output: fe_ready %b corr_valid %b det_valid %b dl_out_valid %b",
                     fe_ready, corr_valid, det_valid, dl_out_valid));

    if (bist_window && fe_ready != 4'b0) begin
      bist_window = 1'b0;
      bist_ready_ns = $realtime;
    end
    if (ready_must_hold && fe_ready != 4'b1111)
      fail($sformatf("fe_ready %b dropped while only another domain was in reset", fe_ready));

    // fe_ready falls with the memory test request, the reference for det_ready in the bist run
    if (fe_fall_armed && fe_ready_last == 4'b1111 && fe_ready != 4'b1111) begin
      fe_fall = longint'(cycle);
      fe_fall_armed = 1'b0;
      if (det_plan >= 0) begin
        det_ready_from = fe_fall + det_plan;
        block_from = det_ready_from;
        det_plan = -1;
      end
    end
    fe_ready_last = fe_ready;

    // front end
    for (int b = 0; b < 4; b++)
      if (fe_valid[b] && fe_ready[b]) begin
        if (fe_wait_ready_after_reset) begin
          count_first_accept++;
          fe_wait_ready_after_reset = 1'b0;
        end
        model_accept(b);
        fe_taken[b] = 1'b1;
      end

    // readout
    for (int b = 0; b < 4; b++)
      if (corr_valid[b]) begin
        count_readout++;
        if (readout_expected[b].size() == 0) begin
          fail($sformatf("branch %0d: readout word sc %0d with none expected", b, corr_sc[b]));
        end else begin
          expected = readout_expected[b].pop_front();
          if (corr_sc[b] !== expected.sc || corr_data[b] !== expected.data ||
              corr_first[b] !== expected.first || corr_last[b] !== expected.last)
            fail($sformatf("branch %0d readout: sc %0d data %h first %b last %b, expected sc %0d data %h first %b last %b",
                           b, corr_sc[b], corr_data[b], corr_first[b], corr_last[b],
                           expected.sc, expected.data, expected.first, expected.last));
          if (engine_done[b] - engine_sent >= SLOTS)
            fail("bench engine overrun");
          for (int h = 0; h < LANES; h++)
            engine_word[engine_done[b] % SLOTS][b][h][expected.sc] = corr_data[b][32*h +: 32];
          if (expected.sc == SUBCARRIERS - 1)
            engine_window_done(b, corr_first[b], corr_last[b]);
        end
      end

    // profiles as registered by the design
    if (corr_in_valid && core_reset_age >= 2)
      model_profile(int'(corr_in_hyp), int'(corr_in_lag), corr_in_first, corr_in_last, corr_in_data);


    // detections
    fifo_arrivals();
    if (det_ready && !det_ready_last)
      det_rise = longint'(cycle);
    det_ready_last = det_ready;
    if (det_pending) begin
      if (!det_valid)
        fail("det_valid dropped without a transfer");
      else if ({det_zone, det_lag, det_hyp, det_peak, det_replay} !== det_previous)
        fail("det_* changed while det_ready was low");
    end
    if (det_valid && !det_pending && det_timing && record_arrival.size() > 0)
      check_record_timing(record_arrival[0]);
    det_pending = 1'b0;
    if (det_valid) begin
      seen = {det_zone, det_lag, det_hyp, det_peak, det_replay};
      if (det_ready) begin
        count_record++;
        if (record_expected.size() == 0)
          fail($sformatf("record zone %0d lag %0d hyp %0d peak %0d replay %0d with none expected",
                         det_zone, det_lag, det_hyp, det_peak, det_replay));
        else if (seen !== record_expected[0]) begin
          fail($sformatf("record zone %0d lag %0d hyp %0d peak %0d replay %0d, expected zone %0d lag %0d hyp %0d peak %0d replay %0d",
                         det_zone, det_lag, det_hyp, det_peak, det_replay,
                         record_expected[0].zone, record_expected[0].lag, record_expected[0].hyp,
                         record_expected[0].peak, record_expected[0].replay));
          void'(record_expected.pop_front());
          void'(record_arrival.pop_front());
        end else begin
          void'(record_expected.pop_front());
          void'(record_arrival.pop_front());
        end
      end else begin
        det_pending = 1'b1;
        det_previous = seen;
      end
    end

    // feedthrough, three cycles
    if (dl_hist_known[2]) begin
      if (dl_out_valid !== dl_hist_valid[2] || (dl_hist_valid[2] && dl_out_data !== dl_hist_data[2]))
        fail($sformatf("feedthrough: valid %b data %h, expected valid %b data %h",
                       dl_out_valid, dl_out_data, dl_hist_valid[2], dl_hist_data[2]));
      else if (dl_hist_valid[2])
        count_feedthrough++;
    end else if (dl_out_valid && dl_out_data !== dl_hist_data[2])
      fail("feedthrough: data after reset");
    for (int i = 3; i > 0; i--) begin
      dl_hist_valid[i] = dl_hist_valid[i-1];
      dl_hist_data[i] = dl_hist_data[i-1];
      dl_hist_known[i] = dl_hist_known[i-1];
    end
    dl_hist_valid[0] = dl_in_valid;
    dl_hist_data[0] = dl_in_data;
    dl_hist_known[0] = (core_reset_age >= 2);
  endtask

  // core-side drivers
  always @(negedge clk_core) begin
    if (!test_mode) begin
      for (int b = 0; b < 4; b++)
        drive_front_end(b);
      drive_engine();
      drive_feedthrough();
      case (det_mode)
        DET_READY: det_ready = 1'b1;
        DET_RANDOM: det_ready = ($urandom_range(99, 0) < det_ready_pct);
        DET_FROM: det_ready = (det_ready_from >= 0 && longint'(cycle) >= det_ready_from);
        default: det_ready = 1'b0;
      endcase
    end
  end

  task automatic drive_front_end(int b);
    logic [6:0] rep_tag;
    logic [9:0] sc_tag;
    int stall;
    if (fe_valid[b] && !fe_taken[b])
      return;
    fe_taken[b] = 1'b0;
    if (fe_pause[b] > 0 && fe_budget[b] == fe_pause_at[b]) begin
      fe_start_delay[b] = fe_pause[b];
      fe_pause[b] = 0;
      fe_pause_from[b] = longint'(cycle);
    end
    stall = fe_stall_pct;
    if (pos_sc[b] >= SUBCARRIERS - 3 || pos_sc[b] <= 1)
      stall = stall + fe_edge_stall_pct;
    if (fe_budget[b] == 0 || !rst_core_n || fe_start_delay[b] > 0 ||
        (stall > 0 && $urandom_range(99, 0) < stall)) begin
      if (fe_start_delay[b] > 0 && rst_core_n && fe_budget[b] > 0)
        fe_start_delay[b]--;
      fe_valid[b] = 1'b0;
      fe_iq[b] = 24'($urandom);
      return;
    end
    sc_tag = 10'(pos_sc[b]);
    rep_tag = 7'(pos_rep[b]);
    if (tag_error_pending[b] > 0 && $urandom_range(99, 0) < tag_error_pct[b]) begin
      tag_error_pending[b]--;
      case ($urandom_range(2, 0))
        0: sc_tag = sc_tag ^ 10'(1 << $urandom_range(9, 0));
        1: rep_tag = rep_tag ^ 7'(1 << $urandom_range(6, 0));
        default: begin
          sc_tag = ~sc_tag;
          rep_tag = ~rep_tag;
        end
      endcase
    end
    fe_valid[b] = 1'b1;
    fe_iq[b] = next_sample(b, pos_sc[b], pos_rep[b]);
    fe_sc[b] = sc_tag;
    fe_rep[b] = rep_tag;
    if (fe_source == SOURCE_VECTORS) begin
      {fe_rep[b], fe_sc[b], fe_iq[b]} = case_input(b, case_input_index[b]);
      case_input_index[b]++;
    end
    fe_budget[b]--;
  endtask

  task automatic drive_engine();
    return_t entry;
    logic [127:0] word;
    int hyp;
    int lag;
    logic first;
    logic last;
    if (!engine_active) begin
      if (engine_queue.size() > 0 && longint'(cycle) >= engine_queue[0].start && rst_core_n) begin
        entry = engine_queue.pop_front();
        engine_active = 1'b1;
        engine_slot = entry.slot;
        engine_mark_first = entry.first;
        engine_mark_last = entry.last;
        engine_hyp = 0;
        engine_lag = 0;
        if (engine_first_word_ns < 0.0)
          engine_first_word_ns = $realtime;
      end else begin
        corr_in_valid = 1'b0;
        return;
      end
    end
    if (engine_gap_pct > 0 && $urandom_range(99, 0) < engine_gap_pct) begin
      corr_in_valid = 1'b0;
      return;
    end
    hyp = engine_hyp;
    lag = engine_lag;
    first = engine_mark_first;
    last = engine_mark_last;
    word = engine_profile_word(engine_slot, engine_hyp, engine_lag);
    if (case_profile_windows > 0 && engine_sent - case_profile_base >= 0 &&
        engine_sent - case_profile_base < case_profile_windows)
      word = case_profile[((engine_sent - case_profile_base) * LANES + hyp) * SUBCARRIERS + lag];
    if (det_switch_mode >= 0 && last && hyp == LANES - 1 && lag == 0) begin
      det_mode = det_switch_mode;
      det_ready_pct = det_switch_pct;
      det_switch_mode = -1;
    end
    if (engine_sent == fault_window && engine_hyp == fault_hyp && engine_lag == fault_lag) begin
      case (fault_kind)
        1: lag = (lag + 2) % SUBCARRIERS;
        2: hyp = (hyp + 1) % LANES;
        3: first = ~first;
        default: last = ~last;
      endcase
      fault_window = -1;
    end
    corr_in_valid = 1'b1;
    corr_in_hyp = 2'(hyp);
    corr_in_lag = 10'(lag);
    corr_in_first = first;
    corr_in_last = last;
    corr_in_data = word;
    engine_lag++;
    if (engine_lag == SUBCARRIERS) begin
      engine_lag = 0;
      engine_hyp++;
      if (engine_hyp == LANES) begin
        engine_active = 1'b0;
        engine_sent++;
      end
    end
  endtask

  task automatic drive_feedthrough();
    case (dl_mode)
      0: dl_in_valid = 1'b0;
      1: dl_in_valid = 1'b1;
      default: dl_in_valid = $urandom_range(1, 0);
    endcase
    if (dl_mode != 0)
      dl_in_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // The SRAM forbids any access in the cycle before and after A_BIST_EN changes. Every bank is
  // checked on its own clock, in every run, and also while the enable is 1.
  localparam int BANKS = 20;
  localparam int FIFO_BANK = 16 + LANES - 1;
  logic bank_access_last [BANKS];
  logic bank_bist_last [BANKS];
  bit bank_known [BANKS];
  bit bank_after_change [BANKS];
  bit bank_read_seen [BANKS];
  longint bank_rise [BANKS];
  longint bank_fall [BANKS];
  int unsigned count_bank_cycles = 0;
  int unsigned count_bank_changes = 0;
  int unsigned count_fifo_bank_reads = 0;
  logic fifo_bank_read_last = 1'b0;

  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return path.getc(i + key.len()) - "0";
    return -1;
  endfunction

  function automatic int bank_of(string path);
    if (index_after(path, "u_branch") >= 0 && index_after(path, "g_lane[") >= 0)
      return 4 * index_after(path, "u_branch") + index_after(path, "g_lane[");
    if (index_after(path, "g_hypothesis[") >= 0)
      return 16 + index_after(path, "g_hypothesis[");
    return -1;
  endfunction

  task automatic check_bank(int bank, logic access, logic bist, logic bist_read, logic read);
    string edge_name;
    if (!checking || $isunknown({access, bist})) begin
      bank_known[bank] = 1'b0;
      bank_after_change[bank] = 1'b0;
      return;
    end
    count_bank_cycles++;
    assert (!(bist && access))
    else fail($sformatf("bank %0d: functional access while A_BIST_EN is 1", bank));
    if (bank_known[bank] && bist != bank_bist_last[bank]) begin
      edge_name = bist ? "rises" : "falls";
      count_bank_changes++;
      if (bist)
        bank_rise[bank] = longint'(cycle);
      else
        bank_fall[bank] = longint'(cycle);
      assert (!bank_access_last[bank])
      else fail($sformatf("bank %0d: functional access in the cycle before A_BIST_EN %s", bank, edge_name));
      assert (!access)
      else fail($sformatf("bank %0d: functional access in the cycle in which A_BIST_EN %s", bank, edge_name));
      bank_after_change[bank] = 1'b1;
    end else if (bank_after_change[bank]) begin
      edge_name = bist ? "rises" : "falls";
      assert (!access)
      else fail($sformatf("bank %0d: functional access in the cycle after A_BIST_EN %s", bank, edge_name));
      bank_after_change[bank] = 1'b0;
    end
    if (bank == FIFO_BANK) begin
      if (read === 1'b1 && fifo_bank_read_last)
        count_fifo_bank_reads++;
      fifo_bank_read_last = read === 1'b1;
    end
    if (bist_read === 1'b1)
      bank_read_seen[bank] = 1'b1;
    bank_access_last[bank] = access;
    bank_bist_last[bank] = bist;
    bank_known[bank] = 1'b1;
  endtask

  // partition readout in reset, from a probe bound into every partition
  int unsigned count_readout_resets = 0;

  task automatic check_readout_reset(int b, logic reset_n, logic valid);
    if (checking && reset_n === 1'b0)
      assert (valid === 1'b0)
      else fail($sformatf("partition %0d: corr_valid %b while its reset is asserted", b, valid));
  endtask

  // replay number, from the probe in the peak detector
  task automatic check_replay_number(logic [7:0] counter);
    int shown;
    if (!checking || test_mode || !rst_core_n)
      return;
    shown = (replay_due >= 0 && longint'(cycle) < replay_due) ? (replay_number + 255) % 256 : replay_number;
    if (counter !== 8'(shown))
      fail($sformatf("replay number %0d, expected %0d%s", counter, shown,
                     replay_due >= 0 ? $sformatf(" (%0d cycles before the step)", replay_due - longint'(cycle)) : ""));
    if (replay_due >= 0 && longint'(cycle) >= replay_due) begin
      count_replay_steps++;
      replay_due = -1;
    end
  endtask

  // The probes reach inside the design, which the sign-off bench may not do. They are loaded in
  // the project's own runs; without them the checks that need them are skipped and say so.
  bit probes = 1'b0;

  task automatic require_probed(int unsigned count, string what);
    if (probes)
      require(count, what);
    else
      note($sformatf("not checked without the probes: %s", what));
  endtask

  // bank faults, placed by the probe bound into the bank's SRAM
  int fault_bank = -1;
  int fault_address = 300;
  int fault_bit = 17;
  int unsigned count_faults = 0;

  // Stuck-at cells that the SRAM model places from +fault=BANK,ADDRESS,BIT,VALUE, with the cells of
  // several banks joined by colons. Every memory test of the run must then fail exactly those
  // banks, so only the bist run takes them. The cells go at addresses that the function never uses
  // (420 to 447).
  logic [19:0] placed_mask = '0;
  int unsigned count_placed_runs = 0;

  task automatic read_placed_faults();
    string text;
    string entry;
    int start;
    int bank;
    int address;
    int position;
    int value;
    if (!$value$plusargs("fault=%s", text))
      return;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != ":")
        continue;
      entry = text.substr(start, i - 1);
      start = i + 1;
      if ($sscanf(entry, "%d,%d,%d,%d", bank, address, position, value) != 4 || bank < 0 || bank >= BANKS ||
          bank % 4 >= LANES || address < 0 || address > 511 || position < 0 || position > 63 ||
          value < 0 || value > 1) begin
        fail($sformatf("'%s' in +fault is not BANK,ADDRESS,BIT,VALUE of a bank of this design", entry));
      end else if (placed_mask[bank]) begin
        fail($sformatf("+fault places two cells in bank %0d", bank));
      end else begin
        placed_mask[bank] = 1'b1;
        note($sformatf("bank %0d: bit %0d of word %0d stuck at %0d", bank, position, address, value));
      end
    end
    if (test_name != "bist" && test_name != "bist_capture")
      fail($sformatf("+fault given to the %s run, which does not expect failing banks", test_name));
  endtask

  // test_phase: one test_clk cycle in four, its fall marks the top's shift edge
  always @(negedge test_phase)
    top_edge_ns = $realtime;

  always @(negedge jtag_trst_n) begin
    phase_edges = 0;
    phase_seen = 1'b0;
  end

  always @(posedge test_clk)
    if (jtag_trst_n)
      phase_edges++;

  // with the synchronizer bypassed, the first top edge is the fourth rising edge after the release
  always @(negedge test_clk) begin
    if (checking) begin
      if (!jtag_trst_n) begin
        if (test_phase !== 1'b0)
          fail($sformatf("test_phase %b during the TAP reset", test_phase));
      end else if (test_phase === 1'b1) begin
        if (phase_seen && phase_edges - phase_last != 4)
          fail($sformatf("test_phase high again after %0d test_clk cycles", phase_edges - phase_last));
        else if (!phase_seen && test_mode && phase_edges != 3)
          fail($sformatf("first test_phase after the TAP reset at rising edge %0d", phase_edges));
        phase_seen = 1'b1;
        phase_last = phase_edges;
        count_phase++;
      end else if (test_phase !== 1'b0) begin
        fail($sformatf("test_phase %b", test_phase));
      end else if (phase_seen && phase_edges - phase_last > 4) begin
        fail("test_phase missed a period");
      end else if (!phase_seen && test_mode && phase_edges > 3) begin
        fail("no test_phase after the TAP reset");
      end
    end
  end

  // in test mode a partition's ready rises at its own shift edge, 5 ns per group after the top's
  always @(fe_ready) begin
    if (checking && test_mode)
      for (int b = 0; b < 4; b++)
        if (fe_ready[b] === 1'b1 && fe_ready_before[b] !== 1'b1) begin
          if (top_edge_ns < 0.0 || $realtime - top_edge_ns < 5.0 * (4 - b) - 0.5 ||
              $realtime - top_edge_ns > 5.0 * (4 - b) + 0.5)
            fail($sformatf("fe%0d_ready rose %0.2f ns after the top's shift edge, expected %0d ns",
                           b, $realtime - top_edge_ns, 5 * (4 - b)));
          else
            count_stagger++;
          if (core_release_ns >= 0.0 && $realtime < core_release_ns + 80.0)
            fail($sformatf("fe%0d_ready rose %0.2f ns after a core reset, before any load",
                           b, $realtime - core_release_ns));
        end
    fe_ready_before = fe_ready;
  end

  // 27.5 ns after the next top shift edge, clear of every group's edge and of test_clk's
  task automatic shift_slot();
    logic previous;
    previous = test_phase;
    for (int i = 0; i < 8; i++) begin
      @(negedge test_clk);
      if (previous === 1'b1 && test_phase === 1'b0) begin
        #(test_period * 2.25);
        return;
      end
      previous = test_phase;
    end
    fail("no top shift edge in eight test_clk cycles");
  endtask

  // in test mode the apb registers run on the top's shift clock
  task automatic apb_step();
    if (test_mode) begin
      shift_slot();
    end else begin
      @(negedge apb_pclk);
    end
  endtask

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_step();
    apb_penable = 1'b1;
    if (test_mode)
      #10;
    else
      @(posedge apb_pclk);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b at %h", apb_pready, address));
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("unknown apb response at %h: prdata %h pslverr %b", address, rdata, error));
    count_apb++;
    apb_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== expect_error)
      fail($sformatf("apb write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("apb read at %h: pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, bit expect_error);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== expect_error || data !== value)
      fail($sformatf("apb read at %h: %h pslverr %b, expected %h pslverr %b",
                     address, data, error, value, expect_error));
  endtask

  function automatic logic [31:0] window_value(settings_t s);
    return {18'd0, s.windows, 3'd0, s.window_reps};
  endfunction

  function automatic logic [31:0] zone_value(settings_t s);
    return {9'd0, s.zone_count, 6'd0, s.zone_len};
  endfunction

  task automatic write_settings(settings_t s);
    apb_write(ADDR_WINDOW, window_value(s), 1'b0);
    apb_write(ADDR_POWER, {27'd0, s.shift}, 1'b0);
    apb_write(ADDR_ZONE, zone_value(s), 1'b0);
    apb_write(ADDR_THRESHOLD, s.threshold, 1'b0);
    for (int h = 0; h < LANES; h++)
      apb_write(ADDR_STEP + 12'(4 * h), {16'd0, step_of(s, h)}, 1'b0);
    cfg_apb = s;
  endtask

  task automatic check_settings_readback();
    apb_expect(ADDR_WINDOW, window_value(cfg_apb), 1'b0);
    apb_expect(ADDR_POWER, {27'd0, cfg_apb.shift}, 1'b0);
    apb_expect(ADDR_ZONE, zone_value(cfg_apb), 1'b0);
    apb_expect(ADDR_THRESHOLD, cfg_apb.threshold, 1'b0);
    for (int h = 0; h < LANES; h++)
      apb_expect(ADDR_STEP + 12'(4 * h), {16'd0, step_of(cfg_apb, h)}, 1'b0);
  endtask

  // wait until the transfer has ended and the core runs on the apb configuration
  task automatic wait_loaded();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_CFG_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 2000);
    if (data[0] !== 1'b0)
      fail("configuration transfer never ended");
    cfg_core = cfg_apb;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1)
      fail("STATUS.cfg_loaded never set");
  endtask

  task automatic configure(settings_t s);
    write_settings(s);
    wait_loaded();
  endtask

  function automatic settings_t random_settings(int reps, int windows);
    settings_t s;
    s = default_settings();
    s.window_reps = 5'(reps);
    s.windows = 6'(windows);
    s.shift = 5'($urandom_range(6, 0));
    s.zone_len = 10'($urandom_range(60, 13));
    s.zone_count = 7'($urandom_range(839 / int'(s.zone_len), 1));
    if (s.zone_count > 64)
      s.zone_count = 64;
    s.threshold = '0;
    for (int h = 0; h < LANES; h++)
      s.step[16*h +: 16] = 16'($urandom_range(65535, 1));
    return s;
  endfunction

  // traffic
  task automatic start_traffic(int replays);
    int samples;
    samples = replays * int'(cfg_core.window_reps) * int'(cfg_core.windows) * SUBCARRIERS;
    for (int b = 0; b < 4; b++)
      fe_budget[b] = fe_budget[b] + samples;
  endtask

  function automatic bit model_idle();
    for (int b = 0; b < 4; b++)
      if (fe_budget[b] != 0 || fe_valid[b] || pos_sc[b] != 0 || pos_rep[b] != 0 ||
          readout_expected[b].size() != 0)
        return 1'b0;
    if (engine_active || engine_queue.size() != 0)
      return 1'b0;
    if (arrivals.size() != 0 || arrival_waiting)
      return 1'b0;
    if ((det_mode == DET_READY || det_mode == DET_RANDOM) && record_expected.size() != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(int limit = 200000);
    int waited;
    waited = 0;
    while (!model_idle() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!model_idle())
      fail($sformatf("traffic did not drain: budget %0d pos %0d/%0d readouts %0d engine %0d/%0d records %0d",
                     fe_budget[0], pos_sc[0], pos_rep[0], readout_expected[0].size(),
                     engine_active, engine_queue.size(), record_expected.size()));
    repeat (40) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // status registers against the model, after the snapshot has caught up
  task automatic check_status(bit busy);
    logic [31:0] data;
    repeat (40) @(posedge apb_pclk);
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== busy || data[2] !== 1'b0 || data[5] !== top_sync)
      fail($sformatf("STATUS %h, expected cfg_loaded 1 busy %0d bist idle synchronised %0d", data, busy, top_sync));
    apb_expect(ADDR_TAG_ERR01, {16'(tag_errors[1]), 16'(tag_errors[0])}, 1'b0);
    apb_expect(ADDR_TAG_ERR23, {16'(tag_errors[3]), 16'(tag_errors[2])}, 1'b0);
    apb_expect(ADDR_DETECT, {8'd0, 8'(replay_number), 16'(records_dropped)}, 1'b0);
    apb_expect(ADDR_PROFILE_ERR, {16'd0, 16'(profile_errors)}, 1'b0);
  endtask

  // the profile stream's state in STATUS, once the snapshot has caught up
  task automatic check_synchronised(bit expected);
    logic [31:0] data;
    repeat (40) @(posedge apb_pclk);
    apb_read(ADDR_STATUS, data);
    if (top_sync != expected)
      fail($sformatf("bench model synchronised %0d, expected %0d", top_sync, expected));
    if (data[5] !== expected)
      fail($sformatf("STATUS %h, expected synchronised %0d", data, expected));
  endtask

  // resets
  task automatic core_reset(int cycles = 4);
    #($urandom_range(90, 10) * core_period / 100.0);
    rst_core_n = 1'b0;
    count_reset++;
    model_core_reset();
    cfg_core = cfg_apb;
    #(cycles * core_period);
    rst_core_n = 1'b1;
    fe_wait_ready_after_reset = 1'b1;
  endtask

  task automatic apb_reset(int cycles = 4);
    @(posedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1'b0;
    count_reset++;
    cfg_apb = default_settings();
    #(cycles * apb_period);
    apb_presetn = 1'b1;
  endtask

  task automatic jtag_reset(int cycles = 4);
    @(posedge test_clk);
    #(test_period / 4.0);
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    count_reset++;
    #(cycles * test_period);
    jtag_trst_n = 1'b1;
  endtask

  // all three resets together, each at its own minimum length
  task automatic reset_all();
    @(posedge clk_core);
    #(0.37 * core_period);
    fork
      begin
        rst_core_n = 1'b0;
        #(4 * core_period);
        rst_core_n = 1'b1;
      end
      begin
        apb_presetn = 1'b0;
        #(4 * apb_period);
        apb_presetn = 1'b1;
      end
      begin
        jtag_tms = 1'b1;
        jtag_trst_n = 1'b0;
        #(4 * test_period);
        jtag_trst_n = 1'b1;
      end
    join_none
    count_reset++;
    model_core_reset();
    cfg_apb = default_settings();
    cfg_core = cfg_apb;
    fe_wait_ready_after_reset = 1'b1;
    #(4 * apb_period);
  endtask

  // jtag master
  task automatic jtag_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge test_clk);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge test_clk);
    tdo = jtag_tdo;
  endtask

  task automatic jtag_idle(int n = 1);
    bit tdo;
    repeat (n) jtag_clock(1'b0, 1'b0, tdo);
  endtask

  // from run-test/idle (or test-logic-reset) back to run-test/idle
  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    jtag_clock(1'b0, 1'b0, tdo);
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      jtag_clock(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    count_jtag++;
  endtask

  task automatic jtag_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo;
    captured = '0;
    jtag_clock(1'b0, 1'b0, tdo);
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    count_jtag++;
  endtask

  task automatic check_idcode();
    logic [63:0] captured;
    jtag_dr(32, 64'hFFFF_FFFF, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE));
  endtask

  // right after trst: hold tms high through the synchronizer's two edges
  task automatic idcode_after_trst();
    bit tdo;
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b1, 1'b0, tdo);
    check_idcode();
  endtask

  // power-on: every reset at its minimum length, twice. The first clears the start state before
  // any clock edge; the second gives every asynchronous reset a falling edge, which registers
  // behind a clock gate need in simulation when the start state already held their reset low.
  task automatic power_on();
    cfg_apb = default_settings();
    cfg_core = cfg_apb;
    model_core_reset();
    for (int b = 0; b < 4; b++) begin
      fe_iq[b] = '0;
      fe_sc[b] = '0;
      fe_rep[b] = '0;
    end
    #0.5;
    for (int pass = 0; pass < 2; pass++) begin
      checking = (pass == 1);
      rst_core_n = 1'b0;
      apb_presetn = 1'b0;
      jtag_trst_n = 1'b0;
      fork
        begin
          #(4 * core_period);
          rst_core_n = 1'b1;
        end
        begin
          #(4 * apb_period);
          apb_presetn = 1'b1;
        end
        begin
          #(4 * test_period);
          jtag_trst_n = 1'b1;
        end
      join
      #(3 * apb_period);
    end
    count_reset++;
    idcode_after_trst();
    wait_loaded();
  endtask

  // a run passes only if it checked something of every kind it was meant to
  task automatic require(int unsigned count, string what);
    if (count == 0)
      fail($sformatf("nothing checked: %s", what));
  endtask

  task automatic finish_run();
    wait_cycles(200);
    require(count_accepted, "front-end samples");
    require(count_readout, "readout words");
    require(count_profile, "profile words");
    require(count_feedthrough, "feedthrough words");
    require(count_apb, "apb transfers");
    require(count_jtag, "jtag scans");
    require_probed(count_bank_cycles, "bank probes");
    if (record_expected.size() != 0 && (det_mode == DET_READY || det_mode == DET_RANDOM))
      fail($sformatf("%0d expected records never came", record_expected.size()));
    for (int b = 0; b < 4; b++)
      if (readout_expected[b].size() != 0)
        fail($sformatf("branch %0d: %0d readout words never came", b, readout_expected[b].size()));
    $display("checked: %0d samples, %0d readout words, %0d profile words, %0d records, %0d feedthrough cycles, %0d apb, %0d jtag, %0d resets",
             count_accepted, count_readout, count_profile, count_record, count_feedthrough,
             count_apb, count_jtag, count_reset);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  function automatic logic [WORD_BITS+11:0] case_word(readout_t word);
    return {word.first, word.last, word.sc, word.data};
  endfunction

  // the model's expectations against the vector files
  task automatic case_check_readout(int b, readout_t word);
    if (!case_active)
      return;
    if (case_readout_index[b] >= int'(case_config[12]))
      fail($sformatf("case: branch %0d has more readout words than the vectors", b));
    else if (case_word(word) !== case_readout(b, case_readout_index[b]))
      fail($sformatf("case: branch %0d readout %0d: bench model %h, vectors %h", b, case_readout_index[b],
                     case_word(word), case_readout(b, case_readout_index[b])));
    else
      count_case_words++;
    case_readout_index[b]++;
  endtask

  task automatic case_check_record(record_t record);
    logic [59:0] expected;
    if (!case_active)
      return;
    if (case_record_index >= int'(case_config[13])) begin
      fail("case: more records than the vectors");
      return;
    end
    expected = case_record[case_record_index];
    expected[57:50] = 8'(int'(expected[57:50]) + case_replay_base);
    if ({2'b00, record.replay, record.zone, record.lag, record.hyp, record.peak} !== expected)
      fail($sformatf("case: record %0d: bench model %h, vectors %h", case_record_index,
                     {2'b00, record.replay, record.zone, record.lag, record.hyp, record.peak}, expected));
    else
      count_case_words++;
    case_record_index++;
  endtask

  task automatic run_case(string name);
    string path;
    settings_t s;
    int tag_errors_before [4];
    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 19; i++)
      case_config[i] = 'x;
    $readmemh({path, "config.hex"}, case_config);
    if ($isunknown(case_config[18]) || int'(case_config[0]) != LANES) begin
      fail($sformatf("case %s: vectors missing or made for another LANES", name));
      return;
    end
    $readmemh({path, "input_b0.hex"}, case_input0, 0, int'(case_config[11]) - 1);
    $readmemh({path, "input_b1.hex"}, case_input1, 0, int'(case_config[11]) - 1);
    $readmemh({path, "input_b2.hex"}, case_input2, 0, int'(case_config[11]) - 1);
    $readmemh({path, "input_b3.hex"}, case_input3, 0, int'(case_config[11]) - 1);
    $readmemh({path, "readout_b0.hex"}, case_readout0, 0, int'(case_config[12]) - 1);
    $readmemh({path, "readout_b1.hex"}, case_readout1, 0, int'(case_config[12]) - 1);
    $readmemh({path, "readout_b2.hex"}, case_readout2, 0, int'(case_config[12]) - 1);
    $readmemh({path, "readout_b3.hex"}, case_readout3, 0, int'(case_config[12]) - 1);
    for (int b = 0; b < 4; b++) begin
      case_readout_index[b] = 0;
      case_input_index[b] = 0;
    end
    if (int'(case_config[13]) > 0)
      $readmemh({path, "records.hex"}, case_record, 0, int'(case_config[13]) - 1);
    if (int'(case_config[18]) > 0)
      $readmemh({path, "profiles.hex"}, case_profile, 0, int'(case_config[18]) - 1);
    note($sformatf("case %s", name));

    s = default_settings();
    s.window_reps = 5'(case_config[1]);
    s.windows = 6'(case_config[2]);
    s.shift = 5'(case_config[3]);
    s.zone_len = 10'(case_config[4]);
    s.zone_count = 7'(case_config[5]);
    s.threshold = case_config[6];
    for (int h = 0; h < LANES; h++)
      s.step[16*h +: 16] = case_config[7 + h][15:0];
    configure(s);

    for (int b = 0; b < 4; b++)
      tag_errors_before[b] = tag_errors[b];
    case_record_index = 0;
    case_replay_base = replay_number;
    case_active = 1'b1;
    case_profile_base = engine_scheduled;
    case_profile_windows = int'(case_config[18]) / (LANES * SUBCARRIERS);
    fe_source = SOURCE_VECTORS;
    start_traffic(1);
    wait_drained();
    case_active = 1'b0;
    case_profile_windows = 0;
    fe_source = SOURCE_RANDOM;
    for (int b = 0; b < 4; b++) begin
      if (case_readout_index[b] != int'(case_config[12]))
        fail($sformatf("case %s: branch %0d gave %0d readout words, vectors have %0d", name, b,
                       case_readout_index[b], case_config[12]));
      if (tag_errors[b] - tag_errors_before[b] != int'(case_config[14 + b]))
        fail($sformatf("case %s: branch %0d tag errors %0d, vectors %0d", name, b,
                       tag_errors[b] - tag_errors_before[b], case_config[14 + b]));
    end
    if (case_record_index != int'(case_config[13]))
      fail($sformatf("case %s: %0d records, vectors have %0d", name, case_record_index, case_config[13]));
    apb_expect(ADDR_TAG_ERR01, {16'(tag_errors[1]), 16'(tag_errors[0])}, 1'b0);
    apb_expect(ADDR_TAG_ERR23, {16'(tag_errors[3]), 16'(tag_errors[2])}, 1'b0);
  endtask

  // sustained traffic for throughput and power
  task automatic test_workload();
    settings_t s;
    real last_accept_ns;
    s = random_settings(4, 2);
    s.shift = 2;
    s.zone_len = 13;
    s.zone_count = 64;
    s.threshold = '0;
    configure(s);
    dl_mode = 1;
    engine_latency_min = 600;
    engine_latency_max = 700;
    measure_reps = 1'b1;
    engine_first_word_ns = -1.0;
    start_traffic(4);
    while (fe_budget[0] != 0 || fe_budget[1] != 0 || fe_budget[2] != 0 || fe_budget[3] != 0 || fe_valid != 0)
      @(posedge clk_core);
    last_accept_ns = $realtime;
    measure_reps = 1'b0;
    wait_drained();
    dl_mode = 2;
    check_status(1'b0);
    $display("FIGURE repetition_cycles %0d", max_rep_cycles);
    $display("FIGURE steady_start_ns %0d", int'(engine_first_word_ns));
    $display("FIGURE steady_end_ns %0d", int'(last_accept_ns));
    if (max_rep_cycles > SUBCARRIERS)
      fail($sformatf("a repetition took %0d cycles", max_rep_cycles));
    require(max_rep_cycles, "repetition timing");
    require(count_readout, "readout");
    require(count_record, "records");
    require(count_feedthrough, "feedthrough");
  endtask

  // full-scale products, 16 and 4 repetitions a window
  task automatic test_fullscale();
    settings_t s;
    engine_latency_min = 1;
    engine_latency_max = 300;
    dl_mode = 2;
    run_case("fullscale45");
    run_case("saturate_w16n2");
    run_case("random_w4n2");

    s = default_settings();
    s.window_reps = 4;
    s.windows = 4;
    s.step = {16'd40960, 16'd24576, 16'd57344, 16'd8192};
    s.threshold = '0;
    configure(s);
    fe_source = SOURCE_FULLSCALE;
    start_traffic(1);
    wait_drained();
    fe_source = SOURCE_RANDOM;
    check_status(1'b0);
    require(count_case_words, "vectors");
    require(count_record, "records");
  endtask

  // both kinds of repetition edge, with stalls
  task automatic test_edges();
    settings_t s;
    s = random_settings(4, 2);
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 400;
    dl_mode = 2;
    fe_start_delay = '{0, 1, 2, 3};
    start_traffic(1);
    wait_drained();

    fe_stall_pct = 3;
    fe_edge_stall_pct = 40;
    start_traffic(2);
    wait_drained();

    s = random_settings(5, 2);
    configure(s);
    fe_start_delay = '{1, 0, 1, 0};
    fe_stall_pct = 2;
    fe_edge_stall_pct = 60;
    det_mode = DET_RANDOM;
    det_ready_pct = 50;
    start_traffic(1);
    wait_drained();
    fe_stall_pct = 0;
    fe_edge_stall_pct = 0;
    det_mode = DET_READY;
    check_status(1'b0);
    require(count_readout, "readout");
    require(count_record, "records");
  endtask

  // one-window replays back to back
  task automatic test_replays();
    settings_t s;
    int records_before;
    s = random_settings(4, 1);
    s.zone_len = 13;
    s.zone_count = 64;
    s.threshold = '0;
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 20;
    dl_mode = 2;

    records_before = records_this_run;
    start_traffic(4);
    wait_drained();
    if (records_this_run - records_before != 4 * ZONES)
      fail($sformatf("%0d records from four replays", records_this_run - records_before));
    check_status(1'b0);

    // no reader: the fifo keeps its first 64 records
    det_mode = DET_HOLD;
    start_traffic(2);
    wait_drained();
    if (records_dropped != ZONES)
      fail($sformatf("bench model drops %0d records", records_dropped));
    check_status(1'b0);
    det_mode = DET_READY;
    wait_drained();

    // reader at half rate
    det_mode = DET_RANDOM;
    det_ready_pct = 50;
    start_traffic(2);
    wait_drained();
    det_mode = DET_READY;

    // a replay without records still counts
    s.threshold = 32'hFFFF_FFFF;
    configure(s);
    start_traffic(1);
    wait_drained();
    s.threshold = '0;
    configure(s);
    start_traffic(1);
    wait_drained();
    check_status(1'b0);
    require(count_record, "records");
  endtask

  // core reset alone, in mid-traffic
  task automatic test_resets_core();
    settings_t s;
    logic [31:0] data;
    logic error;
    s = random_settings(5, 1);
    s.threshold = '0;
    configure(s);
    engine_latency_min = 100;
    engine_latency_max = 300;
    dl_mode = 2;

    // pslverr on core-backed registers from the first cycle
    start_traffic(2);
    wait_cycles(5000);
    fork
      core_reset(4);
      begin
        @(negedge rst_core_n);
        apb_access(1'b0, ADDR_STATUS, '0, data, error);
        if (error !== 1'b1 || data !== '0)
          fail($sformatf("STATUS read in core reset: %h pslverr %b", data, error));
      end
    join
    for (int b = 0; b < 4; b++)
      fe_budget[b] = 0;
    start_traffic(1);
    wait_drained();
    check_settings_readback();
    check_status(1'b0);

    // the reset seen by the apb side at once
    start_traffic(1);
    wait_cycles(3000);
    fork
      core_reset(4);
      begin
        @(negedge rst_core_n);
        apb_access(1'b0, ADDR_CFG_STATUS, '0, data, error);
        if (error !== 1'b0 || data[1] !== 1'b1)
          fail($sformatf("CFG_STATUS read in core reset: %h pslverr %b", data, error));
      end
    join
    for (int b = 0; b < 4; b++)
      fe_budget[b] = 0;
    start_traffic(1);
    wait_drained();
    check_status(1'b0);

    // apb access in the first cycle after the core reset
    start_traffic(1);
    wait_cycles(1500);
    fork
      core_reset(4);
      begin
        @(posedge rst_core_n);
        apb_expect(ADDR_WINDOW, window_value(cfg_apb), 1'b0);
        apb_access(1'b0, ADDR_STATUS, '0, data, error);
        if (error === 1'b1 && data !== '0)
          fail($sformatf("STATUS refused with prdata %h", data));
        repeat (4) @(posedge apb_pclk);
        apb_access(1'b0, ADDR_PROFILE_ERR, '0, data, error);
        if (error !== 1'b0)
          fail("core-backed register still refused four cycles after the core reset");
      end
    join
    for (int b = 0; b < 4; b++)
      fe_budget[b] = 0;
    start_traffic(1);
    wait_drained();
    check_status(1'b0);

    // stale profiles after a core reset: the tail of a window, then a window marked as not first
    s = random_settings(4, 2);
    configure(s);
    engine_latency_min = 10;
    engine_latency_max = 20;
    start_traffic(1);
    while (!(engine_active && engine_hyp == 1))
      @(posedge clk_core);
    wait_cycles($urandom_range(500, 1));
    engine_keep_on_reset = 1'b1;
    begin
      return_t stale;
      stale.slot = engine_slot;
      stale.first = 1'b0;
      stale.last = 1'b1;
      stale.start = 0;
      core_reset(4);
      engine_queue.push_back(stale);
    end
    engine_keep_on_reset = 1'b0;
    for (int b = 0; b < 4; b++)
      fe_budget[b] = 0;
    start_traffic(1);
    wait_drained();
    check_status(1'b0);

    // configuration written while the engine holds the last window's profiles
    s = random_settings(4, 1);
    s.threshold = '0;
    configure(s);
    engine_latency_min = 1500;
    engine_latency_max = 2000;
    start_traffic(1);
    while (engine_queue.size() == 0)
      @(posedge clk_core);
    s = random_settings(5, 1);
    s.shift = 5'(int'(cfg_core.shift) + 3);
    s.threshold = 32'h0010_0000;
    write_settings(s);
    apb_read(ADDR_CFG_STATUS, data);
    if (data[0] !== 1'b1)
      fail("configuration transfer not pending while profiles are outstanding");
    if (engine_active)
      fail("bench: engine started before the configuration was written");
    wait_drained();
    wait_loaded();
    start_traffic(1);
    wait_drained();
    check_settings_readback();
    check_status(1'b0);

    // core reset while the partitions stream their readout
    s = random_settings(4, 1);
    configure(s);
    start_traffic(1);
    while (corr_valid !== 4'b1111)
      @(posedge clk_core);
    wait_cycles($urandom_range(200, 20));
    core_reset(4);
    for (int b = 0; b < 4; b++)
      fe_budget[b] = 0;
    start_traffic(1);
    wait_drained();
    check_status(1'b0);
    require(count_first_accept, "first sample after reset");
    require(count_record, "records");
    require(count_reset, "resets");
    require_probed(count_readout_resets, "core reset during a readout");
  endtask

  task automatic start_memory_test();
    logic [3:0] captured;
    logic [63:0] status;
    jtag_ir(4'b1000, captured);
    jtag_dr(24, 64'd1, status);
  endtask

  // poll STATUS until the memory test has run; fe_ready must stay low meanwhile
  task automatic wait_memory_test(bit jtag_reset_midway, logic [19:0] fail_mask = '0);
    logic [31:0] data;
    logic [63:0] shifted;
    int polls;
    fail_mask |= placed_mask;
    if (placed_mask != '0)
      count_placed_runs++;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[2] !== 1'b1 && polls < 200);
    if (data[2] !== 1'b1)
      fail("memory test never started");
    bist_ready_ns = -1.0;
    bist_window = 1'b1;
    @(posedge clk_core);
    if (!bist_window)
      fail("fe_ready high while STATUS shows the memory test running");
    jtag_dr(24, 64'd1, shifted);
    if (shifted[1:0] !== 2'b01)
      fail($sformatf("MBIST register during the run %h, expected running and not done", shifted[23:0]));
    if (jtag_reset_midway) begin
      jtag_reset(4);
      idcode_after_trst();
    end
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while ((data[2] !== 1'b0 || data[3] !== 1'b1) && polls < 2000);
    // ready may only return with the end of the test, which the snapshot shows a little later
    if (bist_window || bist_ready_ns < 0.0)
      fail("fe_ready did not return after the memory test");
    else if ($realtime - bist_ready_ns > 40 * apb_period)
      fail($sformatf("fe_ready returned %0.1f ns before STATUS showed the memory test done",
                     $realtime - bist_ready_ns));
    bist_window = 1'b0;
    if (data[2] !== 1'b0 || data[3] !== 1'b1 || data[4] !== (fail_mask != '0))
      fail($sformatf("STATUS after the memory test %h, expected done and fail %b", data, fail_mask != '0));
    apb_expect(ADDR_BIST_FAIL, {12'd0, fail_mask}, 1'b0);
  endtask

  // apb and jtag resets alone, and all three together
  task automatic test_resets_domains();
    settings_t s;
    logic [31:0] data;
    logic error;
    logic [31:0] value;
    s = random_settings(4, 2);
    s.threshold = '0;
    configure(s);
    engine_latency_min = 50;
    engine_latency_max = 500;
    dl_mode = 2;

    // apb reset alone: the core finishes on its own copy
    start_traffic(1);
    wait_cycles(2000);
    ready_must_hold = 1'b1;
    fork
      apb_reset(4);
      begin
        @(posedge apb_presetn);
        apb_access(1'b0, ADDR_WINDOW, '0, data, error);
        if (!((error === 1'b0 && data === 32'h0000_0104) || (error === 1'b1 && data === '0)))
          fail($sformatf("WINDOW in the first cycle after apb reset: %h pslverr %b", data, error));
        note($sformatf("first access after apb reset: pslverr %b", error));
      end
    join
    wait_cycles(50);
    ready_must_hold = 1'b0;
    wait_drained();
    wait_loaded();
    check_settings_readback();
    start_traffic(1);
    wait_drained();

    // a write in the first cycle after apb reset either lands or is refused
    value = $urandom;
    fork
      apb_reset(4);
      begin
        @(posedge apb_presetn);
        apb_access(1'b1, ADDR_THRESHOLD, value, data, error);
      end
    join
    note($sformatf("first write after apb reset: pslverr %b", error));
    if (error === 1'b0)
      cfg_apb.threshold = value;
    wait_loaded();
    check_settings_readback();
    start_traffic(1);
    wait_drained();

    // jtag reset alone
    s = random_settings(4, 2);
    configure(s);
    start_traffic(1);
    wait_cycles(1000);
    ready_must_hold = 1'b1;
    jtag_reset(4);
    idcode_after_trst();
    ready_must_hold = 1'b0;
    wait_drained();

    // test-logic-reset by tms
    begin
      logic [3:0] captured;
      bit tdo;
      jtag_ir(4'b1111, captured);
      repeat (5) jtag_clock(1'b1, 1'b0, tdo);
      check_idcode();
    end

    // jtag reset while the memory test runs
    start_memory_test();
    wait_memory_test(1'b1);
    start_traffic(1);
    wait_drained();

    // all three together in mid-traffic
    s = random_settings(5, 2);
    configure(s);
    start_traffic(1);
    wait_cycles(3000);
    fork
      reset_all();
      begin
        @(posedge jtag_trst_n);
        idcode_after_trst();
      end
      begin
        @(posedge apb_presetn);
        apb_access(1'b0, ADDR_ZONE, '0, data, error);
        if (!((error === 1'b0 && data === 32'h0040_000D) || (error === 1'b1 && data === '0)))
          fail($sformatf("ZONE in the first cycle after all resets: %h pslverr %b", data, error));
      end
    join
    for (int b = 0; b < 4; b++)
      fe_budget[b] = 0;
    start_traffic(1);
    wait_drained();
    wait_loaded();
    check_settings_readback();
    check_status(1'b0);
    require(count_first_accept, "first sample after reset");
    require(count_record, "records");
    require(count_jtag, "jtag");
  endtask

  // resets swept over the cycles of a configuration and of a status transfer
  task automatic test_resets_sweep();
    settings_t s;
    logic [31:0] data;
    realtime written;
    realtime span;
    int points;
    engine_latency_min = 1;
    engine_latency_max = 4;
    dl_mode = 2;

    // length of one configuration transfer
    s = random_settings(4, 1);
    configure(s);
    apb_write(ADDR_THRESHOLD, 32'd7, 1'b0);
    cfg_apb.threshold = 32'd7;
    written = $realtime;
    do
      apb_read(ADDR_CFG_STATUS, data);
    while (data[0] !== 1'b0 && $realtime - written < 20000.0);
    span = $realtime - written + 2 * apb_period;
    cfg_core = cfg_apb;
    note($sformatf("configuration transfer within %0.1f ns", span));

    // core reset over a configuration transfer
    points = 0;
    for (realtime offset = 0.0; offset <= span; offset += core_period) begin
      s = random_settings(4 + points % 2, 1);
      write_settings(s);
      #(offset);
      rst_core_n = 1'b0;
      model_core_reset();
      cfg_core = cfg_apb;
      #(4 * core_period);
      rst_core_n = 1'b1;
      count_reset++;
      wait_loaded();
      check_settings_readback();
      start_traffic(1);
      wait_drained();
      points++;
    end

    // apb reset over a configuration transfer
    for (realtime offset = 0.0; offset <= span; offset += apb_period) begin
      s = random_settings(5, 1);
      write_settings(s);
      #(offset);
      apb_presetn = 1'b0;
      cfg_apb = default_settings();
      #(4 * apb_period);
      apb_presetn = 1'b1;
      count_reset++;
      repeat (3) @(posedge apb_pclk);
      wait_loaded();
      check_settings_readback();
      start_traffic(1);
      wait_drained();
      points++;
    end
    count_sweep = points;

    // core reset over status transfers: counts from before the reset must not survive
    for (realtime offset = 0.0; offset <= 20 * apb_period; offset += core_period) begin
      tag_error_pending = '{1, 1, 1, 1};
      fe_stall_pct = 0;
      for (int b = 0; b < 4; b++)
        fe_budget[b] = 300;
      while (fe_budget[0] != 0 || fe_valid != 0)
        @(posedge clk_core);
      #(offset + 0.37 * core_period);
      rst_core_n = 1'b0;
      for (int b = 0; b < 4; b++)
        tag_error_pending[b] = 0;
      model_core_reset();
      cfg_core = cfg_apb;
      #(4 * core_period);
      rst_core_n = 1'b1;
      count_reset++;
      wait_loaded();
      check_status(1'b0);
    end

    // apb reset over status transfers: the core's counts must reappear
    tag_error_pending = '{2, 3, 4, 5};
    start_traffic(1);
    wait_drained();
    for (int b = 0; b < 4; b++)
      tag_error_pending[b] = 0;
    check_status(1'b0);
    for (realtime offset = 0.0; offset <= 20 * apb_period; offset += core_period) begin
      #(offset);
      apb_presetn = 1'b0;
      cfg_apb = default_settings();
      #(4 * apb_period);
      apb_presetn = 1'b1;
      count_reset++;
      repeat (3) @(posedge apb_pclk);
      check_status(1'b0);
      wait_loaded();
    end
    start_traffic(1);
    wait_drained();
    require(count_sweep, "sweep points");
    require(count_record, "records");
  endtask

  // registers, tap, memory test, stalls, wrong tags and profile errors
  task automatic test_control();
    settings_t s;
    logic [31:0] data;
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [11:0] unmapped [11] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C,
                                   12'h058, 12'h05C, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [8] = '{ADDR_ID, ADDR_CFG_STATUS, ADDR_STATUS, ADDR_TAG_ERR01,
                                   ADDR_TAG_ERR23, ADDR_DETECT, ADDR_PROFILE_ERR, ADDR_BIST_FAIL};

    // reset values
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(ADDR_WINDOW, 32'h0000_0104, 1'b0);
    apb_expect(ADDR_POWER, '0, 1'b0);
    apb_expect(ADDR_ZONE, 32'h0040_000D, 1'b0);
    apb_expect(ADDR_THRESHOLD, '0, 1'b0);
    for (int h = 0; h < 4; h++)
      apb_expect(ADDR_STEP + 12'(4 * h), '0, h >= LANES);
    apb_expect(ADDR_CFG_STATUS, '0, 1'b0);
    repeat (40) @(posedge apb_pclk);
    apb_expect(ADDR_STATUS, 32'h1, 1'b0);
    apb_expect(ADDR_TAG_ERR01, '0, 1'b0);
    apb_expect(ADDR_TAG_ERR23, '0, 1'b0);
    apb_expect(ADDR_DETECT, '0, 1'b0);
    apb_expect(ADDR_PROFILE_ERR, '0, 1'b0);
    apb_expect(ADDR_BIST_FAIL, '0, 1'b0);

    // fields, reserved bits and ranges
    apb_write(ADDR_WINDOW, 32'hFFFF_D0E8, 1'b0);
    apb_expect(ADDR_WINDOW, 32'h0000_1008, 1'b0);
    apb_read(ADDR_CFG_STATUS, data);
    if (data[0] !== 1'b1)
      fail("CFG_STATUS not pending after a configuration write");
    apb_write(ADDR_WINDOW, 32'h0000_0103, 1'b1);
    apb_write(ADDR_WINDOW, 32'h0000_0111, 1'b1);
    apb_write(ADDR_WINDOW, 32'h0000_0004, 1'b1);
    apb_write(ADDR_WINDOW, 32'h0000_2104, 1'b1);
    apb_write(ADDR_WINDOW, 32'h0000_0910, 1'b1);
    apb_write(ADDR_WINDOW, 32'h0000_3F1F, 1'b1);
    apb_expect(ADDR_WINDOW, 32'h0000_1008, 1'b0);
    apb_write(ADDR_WINDOW, 32'h0000_2004, 1'b0);
    apb_expect(ADDR_WINDOW, 32'h0000_2004, 1'b0);
    apb_write(ADDR_WINDOW, 32'h0000_0810, 1'b0);
    apb_expect(ADDR_WINDOW, 32'h0000_0810, 1'b0);
    apb_write(ADDR_POWER, 32'hFFFF_FFFF, 1'b0);
    apb_expect(ADDR_POWER, 32'h0000_001F, 1'b0);
    apb_write(ADDR_ZONE, 32'hFF80_FC0D | 32'h0001_0000, 1'b0);
    apb_expect(ADDR_ZONE, 32'h0001_000D, 1'b0);
    apb_write(ADDR_ZONE, 32'h0040_0347, 1'b0);
    apb_expect(ADDR_ZONE, 32'h0040_0347, 1'b0);
    apb_write(ADDR_ZONE, 32'h0001_000C, 1'b1);
    apb_write(ADDR_ZONE, 32'h0001_0348, 1'b1);
    apb_write(ADDR_ZONE, 32'h0000_0020, 1'b1);
    apb_write(ADDR_ZONE, 32'h0041_0020, 1'b1);
    apb_write(ADDR_ZONE, 32'h0001_03FF, 1'b1);
    apb_expect(ADDR_ZONE, 32'h0040_0347, 1'b0);
    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 1'b0);
    apb_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 1'b0);
    for (int h = 0; h < 4; h++) begin
      apb_write(ADDR_STEP + 12'(4 * h), 32'hABCD_0000 | 32'(16'h1357 * (h + 1)), h >= LANES);
      apb_expect(ADDR_STEP + 12'(4 * h), h < LANES ? 32'(16'h1357 * (h + 1)) : 32'h0, h >= LANES);
    end
    for (int h = LANES - 1; h >= 0; h--)
      apb_write(ADDR_STEP + 12'(4 * h), 32'(16'h0F1E + 16'h2222 * h), 1'b0);
    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 1'b0);
    for (int h = 0; h < LANES; h++)
      apb_expect(ADDR_STEP + 12'(4 * h), 32'(16'h0F1E + 16'h2222 * h), 1'b0);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_expect(unmapped[i], '0, 1'b1);
    end
    foreach (read_only[i]) begin
      apb_read(read_only[i], data);
      apb_write(read_only[i], ~data, 1'b1);
      if (read_only[i] != ADDR_CFG_STATUS && read_only[i] != ADDR_STATUS)
        apb_expect(read_only[i], data, 1'b0);
    end
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(ADDR_WINDOW, 32'h0000_0810, 1'b0);
    apb_expect(ADDR_POWER, 32'h0000_001F, 1'b0);
    apb_expect(ADDR_ZONE, 32'h0040_0347, 1'b0);
    apb_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 1'b0);

    // tap
    jtag_reset(4);
    idcode_after_trst();
    jtag_ir(4'b1111, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR capture %b", captured));
    shifted = '0;
    jtag_dr(9, 64'h1A5, shifted);
    if (shifted[0] !== 1'b0 || shifted[8:1] !== 8'hA5)
      fail($sformatf("BYPASS shifted out %b", shifted[8:0]));
    jtag_ir(4'b0101, captured);
    jtag_dr(9, 64'h0C3, shifted);
    if (shifted[0] !== 1'b0 || shifted[8:1] !== 8'hC3)
      fail($sformatf("unused instruction shifted out %b, expected BYPASS", shifted[8:0]));
    jtag_ir(4'b0001, captured);
    check_idcode();
    jtag_ir(4'b1000, captured);
    jtag_dr(24, 64'd0, shifted);
    if (shifted[23:0] !== 24'd0)
      fail($sformatf("MBIST register before any run %h", shifted[23:0]));

    // memory test: every bank passes
    start_memory_test();
    wait_memory_test(1'b0);
    jtag_dr(24, 64'd1, shifted);
    if (shifted[2:0] !== 3'b010 || shifted[23:3] !== '0)
      fail($sformatf("MBIST register after the run %h", shifted[23:0]));
    jtag_dr(24, 64'd0, shifted);
    jtag_idle(10);
    jtag_dr(24, 64'd0, shifted);
    if (shifted[1:0] !== 2'b00)
      fail($sformatf("MBIST register after start cleared %h", shifted[23:0]));
    repeat (40) @(posedge apb_pclk);
    apb_read(ADDR_STATUS, data);
    if (data[4:2] !== 3'b000)
      fail($sformatf("STATUS after start cleared %h", data));

    // stalls on every link and wrong tags
    s = random_settings(4, 2);
    s.shift = 4;
    s.threshold = 32'h0100_0000;
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 1000;
    engine_gap_pct = 10;
    fe_stall_pct = 20;
    det_mode = DET_RANDOM;
    det_ready_pct = 60;
    dl_mode = 2;
    tag_error_pending = '{1, 2, 3, 5};
    start_traffic(2);
    wait_drained();
    if (tag_error_pending[0] != 0 || tag_error_pending[3] != 0)
      fail("bench: wrong tags were not all sent");
    check_status(1'b0);
    engine_gap_pct = 0;
    fe_stall_pct = 0;
    det_mode = DET_READY;

    // model vectors with wrong tags
    run_case("tagerr_w4n1");

    // profile order errors, then clean replays
    s = random_settings(4, 2);
    s.threshold = '0;
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 50;
    for (int i = 0; i < 4; i++) begin
      fault_window = engine_sent + (i % 2);
      fault_kind = i + 1;
      fault_hyp = (i == 1) ? 1 : i;
      fault_lag = (i == 1) ? 5 : 100 + 200 * i;
      if (fault_kind >= 3 && fault_hyp == 0 && fault_lag == 0)
        fault_lag = 1;
      start_traffic(1);
      wait_drained();
      check_synchronised(1'b0);
      start_traffic(1);
      wait_drained();
      check_synchronised(1'b1);
    end
    check_status(1'b0);
    if (profile_errors != 4)
      fail($sformatf("bench model counted %0d profile errors", profile_errors));

    // the datapath must come back to idle after abandoned replays, or no configuration loads
    s = random_settings(5, 1);
    configure(s);
    start_traffic(1);
    wait_drained();
    require(count_apb, "apb");
    require(count_jtag, "jtag");
    require(count_record, "records");
    require(count_case_words, "vectors");
  endtask

  // a memory test that must fail the banks of mask, in STATUS, BIST_FAIL and the MBIST register
  task automatic failing_memory_test(logic [19:0] mask);
    logic [63:0] shifted;
    start_memory_test();
    wait_memory_test(1'b0, mask);
    jtag_dr(24, 64'd1, shifted);
    if (shifted[2:0] !== 3'b110 || shifted[22:3] !== mask)
      fail($sformatf("MBIST register after a run that must fail banks %h: %h", mask, shifted[23:0]));
    jtag_dr(24, 64'd0, shifted);
  endtask

  // memory test with one bit of one bank flipped between its write and its read
  task automatic bank_fault(int bank);
    logic [19:0] mask;
    mask = placed_mask;
    mask[bank] = 1'b1;
    bank_read_seen[bank] = 1'b0;
    fault_bank = bank;
    failing_memory_test(mask);
    if (fault_bank != -1)
      fail($sformatf("bench: no fault was placed in bank %0d", bank));
    fault_bank = -1;
  endtask

  // without the probes det_ready rises a fixed time after fe_ready falls
  longint rise_delay = 1;
  longint run_length = 0;
  bit [2:0] offsets_rise = '0;
  bit [2:0] offsets_fall = '0;

  // Records wait in the fifo with det_ready low when the memory test starts. det_ready rises after
  // the run (reference 0), or offset cycles from A_BIST_EN of the fifo's bank rising (1) or falling
  // (2). Only the two output entries may leave, and the rest are dropped and counted.
  task automatic waiting_records(int reference, int offset, int replays);
    logic [63:0] shifted;
    longint seen;
    det_mode = DET_HOLD;
    det_ready_from = -1;
    start_traffic(replays);
    wait_drained();
    note($sformatf("%0d records waiting, %0d dropped", record_expected.size(), records_dropped));

    det_mode = DET_FROM;
    fe_fall = -1;
    fe_fall_armed = 1'b1;
    if (reference == 1)
      det_plan = rise_delay + offset;
    else if (reference == 2)
      det_plan = rise_delay + run_length + offset;
    if (reference != 0 && det_plan < 1)
      det_plan = 1;
    start_memory_test();
    wait_memory_test(1'b0);
    if (reference == 0) begin
      det_ready_from = longint'(cycle) + 20;
      block_from = det_ready_from;
      if (probes) begin
        rise_delay = bank_rise[FIFO_BANK] - fe_fall;
        run_length = bank_fall[FIFO_BANK] - bank_rise[FIFO_BANK];
        note($sformatf("A_BIST_EN of the fifo's bank rises %0d cycles after fe_ready falls and stays %0d cycles",
                       rise_delay, run_length));
      end
    end
    while (det_ready_from < 0 || longint'(cycle) < det_ready_from + 4)
      @(posedge clk_core);
    block_from = -1;

    if (reference == 1 && probes) begin
      seen = det_rise - bank_rise[FIFO_BANK];
      note($sformatf("det_ready rose %0d cycles from A_BIST_EN rising", seen));
      offsets_rise[(seen > 0) ? 2 : (seen == 0) ? 1 : 0] = 1'b1;
    end else if (reference == 2 && probes) begin
      seen = det_rise - bank_fall[FIFO_BANK];
      note($sformatf("det_ready rose %0d cycles from A_BIST_EN falling", seen));
      offsets_fall[(seen > 0) ? 2 : (seen == 0) ? 1 : 0] = 1'b1;
    end
    det_mode = DET_READY;
    jtag_dr(24, 64'd0, shifted);
    wait_drained();
    check_status(1'b0);
  endtask

  // request while the last hypothesis returns, so that records complete during the block
  task automatic records_during_block(bit ready);
    logic [3:0] captured;
    logic [63:0] shifted;
    if (!ready) begin
      det_mode = DET_HOLD;
      start_traffic(1);
      wait_drained();
    end
    start_traffic(1);
    jtag_ir(4'b1000, captured);
    while (!(engine_active && engine_hyp == LANES - 1 && engine_lag >= 310))
      @(posedge clk_core);
    jtag_dr(24, 64'd1, shifted);
    block_from = longint'(cycle) + 12;
    block_guard = ready;
    if (ready && last_due >= block_from - 24)
      fail($sformatf("bench: a record reached the fifo in cycle %0d, too close to the request", last_due));
    wait_memory_test(1'b0);
    block_from = -1;
    block_guard = 1'b0;
    det_mode = DET_READY;
    jtag_dr(24, 64'd0, shifted);
    wait_drained();
    check_status(1'b0);
  endtask

  // memory test: bank faults, and the record fifo in the bank that the test takes over
  task automatic test_bist();
    settings_t s;
    int offsets_before [] = '{-7, -4, -2, -1, 0, 1, 2, 1500};
    int offsets_after [] = '{-1, 0, 1};
    engine_latency_min = 1;
    engine_latency_max = 20;
    dl_mode = 2;

    // stuck-at cells of the SRAM model fail exactly their own banks
    if (placed_mask != '0)
      failing_memory_test(placed_mask);

    // a flipped bit fails exactly its own bank
    if (probes) begin
      bank_fault(LANES - 1);
      bank_fault(LANES - 2);
      bank_fault(FIFO_BANK);
    end

    // ten records in the bank and two in the output entries
    s = random_settings(4, 1);
    s.zone_len = 13;
    s.zone_count = 12;
    s.threshold = '0;
    configure(s);
    waiting_records(0, 0, 1);
    foreach (offsets_before[i])
      waiting_records(1, offsets_before[i], 1);
    foreach (offsets_after[i])
      waiting_records(2, offsets_after[i], 1);

    // a full fifo that has already dropped records
    s.zone_count = 64;
    configure(s);
    waiting_records(1, -1, 2);

    // records that complete while the request waits for the profiles
    s = random_settings(4, 1);
    s.zone_len = 60;
    s.zone_count = 13;
    s.threshold = '0;
    configure(s);
    records_during_block(1'b0);
    records_during_block(1'b1);

    if (probes && (offsets_rise != 3'b111 || offsets_fall != 3'b111))
      fail($sformatf("det_ready rose before, at and after A_BIST_EN rising %b and falling %b, expected 111",
                     offsets_rise, offsets_fall));
    require_probed(count_faults, "bank faults");
    require_probed(count_bank_changes, "A_BIST_EN changes");
    require(count_record, "records");
    if (placed_mask != '0)
      require(count_placed_runs, "memory tests with stuck-at cells");
  endtask

  function automatic bit timing_covered();
    foreach (count_timed[windows, row, kind])
      if (count_timed[windows][row][kind] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // record timing, equal maxima and a reader that lags behind the last hypothesis
  task automatic test_records();
    settings_t s;
    int replays;
    int unsigned reads_before;
    engine_latency_min = 1;
    engine_latency_max = 30;
    dl_mode = 2;

    // equal maxima, saturated sums and a zone that ends at lag 838, from the model's vectors
    run_case("ties_w4n1");
    run_case("ties_w4n2");

    // det_ timing with the fifo empty and det_ready at 1, until every slot parity, kind of last
    // lag and kind of replay has been seen
    foreach (count_timed[windows, row, kind])
      count_timed[windows][row][kind] = 0;
    det_timing = 1'b1;
    replays = 0;
    do begin
      s = random_settings(4, 1 + replays / 2 % 2);
      s.zone_len = 15;
      s.zone_count = 56;
      s.threshold = '0;
      configure(s);
      engine_latency_min = 1 + replays;
      engine_latency_max = 1 + replays;
      start_traffic(1);
      wait_drained();
      replays++;
    end while (replays < 12 && !timing_covered());
    det_timing = 1'b0;
    for (int windows = 0; windows < 2; windows++)
      for (int row = 0; row < 2; row++)
        for (int kind = 0; kind < 3; kind++)
          require(count_timed[windows][row][kind],
                  $sformatf("det_valid timing, %0d-window replay, pair read in m + %0d, %s", windows + 1, 6 + row,
                            kind_name(kind)));
    require_probed(count_replay_steps, "replay number steps");
    engine_latency_min = 1;
    engine_latency_max = 30;

    // records waiting while the last hypothesis of a last window returns, so that refill reads
    // fall in the odd cycles between the compare reads, with a fast and then a slow reader
    s = random_settings(4, 2);
    s.zone_len = 13;
    s.zone_count = 64;
    s.threshold = '0;
    configure(s);
    reads_before = count_fifo_bank_reads;
    for (int i = 0; i < 2; i++) begin
      det_mode = DET_HOLD;
      start_traffic(1);
      wait_drained();
      det_switch_mode = DET_RANDOM;
      det_switch_pct = (i == 0) ? 35 : 6;
      start_traffic(1);
      wait_drained();
      note($sformatf("reader at %0d%%: %0d records dropped so far", det_switch_pct, records_dropped));
    end
    det_mode = DET_READY;
    wait_drained();
    check_status(1'b0);
    require_probed(count_fifo_bank_reads - reads_before, "refill reads between compare reads");
    require(records_dropped, "records dropped by a full fifo");
    require(count_case_words, "vectors");
  endtask

  // zone settings whose last zone is cut to one or two lags at lag 838, so that its record reaches
  // the fifo one or two cycles after the record of the zone before, in both slot parities
  task automatic test_zone_tail();
    settings_t s;
    int lengths [] = '{419, 838, 837, 279, 93, 31, 27, 27};
    int counts [] = '{3, 2, 2, 4, 10, 28, 32, 64};
    int zones;
    int gap;
    int records_before;
    int unsigned close_before [2];
    dl_mode = 2;

    // the slot parity, from the timing of records that are far apart
    s = random_settings(4, 1);
    s.zone_len = 13;
    s.zone_count = 64;
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 1;
    det_timing = 1'b1;
    start_traffic(1);
    wait_drained();
    det_timing = 1'b0;
    if (slot_phase < 0) begin
      fail("no record timing seen, so the slot parity is unknown");
      return;
    end

    foreach (lengths[i]) begin
      s = random_settings(4, 1);
      s.shift = 0;
      s.zone_len = 10'(lengths[i]);
      s.zone_count = 7'(counts[i]);
      configure(s);
      zones = (SUBCARRIERS + lengths[i] - 1) / lengths[i];
      if (zones > counts[i])
        zones = counts[i];
      gap = SUBCARRIERS % lengths[i] - 1;
      close_before = count_close[gap];
      for (int attempt = 0; attempt < 6; attempt++) begin
        engine_latency_min = 1 + attempt;
        engine_latency_max = 1 + attempt;
        records_before = records_this_run;
        start_traffic(1);
        wait_drained(20000);
        if (records_this_run - records_before != zones)
          fail($sformatf("bench: ZONE %0d x %0d gave %0d records in the model, expected %0d", lengths[i], counts[i],
                         records_this_run - records_before, zones));

        // a record that never came would shift every later comparison
        record_expected.delete();
        record_arrival.delete();
        if (count_close[gap][0] > close_before[0] && count_close[gap][1] > close_before[1])
          break;
      end
      if (count_close[gap][0] == close_before[0] || count_close[gap][1] == close_before[1])
        fail($sformatf("ZONE %0d x %0d: records %0d cycles apart not seen in both slot parities", lengths[i],
                       counts[i], gap + 1));
      check_status(1'b0);
    end
    foreach (count_close[apart, row])
      require(count_close[apart][row], $sformatf("records %0d cycles apart, the first %s", apart + 1,
                                                 row ? "in a write slot" : "waiting a cycle for one"));
    require(count_record, "records");
  endtask

  // Done reaches the MBIST register at most eight test_clk cycles and four core cycles after the
  // core sets it. Three more cover the capture edge.
  localparam int BIST_STATUS_CYCLES = 11;
  localparam int BIST_STATUS_CORE_CYCLES = 4;

  // BIST requested in the first of two replays queued on every branch, while the branches with a
  // pause wait that many cycles between their two replays and the others send them back to back
  task automatic skewed_memory_test(int pause [4]);
    string name;
    int samples;
    int longest;
    logic [63:0] shifted;
    realtime requested;
    realtime limit;
    name = $sformatf("pauses %0d, %0d, %0d, %0d", pause[0], pause[1], pause[2], pause[3]);
    samples = int'(cfg_core.window_reps) * int'(cfg_core.windows) * SUBCARRIERS;
    longest = 0;
    for (int b = 0; b < 4; b++) begin
      fe_pause[b] = pause[b];
      fe_pause_at[b] = samples;
      fe_pause_from[b] = -1;
      if (pause[b] > longest)
        longest = pause[b];
    end
    fe_fall = -1;
    fe_fall_armed = 1'b1;
    start_traffic(2);
    while (pos_rep[0] == 0)
      @(posedge clk_core);
    jtag_dr(24, 64'd1, shifted);
    requested = $realtime;
    block_from = longint'(cycle) + 12;

    // the rest of both replays, the readout, the engine and the profiles, then the run itself and
    // the status crossing to the tap
    limit = (2 * samples + longest + 12 + engine_latency_max + LANES * SUBCARRIERS + 20 + 5147 +
             BIST_STATUS_CORE_CYCLES) * core_period + BIST_STATUS_CYCLES * test_period;
    do
      jtag_dr(24, 64'd1, shifted);
    while (shifted[1] !== 1'b1 && $realtime - requested < limit);
    if (shifted[1] !== 1'b1)
      fail($sformatf("%s: BIST not done %0.1f us after the request", name, ($realtime - requested) / 1000.0));
    else if (shifted[22:1] !== 22'd1)
      fail($sformatf("%s: MBIST register at done %h, expected no failing bank", name, shifted[23:0]));
    for (int b = 0; b < 4; b++)
      if (fe_pause_from[b] >= 0 && fe_fall >= fe_pause_from[b] && fe_fall - fe_pause_from[b] <= pause[b])
        note($sformatf("%s: fe_ready fell %0d cycles into the pause of branch %0d", name, fe_fall - fe_pause_from[b],
                       b));
    fe_fall_armed = 1'b0;
    jtag_dr(24, 64'd0, shifted);
    block_from = -1;
    wait_drained(30000);
    check_status(1'b0);
  endtask

  // front ends out of step around a BIST request: one branch late, finely around its fe_ready fall,
  // each branch late, and two branches late
  task automatic test_bist_skew();
    settings_t s;
    logic [3:0] captured;
    int pause [4];
    int fine [] = '{11, 12, 13, 14, 15, 16, 30, 60};
    int first [] = '{0, 0, 1, 2};
    int second [] = '{1, 3, 2, 3};
    s = random_settings(4, 1);
    s.threshold = '0;
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 20;
    dl_mode = 2;
    jtag_ir(4'b1000, captured);

    pause = '{0, 0, 0, 0};
    foreach (fine[i]) begin
      pause[3] = fine[i];
      skewed_memory_test(pause);
    end
    for (int b = 0; b < 3; b++) begin
      pause = '{0, 0, 0, 0};
      pause[b] = 15 * (b + 1);
      skewed_memory_test(pause);
    end
    foreach (first[i]) begin
      pause = '{0, 0, 0, 0};
      pause[first[i]] = 14 + 5 * i;
      pause[second[i]] = 60 - 10 * i;
      skewed_memory_test(pause);
    end

    // every branch served once more after the runs
    start_traffic(1);
    wait_drained();
    check_status(1'b0);
    require(count_record, "records");
  endtask

  // clk_core's last rising edge, so that TAP sequences can start at one phase against it
  realtime core_edge_ns = 0.0;

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  // the next rising edge of test_clk that comes the given share of a core period after clk_core's
  task automatic test_clk_at(real share);
    for (int i = 0; i < 1000; i++) begin
      @(posedge test_clk);
      if ($realtime - core_edge_ns > (share - 0.01) * core_period &&
          $realtime - core_edge_ns < (share + 0.01) * core_period)
        return;
    end
    fail($sformatf("bench: no test_clk edge %0.2f core periods after clk_core's", share));
  endtask

  // A BIST run that finds faulty banks, with the MBIST register captured every 30 test_clk cycles
  // from the request to past done. Each run starts its captures one cycle later than the one
  // before, with the request at the same phase of test_clk against clk_core, so that done comes at
  // the same edge and the runs together capture in every test_clk cycle around it. Two phases.
  task automatic test_bist_capture();
    settings_t s;
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [19:0] mask;
    logic [29:0] offsets_done;
    real shares [] = '{0.1, 0.6};
    realtime limit;
    int offset;
    int after_done;
    bit running_seen;
    bit done_seen;
    limit = (5147 + BIST_STATUS_CORE_CYCLES) * core_period + BIST_STATUS_CYCLES * test_period;
    jtag_ir(4'b1000, captured);
    foreach (shares[phase]) begin
      offsets_done = '0;
      for (int shift = 0; shift < 30; shift++) begin
        mask = placed_mask;
        if (probes) begin
          fault_bank = (shift + phase) % BANKS;
          bank_read_seen[fault_bank] = 1'b0;
          mask[fault_bank] = 1'b1;
        end
        if (mask == '0) begin
          fail("no bank fault to find: the run needs +fault or the probes");
          return;
        end
        test_clk_at(shares[phase]);
        jtag_dr(24, 64'd1, shifted);
        jtag_idle(shift);

        // jtag_dr captures on its fourth test_clk edge and takes 30
        offset = shift + 4;
        running_seen = 1'b0;
        done_seen = 1'b0;
        after_done = 0;
        while (after_done < 3) begin
          jtag_dr(24, 64'd1, shifted);
          if (shifted[23] !== 1'b0)
            fail($sformatf("MBIST register %h: bit 23 set", shifted[23:0]));
          if (shifted[1] === 1'b1) begin
            if (shifted[22:3] !== mask || shifted[2] !== (mask != '0))
              fail($sformatf("capture %0d cycles after the request: MBIST register %h shows done with fail %b and banks %h, expected %h",
                             offset, shifted[23:0], shifted[2], shifted[22:3], mask));
            if (!done_seen)
              offsets_done[offset % 30] = 1'b1;
            done_seen = 1'b1;
          end else if (done_seen) begin
            fail($sformatf("capture %0d cycles after the request: done fell with start still set (%h)", offset,
                           shifted[23:0]));
          end else if (running_seen && shifted[0] !== 1'b1) begin
            fail($sformatf("capture %0d cycles after the request: running and done both 0 (%h)", offset,
                           shifted[23:0]));
          end
          running_seen |= shifted[0] === 1'b1;
          if (done_seen)
            after_done++;
          else if (offset * test_period > limit)
            break;
          offset += 30;
        end
        if (!running_seen || !done_seen)
          fail($sformatf("run %0d: running seen %0d, done seen %0d within %0.1f us", shift, running_seen, done_seen,
                         limit / 1000.0));
        jtag_dr(24, 64'd0, shifted);
        if (probes && fault_bank != -1)
          fail($sformatf("bench: no fault was placed in bank %0d", fault_bank));
        fault_bank = -1;
      end
      if (offsets_done != '1)
        fail($sformatf("bench: at phase %0.1f the first captures that showed done missed cycles %b of the capture period",
                       shares[phase], ~offsets_done));
    end

    // every branch served after the runs
    s = random_settings(4, 1);
    s.threshold = '0;
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 20;
    dl_mode = 2;
    start_traffic(1);
    wait_drained();
    check_status(1'b0);
    require(count_record, "records");
  endtask

  // test_mode changes only with the block in reset
  task automatic set_test_mode(bit value);
    @(negedge test_clk);
    #(test_period / 4.0);
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    count_reset++;
    model_core_reset();
    cfg_apb = default_settings();
    cfg_core = cfg_apb;
    dl_mode = 0;
    dl_in_valid = 1'b0;
    corr_in_valid = 1'b0;
    #(4 * apb_period);
    test_mode = value;
    #(4 * apb_period);
    @(negedge test_clk);
    jtag_trst_n = 1'b1;
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    core_release_ns = $realtime;
    fe_wait_ready_after_reset = 1'b1;
  endtask

  task automatic wait_ready_shift();
    int periods;
    periods = 0;
    while (fe_ready !== 4'b1111 && periods < 200) begin
      shift_slot();
      periods++;
    end
    if (fe_ready !== 4'b1111)
      fail($sformatf("fe_ready %b in test mode, expected every partition ready", fe_ready));
  endtask

  // one sample a shift period on every link, with a wrong subcarrier tag on one of them
  task automatic capture_samples(int samples, int wrong);
    int sent [4];
    int periods;
    logic [3:0] ready;
    sent = '{0, 0, 0, 0};
    periods = 0;
    ready = '0;
    do begin
      shift_slot();
      periods++;
      for (int b = 0; b < 4; b++) begin
        if (fe_valid[b] && ready[b]) begin
          sent[b]++;
          count_accepted++;
        end
        fe_valid[b] = (sent[b] < samples);
        fe_iq[b] = 24'($urandom);
        fe_sc[b] = 10'(sent[b] % SUBCARRIERS) ^ ((sent[b] == wrong) ? 10'h200 : 10'h000);
        fe_rep[b] = 7'(sent[b] / SUBCARRIERS);
      end
      ready = fe_ready;
    end while (fe_valid != 4'b0000 && periods < samples + 200);
    if (fe_valid != 4'b0000)
      fail($sformatf("front ends in capture took %0d, %0d, %0d and %0d of %0d samples",
                     sent[0], sent[1], sent[2], sent[3], samples));
    fe_valid = '0;
  endtask

  // the feedthrough, three top shift edges
  task automatic capture_feedthrough(int periods);
    logic valid [$];
    logic [127:0] data [$];
    for (int i = 0; i < periods; i++) begin
      shift_slot();
      if (i >= 3) begin
        if (dl_out_valid !== valid[i-3] || (valid[i-3] && dl_out_data !== data[i-3]))
          fail($sformatf("feedthrough in capture: valid %b data %h, expected valid %b data %h",
                         dl_out_valid, dl_out_data, valid[i-3], data[i-3]));
        else if (valid[i-3])
          count_feedthrough++;
      end
      dl_in_valid = (i < periods - 3) ? 1'($urandom) : 1'b0;
      dl_in_data = {$urandom, $urandom, $urandom, $urandom};
      valid.push_back(dl_in_valid);
      data.push_back(dl_in_data);
    end
  endtask

  // core reset of 38 ns in capture
  // It must span a top edge: the apb side takes the reset on that edge, and without it the
  // configuration is never resent. It misses the edge of one partition on purpose.
  task automatic capture_reset();
    rst_core_n = 1'b0;
    count_reset++;
    model_core_reset();
    cfg_core = cfg_apb;
    #38;
    if (fe_ready !== 4'b0 || corr_valid !== 4'b0 || det_valid !== 1'b0 || dl_out_valid !== 1'b0)
      fail($sformatf("outputs in a core reset in capture: fe_ready %b corr_valid %b det_valid %b dl_out_valid %b",
                     fe_ready, corr_valid, det_valid, dl_out_valid));
    rst_core_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  // capture mode: every group clocked on its own phase of test_clk divided by 4
  task automatic test_capture();
    settings_t s;
    logic [3:0] captured;
    int streamed;

    set_test_mode(1'b1);
    wait_ready_shift();
    wait_loaded();
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    s = random_settings(4, 1);
    configure(s);
    check_settings_readback();
    capture_feedthrough(12);

    // core resets that span the top's edge and miss one partition's, right after a sample
    for (int b = 0; b < 4; b++) begin
      wait_ready_shift();
      capture_samples(2, 1);
      repeat (24) shift_slot();
      apb_expect(ADDR_TAG_ERR01, 32'h0001_0001, 1'b0);
      apb_expect(ADDR_TAG_ERR23, 32'h0001_0001, 1'b0);
      shift_slot();
      fe_valid = 4'b1111;
      fe_sc = '{10'd2, 10'd2, 10'd2, 10'd2};
      #(13.5 + 5.0 * (4 - b));
      fe_valid = 4'b0000;
      capture_reset();
      repeat (24) shift_slot();
      apb_expect(ADDR_TAG_ERR01, '0, 1'b0);
      apb_expect(ADDR_TAG_ERR23, '0, 1'b0);
    end

    // the same in the middle of a readout, which must stop with the reset
    wait_ready_shift();
    capture_samples(4 * SUBCARRIERS, -1);
    for (int i = 0; i < 2000 && corr_valid[0] !== 1'b1; i++)
      shift_slot();
    if (corr_valid[0] !== 1'b1)
      fail("no readout in capture");
    repeat (100) shift_slot();
    #33.5;
    capture_reset();
    repeat (30) begin
      shift_slot();
      if (corr_valid !== 4'b0)
        fail($sformatf("corr_out valid %b after a core reset in capture", corr_valid));
    end
    if (errors > 0)
      return;
    wait_ready_shift();

    // A core reset of the minimum length that falls between partition 3's edge and the top's next
    // one, 35 ns later, in the middle of a readout. The top's register then takes the partition's
    // corr_valid, which the reset must already have cleared. No other partition's gap holds the
    // minimum length. The reset spans no edge of the top group, so the configuration is not sent
    // again, and a reset across one follows.
    capture_samples(4 * SUBCARRIERS, -1);
    streamed = 0;
    for (int i = 0; i < 2000 && streamed < 4; i++) begin
      shift_slot();
      streamed = (corr_valid[3] === 1'b1) ? streamed + 1 : 0;
    end
    if (streamed < 4)
      fail("no readout of partition 3 in capture");
    if (test_period / 2.0 + 1.5 + 4 * core_period >= 4 * test_period)
      fail("bench: a core reset of the minimum length does not fit after partition 3's edge");
    @(negedge test_phase);
    #(test_period / 2.0 + 1.5);
    rst_core_n = 1'b0;
    count_reset++;
    model_core_reset();
    cfg_core = cfg_apb;
    #(4 * core_period);
    rst_core_n = 1'b1;
    @(negedge test_phase);
    #1.0;
    if (corr_valid[3] !== 1'b0)
      fail("corr_out3_valid 1 at the top's first edge after a core reset that missed partition 3's edges");
    repeat (4) begin
      shift_slot();
      if (corr_valid !== 4'b0)
        fail($sformatf("corr_out valid %b after a core reset in capture", corr_valid));
    end
    capture_reset();
    wait_ready_shift();

    // tap reset from its pin, with tms low so that only the reset leaves BYPASS
    jtag_ir(4'b1111, captured);
    @(posedge test_clk);
    #(test_period / 4.0);
    jtag_tms = 1'b0;
    jtag_trst_n = 1'b0;
    count_reset++;
    #(4 * test_period);
    jtag_trst_n = 1'b1;
    check_idcode();
    wait_ready_shift();

    // back to function
    set_test_mode(1'b0);
    idcode_after_trst();
    wait_loaded();
    s = random_settings(4, 1);
    configure(s);
    engine_latency_min = 1;
    engine_latency_max = 50;
    dl_mode = 2;
    start_traffic(1);
    wait_drained();
    check_status(1'b0);
    require(count_phase, "test_phase periods");
    require(count_stagger, "ready edges in test mode");
    require(count_record, "records");
  endtask

  // one replay whose branches send the given numbers of wrong tags, each at its own rate
  task automatic wrong_tag_replay(int count [4], int pct [4], inout int sent [4]);
    tag_error_pending = count;
    tag_error_pct = pct;
    start_traffic(1);
    wait_drained();
    for (int b = 0; b < 4; b++) begin
      if (tag_error_pending[b] != 0)
        fail($sformatf("bench: branch %0d sent %0d of %0d wrong tags", b, count[b] - tag_error_pending[b],
                       count[b]));
      sent[b] += count[b] - tag_error_pending[b];
      tag_error_pending[b] = 0;
      tag_error_pct[b] = 2;
    end
  endtask

  // TAG_ERR01 and TAG_ERR23 against the wrong tags sent since the core reset
  task automatic check_tag_errors(int sent [4]);
    int expected;
    for (int b = 0; b < 4; b++) begin
      expected = (sent[b] < 65535) ? sent[b] : 65535;
      if (tag_errors[b] != expected)
        fail($sformatf("bench model: branch %0d counts %0d tag errors after %0d wrong tags", b, tag_errors[b],
                       sent[b]));
    end
    check_status(1'b0);
    note($sformatf("tag errors %04h %04h %04h %04h", tag_errors[0], tag_errors[1], tag_errors[2], tag_errors[3]));
  endtask

  // wrong tags on every branch until the counters saturate
  task automatic test_tag_count();
    settings_t s;
    int sent [4] = '{0, 0, 0, 0};
    int to_full [4];
    engine_latency_min = 1;
    engine_latency_max = 300;
    dl_mode = 2;

    // counts from a core reset, since the run follows the control checks
    s = random_settings(16, 2);
    configure(s);
    core_reset();
    wait_loaded();

    // four different counts past 2,048 and 8,192
    s = random_settings(16, 2);
    configure(s);
    wrong_tag_replay('{19569, 14998, 9645, 2876}, '{100, 75, 50, 25}, sent);
    check_tag_errors(sent);
    fe_stall_pct = 5;
    wrong_tag_replay('{7778, 13000, 17000, 22000}, '{40, 60, 80, 100}, sent);
    fe_stall_pct = 0;
    check_tag_errors(sent);

    // one below saturation
    s = random_settings(16, 4);
    configure(s);
    for (int b = 0; b < 4; b++)
      to_full[b] = 65534 - sent[b];
    wrong_tag_replay(to_full, '{100, 100, 100, 100}, sent);
    check_tag_errors(sent);

    // exactly at saturation on branch 0, past it on the others
    s = random_settings(4, 1);
    configure(s);
    wrong_tag_replay('{1, 2, 839, 3356}, '{100, 100, 100, 100}, sent);
    check_tag_errors(sent);
    start_traffic(1);
    wait_drained();
    check_tag_errors(sent);

    // an apb reset keeps the counts, a core reset clears them
    apb_reset();
    repeat (3) @(posedge apb_pclk);
    wait_loaded();
    check_tag_errors(sent);
    configure(s);
    core_reset();
    wait_loaded();
    sent = '{0, 0, 0, 0};
    check_tag_errors(sent);
    wrong_tag_replay('{3, 5, 7, 11}, '{10, 10, 10, 10}, sent);
    check_tag_errors(sent);
    require(count_record, "records");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i < 4; i++) begin
      dl_hist_valid[i] = 1'b0;
      dl_hist_data[i] = '0;
      dl_hist_known[i] = 1'b0;
    end
    read_placed_faults();
    power_on();
    case (test_name)
      "workload": test_workload();
      "fullscale": test_fullscale();
      "edges": test_edges();
      "replays": test_replays();
      "resets_core": test_resets_core();
      "resets_domains": test_resets_domains();
      "resets_sweep": test_resets_sweep();
      "control": begin
        test_control();
        test_tag_count();
      end
      "capture": test_capture();
      "bist": test_bist();
      "records": begin
        test_records();
        test_zone_tail();
      end
      "bist_skew": test_bist_skew();
      "bist_capture": test_bist_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
