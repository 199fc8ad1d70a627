module correlation_output
  import prach_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [9:0]            in_sc,
  input  logic [LANES*32-1:0]   in_data,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_busy,
  input  logic                  in_tag_error,
  output logic                  out_valid,
  output logic [9:0]            out_sc,
  output logic [LANES*32-1:0]   out_data,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  busy,
  output logic                  tag_error
);

  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      busy <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      out_valid <= in_valid;
      busy <= in_busy;
      tag_error <= in_tag_error;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_sc <= in_sc;
    out_data <= in_data;
    out_first <= in_first;
    out_last <= in_last;
  end

endmodule
