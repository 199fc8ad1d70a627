module test_clock_generator (
  input  logic clk,
  input  logic rst_n,
  output logic shift_clk_top,
  output logic shift_clk_b3,
  output logic shift_clk_b2,
  output logic shift_clk_b1,
  output logic shift_clk_b0,
  output logic test_phase
);

  logic [1:0] count;
  logic aligned;

  // the clocks stay low until the first wrap, so the first edge of each is a rising edge in its own slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      aligned <= 1'b0;
      test_phase <= 1'b0;
      shift_clk_top <= 1'b0;
      shift_clk_b2 <= 1'b0;
      shift_clk_b0 <= 1'b0;
    end else begin
      count <= count + 2'd1;
      aligned <= aligned || (count == 2'd3);
      test_phase <= count == 2'd2;
      shift_clk_top <= (count == 2'd3) || (aligned && (count == 2'd0));
      shift_clk_b2 <= aligned && !count[1];
      shift_clk_b0 <= aligned && (count[1] != count[0]);
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_clk_b3 <= 1'b0;
      shift_clk_b1 <= 1'b0;
    end else begin
      shift_clk_b3 <= aligned && !count[1];
      shift_clk_b1 <= aligned && (count[1] != count[0]);
    end
  end

endmodule
