// probes bound into the design by module name, so that they find the same banks and partitions in
// the RTL and in a flattened netlist

module bank_probe (
  input logic clk,
  input logic access,
  input logic bist,
  input logic bist_read,
  input logic read
);

  int bank;

  initial begin
    bank = prach_tb.bank_of($sformatf("%m"));
    if (bank < 0)
      prach_tb.fail($sformatf("bench: no bank number in %m"));
  end

  always @(posedge clk)
    if (bank >= 0)
      prach_tb.check_bank(bank, access, bist, bist_read, read);

  always @(negedge clk)
    if (bank >= 0 && prach_tb.fault_bank == bank && prach_tb.bank_read_seen[bank]) begin
      i_SRAM_1P_behavioral_bm_bist.memory[prach_tb.fault_address][prach_tb.fault_bit] =
        ~i_SRAM_1P_behavioral_bm_bist.memory[prach_tb.fault_address][prach_tb.fault_bit];
      prach_tb.fault_bank = -1;
      prach_tb.count_faults++;
    end

endmodule

module readout_probe (
  input logic clk,
  input logic rst_n,
  input logic corr_valid
);

  int branch;
  logic valid_last = 1'b0;

  initial begin
    branch = prach_tb.index_after($sformatf("%m"), "u_branch");
    prach_tb.probes = 1'b1;
  end

  always @(posedge clk) begin
    prach_tb.check_readout_reset(branch, rst_n, corr_valid);
    valid_last = corr_valid === 1'b1;
  end

  // the check after the falling edge waits for the asynchronous clear in the same time step
  always @(negedge rst_n) begin
    if (prach_tb.checking && valid_last)
      prach_tb.count_readout_resets++;
    #0.5;
    prach_tb.check_readout_reset(branch, rst_n, corr_valid);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist bank_probe u_bank_probe (
  .clk(A_CLK),
  .access(A_MEN),
  .bist(A_BIST_EN),
  .bist_read(A_BIST_MEN && A_BIST_REN),
  .read(A_MEN && A_REN)
);

bind prach_branch readout_probe u_readout_probe (
  .clk(clk),
  .rst_n(rst_n),
  .corr_valid(corr_valid)
);

module replay_probe (
  input logic       clk,
  input logic [7:0] replay_number
);

  always @(posedge clk)
    prach_tb.check_replay_number(replay_number);

endmodule

bind peak_detector replay_probe u_replay_probe (
  .clk(clk),
  .replay_number(replay_number)
);
