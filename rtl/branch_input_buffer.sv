module branch_input_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [23:0] fe_iq,
  input  logic [9:0]  fe_sc,
  input  logic [6:0]  fe_rep,

  input  logic        cfg_loaded,
  input  logic [4:0]  cfg_window_reps,
  input  logic [5:0]  cfg_windows,
  input  logic        bist_en,
  input  logic        readout_done,

  output logic        sample_valid,
  output logic [23:0] sample_iq,
  output logic [9:0]  sample_sc,
  output logic        sample_first,
  output logic        sample_last,
  output logic        sample_window_first,
  output logic        sample_window_last,

  output logic        sts_busy,
  output logic        sts_tag_error
);

  localparam logic [9:0] LAST_SC = 10'd838;

  logic        link_valid;
  logic [23:0] link_iq;
  logic [9:0]  link_sc;
  logic [6:0]  link_rep;

  logic [9:0]  position_sc;
  logic [6:0]  position_rep;
  logic [4:0]  position_k;
  logic [5:0]  position_window;

  logic        accept;
  logic        rep_end;
  logic        window_last_rep;
  logic        last_window;
  logic        replay_end;
  logic        tag_mismatch;

  logic        replay_active;
  logic        draining;
  logic        replay_active_next;
  logic        draining_next;

  // link registers at the north edge
  assign accept = fe_valid && fe_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_ready <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      fe_ready <= cfg_loaded && !bist_en;
      link_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      link_iq <= fe_iq;
      link_sc <= fe_sc;
      link_rep <= fe_rep;
    end
  end

  // expected position
  assign rep_end = position_sc == LAST_SC;
  assign window_last_rep = position_k == cfg_window_reps - 5'd1;
  assign last_window = position_window == cfg_windows - 6'd1;
  assign replay_end = rep_end && window_last_rep && last_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_sc <= '0;
      position_rep <= '0;
      position_k <= '0;
      position_window <= '0;
    end else if (link_valid) begin
      if (!rep_end) begin
        position_sc <= position_sc + 10'd1;
      end else begin
        position_sc <= '0;
        if (replay_end) begin
          position_rep <= '0;
        end else begin
          position_rep <= position_rep + 7'd1;
        end
        if (window_last_rep) begin
          position_k <= '0;
          if (last_window) begin
            position_window <= '0;
          end else begin
            position_window <= position_window + 6'd1;
          end
        end else begin
          position_k <= position_k + 5'd1;
        end
      end
    end
  end

  // broadcast register toward the lanes
  assign tag_mismatch = (link_sc != position_sc) || (link_rep != position_rep);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sts_tag_error <= 1'b0;
    end else begin
      sample_valid <= link_valid;
      sts_tag_error <= link_valid && tag_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      sample_iq <= link_iq;
      sample_sc <= position_sc;
      sample_first <= position_k == 5'd0;
      sample_last <= window_last_rep;
      sample_window_first <= position_window == 6'd0;
      sample_window_last <= last_window;
    end
  end

  // busy from the first accepted sample to the last readout word
  assign replay_active_next = accept || (replay_active && !(link_valid && replay_end));
  assign draining_next = (link_valid && replay_end) || (draining && !readout_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      draining <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      replay_active <= replay_active_next;
      draining <= draining_next;
      sts_busy <= replay_active_next || draining_next;
    end
  end

endmodule
