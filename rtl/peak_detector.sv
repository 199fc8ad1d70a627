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
  output logic        zone_done,
  output logic [7:0]  replay_number
);

  localparam logic [9:0] LAST_LAG = 10'(SUBCARRIERS - 1);
  localparam logic [1:0] LAST_HYP = 2'(LANES - 1);

  logic        word_clk;
  logic        step_clk;
  logic        current_clk;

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
  logic        step_replay_end;
  logic [1:0]  step_hyp;
  logic [9:0]  step_lag;
  logic [31:0] step_value;

  logic        replace;
  logic [31:0] current_value;
  logic [9:0]  current_lag;
  logic [1:0]  current_hyp;

  logic        record_pending;
  logic        replay_pending;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_hyp <= in_hyp;
    word_lag <= in_lag;
    word_value <= in_value;
  end

  // zone position, counted along the lags; a zone that runs past lag 838 ends there
  assign zone = word_lag == 10'd0 ? 7'd0 : next_zone;
  assign position = word_lag == 10'd0 ? 10'd0 : next_position;
  assign zone_end = position + 10'd1 == cfg_zone_len || word_lag == LAST_LAG;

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
      step_replay_end <= word_valid && word_lag == LAST_LAG;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_zone <= zone[5:0];
    step_start <= position == 10'd0;
    step_end <= zone_end;
    step_hyp <= word_hyp;
    step_lag <= word_lag;
    step_value <= word_value;
  end

  // running maximum of the zone: a greater value, or an equal one from a lower hypothesis
  assign replace = step_start || {step_value, LAST_HYP - step_hyp} > {current_value, LAST_HYP - current_hyp};

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (replace) begin
      current_value <= step_value;
      current_lag <= step_lag;
      current_hyp <= step_hyp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      record_pending <= step_valid && step_end;
      replay_pending <= step_replay_end;
    end
  end

  always_ff @(posedge current_clk) begin
    record_zone <= step_zone;
  end

  // record and replay number
  assign record_valid = record_pending && current_value > cfg_threshold;
  assign zone_done = record_pending;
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
