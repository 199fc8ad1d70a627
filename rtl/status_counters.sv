module status_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         status_req,
  output logic         status_ack,
  output logic [129:0] status_data,

  input  logic         cfg_loaded,
  input  logic         datapath_idle,
  input  logic [3:0]   tag_error,
  input  logic [6:0]   records_lost,
  input  logic         profile_error,
  input  logic         profile_sync,
  input  logic [7:0]   replay,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [19:0]  bist_bank_fail
);

  logic req_sync;
  logic [15:0] tag_errors [4];
  logic [15:0] records_dropped;
  logic [15:0] profile_errors;
  logic capture;
  logic [16:0] drop_sum;
  logic count_load;
  logic count_clk;
  logic status_clk;

  assign drop_sum = {1'b0, records_dropped} + 17'(records_lost);

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_req),
    .q(req_sync)
  );

  // saturating event counters
  assign count_load = tag_error != 4'd0 || records_lost != 7'd0 || profile_error;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        tag_errors[b] <= 16'd0;
      end
      records_dropped <= 16'd0;
      profile_errors <= 16'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (tag_error[b] && (tag_errors[b] != 16'hFFFF)) begin
          tag_errors[b] <= tag_errors[b] + 16'd1;
        end
      end
      records_dropped <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      if (profile_error && (profile_errors != 16'hFFFF)) begin
        profile_errors <= profile_errors + 16'd1;
      end
    end
  end

  // holding register, four-phase with the apb side
  assign capture = req_sync && !status_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (capture) begin
      status_ack <= 1'b1;
    end else if (!req_sync) begin
      status_ack <= 1'b0;
    end
  end

  // no reset on the holding register: a reset edge would change it under an apb load in progress
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data[0] <= cfg_loaded;
    status_data[1] <= !datapath_idle;
    status_data[2] <= bist_busy;
    status_data[3] <= bist_done;
    status_data[4] <= bist_fail;
    status_data[20:5] <= tag_errors[0];
    status_data[36:21] <= tag_errors[1];
    status_data[52:37] <= tag_errors[2];
    status_data[68:53] <= tag_errors[3];
    status_data[84:69] <= records_dropped;
    status_data[92:85] <= replay;
    status_data[108:93] <= profile_errors;
    status_data[128:109] <= bist_bank_fail;
    status_data[129] <= profile_sync;
  end

endmodule
