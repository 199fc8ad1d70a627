module record_fifo
  import prach_pkg::LANES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        zone_done,
  input  logic        write_valid,
  input  logic [5:0]  write_zone,
  input  logic [9:0]  write_lag,
  input  logic [1:0]  write_hyp,
  input  logic [31:0] write_peak,
  input  logic [7:0]  write_replay,
  input  logic        bank_block,
  output logic        bank_write_request,
  output logic        bank_read_request,
  output logic [5:0]  bank_address,
  output logic [57:0] bank_write_data,
  input  logic        bank_write_grant,
  input  logic        bank_read_grant,
  input  logic [63:0] bank_read_data,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [5:0]  det_zone,
  output logic [9:0]  det_lag,
  output logic [1:0]  det_hyp,
  output logic [31:0] det_peak,
  output logic [7:0]  det_replay,
  output logic [6:0]  dropped
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 58;

  // from the read command to the read data register, plus a stage per 1.85 mm to the pins
  localparam int REFILL_STAGES = 4 - LANES;
  localparam int FLIGHT = 3 + REFILL_STAGES;

  logic [1:0]       buffered;
  logic             taken;
  logic [WIDTH-1:0] entry [2];
  logic [WIDTH-1:0] record;
  logic [6:0]       ring_count;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       held;
  logic             full;
  logic             accept;
  logic             block_last;
  logic             block_start;
  logic [6:0]       discard;
  logic [FLIGHT-1:0] flight;
  logic [WIDTH-1:0] refill_data;
  logic             refill_valid;
  logic [1:0]       outstanding;
  logic             pop;
  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;
  logic             head_take;
  logic             write_clk;
  logic             spare_clk;

  // the two output entries and the reads in flight count toward the 64 records
  assign full = held == 7'(DEPTH);
  assign accept = write_valid && !full && !bank_block;
  assign block_start = bank_block && !block_last;
  assign discard = block_start ? ring_count + 7'(buffered) - 7'(taken) : 7'd0;
  assign pop = head_valid && det_ready;

  // records waiting in the bank are lost to a bist run, the output entries are kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_last <= 1'b0;
      held <= 7'd0;
      dropped <= 7'd0;
    end else begin
      block_last <= bank_block;
      held <= held + 7'(accept) - 7'(pop) - discard;
      dropped <= discard + 7'(write_valid && !accept);
    end
  end

  // Write buffer of two records. The bank takes the head's data in the cycle after its grant, so
  // the head stays until then. A zone cut short at lag 838 completes one or two cycles after the
  // zone before it, and its record must not overwrite the one still waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= 2'd0;
      taken <= 1'b0;
    end else begin
      taken <= bank_write_grant;
      if (block_start) begin
        buffered <= 2'd0;
      end else begin
        buffered <= buffered + 2'(accept) - 2'(taken);
      end
    end
  end

  // a record can come only in the cycle in which the peak detector ends a zone
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (zone_done || taken),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  assign record = {write_replay, write_peak, write_hyp, write_lag, write_zone};

  always_ff @(posedge write_clk) begin
    if (taken) begin
      entry[0] <= buffered == 2'd2 ? entry[1] : record;
      if (accept) begin
        entry[1] <= record;
      end
    end else if (accept) begin
      if (buffered == 2'd0) begin
        entry[0] <= record;
      end else begin
        entry[1] <= record;
      end
    end
  end

  assign bank_write_data = entry[0];

  // ring in words 448 to 511 of the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else if (block_start) begin
      ring_count <= 7'd0;
      read_pointer <= write_pointer;
    end else begin
      ring_count <= ring_count + 7'(bank_write_grant) - 7'(bank_read_grant);
      if (bank_write_grant) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (bank_read_grant) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  assign outstanding = 2'(head_valid) + 2'(spare_valid) + 2'($countones(flight));
  assign bank_write_request = buffered != 2'd0 && !taken && !bank_block;
  assign bank_read_request = ring_count != 7'd0 && outstanding < 2'd2 && !bank_block;
  assign bank_address = bank_write_request ? write_pointer : read_pointer;

  // refill reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[FLIGHT-2:0], bank_read_grant};
    end
  end

  if (REFILL_STAGES > 0) begin : g_refill_stages
    logic [WIDTH-1:0] stage [REFILL_STAGES];

    always_ff @(posedge clk) begin
      stage[0] <= bank_read_data[WIDTH-1:0];
      for (int s = 1; s < REFILL_STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end

    assign refill_data = stage[REFILL_STAGES-1];
  end else begin : g_refill_direct
    assign refill_data = bank_read_data[WIDTH-1:0];
  end

  assign refill_valid = flight[FLIGHT-1];

  // two output entries at the pins
  assign head_take = !head_valid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_take) begin
      head_valid <= spare_valid || refill_valid;
      spare_valid <= spare_valid && refill_valid;
    end else begin
      spare_valid <= spare_valid || refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head <= spare_valid ? spare : refill_data;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (refill_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (head_take ? spare_valid && refill_valid : !spare_valid && refill_valid) begin
      spare <= refill_data;
    end
  end

  assign det_valid = head_valid;
  assign det_zone = head[5:0];
  assign det_lag = head[15:6];
  assign det_hyp = head[17:16];
  assign det_peak = head[49:18];
  assign det_replay = head[57:50];

  // zones other than a cut-short last one are at least 13 lags long, so a record never finds both
  // entries waiting
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && buffered - 2'(taken) == 2'd2));
    end
  end

endmodule
