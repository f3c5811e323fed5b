// Configuration registers, written and read by in-band packets in lane order
module config_regs (
  input  logic              clk,
  input  logic              rst_n,

  // commit stage
  input  logic              commit,
  input  logic [1:0]        lane_config_write,
  input  logic [1:0]        lane_error,
  input  logic [1:0][11:0]  lane_address,
  input  logic [1:0][15:0]  lane_data,
  input  logic [1:0][4:0]   lane_open_epoch,
  output logic [1:0][2:0]   lane_granule,
  output logic [1:0][15:0]  read_data,
  output logic [1:0]        read_epoch_state,

  // slices
  input  logic [3:0]        error_completion,
  input  logic [3:0][8:0]   free_count
);

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_INTERLEAVE = 12'h001;
  localparam logic [11:0] ADDRESS_DESC_ERRORS = 12'h002;
  localparam logic [11:0] ADDRESS_CPL_ERRORS = 12'h003;
  localparam logic [9:0]  ADDRESS_FREE_COUNT = 10'h004;
  localparam logic [5:0]  ADDRESS_EPOCH_STATE = 6'h04;

  logic [2:0]       interleave;
  logic [15:0]      desc_errors;
  logic [15:0]      cpl_errors;
  logic [3:0]       error_completion_q;
  logic [3:0][8:0]  free_count_q;

  logic [1:0]       write_interleave;
  logic [1:0]       clear_errors;
  logic [15:0]      desc_errors_lane0;
  logic [15:0]      desc_errors_next;
  logic [2:0]       cpl_error_sum;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // lane-order effects of config writes and errors
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_write
    assign write_interleave[lane] = lane_config_write[lane] & (lane_address[lane] == ADDRESS_INTERLEAVE);
    assign clear_errors[lane] = lane_config_write[lane] & (lane_address[lane] == ADDRESS_CONTROL) & lane_data[lane][0];
  end

  always_comb begin
    lane_granule[0] = interleave;
    lane_granule[1] = write_interleave[0] ? lane_data[0][2:0] : interleave;

    desc_errors_lane0 = clear_errors[0] ? 16'd0 : saturating_add(desc_errors, 3'(lane_error[0]));

    if (clear_errors[1]) begin
      desc_errors_next = 16'd0;
    end else if (clear_errors[0]) begin
      desc_errors_next = 16'(lane_error[1]);
    end else begin
      desc_errors_next = saturating_add(desc_errors, 3'(lane_error[0]) + 3'(lane_error[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interleave <= '0;
      desc_errors <= '0;
    end else if (commit) begin
      if (write_interleave[1]) begin
        interleave <= lane_data[1][2:0];
      end else if (write_interleave[0]) begin
        interleave <= lane_data[0][2:0];
      end
      desc_errors <= desc_errors_next;
    end
  end

  // dropped completions of all slices
  assign cpl_error_sum = 3'(error_completion_q[0]) + 3'(error_completion_q[1])
                         + 3'(error_completion_q[2]) + 3'(error_completion_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_completion_q <= '0;
      cpl_errors <= '0;
    end else begin
      error_completion_q <= error_completion;
      if (commit && (|clear_errors)) begin
        cpl_errors <= '0;
      end else begin
        cpl_errors <= saturating_add(cpl_errors, cpl_error_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_count_q <= free_count;
  end

  // read data; head and oldest of EPOCH_STATE are filled in on the way out
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_read
    logic [11:0] address;
    logic [15:0] data;

    assign address = lane_address[lane];
    assign read_epoch_state[lane] = address[11:6] == ADDRESS_EPOCH_STATE;
    assign read_data[lane] = data;

    always_comb begin
      data = '0;
      if (read_epoch_state[lane]) begin
        data[14:10] = lane_open_epoch[lane];
      end else if (address[11:2] == ADDRESS_FREE_COUNT) begin
        data[8:0] = free_count_q[address[1:0]];
      end else if (address == ADDRESS_INTERLEAVE) begin
        data[2:0] = lane_granule[lane];
      end else if (address == ADDRESS_DESC_ERRORS) begin
        data = (lane == 0) ? desc_errors : desc_errors_lane0;
      end else if (address == ADDRESS_CPL_ERRORS) begin
        data = (lane == 1 && clear_errors[0]) ? 16'd0 : cpl_errors;
      end
    end
  end

endmodule
