module phasor_generator
  import prach_pkg::LANES;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [LANES-1:0][15:0]        cfg_step,

  input  logic                          sample_valid,
  input  logic [9:0]                    sample_sc,
  input  logic                          sample_last,

  output logic [LANES-1:0][11:0]        term_c,
  output logic [LANES-1:0][11:0]        term_dmc,
  output logic [LANES-1:0][11:0]        term_cpd
);

  // Start well after subcarrier 0, so the lanes have taken the current terms
  // before they are overwritten with those of the next repetition.
  localparam logic [9:0] START_SC = 10'd4;
  localparam int HYP_BITS = (LANES > 2) ? 2 : 1;
  localparam logic [HYP_BITS-1:0] LAST_HYP = HYP_BITS'(LANES - 1);

  logic                   running;
  logic [HYP_BITS-1:0]    hyp;
  logic                   restart;
  logic                   phase_clk;
  logic [LANES-1:0][15:0] phase;
  logic [15:0]            phase_next;
  logic [15:0]            rounded_phase;

  logic                   phase_valid;
  logic [HYP_BITS-1:0]    phase_hyp;
  logic [15:0]            phase_value;

  logic                   index_valid;
  logic [HYP_BITS-1:0]    index_hyp;
  logic [9:0]             index;
  logic                   value_clk;

  logic [10:0]            cosine;
  logic [10:0]            sine;
  logic                   value_valid;
  logic [HYP_BITS-1:0]    value_hyp;
  logic [1:0]             quadrant;
  logic [10:0]            value_cosine;
  logic [10:0]            value_sine;

  logic signed [11:0]     c;
  logic signed [11:0]     d;

  // hypothesis sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      hyp <= '0;
      restart <= 1'b0;
    end else if (!running) begin
      if (sample_valid && sample_sc == START_SC) begin
        running <= 1'b1;
        hyp <= '0;
        restart <= sample_last;
      end
    end else begin
      if (hyp == LAST_HYP) begin
        running <= 1'b0;
      end
      hyp <= hyp + 1'b1;
    end
  end

  // phase of the next repetition
  assign phase_next = restart ? 16'd0 : phase[hyp] + cfg_step[hyp];

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase[hyp] <= phase_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= running;
    end
  end

  always_ff @(posedge phase_clk) begin
    phase_hyp <= hyp;
    phase_value <= phase_next;
  end

  // table index, rounded to 1024 steps a turn
  assign rounded_phase = phase_value + 16'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      index_hyp <= phase_hyp;
      index <= rounded_phase[15:6];
    end
  end

  // table lookup
  phasor_table u_table (
    .index  (index[7:0]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= index_valid;
    end
  end

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (index_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_hyp <= index_hyp;
    quadrant <= index[9:8];
    value_cosine <= cosine;
    value_sine <= sine;
  end

  // quadrant and product terms
  always_comb begin
    case (quadrant)
      2'd0: begin
        c = signed'({1'b0, value_cosine});
        d = signed'({1'b0, value_sine});
      end
      2'd1: begin
        c = -signed'({1'b0, value_sine});
        d = signed'({1'b0, value_cosine});
      end
      2'd2: begin
        c = -signed'({1'b0, value_cosine});
        d = -signed'({1'b0, value_sine});
      end
      default: begin
        c = signed'({1'b0, value_sine});
        d = -signed'({1'b0, value_cosine});
      end
    endcase
  end

  // Each hypothesis' terms change once per repetition, so their registers sit
  // behind a clock gate. Reset gives the terms of phase 0 for the first repetition.
  for (genvar h = 0; h < LANES; h++) begin : g_terms
    logic               term_load;
    logic               term_clk;
    logic signed [11:0] c_q;
    logic signed [11:0] dmc_q;
    logic signed [11:0] cpd_q;

    assign term_load = value_valid && value_hyp == HYP_BITS'(h);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (term_load),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk or negedge rst_n) begin
      if (!rst_n) begin
        c_q <= 12'sd1024;
        dmc_q <= -12'sd1024;
        cpd_q <= 12'sd1024;
      end else begin
        c_q <= c;
        dmc_q <= d - c;
        cpd_q <= c + d;
      end
    end

    assign term_c[h] = c_q;
    assign term_dmc[h] = dmc_q;
    assign term_cpd[h] = cpd_q;
  end

endmodule
