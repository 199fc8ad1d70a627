module hypothesis_accumulator
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [9:0]  in_lag,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_power,
  output logic        out_valid,
  output logic [9:0]  out_lag,
  output logic [31:0] out_value,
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

  function automatic logic [31:0] saturating_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic        parity;
  logic [31:0] even_power;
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

  logic [63:0] read_data;
  logic [63:0] sum;
  logic [8:0]  sum_addr;

  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [8:0]  ram_addr;
  logic [63:0] ram_dout;

  logic [4:0]  pair_delay;
  logic [5:0]  single_delay;
  logic        odd_pending;
  logic [31:0] odd_value;
  logic [31:0] single_value;

  logic        bist_en_p;
  logic        bist_men_p;
  logic        bist_wen_p;
  logic        bist_ren_p;
  logic [8:0]  bist_addr_p;
  logic        bist_data_p;
  logic        bist_clear_p;
  logic        bist_en_q;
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

  // slot parity, reads on 0 and writes on 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // pair assembly
  assign pair_in = in_valid && in_lag[0];
  assign single_in = in_valid && in_lag == LAST_LAG;
  assign read_slot_next = parity;

  always_ff @(posedge clk) begin
    if (in_valid && !in_lag[0]) begin
      even_power <= in_power;
    end
  end

  // a pair that completes before a write slot waits one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= pair_in && !read_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_in) begin
      wait_addr <= in_lag[9:1];
      wait_read <= !in_first;
      wait_write <= !in_last;
      wait_data <= {in_power, even_power};
    end
  end

  assign slot_load = wait_valid || (pair_in && read_slot_next);
  assign slot_addr_next = wait_valid ? wait_addr : in_lag[9:1];
  assign slot_read_next = wait_valid ? wait_read : !in_first;
  assign slot_write_next = wait_valid ? wait_write : !in_last;
  assign slot_data_next = wait_valid ? wait_data : {in_power, even_power};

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

  always_ff @(posedge clk) begin
    if (slot_load) begin
      a_addr <= slot_addr_next;
      a_read <= slot_read_next;
      a_write <= slot_write_next;
      a_data <= slot_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_addr <= a_addr;
      b_read <= a_read;
      b_write <= a_write;
      b_data <= a_data;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_addr <= b_addr;
      c_read <= b_read;
      c_write <= b_write;
      c_data <= b_data;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= ram_dout;
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      sum[31:0] <= c_read ? saturating_add(read_data[31:0], c_data[31:0]) : c_data[31:0];
      sum[63:32] <= c_read ? saturating_add(read_data[63:32], c_data[63:32]) : c_data[63:32];
      sum_addr <= c_addr;
    end
  end

  // bank command, the write goes three cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_ren <= 1'b0;
      ram_wen <= 1'b0;
    end else begin
      ram_men <= (slot_load && slot_read_next) || (c_valid && c_write);
      ram_ren <= slot_load && slot_read_next;
      ram_wen <= c_valid && c_write;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      ram_addr <= slot_addr_next;
    end else if (c_valid) begin
      ram_addr <= c_addr;
    end
  end

  // lag 838 has no pair and stays in a register
  always_ff @(posedge clk) begin
    if (single_in) begin
      single_value <= in_first ? in_power : saturating_add(single_value, in_power);
    end
  end

  // fixed output timing keeps the merged stream to the detector in lag order: even lag 6 cycles
  // after its pair completes, odd lag 7, lag 838 7 cycles after it arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_delay <= '0;
      single_delay <= '0;
    end else begin
      pair_delay <= {pair_delay[3:0], pair_in && in_last};
      single_delay <= {single_delay[4:0], single_in && in_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      odd_pending <= pair_delay[4];
      out_valid <= pair_delay[4] || odd_pending || single_delay[5];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_delay[4]) begin
      out_value <= sum[31:0];
      out_lag <= {sum_addr, 1'b0};
      odd_value <= sum[63:32];
    end else if (odd_pending) begin
      out_value <= odd_value;
      out_lag <= {out_lag[9:1], 1'b1};
    end else if (single_delay[5]) begin
      out_value <= single_value;
      out_lag <= LAST_LAG;
    end
  end

  // bist command, two register stages like the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_p <= 1'b0;
      bist_men_p <= 1'b0;
      bist_wen_p <= 1'b0;
      bist_ren_p <= 1'b0;
      bist_clear_p <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_p <= bist_en;
      bist_men_p <= bist_men;
      bist_wen_p <= bist_wen;
      bist_ren_p <= bist_ren;
      bist_clear_p <= bist_clear;
      bist_en_q <= bist_en_p;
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
    .write_data   (sum),
    .read_data    (ram_dout),
    .bist_en      (bist_en_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_din     ({64{bist_data_q}})
  );

endmodule
