module branch_port_register
  import prach_pkg::LANES;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_load_enable,
  input  logic [65+16*LANES-1:0] cfg_data,
  input  logic                   cfg_loaded_in,
  input  logic                   bist_busy,
  input  logic                   branch_busy,
  input  logic                   branch_behind,

  input  logic                   bist_en_next,
  input  logic                   bist_men_next,
  input  logic                   bist_wen_next,
  input  logic                   bist_ren_next,
  input  logic [8:0]             bist_addr_next,
  input  logic                   bist_data_next,
  input  logic                   bist_clear_next,

  output logic                   cfg_loaded,
  output logic [4:0]             cfg_window_reps,
  output logic [5:0]             cfg_windows,
  output logic [16*LANES-1:0]    cfg_step,

  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [8:0]             bist_addr,
  output logic                   bist_data,
  output logic                   bist_clear
);

  logic load_clk;

  // the partition's share of the configuration shadow
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (cfg_load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_window_reps <= 5'd4;
      cfg_windows <= 6'd1;
      cfg_step <= '0;
    end else if (cfg_load_enable) begin
      cfg_window_reps <= cfg_data[4:0];
      cfg_windows <= cfg_data[10:5];
      cfg_step <= cfg_data[65+16*LANES-1:65];
    end
  end

  // a pending bist holds the partition only between replays, and not while it is behind another
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
    end else begin
      cfg_loaded <= cfg_loaded_in && !(bist_busy && !branch_busy && !branch_behind);
    end
  end

  // copy of the controller's command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= bist_en_next;
      bist_men <= bist_men_next;
      bist_wen <= bist_wen_next;
      bist_ren <= bist_ren_next;
      bist_addr <= bist_addr_next;
      bist_data <= bist_data_next;
      bist_clear <= bist_clear_next;
    end
  end

endmodule
