module power_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   cfg_shift,
  input  logic         in_valid,
  input  logic [1:0]   in_hyp,
  input  logic [9:0]   in_lag,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [1:0]   out_hyp,
  output logic [9:0]   out_lag,
  output logic         out_first,
  output logic         out_last,
  output logic [31:0]  out_power
);

  logic signed [7:0]  high [8];
  logic signed [8:0]  low [8];
  logic [14:0]        high_square [8];
  logic signed [11:0] middle_upper [8];
  logic [11:0]        middle_lower [8];
  logic [15:0]        low_square [8];
  logic               part_valid;
  logic [1:0]         part_hyp;
  logic [9:0]         part_lag;
  logic               part_first;
  logic               part_last;

  logic [33:0]        square [8];
  logic [31:0]        branch_power [4];
  logic               branch_valid;
  logic [1:0]         branch_hyp;
  logic [9:0]         branch_lag;
  logic               branch_first;
  logic               branch_last;

  logic [33:0]        sum;
  logic               sum_valid;
  logic [1:0]         sum_hyp;
  logic [9:0]         sum_lag;
  logic               sum_first;
  logic               sum_last;

  logic [33:0]        shifted;
  logic               overflow;

  // each component x = 256 * high + low, high signed and low unsigned, squared in 8-bit parts
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      high[i] = in_data[16*i+8 +: 8];
      low[i] = {1'b0, in_data[16*i +: 8]};
    end
  end

  // the cross product is taken in two 4 x 8 halves, on the upper and lower nibble of high, and the
  // halves are added in the next stage, because a whole 8 x 9 product left no time for the wires
  // from the input register
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      high_square[i] <= 15'(high[i] * high[i]);
      middle_upper[i] <= 12'($signed(high[i][7:4]) * low[i]);
      middle_lower[i] <= 12'(high[i][3:0] * low[i][7:0]);
      low_square[i] <= 16'(low[i] * low[i]);
    end
    part_hyp <= in_hyp;
    part_lag <= in_lag;
    part_first <= in_first;
    part_last <= in_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  // power per branch
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      square[i] = {3'd0, high_square[i], low_square[i]} + {{9{middle_upper[i][11]}}, middle_upper[i], 13'd0} + {13'd0, middle_lower[i], 9'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      branch_power[b] <= 32'(square[2*b] + square[2*b+1]);
    end
    branch_hyp <= part_hyp;
    branch_lag <= part_lag;
    branch_first <= part_first;
    branch_last <= part_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= part_valid;
    end
  end

  // branch sum
  always_ff @(posedge clk) begin
    sum <= 34'(branch_power[0]) + 34'(branch_power[1]) + 34'(branch_power[2]) + 34'(branch_power[3]);
    sum_hyp <= branch_hyp;
    sum_lag <= branch_lag;
    sum_first <= branch_first;
    sum_last <= branch_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= branch_valid;
    end
  end

  // shift and saturate
  assign shifted = sum >> cfg_shift;
  assign overflow = |shifted[33:32];

  always_ff @(posedge clk) begin
    out_power <= overflow ? 32'hFFFF_FFFF : shifted[31:0];
    out_hyp <= sum_hyp;
    out_lag <= sum_lag;
    out_first <= sum_first;
    out_last <= sum_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

endmodule
