// Per-initiator epoch state kept in flops: open, head, oldest outstanding and
// the holds vector of the open epoch. The admission stage reads it through
// one-hot selects and commits up to two lanes a cycle. The head moves on each
// grant and the oldest outstanding epoch when its acknowledgment has left.
module epoch_tracker (
  input  logic              clk,
  input  logic              rst_n,

  // admission
  input  logic [1:0][63:0]  lane_select,
  output logic [1:0][4:0]   lane_open,
  output logic [1:0][4:0]   lane_oldest,
  output logic [1:0][3:0]   lane_holds,
  input  logic [1:0]        commit_write,
  input  logic [1:0]        commit_barrier,
  input  logic [1:0][3:0]   commit_holds,

  // head and oldest
  input  logic              retire_valid,
  input  logic [5:0]        retire_initiator,
  input  logic              leave_valid,
  input  logic [5:0]        leave_initiator,
  output logic [63:0][4:0]  head_epoch,
  output logic [63:0][4:0]  oldest_epoch
);

  logic [63:0][4:0] open_epoch;
  logic [63:0][3:0] holds;

  // read ports
  for (genvar lane = 0; lane < 2; lane++) begin : g_read
    logic [63:0] select;

    assign select = lane_select[lane];

    always_comb begin
      lane_open[lane] = '0;
      lane_oldest[lane] = '0;
      lane_holds[lane] = '0;
      for (int i = 0; i < 64; i++) begin
        lane_open[lane] = lane_open[lane] | ({5{select[i]}} & open_epoch[i]);
        lane_oldest[lane] = lane_oldest[lane] | ({5{select[i]}} & oldest_epoch[i]);
        lane_holds[lane] = lane_holds[lane] | ({4{select[i]}} & holds[i]);
      end
    end
  end

  // per-initiator update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_epoch <= '0;
      head_epoch <= '0;
      oldest_epoch <= '0;
      holds <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        open_epoch[i] <= open_epoch[i]
                         + 5'(commit_barrier[0] & lane_select[0][i])
                         + 5'(commit_barrier[1] & lane_select[1][i]);

        // lane 1 already carries the effect of lane 0
        if (commit_write[1] && lane_select[1][i]) begin
          holds[i] <= commit_holds[1];
        end else if (commit_write[0] && lane_select[0][i]) begin
          holds[i] <= commit_holds[0];
        end

        if (retire_valid && retire_initiator == 6'(i)) begin
          head_epoch[i] <= head_epoch[i] + 5'd1;
        end

        if (leave_valid && leave_initiator == 6'(i)) begin
          oldest_epoch[i] <= oldest_epoch[i] + 5'd1;
        end
      end
    end
  end

endmodule
