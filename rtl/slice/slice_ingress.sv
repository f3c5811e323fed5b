// Steer lanes into entries. Lanes are registered at the pins and queued in
// link order, and each cycle the two oldest are handled, lane 0 first. A close
// marker takes no entry. A write takes a free entry from a candidate chosen a
// cycle ahead in each of the eight classes of macro (entry bits 7:6) and bank
// (entry bit 0), so that two writes of one cycle never share a bank or a
// matrix macro and neither lands in the macro that the picker clears.
module slice_ingress #(
  parameter int DEPTH = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sweep_busy,

  input  logic [1:0]         steer_valid,
  input  logic [151:0]       steer_data,
  output logic               steer_ready,

  input  logic [255:0]       entry_free,
  input  logic               clear_valid,
  input  logic [1:0]         clear_macro,

  output logic [1:0]         lane_valid,
  output logic [1:0]         lane_write,
  output logic [1:0]         lane_close,
  output logic [1:0][5:0]    lane_initiator,
  output logic [1:0][7:0]    lane_entry,
  output logic [1:0][63:0]   lane_payload
);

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
  logic [71:0] queue [2][DEPTH / 2];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  fill;
  logic [1:0]  push_count;
  logic [1:0]  pop_count;
  logic [4:0]  fill_next;

  function automatic logic [4:0] advance(logic [4:0] pointer, logic [1:0] step);
    logic [5:0] sum;
    sum = 6'(pointer) + 6'(step);
    return (sum >= 6'(DEPTH)) ? 5'(sum - 6'(DEPTH)) : sum[4:0];
  endfunction

  assign push_count = 2'(steer_valid_q[0]) + 2'(steer_valid_q[1]);
  assign fill_next  = fill + 5'(push_count) - 5'(pop_count);

  logic [3:0]       write_next;
  logic [3:0]       read_next;
  logic [1:0][71:0] half_read;

  assign write_next = 4'(advance(write_pointer, 2'd1) >> 1);
  assign read_next  = 4'(advance(read_pointer, 2'd1) >> 1);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       first;
    logic [3:0] write_index;
    logic [3:0] read_index;

    assign first       = write_pointer[0] == 1'(h);
    assign write_index = first ? write_pointer[4:1] : write_next;
    assign read_index  = (read_pointer[0] == 1'(h)) ? read_pointer[4:1] : read_next;
    assign half_read[h] = queue[h][read_index];

    always_ff @(posedge clk) begin
      if (first ? |steer_valid_q : &steer_valid_q) begin
        queue[h][write_index] <= (first && steer_valid_q[0]) ? packed_lane[0] : packed_lane[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      steer_ready   <= 1'b0;
    end else begin
      write_pointer <= advance(write_pointer, push_count);
      read_pointer  <= advance(read_pointer, pop_count);
      fill          <= fill_next;
      steer_ready   <= !sweep_busy && fill_next <= 5'(THRESHOLD);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (6'(fill) + 6'(push_count) <= 6'(DEPTH))
        else $error("slice_ingress: steer queue overflow");
    end
  end

  // the two oldest lanes
  logic [1:0][71:0] head;
  logic [1:0]       head_valid;
  logic [1:0]       head_write;
  logic [1:0]       head_marker;

  assign head[0]       = half_read[read_pointer[0]];
  assign head[1]       = half_read[!read_pointer[0]];
  assign head_valid[0] = !sweep_busy && fill != 5'd0;
  assign head_valid[1] = !sweep_busy && fill >= 5'd2;

  for (genvar k = 0; k < 2; k++) begin : g_head
    assign head_write[k]     = head_valid[k] && !head[k][71];
    assign head_marker[k]    = head_valid[k] && head[k][71];
    assign lane_initiator[k] = head[k][70:65];
    assign lane_payload[k]   = head[k][63:0];
  end

  // candidates, class = macro * 2 + bank
  logic [7:0]       candidate_valid;
  logic [7:0][4:0]  candidate_index;
  logic [7:0]       consumed;

  for (genvar c = 0; c < 8; c++) begin : g_class
    logic [31:0] class_free;
    logic [31:0] search;
    logic [31:0] first;
    logic [4:0]  first_index;

    for (genvar k = 0; k < 32; k++) begin : g_member
      assign class_free[k] = entry_free[(c / 2) * 64 + k * 2 + (c % 2)];
    end

    assign search = class_free & ~(consumed[c] ? 32'd1 << candidate_index[c] : 32'd0);
    assign first  = search & (~search + 32'd1);

    always_comb begin
      first_index = '0;
      for (int k = 0; k < 32; k++) begin
        if (first[k]) begin
          first_index = first_index | 5'(k);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[c] <= 1'b0;
      end else if (consumed[c] || !candidate_valid[c]) begin
        candidate_valid[c] <= |search;
      end
    end

    always_ff @(posedge clk) begin
      if (consumed[c] || !candidate_valid[c]) begin
        candidate_index[c] <= first_index;
      end
    end
  end

  // class choice, macros one-hot
  function automatic logic [3:0] first_of_four(logic [3:0] value);
    return value & (~value + 4'd1);
  endfunction

  function automatic logic [1:0] encode_four(logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      index = index | (onehot[i] ? 2'(i) : 2'd0);
    end
    return index;
  endfunction

  logic [3:0] cleared_macro;
  logic [3:0] available0;
  logic [3:0] available1;

  assign cleared_macro = clear_valid ? 4'd1 << clear_macro : 4'd0;

  for (genvar m = 0; m < 4; m++) begin : g_available
    assign available0[m] = candidate_valid[m * 2] && !cleared_macro[m];
    assign available1[m] = candidate_valid[m * 2 + 1] && !cleared_macro[m];
  end

  // pairs: bank 0 for lane 0 and bank 1 for lane 1, in different macros
  logic [3:0] pair_a1;
  logic [3:0] pair_a0;
  logic [3:0] pair_b0;
  logic [3:0] pair_b1;
  logic       pair_a;
  logic       pair_b;
  logic       pair_ok;
  logic [3:0] pair_macro0;
  logic [3:0] pair_macro1;

  assign pair_a1     = first_of_four(available1);
  assign pair_a0     = first_of_four(available0 & ~pair_a1);
  assign pair_b0     = first_of_four(available0);
  assign pair_b1     = first_of_four(available1 & ~pair_b0);
  assign pair_a      = |pair_a0 && |pair_a1;
  assign pair_b      = |pair_b0 && |pair_b1;
  assign pair_ok     = pair_a || pair_b;
  assign pair_macro0 = pair_a ? pair_a0 : pair_b0;
  assign pair_macro1 = pair_a ? pair_a1 : pair_b1;

  // single write
  logic       single_ok;
  logic       single_bank;
  logic [3:0] single_macro;

  assign single_ok    = |available0 || |available1;
  assign single_bank  = !(|available0);
  assign single_macro = first_of_four(single_bank ? available1 : available0);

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

  logic [1:0]      lane_bank;
  logic [1:0][3:0] lane_macro;
  logic [1:0][2:0] lane_class;

  assign lane_bank[0]  = use_pair ? 1'b0 : single_bank;
  assign lane_bank[1]  = use_pair ? 1'b1 : single_bank;
  assign lane_macro[0] = use_pair ? pair_macro0 : single_macro;
  assign lane_macro[1] = use_pair ? pair_macro1 : single_macro;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign lane_valid[k] = take[k];
    assign lane_write[k] = take[k] && head_write[k];
    assign lane_close[k] = take[k] && (head_marker[k] || head[k][64]);
    assign lane_class[k] = {encode_four(lane_macro[k]), lane_bank[k]};
    assign lane_entry[k] = {encode_four(lane_macro[k]), candidate_index[lane_class[k]], lane_bank[k]};
  end

  for (genvar c = 0; c < 8; c++) begin : g_consumed
    assign consumed[c] = (lane_write[0] && lane_class[0] == 3'(c)) || (lane_write[1] && lane_class[1] == 3'(c));
  end

endmodule
