module record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [5:0]  write_zone,
  input  logic [9:0]  write_lag,
  input  logic [1:0]  write_hyp,
  input  logic [31:0] write_peak,
  input  logic [7:0]  write_replay,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [5:0]  det_zone,
  output logic [9:0]  det_lag,
  output logic [1:0]  det_hyp,
  output logic [31:0] det_peak,
  output logic [7:0]  det_replay,
  output logic        dropped
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 58;

  logic [WIDTH-1:0] ring [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] head;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       ring_count;
  logic [6:0]       held;
  logic             full;
  logic             accept;
  logic             load;
  logic             pop;

  // the output register counts toward the 64 records held
  assign full = held == 7'(DEPTH);
  assign accept = write_valid && !full;
  assign pop = det_valid && det_ready;
  assign load = ring_count != 7'd0 && (!det_valid || det_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 7'd0;
      ring_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      det_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      held <= held + 7'(accept) - 7'(pop);
      ring_count <= ring_count + 7'(accept) - 7'(load);
      if (accept) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 6'd1;
      end
      det_valid <= ring_count != 7'd0 || (det_valid && !det_ready);
      dropped <= write_valid && full;
    end
  end

  // storage, one gated clock per entry
  assign write_data = {write_replay, write_peak, write_hyp, write_lag, write_zone};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= write_data;
    end

    assign ring[i] = stored;
  end

  // output register
  assign head = ring[read_pointer];

  always_ff @(posedge clk) begin
    if (load) begin
      det_zone <= head[5:0];
      det_lag <= head[15:6];
      det_hyp <= head[17:16];
      det_peak <= head[49:18];
      det_replay <= head[57:50];
    end
  end

endmodule
