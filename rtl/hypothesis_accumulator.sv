module hypothesis_accumulator
  import prach_pkg::*;
#(
  parameter int HYP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_hyp,
  input  logic [9:0]  in_lag,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_power,
  input  logic [67:0] chain_in,
  output logic [67:0] chain_out,
  output logic        out_valid,
  output logic [9:0]  out_lag,
  output logic [1:0]  out_hyp,
  output logic [31:0] out_value,
  input  logic        fifo_write_request,
  input  logic        fifo_read_request,
  input  logic [5:0]  fifo_address,
  input  logic [57:0] fifo_write_data,
  output logic        fifo_write_grant,
  output logic        fifo_read_grant,
  output logic        fifo_block,
  output logic [63:0] bank_read_data,
  input  logic        bist_request,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [9:0] LAST_LAG = 10'(SUBCARRIERS - 1);
  localparam logic [1:0] LAST_HYP = 2'(LANES - 1);
  localparam bit IS_LAST = HYP == LANES - 1;
  localparam logic [2:0] FIFO_BASE = 3'b111;

  // chain timing, in cycles after the word that completes a pair
  localparam int HOLD_DELAY = 5;
  localparam int OUT_DELAY = LANES + 5;
  localparam int ADDRESS_STAGES = LANES > 2 ? LANES - 2 : 0;

  function automatic logic [31:0] saturating_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // a lower hypothesis keeps its place on equal values
  function automatic logic [33:0] larger(input logic [33:0] lower, input logic [31:0] value);
    return value > lower[33:2] ? {value, 2'(HYP)} : lower;
  endfunction

  logic        own_word;
  logic        chain_word;
  logic        compare_word;
  logic        word_valid;
  logic        word_read;
  logic        word_write;
  logic [31:0] word_power;
  logic        even_clk;
  logic        wait_clk;
  logic        a_clk;
  logic        b_clk;
  logic        c_clk;
  logic        read_clk;
  logic        sum_clk;
  logic        hold_clk;
  logic        single_clk;
  logic        out_clk;

  logic        parity;
  logic [31:0] even_power;
  logic        even_load;
  logic        pair_in;
  logic        single_in;
  logic        read_slot_next;

  logic        wait_valid;
  logic [8:0]  wait_addr;
  logic        wait_read;
  logic        wait_write;
  logic [63:0] wait_data;

  logic        slot_load;
  logic [8:0]  slot_addr_next;
  logic        slot_read_next;
  logic        slot_write_next;
  logic [63:0] slot_data_next;

  logic        a_valid;
  logic [8:0]  a_addr;
  logic        a_read;
  logic        a_write;
  logic [63:0] a_data;
  logic        b_valid;
  logic [8:0]  b_addr;
  logic        b_read;
  logic        b_write;
  logic [63:0] b_data;
  logic        c_valid;
  logic [8:0]  c_addr;
  logic        c_read;
  logic        c_write;
  logic [63:0] c_data;

  logic        read_capture;
  logic        read_load;
  logic [63:0] read_data;
  logic [63:0] sum;
  logic [8:0]  sum_addr;

  logic        own_access;
  logic        record_slot;
  logic        fifo_write_cycle;
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic        ram_fifo;
  logic [8:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;

  logic [OUT_DELAY-1:0] pair_delay;
  logic [OUT_DELAY:0] single_delay;
  logic [31:0] single_value;
  logic        hold_load;
  logic [63:0] hold;
  logic [8:0]  hold_addr;
  logic [63:0] operand;
  logic [8:0]  out_addr;
  logic        odd_pending;
  logic        out_load;
  logic [33:0] odd_entry;

  logic        bist_request_p;
  logic        bist_request_q;
  logic        bist_en_p;
  logic        bist_men_p;
  logic        bist_wen_p;
  logic        bist_ren_p;
  logic [8:0]  bist_addr_p;
  logic        bist_data_p;
  logic        bist_clear_p;
  logic        bist_en_q;
  logic        bist_en_last;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;
  logic        check_first;
  logic        check_first_data;
  logic        check_second;
  logic        check_second_data;

  // words this bank takes: its own, and the last hypothesis's in a last window for the compare
  assign own_word = in_valid && in_hyp == 2'(HYP);
  assign chain_word = in_valid && in_hyp == LAST_HYP && in_last;
  assign compare_word = chain_word && !IS_LAST;
  assign word_valid = own_word || compare_word;
  assign word_read = compare_word || !in_first;
  assign word_write = own_word && !(in_last && IS_LAST);
  assign word_power = compare_word ? 32'd0 : in_power;

  // slot parity, reads on 0 and writes on 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // pair assembly
  assign pair_in = word_valid && in_lag[0];
  assign single_in = own_word && in_lag == LAST_LAG;
  assign read_slot_next = parity;

  assign even_load = word_valid && !in_lag[0];

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_power <= word_power;
  end

  // a pair that completes before a write slot waits one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= pair_in && !read_slot_next;
    end
  end

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (pair_in),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_addr <= in_lag[9:1];
    wait_read <= word_read;
    wait_write <= word_write;
    wait_data <= {word_power, even_power};
  end

  assign slot_load = wait_valid || (pair_in && read_slot_next);
  assign slot_addr_next = wait_valid ? wait_addr : in_lag[9:1];
  assign slot_read_next = wait_valid ? wait_read : word_read;
  assign slot_write_next = wait_valid ? wait_write : word_write;
  assign slot_data_next = wait_valid ? wait_data : {word_power, even_power};

  // slot pipeline: read, read data, sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= slot_load;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_addr <= slot_addr_next;
    a_read <= slot_read_next;
    a_write <= slot_write_next;
    a_data <= slot_data_next;
  end

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_addr <= a_addr;
    b_read <= a_read;
    b_write <= a_write;
    b_data <= a_data;
  end

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_addr <= b_addr;
    c_read <= b_read;
    c_write <= b_write;
    c_data <= b_data;
  end

  // The bank's output changes only after a functional or BIST read, so the register takes it only in
  // the cycle after one. Between reads it would load the same word again.
  assign read_load = read_capture || check_first;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_dout;
  end

  assign bank_read_data = read_data;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum[31:0] <= c_read ? saturating_add(read_data[31:0], c_data[31:0]) : c_data[31:0];
    sum[63:32] <= c_read ? saturating_add(read_data[63:32], c_data[63:32]) : c_data[63:32];
    sum_addr <= c_addr;
  end

  // bank port: own accesses first, then a record write, then a refill read. The record port uses
  // write slots only, where the own access is a registered write, to keep the profile bus out of
  // the grant.
  assign own_access = (slot_load && slot_read_next) || (c_valid && c_write);
  assign record_slot = !read_slot_next && !(c_valid && c_write);
  assign fifo_write_grant = IS_LAST && fifo_write_request && record_slot;
  assign fifo_read_grant = IS_LAST && fifo_read_request && !fifo_write_request && record_slot;

  // the write goes three cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_ren <= 1'b0;
      ram_wen <= 1'b0;
      ram_fifo <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      ram_men <= own_access || fifo_write_grant || fifo_read_grant;
      ram_ren <= (slot_load && slot_read_next) || fifo_read_grant;
      ram_wen <= (c_valid && c_write) || fifo_write_grant;
      ram_fifo <= fifo_write_grant;
      read_capture <= ram_men && ram_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load && slot_read_next) begin
      ram_addr <= slot_addr_next;
    end else if (c_valid && c_write) begin
      ram_addr <= c_addr;
    end else if (fifo_write_grant || fifo_read_grant) begin
      ram_addr <= {FIFO_BASE, fifo_address};
    end
  end

  assign ram_din = ram_fifo ? {6'd0, fifo_write_data} : sum;

  // lag 838 has no pair and stays in a register
  clock_gate u_single_gate (
    .clk         (clk),
    .enable      (single_in),
    .test_enable (scan_en),
    .gated_clk   (single_clk)
  );

  always_ff @(posedge single_clk) begin
    single_value <= in_first ? in_power : saturating_add(single_value, in_power);
  end

  // compare chain, at fixed times after the last hypothesis's words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_delay <= '0;
      single_delay <= '0;
    end else begin
      pair_delay <= {pair_delay[OUT_DELAY-2:0], chain_word && in_lag[0]};
      single_delay <= {single_delay[OUT_DELAY-1:0], chain_word && in_lag == LAST_LAG};
    end
  end

  // the sum of a pair is valid in the fifth cycle for either slot parity
  assign hold_load = pair_delay[HOLD_DELAY-1] || single_delay[HOLD_DELAY];

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (pair_delay[HOLD_DELAY-1]) begin
      hold <= sum;
      hold_addr <= sum_addr;
    end else begin
      hold <= {32'd0, single_value};
    end
  end

  // Banks from 3 on compare a cycle after their hold register has been replaced. The second hold
  // register loads in the cycle after the first and keeps its word while the hop reads it.
  if (HYP >= 3) begin : g_late
    logic [63:0] hold_late;
    logic        late_clk;

    clock_gate u_late_gate (
      .clk         (clk),
      .enable      (pair_delay[HOLD_DELAY] || single_delay[HOLD_DELAY+1]),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
      hold_late <= hold;
    end

    assign operand = hold_late;
  end else begin : g_early
    assign operand = hold;
  end

  if (HYP == 0) begin : g_chain_start
    assign chain_out = {hold[63:32], 2'd0, hold[31:0], 2'd0};
  end else begin : g_chain_hop
    logic chain_clk;

    // Hop HYP loads HYP cycles after the hold registers, once its input from the west holds the
    // same word, and keeps the result while the next hop reads it.
    clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (pair_delay[HOLD_DELAY-1+HYP] || single_delay[HOLD_DELAY+HYP]),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      chain_out[67:34] <= larger(chain_in[67:34], operand[63:32]);
      chain_out[33:0] <= larger(chain_in[33:0], operand[31:0]);
    end
  end

  // pair address beside the chain's end
  if (ADDRESS_STAGES > 0) begin : g_address
    logic [8:0] address_stage [ADDRESS_STAGES];

    always_ff @(posedge clk) begin
      address_stage[0] <= hold_addr;
      for (int s = 1; s < ADDRESS_STAGES; s++) begin
        address_stage[s] <= address_stage[s-1];
      end
    end

    assign out_addr = address_stage[ADDRESS_STAGES-1];
  end else begin : g_no_address
    assign out_addr = hold_addr;
  end

  // final values in lag order: even lag, odd lag, and lag 838 a cycle after its arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      odd_pending <= pair_delay[OUT_DELAY-1];
      out_valid <= out_load;
    end
  end

  assign out_load = pair_delay[OUT_DELAY-1] || odd_pending || single_delay[OUT_DELAY];

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pair_delay[OUT_DELAY-1]) begin
      out_value <= chain_out[33:2];
      out_hyp <= chain_out[1:0];
      out_lag <= {out_addr, 1'b0};
      odd_entry <= chain_out[67:34];
    end else if (odd_pending) begin
      out_value <= odd_entry[33:2];
      out_hyp <= odd_entry[1:0];
      out_lag <= {out_lag[9:1], 1'b1};
    end else begin
      out_value <= chain_out[33:2];
      out_hyp <= chain_out[1:0];
      out_lag <= LAST_LAG;
    end
  end

  // bist command, two register stages like the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request_p <= 1'b0;
      bist_en_p <= 1'b0;
      bist_men_p <= 1'b0;
      bist_wen_p <= 1'b0;
      bist_ren_p <= 1'b0;
      bist_clear_p <= 1'b0;
      bist_request_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_en_last <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_request_p <= bist_request;
      bist_en_p <= bist_en;
      bist_men_p <= bist_men;
      bist_wen_p <= bist_wen;
      bist_ren_p <= bist_ren;
      bist_clear_p <= bist_clear;
      bist_request_q <= bist_request_p;
      bist_en_q <= bist_en_p;
      bist_en_last <= bist_en_q;
      bist_men_q <= bist_men_p;
      bist_wen_q <= bist_wen_p;
      bist_ren_q <= bist_ren_p;
      bist_clear_q <= bist_clear_p;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_p <= bist_addr;
    bist_data_p <= bist_data;
    bist_addr_q <= bist_addr_p;
    bist_data_q <= bist_data_p;
  end

  // the request leads the enable by the controller's settling time, and the enable's last cycle
  // keeps the record port off for one more cycle after the bank's enable falls
  assign fifo_block = bist_request_q || bist_en_q || bist_en_last;

  // compare in the read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= 1'b0;
      check_second <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_first <= bist_en_q && bist_men_q && bist_ren_q;
      check_second <= check_first;
      if (bist_clear_q) begin
        bist_fail <= 1'b0;
      end else if (check_second && read_data != {64{check_second_data}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_first_data <= bist_data_q;
    check_second_data <= check_first_data;
  end

  sram_512x64 u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (ram_men),
    .write_enable (ram_wen),
    .read_enable  (ram_ren),
    .address      (ram_addr),
    .write_data   (ram_din),
    .read_data    (ram_dout),
    .bist_en      (bist_en_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_din     ({64{bist_data_q}})
  );

endmodule
