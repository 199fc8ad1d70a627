`timescale 1ns/1ps

module xcheck_tb;

  `include "top_ports.svh"

  // control outputs must be 0 or 1 from this many clk_core cycles after the last reset release
  localparam int KNOWN_AFTER_CYCLES = 4;
  localparam int CHECKED_CYCLES = 400;
  localparam int OUTPUTS = 30;

  always #5 test_clk = !test_clk;
  always #3.92 clk_core = !clk_core;
  always #10 apb_pclk = !apb_pclk;

  wire [OUTPUTS-1:0] control = {
    fe0_ready, fe1_ready, fe2_ready, fe3_ready,
    det_valid,
    corr_out0_valid, corr_out1_valid, corr_out2_valid, corr_out3_valid,
    dl_out_valid,
    apb_pready, apb_pslverr,
    jtag_tdo, test_phase,
    scan_out
  };

  function automatic string output_name(int i);
    string names [14] = '{"fe0_ready", "fe1_ready", "fe2_ready", "fe3_ready", "det_valid",
                          "corr_out0_valid", "corr_out1_valid", "corr_out2_valid", "corr_out3_valid",
                          "dl_out_valid", "apb_pready", "apb_pslverr", "jtag_tdo", "test_phase"};
    int position = OUTPUTS - 1 - i;
    return position < 14 ? names[position] : $sformatf("scan_out[%0d]", i);
  endfunction

  int cycle = -1;
  int errors = 0;
  int known_from [OUTPUTS];

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    @(posedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    automatic bit no_reset = $test$plusargs("no_reset");
    det_ready = 1'b1;
    jtag_tms = 1'b1;
    foreach (known_from[i]) known_from[i] = -1;

    // each reset held for its minimum length of its own clock, all clocks running
    #0.5;
    rst_core_n = no_reset;
    apb_presetn = no_reset;
    jtag_trst_n = no_reset;
    if (no_reset) begin
      $display("xcheck: run without reset");
    end
    fork
      begin
        repeat (4) @(posedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        repeat (4) @(posedge test_clk);
        jtag_trst_n = 1'b1;
      end
    join
    $display("xcheck: all resets released at %0t", $realtime);
    @(posedge clk_core);
    cycle = 0;

    // some traffic on the feedthrough and the APB port
    fork
      repeat (CHECKED_CYCLES) begin
        @(posedge clk_core);
        dl_in_valid <= $urandom_range(0, 1);
        dl_in_data <= {4{$urandom}};
      end
      begin
        repeat (20) @(posedge apb_pclk);
        apb_read(12'h000);
        apb_read(12'h040);
        apb_read(12'h0FC);
      end
    join_any
    wait (cycle == CHECKED_CYCLES);

    for (int i = OUTPUTS - 1; i >= 0; i--) begin
      $display("xcheck: %s known from cycle %0d", output_name(i), known_from[i]);
    end
    $display("xcheck: %0d outputs checked from cycle %0d to %0d after reset", OUTPUTS, KNOWN_AFTER_CYCLES,
             CHECKED_CYCLES);
    if (errors != 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "xcheck: %0d unknown values", errors);
    end
    $display("XCHECK PASS");
    $finish;
  end

  // outputs are sampled mid-cycle, away from every clock's edge
  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (known_from[i] < 0 && !$isunknown(control[i])) begin
          known_from[i] = cycle;
        end else if (known_from[i] >= 0 && $isunknown(control[i])) begin
          known_from[i] = -1;
        end
        if (cycle >= KNOWN_AFTER_CYCLES && $isunknown(control[i])) begin
          if (errors < 20) begin
            $error("xcheck: %s is %b in cycle %0d after reset", output_name(i), control[i], cycle);
          end
          errors++;
        end
      end
      cycle++;
    end
  end

  initial begin
    #100us;
    $fatal(1, "xcheck: time out");
  end

endmodule
