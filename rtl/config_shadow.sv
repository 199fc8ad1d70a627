module config_shadow
  import prach_pkg::LANES;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     apb_reset_n,
  input  logic                     test_mode,
  input  logic                     scan_en,

  input  logic                     cfg_req,
  input  logic [65+16*LANES-1:0]   cfg_data,
  output logic                     cfg_ack,

  input  logic                     datapath_idle,

  output logic                     cfg_load_enable,
  output logic                     cfg_load,
  output logic                     cfg_loaded,
  output logic [4:0]               cfg_shift,
  output logic [9:0]               cfg_zone_len,
  output logic [6:0]               cfg_zone_count,
  output logic [31:0]              cfg_threshold
);

  logic apb_rst_n;
  logic req_sync;
  logic load_clk;

  // apb reset as seen on the core clock, asserted at once
  reset_sync u_apb_reset (
    .clk(clk),
    .rst_in_n(apb_reset_n),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(req_sync)
  );

  // The holding register is stable while req is high, and a reset of the apb side blocks the load.
  // Each partition's copy of its fields loads on the same cycle. The clock gates of the loaded
  // fields open without the apb reset, which asserts asynchronously and could cut a gated clock
  // pulse short, and the reset blocks the load at the registers' data instead.
  assign cfg_load_enable = req_sync && !cfg_ack && datapath_idle;
  assign cfg_load = cfg_load_enable && apb_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
    end else if (cfg_load) begin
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
    end else if (cfg_load) begin
      cfg_shift <= cfg_data[15:11];
      cfg_zone_len <= cfg_data[25:16];
      cfg_zone_count <= cfg_data[32:26];
      cfg_threshold <= cfg_data[64:33];
    end
  end

endmodule
