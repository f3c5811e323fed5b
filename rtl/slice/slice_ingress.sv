// Steer lanes into entries. Lanes are registered at the pins and queued in
// link order, and each cycle the two oldest are handled, lane 0 first. A close
// marker takes no entry. A write takes a free entry from a candidate chosen a
// cycle ahead in each matrix macro (entry bits 1:0). Two writes of one cycle
// go to different store banks (entry bit 0), hence different macros, and
// neither lands in the macro that the picker clears.
module slice_ingress #(
  parameter int ENTRIES = 192,
  parameter int DEPTH   = 22
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sweep_busy,

  input  logic [1:0]         steer_valid,
  input  logic [151:0]       steer_data,
  output logic               steer_ready,

  input  logic [ENTRIES-1:0] entry_free,
  input  logic               clear_valid,
  input  logic [1:0]         clear_macro,

  output logic [1:0]         lane_valid,
  output logic [1:0]         lane_write,
  output logic [1:0]         lane_close,
  output logic [1:0][5:0]    lane_initiator,
  output logic [1:0][7:0]    lane_entry,
  output logic [1:0][63:0]   lane_payload
);

  import find_first::*;

  // The top may present lanes up to the 6th cycle after steer_ready is first
  // low at the pin. Counting the pin register, 9 cycles of two lanes can still
  // arrive after the fill that cleared steer_ready, so the threshold keeps
  // 18 places free.
  localparam int THRESHOLD = DEPTH - 18;

  // steer input register
  logic [1:0]       steer_valid_q;
  logic [1:0][75:0] steer_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid_q <= '0;
    end else begin
      steer_valid_q <= steer_valid;
    end
    steer_lane_q <= steer_data;
  end

  // queue of {kind, initiator, barrier, payload}, the tag is not needed
  logic [1:0][71:0] packed_lane;
  assign packed_lane[0] = {steer_lane_q[0][75:69], steer_lane_q[0][64:0]};
  assign packed_lane[1] = {steer_lane_q[1][75:69], steer_lane_q[1][64:0]};

  // Two consecutive places are always in different halves (even and odd),
  // so each half has one write and one read port.
  logic [71:0]     queue [2][DEPTH / 2];
  logic [4:0]      write_pointer;
  logic            read_half;
  logic [1:0][3:0] read_row;
  logic [4:0]      fill;
  logic [1:0]      push_count;
  logic [1:0]      pop_count;
  logic [4:0]      fill_next;

  function automatic logic [4:0] advance(logic [4:0] pointer, logic [1:0] step);
    logic [5:0] sum;
    sum = 6'(pointer) + 6'(step);
    return (sum >= 6'(DEPTH)) ? 5'(sum - 6'(DEPTH)) : sum[4:0];
  endfunction

  assign push_count = 2'(steer_valid_q[0]) + 2'(steer_valid_q[1]);
  assign fill_next  = fill + 5'(push_count) - 5'(pop_count);

  logic [3:0]       write_next;
  logic [1:0][71:0] half_read;

  assign write_next = 4'(advance(write_pointer, 2'd1) >> 1);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       first;
    logic [3:0] write_index;
    logic       popped;

    assign first        = write_pointer[0] == 1'(h);
    assign write_index  = first ? write_pointer[4:1] : write_next;
    assign half_read[h] = queue[h][read_row[h]];

    // The read side keeps a row per half and the half of the oldest lane, so
    // that the read needs no pointer arithmetic.
    assign popped = pop_count == 2'd2 || (pop_count == 2'd1 && read_half == 1'(h));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_row[h] <= '0;
      end else if (popped) begin
        read_row[h] <= (read_row[h] == 4'(DEPTH / 2 - 1)) ? 4'd0 : read_row[h] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (first ? |steer_valid_q : &steer_valid_q) begin
        queue[h][write_index] <= (first && steer_valid_q[0]) ? packed_lane[0] : packed_lane[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_half     <= 1'b0;
      fill          <= '0;
      steer_ready   <= 1'b0;
    end else begin
      write_pointer <= advance(write_pointer, push_count);
      read_half     <= read_half ^ pop_count[0];
      fill          <= fill_next;
      steer_ready   <= !sweep_busy && fill_next <= 5'(THRESHOLD);
    end
  end

`ifdef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (6'(fill) + 6'(push_count) <= 6'(DEPTH))
        else $error("slice_ingress: steer queue overflow");
    end
  end
`else
  // From an arbitrary start, rst_n can stand high for a few cycles before
  // the first reset reaches the slice through the top's reset pipeline, so
  // the assertions wait for that reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (6'(fill) + 6'(push_count) <= 6'(DEPTH))
        else $error("slice_ingress: steer queue overflow");
    end
  end
`endif

  // the two oldest lanes
  logic [1:0][71:0] head;
  logic [1:0]       head_valid;
  logic [1:0]       head_write;
  logic [1:0]       head_marker;

  assign head[0]       = half_read[read_half];
  assign head[1]       = half_read[!read_half];
  assign head_valid[0] = !sweep_busy && fill != 5'd0;
  assign head_valid[1] = !sweep_busy && fill >= 5'd2;

  for (genvar k = 0; k < 2; k++) begin : g_head
    assign head_write[k]     = head_valid[k] && !head[k][71];
    assign head_marker[k]    = head_valid[k] && head[k][71];
    assign lane_initiator[k] = head[k][70:65];
    assign lane_payload[k]   = head[k][63:0];
  end

  // one candidate per macro
  localparam int MEMBERS = ENTRIES / 4;

  logic [3:0]      candidate_valid;
  logic [3:0][5:0] candidate_index;
  logic [3:0]      consumed;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [MEMBERS-1:0] macro_free;
    logic [MEMBERS-1:0] current;
    logic [MEMBERS-1:0] search;
    logic [5:0]         first_index;
    logic               found;

    for (genvar k = 0; k < MEMBERS; k++) begin : g_member
      assign macro_free[k] = entry_free[4 * k + m];
      assign current[k]    = candidate_valid[m] && candidate_index[m] == 6'(k);
    end

    // The current candidate is still free until its allocation lands, so it
    // is left out of the search for the next one.
    assign search = macro_free & ~current;
    assign found  = |search;

    // find-first-set in eight groups of eight
    logic [63:0]     padded;
    logic [7:0]      group_any;
    logic [7:0][2:0] group_index;
    logic [2:0]      group_first;

    assign padded = 64'(search);

    for (genvar g = 0; g < 8; g++) begin : g_group
      assign group_any[g]   = |padded[8 * g +: 8];
      assign group_index[g] = first_of_eight(padded[8 * g +: 8]);
    end

    assign group_first = first_of_eight(group_any);
    assign first_index = {group_first, group_index[group_first]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[m] <= 1'b0;
      end else if (consumed[m] || !candidate_valid[m]) begin
        candidate_valid[m] <= found;
      end
    end

    always_ff @(posedge clk) begin
      if (consumed[m] || !candidate_valid[m]) begin
        candidate_index[m] <= first_index;
      end
    end
  end

  // macro choice
  logic [3:0] available;
  logic       pair_ok;
  logic [1:0] pair_macro0;
  logic [1:0] pair_macro1;
  logic       single_ok;
  logic [1:0] single_macro;

  for (genvar m = 0; m < 4; m++) begin : g_available
    assign available[m] = candidate_valid[m] && !(clear_valid && clear_macro == 2'(m));
  end

  // a pair takes bank 0 for lane 0 and bank 1 for lane 1
  assign pair_ok      = (available[0] || available[2]) && (available[1] || available[3]);
  assign pair_macro0  = available[0] ? 2'd0 : 2'd2;
  assign pair_macro1  = available[1] ? 2'd1 : 2'd3;
  assign single_ok    = |available;
  assign single_macro = first_of_four(available);

  // lanes taken this cycle, in order
  logic       use_pair;
  logic [1:0] take;

  assign use_pair = head_write[0] && head_write[1] && pair_ok;

  always_comb begin
    take = 2'b00;
    if (head_marker[0]) begin
      take[0] = 1'b1;
      take[1] = head_marker[1] || (head_write[1] && single_ok);
    end else if (head_write[0] && single_ok) begin
      take[0] = 1'b1;
      take[1] = head_marker[1] || use_pair;
    end
  end

  assign pop_count = 2'(take[0]) + 2'(take[1]);

  logic [1:0][1:0] lane_macro;

  assign lane_macro[0] = use_pair ? pair_macro0 : single_macro;
  assign lane_macro[1] = use_pair ? pair_macro1 : single_macro;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign lane_valid[k] = take[k];
    assign lane_write[k] = take[k] && head_write[k];
    assign lane_close[k] = take[k] && (head_marker[k] || head[k][64]);
    assign lane_entry[k] = {candidate_index[lane_macro[k]], lane_macro[k]};
  end

  for (genvar m = 0; m < 4; m++) begin : g_consumed
    assign consumed[m] = (lane_write[0] && lane_macro[0] == 2'(m)) || (lane_write[1] && lane_macro[1] == 2'(m));
  end

endmodule
