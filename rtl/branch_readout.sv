module branch_readout
  import prach_pkg::LANES;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   word_valid,
  input  logic [9:0]             word_sc,
  input  logic                   word_window_first,
  input  logic                   word_window_last,
  input  logic [LANES-1:0][31:0] word_data,

  output logic                   corr_valid,
  output logic [9:0]             corr_sc,
  output logic [LANES*32-1:0]    corr_data,
  output logic                   corr_first,
  output logic                   corr_last,
  output logic                   readout_done
);

  localparam logic [9:0] LAST_SC = 10'd838;

  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      corr_valid <= word_valid;
      readout_done <= word_valid && word_window_last && word_sc == LAST_SC;
    end
  end

  // output word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_sc <= '0;
      corr_first <= 1'b0;
      corr_last <= 1'b0;
    end else begin
      corr_sc <= word_sc;
      corr_first <= word_window_first;
      corr_last <= word_window_last;
    end
  end

  always_ff @(posedge word_clk) begin
    corr_data <= word_data;
  end

  // Nothing leaves while the partition is in reset. The check starts at the second falling edge of
  // a reset: a simulator that starts in a random state gives a reset held from time 0 no edge of
  // its own, and the valid takes it at the first rising edge.
  assert property (@(negedge clk) !rst_n && $past(!rst_n) |-> !corr_valid);

endmodule
