module apb_registers
  import prach_pkg::LANES;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_reset_n,
  input  logic                     test_mode,
  input  logic                     scan_en,

  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  output logic                     cfg_req,
  input  logic                     cfg_ack,
  output logic [65+16*LANES-1:0]   cfg_data,

  output logic                     status_req,
  input  logic                     status_ack,
  input  logic [129:0]             status_data
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_POWER = 12'h008;
  localparam logic [11:0] ADDR_ZONE = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_CFG_STATUS = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_TAG_ERR01 = 12'h044;
  localparam logic [11:0] ADDR_TAG_ERR23 = 12'h048;
  localparam logic [11:0] ADDR_DETECT = 12'h04C;
  localparam logic [11:0] ADDR_PROFILE_ERR = 12'h050;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h5052_4143;

  logic core_rst_n;
  logic cfg_ack_sync;
  logic status_ack_sync;

  logic [4:0] window_reps;
  logic [5:0] windows;
  logic [4:0] power_shift;
  logic [9:0] zone_len;
  logic [6:0] zone_count;
  logic [31:0] threshold;
  logic [15:0] step [LANES];
  logic dirty;
  logic out_of_reset;
  logic [129:0] snapshot;

  logic [31:0] read_value;
  logic mapped;
  logic writable;
  logic core_backed;
  logic step_hit;
  logic [10:0] reps_times_windows;
  logic window_ok;
  logic zone_ok;
  logic range_ok;
  logic access_error_next;

  logic access_valid;
  logic access_error;
  logic access_core;
  logic access_write;
  logic [31:0] read_data;
  logic blocked;
  logic write_commit;
  logic transfer_start;
  logic [65+16*LANES-1:0] cfg_image;

  logic setup;
  logic snapshot_load;
  logic setup_clk;
  logic config_clk;
  logic holding_clk;
  logic snapshot_clk;

  // core reset as seen on the apb clock, asserted at once
  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(core_reset_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  sync_2ff u_cfg_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // range checks on the write data
  assign reps_times_windows = {6'd0, pwdata[4:0]} * {5'd0, pwdata[13:8]};
  assign window_ok = (pwdata[4:0] >= 5'd4) && (pwdata[4:0] <= 5'd16) && (pwdata[13:8] >= 6'd1) && (pwdata[13:8] <= 6'd32) && (reps_times_windows <= 11'd128);
  assign zone_ok = (pwdata[9:0] >= 10'd13) && (pwdata[9:0] <= 10'd839) && (pwdata[22:16] >= 7'd1) && (pwdata[22:16] <= 7'd64);

  // address decode and read mux
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    core_backed = 1'b0;
    range_ok = 1'b1;
    step_hit = 1'b0;
    for (int h = 0; h < LANES; h++) begin
      if (paddr == 12'h020 + 12'(4 * h)) begin
        step_hit = 1'b1;
        read_value = {16'd0, step[h]};
      end
    end
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_WINDOW: begin
        read_value = {18'd0, windows, 3'd0, window_reps};
        writable = 1'b1;
        range_ok = window_ok;
      end
      ADDR_POWER: begin
        read_value = {27'd0, power_shift};
        writable = 1'b1;
      end
      ADDR_ZONE: begin
        read_value = {9'd0, zone_count, 6'd0, zone_len};
        writable = 1'b1;
        range_ok = zone_ok;
      end
      ADDR_THRESHOLD: begin
        read_value = threshold;
        writable = 1'b1;
      end
      ADDR_CFG_STATUS: begin
        read_value = {30'd0, !core_rst_n, dirty | cfg_req | cfg_ack_sync};
      end
      ADDR_STATUS: begin
        read_value = {26'd0, snapshot[129], snapshot[4:0]};
        core_backed = 1'b1;
      end
      ADDR_TAG_ERR01: begin
        read_value = snapshot[36:5];
        core_backed = 1'b1;
      end
      ADDR_TAG_ERR23: begin
        read_value = snapshot[68:37];
        core_backed = 1'b1;
      end
      ADDR_DETECT: begin
        read_value = {8'd0, snapshot[92:69]};
        core_backed = 1'b1;
      end
      ADDR_PROFILE_ERR: begin
        read_value = {16'd0, snapshot[108:93]};
        core_backed = 1'b1;
      end
      ADDR_BIST_FAIL: begin
        read_value = {12'd0, snapshot[128:109]};
        core_backed = 1'b1;
      end
      default: begin
        mapped = step_hit;
        writable = step_hit;
      end
    endcase
  end

  assign access_error_next = !mapped || (pwrite && (!writable || !range_ok));

  // setup phase decides the response, access phase only presents it
  assign setup = psel && !penable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= setup;
    end
  end

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_error <= 1'b0;
      access_core <= 1'b0;
      access_write <= 1'b0;
      read_data <= '0;
    end else begin
      access_error <= access_error_next;
      access_core <= core_backed;
      access_write <= pwrite && !access_error_next;
      read_data <= pwrite ? 32'd0 : read_value;
    end
  end

  // an access whose setup edge fell in reset is refused, because nothing was decoded for it
  assign blocked = !access_valid || (access_core && !core_rst_n);
  assign prdata = blocked ? 32'd0 : read_data;
  assign pslverr = psel && penable && (access_error || blocked);
  assign pready = 1'b1;
  assign write_commit = psel && penable && access_valid && access_write;

  // configuration registers
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_commit),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_reps <= 5'd4;
      windows <= 6'd1;
      power_shift <= 5'd0;
      zone_len <= 10'd13;
      zone_count <= 7'd64;
      threshold <= 32'd0;
      for (int h = 0; h < LANES; h++) begin
        step[h] <= 16'd0;
      end
    end else begin
      if (paddr == ADDR_WINDOW) begin
        window_reps <= pwdata[4:0];
        windows <= pwdata[13:8];
      end
      if (paddr == ADDR_POWER) begin
        power_shift <= pwdata[4:0];
      end
      if (paddr == ADDR_ZONE) begin
        zone_len <= pwdata[9:0];
        zone_count <= pwdata[22:16];
      end
      if (paddr == ADDR_THRESHOLD) begin
        threshold <= pwdata;
      end
      for (int h = 0; h < LANES; h++) begin
        if (paddr == 12'h020 + 12'(4 * h)) begin
          step[h] <= pwdata[15:0];
        end
      end
    end
  end

  always_comb begin
    cfg_image = '0;
    cfg_image[4:0] = window_reps;
    cfg_image[10:5] = windows;
    cfg_image[15:11] = power_shift;
    cfg_image[25:16] = zone_len;
    cfg_image[32:26] = zone_count;
    cfg_image[64:33] = threshold;
    for (int h = 0; h < LANES; h++) begin
      cfg_image[65+16*h +: 16] = step[h];
    end
  end

  // configuration transfer, four-phase
  assign transfer_start = dirty && out_of_reset && !cfg_req && !cfg_ack_sync && core_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else if (!core_rst_n) begin
      dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (write_commit) begin
        dirty <= 1'b1;
      end else if (transfer_start) begin
        dirty <= 1'b0;
      end
      if (transfer_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_req && cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // no reset on the holding register: a reset edge would change it under a core load in progress
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    cfg_data <= cfg_image;
  end

  // status snapshot, refreshed continuously
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
    end else if (status_req && status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  assign snapshot_load = !core_rst_n || (status_req && status_ack_sync);

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (!core_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= status_data;
    end
  end

endmodule
