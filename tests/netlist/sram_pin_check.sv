`timescale 1ns/1ps

package sram_check_pkg;
  int found [20];
  int bist_accesses [20];
  int enable_changes [20];
  int violations = 0;
endpackage

module sram_pin_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  int bank = -1;
  int fault_bank = -1;
  int fault_address = 137;
  int fault_bit = 42;
  logic access_last = 1'b0;
  logic enable_last = 1'bx;
  logic access_now;

  function automatic int digit_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return text.getc(i + key.len()) - "0";
      end
    end
    return -1;
  endfunction

  // bank index from the instance path: branch b lane h is 4b + h, top hypothesis h is 16 + h
  initial begin
    automatic string path = $sformatf("%m");
    automatic int branch = digit_after(path, "u_branch");
    automatic int lane = digit_after(path, "lane[");
    automatic int hypothesis = digit_after(path, "hypothesis[");
    if (branch >= 0 && lane >= 0) begin
      bank = 4 * branch + lane;
    end else if (branch < 0 && hypothesis >= 0) begin
      bank = 16 + hypothesis;
    end
    if (bank >= 0 && bank < 20) begin
      sram_check_pkg::found[bank]++;
    end else begin
      $error("sram check: no bank index in %s", path);
    end
    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    if (bank == fault_bank) begin
      $display("sram check: bank %0d (%s) has bit %0d of word %0d stuck at 0", bank, path, fault_bit,
               fault_address);
    end
  end

  // stuck-at-0 cell, put back after every write
  always @(posedge A_CLK) begin
    if (bank == fault_bank) begin
      #0.1;
      i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = 1'b0;
    end
  end

  // The macro forbids any access in the cycle before and the cycle after A_BIST_EN changes. A pin at
  // X counts as an access.
  always @(posedge A_CLK) begin
    access_now = ((A_MEN !== 1'b0) && ((A_WEN !== 1'b0) || (A_REN !== 1'b0)))
      || ((A_BIST_MEN !== 1'b0) && ((A_BIST_WEN !== 1'b0) || (A_BIST_REN !== 1'b0)));
    if ((A_BIST_EN === 1'b1) && (A_BIST_MEN === 1'b1) && ((A_BIST_WEN === 1'b1) || (A_BIST_REN === 1'b1))) begin
      sram_check_pkg::bist_accesses[bank]++;
    end
    if (((enable_last === 1'b0) && (A_BIST_EN === 1'b1)) || ((enable_last === 1'b1) && (A_BIST_EN === 1'b0))) begin
      sram_check_pkg::enable_changes[bank]++;
      if (access_last || access_now) begin
        sram_check_pkg::violations++;
        $error("sram check: bank %0d accessed %s A_BIST_EN went to %b", bank,
               access_last ? "in the cycle before" : "in the cycle after", A_BIST_EN);
      end
    end else if ((enable_last !== 1'bx) && (A_BIST_EN !== enable_last)) begin
      sram_check_pkg::violations++;
      $error("sram check: bank %0d A_BIST_EN went from %b to %b", bank, enable_last, A_BIST_EN);
    end
    access_last = access_now;
    enable_last = A_BIST_EN;
  end

endmodule
