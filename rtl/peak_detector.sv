module peak_detector
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  cfg_zone_len,
  input  logic [6:0]  cfg_zone_count,
  input  logic [31:0] cfg_threshold,
  input  logic        in_valid,
  input  logic [1:0]  in_hyp,
  input  logic [9:0]  in_lag,
  input  logic [31:0] in_value,
  output logic        record_valid,
  output logic [5:0]  record_zone,
  output logic [9:0]  record_lag,
  output logic [1:0]  record_hyp,
  output logic [31:0] record_peak,
  output logic [7:0]  record_replay,
  output logic [7:0]  replay_number
);

  localparam logic [9:0] LAST_LAG = 10'(SUBCARRIERS - 1);
  localparam logic [1:0] LAST_HYP = 2'(LANES - 1);
  localparam int ZONES = 64;

  logic        word_valid;
  logic [1:0]  word_hyp;
  logic [9:0]  word_lag;
  logic [31:0] word_value;

  logic [6:0]  next_zone;
  logic [9:0]  next_position;
  logic [6:0]  zone;
  logic [9:0]  position;
  logic        zone_end;

  logic        step_valid;
  logic [5:0]  step_zone;
  logic        step_start;
  logic        step_end;
  logic        step_first_hyp;
  logic        step_last_hyp;
  logic        step_replay_end;
  logic [1:0]  step_hyp;
  logic [9:0]  step_lag;
  logic [31:0] step_value;

  logic [5:0]  read_zone;
  logic [31:0] entry_value;
  logic [9:0]  entry_lag;
  logic [1:0]  entry_hyp;

  logic        forward_current;
  logic        base_valid;
  logic [31:0] base_value;
  logic [9:0]  base_lag;
  logic [1:0]  base_hyp;
  logic        replace;

  logic [31:0] current_value;
  logic [9:0]  current_lag;
  logic [1:0]  current_hyp;
  logic        ended_valid;
  logic [5:0]  ended_zone;

  logic        table_write;
  logic        record_pending;
  logic [5:0]  write_zone;
  logic        replay_pending;

  logic [ZONES-1:0] entry_clock;
  logic [31:0] table_value [ZONES];
  logic [9:0]  table_lag [ZONES];
  logic [1:0]  table_hyp [ZONES];

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_hyp <= in_hyp;
      word_lag <= in_lag;
      word_value <= in_value;
    end
  end

  // zone position, counted along the lags of each profile
  assign zone = word_lag == 10'd0 ? 7'd0 : next_zone;
  assign position = word_lag == 10'd0 ? 10'd0 : next_position;
  assign zone_end = position + 10'd1 == cfg_zone_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_zone <= 7'd0;
      next_position <= 10'd0;
    end else if (word_valid) begin
      if (zone_end) begin
        next_zone <= zone == 7'd127 ? zone : zone + 7'd1;
        next_position <= 10'd0;
      end else begin
        next_zone <= zone;
        next_position <= position + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_replay_end <= 1'b0;
    end else begin
      step_valid <= word_valid && zone < cfg_zone_count;
      step_replay_end <= word_valid && word_hyp == LAST_HYP && word_lag == LAST_LAG;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      step_zone <= zone[5:0];
      step_start <= position == 10'd0;
      step_end <= zone_end;
      step_first_hyp <= word_hyp == 2'd0;
      step_last_hyp <= word_hyp == LAST_HYP;
      step_hyp <= word_hyp;
      step_lag <= word_lag;
      step_value <= word_value;
    end
  end

  // table prefetch for the next zone start, with the pending write forwarded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_zone <= 6'd0;
    end else if (word_valid) begin
      if (word_lag == LAST_LAG) begin
        read_zone <= 6'd0;
      end else if (zone_end) begin
        read_zone <= 6'(zone + 7'd1);
      end else begin
        read_zone <= zone[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write && write_zone == read_zone) begin
      entry_value <= current_value;
      entry_lag <= current_lag;
      entry_hyp <= current_hyp;
    end else begin
      entry_value <= table_value[read_zone];
      entry_lag <= table_lag[read_zone];
      entry_hyp <= table_hyp[read_zone];
    end
  end

  // running maximum of the zone
  assign forward_current = ended_valid && ended_zone == step_zone;
  assign base_valid = !step_start || !step_first_hyp;
  assign base_value = step_start && !forward_current ? entry_value : current_value;
  assign base_lag = step_start && !forward_current ? entry_lag : current_lag;
  assign base_hyp = step_start && !forward_current ? entry_hyp : current_hyp;
  assign replace = !base_valid || step_value > base_value;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      current_value <= replace ? step_value : base_value;
      current_lag <= replace ? step_lag : base_lag;
      current_hyp <= replace ? step_hyp : base_hyp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_valid <= 1'b0;
      table_write <= 1'b0;
      record_pending <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      ended_valid <= step_valid && step_end;
      table_write <= step_valid && step_end && !step_last_hyp;
      record_pending <= step_valid && step_end && step_last_hyp;
      replay_pending <= step_replay_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      ended_zone <= step_zone;
    end
  end

  assign write_zone = ended_zone;

  // zone table, one gated clock per entry
  for (genvar z = 0; z < ZONES; z++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write && write_zone == 6'(z)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[z])
    );

    logic [31:0] stored_value;
    logic [9:0]  stored_lag;
    logic [1:0]  stored_hyp;

    always_ff @(posedge entry_clock[z]) begin
      stored_value <= current_value;
      stored_lag <= current_lag;
      stored_hyp <= current_hyp;
    end

    assign table_value[z] = stored_value;
    assign table_lag[z] = stored_lag;
    assign table_hyp[z] = stored_hyp;
  end

  // record and replay number
  assign record_valid = record_pending && current_value > cfg_threshold;
  assign record_zone = ended_zone;
  assign record_lag = current_lag;
  assign record_hyp = current_hyp;
  assign record_peak = current_value;
  assign record_replay = replay_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_number <= 8'd0;
    end else if (replay_pending) begin
      replay_number <= replay_number + 8'd1;
    end
  end

endmodule
