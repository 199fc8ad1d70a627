module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // a read and a write in one cycle would be a write-through on this macro. The check waits for
  // reset, because the enables hold their power-up state until the first clock edge in reset.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(mem_enable && read_enable && write_enable));
    end
  end

  // The macro forbids a functional access in the cycle before and after a change of its BIST
  // enable, and while the enable is set.
  assert property (@(posedge clk) disable iff (!rst_n) mem_enable |-> !bist_en && !$past(bist_en) && !$past(bist_en, 2));
  assert property (@(posedge clk) disable iff (!rst_n) $past(mem_enable) |-> !bist_en);

endmodule
