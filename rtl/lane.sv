module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [23:0] sample_iq,
  input  logic [9:0]  sample_sc,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        sample_window_first,
  input  logic        sample_window_last,

  input  logic [11:0] next_c,
  input  logic [11:0] next_dmc,
  input  logic [11:0] next_cpd,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail,

  output logic        word_valid,
  output logic [9:0]  word_sc,
  output logic        word_window_first,
  output logic        word_window_last,
  output logic [31:0] word_data
);

  localparam logic [9:0] LAST_SC = 10'd838;

  // multiplier inputs
  logic               mult_valid;
  logic [9:0]         mult_sc;
  logic               mult_first;
  logic               mult_last;
  logic               mult_window_first;
  logic               mult_window_last;
  logic signed [11:0] mult_a;
  logic signed [11:0] mult_b;
  logic signed [12:0] mult_sum;
  logic signed [11:0] term_c;
  logic signed [11:0] term_dmc;
  logic signed [11:0] term_cpd;
  logic               term_load;
  logic               term_clk;

  // products
  logic               prod_valid;
  logic [9:0]         prod_sc;
  logic               prod_first;
  logic               prod_last;
  logic               prod_window_first;
  logic               prod_window_last;
  logic signed [18:0] prod_k1_high;
  logic signed [18:0] prod_k1_low;
  logic signed [18:0] prod_k2_high;
  logic signed [18:0] prod_k2_low;
  logic signed [18:0] prod_k3_high;
  logic signed [18:0] prod_k3_low;
  logic signed [24:0] prod_k1;
  logic signed [24:0] prod_k2;
  logic signed [24:0] prod_k3;
  logic signed [24:0] real_full;
  logic signed [24:0] imag_full;

  // rotated and rounded sample
  logic               rot_valid;
  logic [9:0]         rot_sc;
  logic               rot_first;
  logic               rot_last;
  logic               rot_window_first;
  logic               rot_window_last;
  logic signed [11:0] rot_re;
  logic signed [11:0] rot_im;

  // pair assembly and bank schedule
  logic               parity;
  logic               prod_complete;
  logic               rot_complete;
  logic               issue_next;
  logic               issue_first;
  logic [8:0]         issue_index;
  logic               write_next;
  logic               pair_low_load;
  logic               pair_low_clk;
  logic               pair_clk;
  logic [23:0]        pair_low;
  logic [47:0]        pair_data;
  logic [8:0]         pair_index;
  logic               pair_first;
  logic               pair_last;
  logic               pair_window_first;
  logic               pair_window_last;
  logic               issued;
  logic               issued_d1;
  logic               slot_clk;
  logic               slot_valid;
  logic [47:0]        slot_data;
  logic [8:0]         slot_index;
  logic               slot_first;
  logic               slot_last;
  logic               slot_window_first;
  logic               slot_window_last;
  logic [63:0]        old_sum;
  logic [63:0]        new_sum;
  logic [63:0]        sum;
  logic               sum_clk;
  logic               high_pending;

  // bank pins
  logic               mem_enable;
  logic               mem_read;
  logic               mem_write;
  logic [8:0]         mem_address;
  logic [63:0]        bank_dout;
  logic [63:0]        read_data;
  logic               capture;
  logic               capture_clk;

  // subcarrier 838
  logic signed [15:0] last_i;
  logic signed [15:0] last_q;
  logic               last_window_first;
  logic               last_window_last;
  logic               last_load;
  logic               last_clk;
  logic               last_arrived;
  logic [2:0]         last_delay;
  logic               last_late;
  logic               last_emit;

  // readout word
  logic               word_load;
  logic               word_clk;

  // BIST
  logic               bist_en_q;
  logic               bist_men_q;
  logic               bist_wen_q;
  logic               bist_ren_q;
  logic [8:0]         bist_addr_q;
  logic               bist_data_q;
  logic               bist_clear_q;
  logic               bist_clk;
  logic               bist_read;
  logic               check_valid;
  logic               check_valid_d1;
  logic               check_bit;
  logic               check_bit_d1;

  // multiplier input registers, loaded again from the broadcast sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
    end else begin
      mult_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    mult_sc <= sample_sc;
    mult_first <= sample_first;
    mult_last <= sample_last;
    mult_window_first <= sample_window_first;
    mult_window_last <= sample_window_last;
    mult_a <= signed'(sample_iq[11:0]);
    mult_b <= signed'(sample_iq[23:12]);
    mult_sum <= signed'({sample_iq[11], sample_iq[11:0]}) + signed'({sample_iq[23], sample_iq[23:12]});
  end

  // The terms of a repetition are taken with its subcarrier 0 and held for
  // the whole repetition.
  assign term_load = sample_valid && sample_sc == 10'd0;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_c <= signed'(next_c);
    term_dmc <= signed'(next_dmc);
    term_cpd <= signed'(next_cpd);
  end

  // Three products, each split at bit 6 of the sample operand into two
  // partial products, because a whole 12x13 product does not fit one stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= mult_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_sc <= mult_sc;
    prod_first <= mult_first;
    prod_last <= mult_last;
    prod_window_first <= mult_window_first;
    prod_window_last <= mult_window_last;
    prod_k1_high <= term_c * signed'(mult_sum[12:6]);
    prod_k1_low <= term_c * signed'({1'b0, mult_sum[5:0]});
    prod_k2_high <= term_dmc * signed'(mult_a[11:6]);
    prod_k2_low <= term_dmc * signed'({1'b0, mult_a[5:0]});
    prod_k3_high <= term_cpd * signed'(mult_b[11:6]);
    prod_k3_low <= term_cpd * signed'({1'b0, mult_b[5:0]});
  end

  // combine and round half up at half the input scale
  assign prod_k1 = 25'(prod_k1_high) * 25'sd64 + 25'(prod_k1_low);
  assign prod_k2 = 25'(prod_k2_high) * 25'sd64 + 25'(prod_k2_low);
  assign prod_k3 = 25'(prod_k3_high) * 25'sd64 + 25'(prod_k3_low);
  assign real_full = prod_k1 - prod_k3 + 25'sd1024;
  assign imag_full = prod_k1 + prod_k2 + 25'sd1024;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= prod_valid;
    end
  end

  always_ff @(posedge clk) begin
    rot_sc <= prod_sc;
    rot_first <= prod_first;
    rot_last <= prod_last;
    rot_window_first <= prod_window_first;
    rot_window_last <= prod_window_last;
    rot_re <= real_full[22:11];
    rot_im <= imag_full[22:11];
  end

  // pair assembly
  assign prod_complete = prod_valid && prod_sc[0];
  assign rot_complete = rot_valid && rot_sc[0];
  assign pair_low_load = rot_valid && !rot_sc[0];

  clock_gate u_pair_low_gate (
    .clk         (clk),
    .enable      (pair_low_load),
    .test_enable (scan_en),
    .gated_clk   (pair_low_clk)
  );

  always_ff @(posedge pair_low_clk) begin
    pair_low <= {rot_im, rot_re};
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rot_complete),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= {rot_im, rot_re, pair_low};
    pair_index <= rot_sc[9:1];
    pair_first <= rot_first;
    pair_last <= rot_last;
    pair_window_first <= rot_window_first;
    pair_window_last <= rot_window_last;
  end

  // Reads go in even cycles (parity 0), writes in odd ones. The read of a pair
  // is issued in the first even cycle at or after the pair is complete, and
  // its write follows three cycles later. The bank pins are driven straight
  // from registers, so the decision is taken one cycle ahead from the stage
  // before the rotated sample.
  assign issue_next = parity && (prod_complete || rot_complete);
  assign issue_first = prod_complete ? prod_first : rot_first;
  assign issue_index = prod_complete ? prod_sc[9:1] : rot_sc[9:1];
  assign write_next = slot_valid && !slot_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      issued <= 1'b0;
      issued_d1 <= 1'b0;
      slot_valid <= 1'b0;
      high_pending <= 1'b0;
      mem_enable <= 1'b0;
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      capture <= 1'b0;
    end else begin
      parity <= !parity;
      issued <= issue_next;
      issued_d1 <= issued;
      slot_valid <= issued_d1;
      high_pending <= slot_valid && slot_last;
      mem_enable <= (issue_next && !issue_first) || write_next;
      mem_read <= issue_next && !issue_first;
      mem_write <= write_next;
      capture <= mem_read || bist_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      mem_address <= issue_index;
    end else begin
      mem_address <= slot_index;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issued_d1),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= pair_data;
    slot_index <= pair_index;
    slot_first <= pair_first;
    slot_last <= pair_last;
    slot_window_first <= pair_window_first;
    slot_window_last <= pair_window_last;
  end

  // bank
  sram_512x64 u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (mem_enable),
    .write_enable (mem_write),
    .read_enable  (mem_read),
    .address      (mem_address),
    .write_data   (sum),
    .read_data    (bank_dout),
    .bist_en      (bist_en_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_din     ({64{bist_data_q}})
  );

  // The read data arrive late in the cycle, so they go into this register
  // with nothing in front of it. It also serves as the BIST compare register.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= bank_dout;
  end

  // accumulate
  assign old_sum = slot_first ? 64'd0 : read_data;

  for (genvar part = 0; part < 4; part++) begin : g_add
    logic signed [11:0] product;

    assign product = signed'(slot_data[12*part +: 12]);
    assign new_sum[16*part +: 16] = old_sum[16*part +: 16] + 16'(product);
  end

  // The sum is read only in the cycle after a slot, by the bank write or by
  // the readout's high word, so it loads only with a slot.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= new_sum;
  end

  // subcarrier 838 has no partner and is kept in a register
  assign last_load = rot_valid && rot_sc == LAST_SC;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_load),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (rot_first) begin
      last_i <= 16'(rot_re);
      last_q <= 16'(rot_im);
    end else begin
      last_i <= last_i + 16'(rot_re);
      last_q <= last_q + 16'(rot_im);
    end
    last_window_first <= rot_window_first;
    last_window_last <= rot_window_last;
  end

  // Its readout word goes in the first odd cycle at least four cycles after
  // the sample, which is after both words of pair 418.
  assign last_arrived = last_load && rot_last;
  assign last_emit = (last_delay[2] && !parity) || last_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
      last_late <= 1'b0;
    end else begin
      last_delay <= {last_delay[1:0], last_arrived};
      last_late <= last_delay[2] && parity;
    end
  end

  // readout word
  assign word_load = (slot_valid && slot_last) || high_pending || last_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (slot_valid && slot_last) begin
      word_data <= new_sum[31:0];
      word_sc <= {slot_index, 1'b0};
      word_window_first <= slot_window_first;
      word_window_last <= slot_window_last;
    end else if (high_pending) begin
      word_data <= sum[63:32];
      word_sc <= {slot_index, 1'b1};
    end else begin
      word_data <= {last_q, last_i};
      word_sc <= LAST_SC;
      word_window_first <= last_window_first;
      word_window_last <= last_window_last;
    end
  end

  // BIST command, registered again beside the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_clear_q <= bist_clear;
    end
  end

  // The bank takes its BIST address and data only while its BIST enable is
  // set, and that enable loads on the same edges as these copies.
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_en),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // compare in the read data register two cycles after the read
  assign bist_read = bist_en_q && bist_men_q && bist_ren_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_valid_d1 <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_valid <= bist_read;
      check_valid_d1 <= check_valid;
      if (bist_clear_q) begin
        bist_fail <= 1'b0;
      end else if (check_valid_d1 && read_data != {64{check_bit_d1}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_bit <= bist_data_q;
    check_bit_d1 <= check_bit;
  end

endmodule
