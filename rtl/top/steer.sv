// Steer lanes: every slice gets its own writes, and a close marker in the
// lane slot of each barrier write that went to another slice, so every slice
// sees every close in link order. One register of committed lanes, then the
// per-slice output registers that face the slice pins.
module steer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        lane_write,
  input  logic [1:0]        lane_barrier,
  input  logic [1:0][5:0]   lane_initiator,
  input  logic [1:0][3:0]   lane_tag,
  input  logic [1:0][1:0]   lane_slice,
  input  logic [1:0][2:0]   lane_granule,
  input  logic [1:0][45:0]  lane_line,
  input  logic [1:0][19:0]  lane_handle,

  output logic [3:0][1:0]   steer_valid,
  output logic [3:0][151:0] steer_data
);

  logic [1:0]        write_q;
  logic [1:0]        barrier_q;
  logic [1:0][5:0]   initiator_q;
  logic [1:0][3:0]   tag_q;
  logic [1:0][1:0]   slice_q;
  logic [1:0][2:0]   granule_q;
  logic [1:0][45:0]  line_q;
  logic [1:0][19:0]  handle_q;
  logic [1:0][43:0]  channel_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= lane_write;
    end
  end

  always_ff @(posedge clk) begin
    barrier_q <= lane_barrier;
    initiator_q <= lane_initiator;
    tag_q <= lane_tag;
    slice_q <= lane_slice;
    granule_q <= lane_granule;
    line_q <= lane_line;
    handle_q <= lane_handle;
  end

  // drop the two channel bits at the granule
  for (genvar lane = 0; lane < 2; lane++) begin : g_channel_line
    logic [45:0] line;
    logic [43:0] kept;

    assign line = line_q[lane];
    assign channel_line[lane] = kept;

    always_comb begin
      for (int k = 0; k < 44; k++) begin
        kept[k] = (k < 7 && 3'(k) < granule_q[lane]) ? line[k] : line[k+2];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          steer_valid[s][lane] <= 1'b0;
        end else begin
          steer_valid[s][lane] <= write_q[lane] & ((slice_q[lane] == 2'(s)) | barrier_q[lane]);
        end
      end

      always_ff @(posedge clk) begin
        if (slice_q[lane] == 2'(s)) begin
          steer_data[s][lane*76 +: 76] <= {1'b0, initiator_q[lane], tag_q[lane], barrier_q[lane],
                                           channel_line[lane], handle_q[lane]};
        end else begin
          steer_data[s][lane*76 +: 76] <= {1'b1, initiator_q[lane], tag_q[lane], 1'b1, 64'd0};
        end
      end
    end
  end

endmodule
