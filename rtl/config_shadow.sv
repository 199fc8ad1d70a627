module config_shadow
  import prach_pkg::LANES;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     apb_reset_n,
  input  logic                     scan_en,

  input  logic                     cfg_req,
  input  logic [65+16*LANES-1:0]   cfg_data,
  output logic                     cfg_ack,

  input  logic                     datapath_idle,

  output logic                     cfg_load_enable,
  output logic                     cfg_loaded,
  output logic [4:0]               cfg_shift,
  output logic [9:0]               cfg_zone_len,
  output logic [6:0]               cfg_zone_count,
  output logic [31:0]              cfg_threshold
);

  logic apb_running;
  logic req_sync;
  logic load_clk;

  // The apb reset is taken as a level through a synchronizer. Asserted asynchronously, it would
  // reach the load's registers at different times and split a load.
  sync_2ff u_apb_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_reset_n),
    .q(apb_running)
  );

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(req_sync)
  );

  // the holding register is stable while req is high, and each partition's copy of its fields
  // loads on the same cycle
  assign cfg_load_enable = req_sync && !cfg_ack && datapath_idle && apb_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
    end else if (cfg_load_enable) begin
      cfg_ack <= 1'b1;
      cfg_loaded <= 1'b1;
    end else if (!req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // shadow fields
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (cfg_load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shift <= 5'd0;
      cfg_zone_len <= 10'd13;
      cfg_zone_count <= 7'd64;
      cfg_threshold <= 32'd0;
    end else if (cfg_load_enable) begin
      cfg_shift <= cfg_data[15:11];
      cfg_zone_len <= cfg_data[25:16];
      cfg_zone_count <= cfg_data[32:26];
      cfg_threshold <= cfg_data[64:33];
    end
  end

endmodule
