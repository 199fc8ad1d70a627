`timescale 1ns/1ps

// the kit's 512x64 single-port SRAM with its BIST port, as the kit's datasheet and functional
// model describe it, with room for a stuck-at cell for the memory test

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_word;

  // port chosen by the BIST enable
  wire        bist = A_BIST_EN == 1'b1;
  wire        clock = bist ? A_BIST_CLK : A_CLK;
  wire        enable = bist ? A_BIST_MEN : A_MEN;
  wire        write = bist ? A_BIST_WEN : A_WEN;
  wire        read = bist ? A_BIST_REN : A_REN;
  wire [8:0]  address = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = bist ? A_BIST_BM : A_BM;

  // stuck-at cell, placed by +fault=BANK,ADDRESS,BIT,VALUE with BANK the bank's bit in bank_fail.
  // The cells of several banks are joined by colons.
  bit          faulty = 1'b0;
  logic [8:0]  fault_address;
  int          fault_bit;
  logic        fault_value;

  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return path.getc(i + key.len()) - "0";
    return -1;
  endfunction

  function automatic int bank_number(string path);
    if (digit_after(path, "u_branch") >= 0 && digit_after(path, "g_lane[") >= 0)
      return 4 * digit_after(path, "u_branch") + digit_after(path, "g_lane[");
    if (digit_after(path, "g_hypothesis[") >= 0)
      return 16 + digit_after(path, "g_hypothesis[");
    return -1;
  endfunction

  initial begin
    string text;
    string entry;
    int start;
    int bank;
    int word;
    int position;
    int value;
    if ($value$plusargs("fault=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i < text.len() && text.getc(i) != ":")
          continue;
        entry = text.substr(start, i - 1);
        start = i + 1;
        if ($sscanf(entry, "%d,%d,%d,%d", bank, word, position, value) != 4 || word < 0 || word > 511 ||
            position < 0 || position > 63 || value < 0 || value > 1)
          $error("%m: '%s' in +fault is not BANK,ADDRESS,BIT,VALUE", entry);
        else if (bank == bank_number($sformatf("%m"))) begin
          faulty = 1'b1;
          fault_address = 9'(word);
          fault_bit = position;
          fault_value = value[0];
          $display("%m: bank %0d, bit %0d of word %0d stuck at %0d", bank, position, word, value);
        end
      end
    end
  end

  function automatic logic [63:0] cell_read(logic [63:0] stored, logic [8:0] at);
    logic [63:0] word;
    word = stored;
    if (faulty && at == fault_address)
      word[fault_bit] = fault_value;
    return word;
  endfunction

  // a read with a write is a write-through, which puts the new word on A_DOUT
  always @(posedge clock) begin
    logic [63:0] merged;
    merged = (memory[address] & ~mask) | (data & mask);
    if (enable == 1'b1 && write == 1'b1) begin
      memory[address] <= merged;
      if (read == 1'b1)
        read_word <= cell_read(merged, address);
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_word <= cell_read(memory[address], address);
    end
  end

  assign A_DOUT = read_word;

endmodule
