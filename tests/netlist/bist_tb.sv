`timescale 1ns/1ps

module bist_tb;

  `include "top_ports.svh"

  bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_pin_check u_pin_check (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN)
  );

  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam int BANKS = 20;

  always #5 test_clk = !test_clk;
  always #3.92 clk_core = !clk_core;
  always #10 apb_pclk = !apb_pclk;

  // TMS and TDI change on the falling edge, TDO is read at the rising edge
  task automatic clock_tap(input logic tms, input logic tdi, output logic tdo);
    @(negedge test_clk);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge test_clk);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int cycles);
    logic unused;
    repeat (cycles) clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(logic [3:0] instruction);
    logic unused;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, instruction[i], unused);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input logic [23:0] data, output logic [23:0] captured);
    logic unused;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 24; i++) begin
      clock_tap(i == 23, data[i], captured[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  initial begin
    logic [23:0] status;
    logic [BANKS-1:0] expected;
    automatic int fault_bank = -1;
    automatic int polls = 0;
    automatic int errors = 0;
    realtime started;

    // the expected failing bank is the injected one unless given apart from it
    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("expect_fail_bank=%d", fault_bank));
    expected = '0;
    if (fault_bank >= 0) begin
      expected[fault_bank] = 1'b1;
    end
    det_ready = 1'b1;
    jtag_tms = 1'b1;

    // a read command held on one partition's BIST port, for the failing run of the SRAM pin check
    if ($test$plusargs("force_bist_read")) begin
      $display("bist: bist_men and bist_ren of u_branch1 forced to 1");
      force dut.u_branch1.bist_men = 1'b1;
      force dut.u_branch1.bist_ren = 1'b1;
    end

    // resets at their minimum length, all clocks running
    #0.5;
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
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
    repeat (40) @(posedge clk_core);

    // Test-Logic-Reset, then Run-Test/Idle
    begin
      logic unused;
      repeat (5) clock_tap(1'b1, 1'b0, unused);
    end
    tap_idle(2);
    shift_ir(IR_MBIST);
    shift_dr(24'd1, status);
    started = $realtime;
    $display("bist: started through the TAP at %0t", $realtime);

    do begin
      tap_idle(500);
      shift_dr(24'd1, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 40);

    $display("bist: after %0d polls, %.1f us: running %b done %b fail %b banks %b", polls,
             ($realtime - started) / 1000.0, status[0], status[1], status[2], status[22:3]);
    if (status[1] !== 1'b1) begin
      $error("bist: not done");
      errors++;
    end
    if (status[2] !== (fault_bank >= 0)) begin
      $error("bist: fail is %b", status[2]);
      errors++;
    end
    if (status[22:3] !== expected) begin
      $error("bist: bank fail bits %b, expected %b", status[22:3], expected);
      errors++;
    end

    // start cleared: done falls, the fail bits stay
    shift_dr(24'd0, status);
    tap_idle(20);
    shift_dr(24'd0, status);
    if (status[1] !== 1'b0 || status[22:3] !== expected) begin
      $error("bist: after clearing start, done %b and banks %b", status[1], status[22:3]);
      errors++;
    end

    summary(errors);
    $finish;
  end

  task automatic summary(int errors);
    int lowest = 1 << 30;
    int highest = 0;
    int violations;
    violations = sram_check_pkg::violations;
    for (int bank = 0; bank < BANKS; bank++) begin
      lowest = sram_check_pkg::bist_accesses[bank] < lowest ? sram_check_pkg::bist_accesses[bank] : lowest;
      highest = sram_check_pkg::bist_accesses[bank] > highest ? sram_check_pkg::bist_accesses[bank] : highest;
      if (sram_check_pkg::found[bank] != 1) begin
        $error("bist: bank %0d has %0d SRAM macros", bank, sram_check_pkg::found[bank]);
        errors++;
      end
      if (sram_check_pkg::enable_changes[bank] != 2) begin
        $error("bist: A_BIST_EN of bank %0d changed %0d times", bank, sram_check_pkg::enable_changes[bank]);
        errors++;
      end
    end
    $display("bist: %0d to %0d BIST accesses a bank, %0d accesses next to an A_BIST_EN change",
             lowest, highest, violations);
    $display("BIST %s", (errors == 0 && violations == 0) ? "PASS" : "FAIL");
    if (errors != 0 || violations != 0) begin
      $fatal(1, "bist: failed");
    end
  endtask

  initial begin
    #400us;
    $fatal(1, "bist: time out");
  end

endmodule
