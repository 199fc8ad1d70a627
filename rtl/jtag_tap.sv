module jtag_tap (
  input  logic        test_clk,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_rst_n,

  output logic        mbist_start,
  input  logic        mbist_status_req,
  output logic        mbist_status_ack,
  input  logic [22:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1505_2001;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic status_req_sync;
  logic [22:0] status_held;

  reset_sync u_reset_sync (
    .clk(test_clk),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(test_rst_n)
  );

  // the core's status is stable from its request toggle until this side answers
  sync_2ff u_status_req_sync (
    .clk(test_clk),
    .rst_n(test_rst_n),
    .d(mbist_status_req),
    .q(status_req_sync)
  );

  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      mbist_status_ack <= 1'b0;
      status_held <= '0;
    end else if (status_req_sync != mbist_status_ack) begin
      mbist_status_ack <= status_req_sync;
      status_held <= mbist_status;
    end
  end

  // tap controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      ir_shift <= 4'd0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // data registers share one shift register, its length set by the instruction
  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (instruction == IR_IDCODE) begin
        dr_shift <= IDCODE_VALUE;
      end else if (instruction == IR_MBIST) begin
        dr_shift <= {8'd0, 1'b0, status_held};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (instruction == IR_IDCODE) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (instruction == IR_MBIST) begin
        dr_shift[23:0] <= {tdi, dr_shift[23:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // mbist start, cleared whenever the tap resets
  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST)) begin
      mbist_start <= dr_shift[0];
    end
  end

  always_ff @(negedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
