`timescale 1ns/1ps

module shift_top_tb;

  `include "top_ports.svh"
  `include "shift_pattern.svh"

  always #5 test_clk = !test_clk;
  always #3.92 clk_core = !clk_core;
  always #10 apb_pclk = !apb_pclk;

  // A tester cycle starts at the test_clk rising edge where test_phase rises. The scan outputs are
  // strobed there, the top shifts 10 ns later and scan_in changes 2 ns after the top's edge.
  initial begin
    int shifts;
    int stream;
    logic [15:0] intended;
    logic [15:0] strobed;
    logic [15:0] taps [4];

    setup_pattern(shifts, stream);
    test_mode = 1'b1;
    scan_en = 1'b0;
    jtag_tms = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;

    repeat (4) @(posedge test_clk);
    @(negedge test_clk);
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;

    // one capture cycle, then scan_en rises at the falling edge 25 ns after the top's edge
    @(posedge test_phase);
    #35;
    scan_en = 1'b1;

    for (int n = 0; n < shifts; n++) begin
      @(posedge test_phase);
      strobed = scan_out;
      taps[0] = dut.u_branch0.scan_out;
      taps[1] = dut.u_branch1.scan_out;
      taps[2] = dut.u_branch2.scan_out;
      taps[3] = dut.u_branch3.scan_out;
      #12;
      intended = pattern(n);
      scan_in = applied(intended);
      record(stream, n, intended, strobed, taps);
    end

    $fclose(stream);
    $display("shift: %0d cycles of 40 ns written", shifts);
    $finish;
  end

  // each partition's clock pin must rise 5, 10, 15 and 20 ns after the top's edge
  realtime top_edge = -1.0;
  int stagger_checked = 0;

  always @(negedge test_phase) begin
    top_edge = $realtime;
  end

  task automatic check_stagger(string group, realtime expected);
    if (top_edge < 0.0) begin
      return;
    end
    if ($realtime - top_edge != expected) begin
      $error("shift: %s clock rose %.2f ns after the top's edge, %.2f expected", group,
             $realtime - top_edge, expected);
    end
    stagger_checked++;
  endtask

  always @(posedge dut.u_branch3.clk) check_stagger("u_branch3", 5.0);
  always @(posedge dut.u_branch2.clk) check_stagger("u_branch2", 10.0);
  always @(posedge dut.u_branch1.clk) check_stagger("u_branch1", 15.0);
  always @(posedge dut.u_branch0.clk) check_stagger("u_branch0", 20.0);

  final begin
    $display("shift: %0d partition clock edges checked against the top's edge", stagger_checked);
  end

  initial begin
    #1ms;
    $fatal(1, "shift: test_phase stopped");
  end

endmodule
