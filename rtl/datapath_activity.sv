module datapath_activity (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] branch_busy,
  input  logic [3:0] readout_valid,
  input  logic       readout_done,
  input  logic       profile_pending,
  input  logic       profile_accept,
  input  logic       window_done,
  output logic       datapath_idle
);

  // covers a profile word from the sequence check to its record and replay count
  localparam logic [4:0] DRAIN = 5'd20;

  logic [3:0] outstanding;
  logic [4:0] drain;
  logic       idle_next;

  // windows read out at partition 0 whose profiles have not ended yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else if (readout_done && !window_done) begin
      outstanding <= outstanding == 4'd15 ? outstanding : outstanding + 4'd1;
    end else if (window_done && !readout_done) begin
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

  assign idle_next = branch_busy == 4'd0 && readout_valid == 4'd0 && outstanding == 4'd0 && drain == 5'd0 && !profile_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_idle <= 1'b0;
    end else begin
      datapath_idle <= idle_next;
    end
  end

endmodule
