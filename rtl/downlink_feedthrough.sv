module downlink_feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         west_valid;
  logic [127:0] west_data;
  logic         mid_valid;
  logic [127:0] mid_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      mid_valid <= west_valid;
      out_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= in_data;
    mid_data <= west_data;
    out_data <= mid_data;
  end

endmodule
