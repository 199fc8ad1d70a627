module mbist_controller
  import prach_pkg::LANES;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             datapath_idle,
  output logic             bist_busy,

  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_clear,

  output logic             bist_en_next,
  output logic             bist_men_next,
  output logic             bist_wen_next,
  output logic             bist_ren_next,
  output logic [8:0]       bist_addr_next,
  output logic             bist_data_next,
  output logic             bist_clear_next,

  input  logic [LANES-1:0] bist_fail_branch0,
  input  logic [LANES-1:0] bist_fail_branch1,
  input  logic [LANES-1:0] bist_fail_branch2,
  input  logic [LANES-1:0] bist_fail_branch3,
  input  logic [LANES-1:0] bist_fail_top,

  output logic             bist_done,
  output logic             bist_fail,
  output logic [19:0]      bank_fail,

  output logic             tap_status_req,
  input  logic             tap_status_ack,
  output logic [22:0]      tap_status
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE
  } state_t;

  // wait lengths in core cycles
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [3:0] ENABLE_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;
  localparam logic [3:0] DISABLE_CYCLES = 4'd4;

  state_t state;
  logic start_sync;
  logic start_last;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [8:0] index;
  logic second_op;
  logic single_op;
  logic op_read;
  logic read_value;
  logic write_value;
  logic last_op;
  logic [19:0] fail_inputs;
  logic enable_begins;
  logic enable_ends;
  logic tap_ack_sync;
  logic tap_status_load;
  logic tap_status_clk;

  sync_2ff u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start),
    .q(start_sync)
  );

  // bank index 4*b+h for the partitions, 16+h for the top
  always_comb begin
    fail_inputs = '0;
    for (int h = 0; h < LANES; h++) begin
      fail_inputs[h] = bist_fail_branch0[h];
      fail_inputs[4+h] = bist_fail_branch1[h];
      fail_inputs[8+h] = bist_fail_branch2[h];
      fail_inputs[12+h] = bist_fail_branch3[h];
      fail_inputs[16+h] = bist_fail_top[h];
    end
  end

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign op_read = single_op ? (element == 3'd5) : !second_op;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign last_op = (element == 3'd5) && (index == 9'd511);

  // bist_en rises with the clear pulse once the datapath is idle, and falls after the drain
  assign enable_begins = (state == SETTLE) && start_sync && (wait_count == SETTLE_CYCLES) && datapath_idle;
  assign enable_ends = (state == DRAIN) && (wait_count == DRAIN_CYCLES - 4'd1);
  assign bist_en_next = enable_begins || (bist_en && !enable_ends);
  assign bist_clear_next = enable_begins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= bist_en_next;
      bist_clear <= bist_clear_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_last <= 1'b0;
      wait_count <= 4'd0;
      element <= 3'd0;
      index <= 9'd0;
      second_op <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bank_fail <= '0;
    end else begin
      start_last <= start_sync;
      if (start_sync != start_last) begin
        bist_done <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start_sync && !bist_done) begin
            state <= SETTLE;
            bist_busy <= 1'b1;
            wait_count <= 4'd0;
          end
        end

        // let fe*_ready fall and the datapath report a late sample before looking at idle
        SETTLE: begin
          if (!start_sync) begin
            state <= IDLE;
            bist_busy <= 1'b0;
          end else if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (datapath_idle) begin
            state <= ENABLE;
            bist_fail <= 1'b0;
            bank_fail <= '0;
            wait_count <= 4'd0;
          end
        end

        ENABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENABLE_CYCLES - 4'd1) begin
            state <= MARCH;
            element <= 3'd0;
            index <= 9'd0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            index <= index + 9'd1;
            if (index == 9'd511) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state <= DRAIN;
            wait_count <= 4'd0;
          end
        end

        // the fail bits are sticky, sample them after the last compare has landed
        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES - 4'd1) begin
            state <= DISABLE;
            bank_fail <= fail_inputs;
            bist_fail <= |fail_inputs;
            wait_count <= 4'd0;
          end
        end

        DISABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DISABLE_CYCLES - 4'd1) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Status for the TAP, taken in one cycle and handed over by a toggle handshake, so that a capture
  // never mixes bits from either side of the run's end. The refresh runs continuously, so either
  // side recovers from its own reset.
  sync_2ff u_tap_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tap_status_ack),
    .q(tap_ack_sync)
  );

  assign tap_status_load = tap_status_req == tap_ack_sync;

  clock_gate u_tap_status_gate (
    .clk         (clk),
    .enable      (tap_status_load),
    .test_enable (scan_en),
    .gated_clk   (tap_status_clk)
  );

  always_ff @(posedge tap_status_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_status_req <= 1'b0;
      tap_status <= '0;
    end else if (tap_status_load) begin
      tap_status_req <= !tap_status_req;
      tap_status <= {bank_fail, bist_fail, bist_done, bist_busy};
    end
  end

  // command bus, registered here for the top's banks and in each partition's copy
  always_comb begin
    bist_men_next = 1'b0;
    bist_wen_next = 1'b0;
    bist_ren_next = 1'b0;
    bist_addr_next = bist_addr;
    bist_data_next = bist_data;
    if (state == MARCH) begin
      bist_men_next = 1'b1;
      bist_wen_next = !op_read;
      bist_ren_next = op_read;
      bist_addr_next = ((element == 3'd3) || (element == 3'd4)) ? ~index : index;
      bist_data_next = op_read ? read_value : write_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_men <= bist_men_next;
      bist_wen <= bist_wen_next;
      bist_ren <= bist_ren_next;
      bist_addr <= bist_addr_next;
      bist_data <= bist_data_next;
    end
  end

endmodule
