module profile_input
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         corr_in_valid,
  input  logic [1:0]   corr_in_hyp,
  input  logic [9:0]   corr_in_lag,
  input  logic         corr_in_first,
  input  logic         corr_in_last,
  input  logic [127:0] corr_in_data,
  output logic         word_valid,
  output logic [1:0]   word_hyp,
  output logic [9:0]   word_lag,
  output logic         word_first,
  output logic         word_last,
  output logic [127:0] word_data,
  output logic         pin_valid,
  output logic         window_done,
  output logic         profile_error,
  output logic         synchronised
);

  localparam logic [9:0] LAST_LAG = 10'(SUBCARRIERS - 1);
  localparam logic [1:0] LAST_HYP = 2'(LANES - 1);

  logic [1:0] expected_hyp;
  logic [9:0] expected_lag;
  logic       window_first;
  logic       window_last;
  logic       window_start;
  logic       start_word;
  logic       in_order;
  logic       accept;
  logic       error;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= corr_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_in_valid) begin
      word_hyp <= corr_in_hyp;
      word_lag <= corr_in_lag;
      word_first <= corr_in_first;
      word_last <= corr_in_last;
      word_data <= corr_in_data;
    end
  end

  // sequence check
  assign window_start = expected_hyp == 2'd0 && expected_lag == 10'd0;
  assign start_word = word_hyp == 2'd0 && word_lag == 10'd0 && word_first;
  assign in_order = word_hyp == expected_hyp && word_lag == expected_lag && (window_start || (word_first == window_first && word_last == window_last));
  assign accept = pin_valid && (synchronised ? in_order : start_word);
  assign error = pin_valid && synchronised && !in_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synchronised <= 1'b0;
      expected_hyp <= 2'd0;
      expected_lag <= 10'd0;
      window_first <= 1'b0;
      window_last <= 1'b0;
    end else if (error) begin
      synchronised <= 1'b0;
      expected_hyp <= 2'd0;
      expected_lag <= 10'd0;
    end else if (accept) begin
      synchronised <= 1'b1;
      if (word_lag != LAST_LAG) begin
        expected_lag <= word_lag + 10'd1;
      end else begin
        expected_lag <= 10'd0;
        expected_hyp <= word_hyp == LAST_HYP ? 2'd0 : word_hyp + 2'd1;
      end
      if (word_hyp == 2'd0 && word_lag == 10'd0) begin
        window_first <= word_first;
        window_last <= word_last;
      end
    end
  end

  assign word_valid = accept;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      profile_error <= 1'b0;
    end else begin
      // a window ends with its last word, also when that word is dropped, so that an abandoned
      // window never holds the datapath busy
      window_done <= pin_valid && word_hyp == LAST_HYP && word_lag == LAST_LAG;
      profile_error <= error;
    end
  end

endmodule
