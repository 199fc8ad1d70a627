module datapath_activity (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] branch_busy,
  input  logic [3:0] readout_valid,
  input  logic [3:0] readout_done,
  input  logic       profile_pending,
  input  logic       profile_accept,
  input  logic       window_done,
  output logic [3:0] branch_behind,
  output logic       datapath_idle
);

  // covers a profile word from the sequence check to its record and replay count
  localparam logic [4:0] DRAIN = 5'd20;

  logic [3:0] outstanding;
  logic [4:0] drain;
  logic       idle_next;
  logic [3:0] lead [4];
  logic [3:0] lead_next [4];
  logic [3:0] lead_max;
  logic [4:0] started_max;
  logic       level;

  // windows read out at partition 0 whose profiles have not ended yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else if (readout_done[0] && !window_done) begin
      outstanding <= outstanding == 4'd15 ? outstanding : outstanding + 4'd1;
    end else if (window_done && !readout_done[0]) begin
      outstanding <= outstanding == 4'd0 ? outstanding : outstanding - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 5'd0;
    end else if (profile_accept) begin
      drain <= DRAIN;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  // Windows each partition has read out beyond the slowest one. A busy partition has started one
  // more, and its count and busy change on the same edge when its last readout ends. A BIST
  // request holds only a partition that no other has started a window ahead of, since the engine
  // returns a window only once every partition has read it out.
  always_comb begin
    lead_max = 4'd0;
    started_max = 5'd0;
    for (int b = 0; b < 4; b++) begin
      lead_next[b] = lead[b] + 4'(readout_done[b] && lead[b] != 4'd15);
      lead_max = lead[b] > lead_max ? lead[b] : lead_max;
      started_max = 5'(lead[b]) + 5'(branch_busy[b]) > started_max ? 5'(lead[b]) + 5'(branch_busy[b]) : started_max;
    end
    if (lead_next[0] != 4'd0 && lead_next[1] != 4'd0 && lead_next[2] != 4'd0 && lead_next[3] != 4'd0) begin
      for (int b = 0; b < 4; b++) begin
        lead_next[b] = lead_next[b] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        lead[b] <= 4'd0;
      end
      branch_behind <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        lead[b] <= lead_next[b];
        branch_behind[b] <= started_max > 5'(lead[b]);
      end
    end
  end

  assign level = lead_max == 4'd0;
  assign idle_next = branch_busy == 4'd0 && readout_valid == 4'd0 && outstanding == 4'd0 && drain == 5'd0 && !profile_pending
    && level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_idle <= 1'b0;
    end else begin
      datapath_idle <= idle_next;
    end
  end

endmodule
