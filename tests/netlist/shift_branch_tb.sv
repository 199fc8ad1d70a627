`timescale 1ns/1ps

module shift_branch_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  prach_branch dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_valid(1'b0),
    .fe_ready(),
    .fe_iq(24'd0),
    .fe_sc(10'd0),
    .fe_rep(7'd0),
    .corr_valid(),
    .corr_sc(),
    .corr_data(),
    .corr_first(),
    .corr_last(),
    .cfg_loaded(1'b0),
    .cfg_window_reps(5'd4),
    .cfg_windows(6'd1),
    .cfg_step(64'd0),
    .sts_busy(),
    .sts_tag_error(),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'd0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "shift_pattern.svh"

  // tester cycle of 40 ns: strobe at 0, new scan_in at 2, shift edge at 10
  initial begin
    int shifts;
    int stream;
    logic [15:0] intended;
    logic [15:0] strobed;

    setup_pattern(shifts, stream);

    repeat (2) begin
      #10 clk = 1'b1;
      #20 clk = 1'b0;
      #10;
    end
    rst_n = 1'b1;
    scan_en = 1'b1;

    for (int n = 0; n < shifts; n++) begin
      strobed = scan_out;
      #2;
      intended = pattern(n);
      scan_in = applied(intended);
      record(stream, n, intended, strobed, '{default: '0});
      #8 clk = 1'b1;
      #20 clk = 1'b0;
      #10;
    end

    $fclose(stream);
    $display("shift: %0d cycles of 40 ns written", shifts);
    $finish;
  end

endmodule
