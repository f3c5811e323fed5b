// Entry and epoch state of the slice. Each entry keeps its state (free,
// blocked, picked, in flight), initiator and 4-bit epoch in flops. Each
// initiator keeps its granted epoch tag, the distance from there to its open
// epoch (5 bits, modulo 32), the count of its granted epoch's writes not yet
// durable and a held flag. The count is loaded at grant from the popcount of
// the epoch-masked row, then follows admissions of the granted epoch and
// completions. Those two settle late in the cycle, so they are registered
// and land in the count register a cycle later. The count of the current
// cycle is the register plus the registered events.
module entry_state #(
  parameter int ENTRIES    = 192,
  // width of a count of writes, up to ENTRIES
  parameter int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    grant_valid,
  input  logic [5:0]              grant_initiator,
  input  logic [3:0]              grant_epoch,
  output logic                    granted_valid,
  output logic [5:0]              granted_initiator,
  output logic [3:0]              granted_tag,

  input  logic [1:0]              lane_valid,
  input  logic [1:0]              lane_write,
  input  logic [1:0]              lane_close,
  input  logic [1:0][5:0]         lane_initiator,
  input  logic [1:0][7:0]         lane_entry,
  output logic [1:0]              lane_releasable,

  input  logic                    pick_valid,
  input  logic [7:0]              pick_entry,
  input  logic                    taken_valid,
  input  logic [7:0]              taken_entry,
  input  logic                    load_valid,
  input  logic [5:0]              load_initiator,
  input  logic [COUNT_BITS-1:0]   load_count,

  input  logic                    free_valid,
  input  logic [7:0]              free_entry,
  input  logic [5:0]              free_initiator,

  output logic [ENTRIES-1:0]      entry_free,
  output logic [ENTRIES-1:0]      entry_blocked,
  output logic [ENTRIES-1:0]      entry_inflight,
  output logic [ENTRIES-1:0][5:0] entry_initiator,
  output logic [ENTRIES-1:0][3:0] entry_epoch,
  output logic [63:0][3:0]        granted_epoch,
  output logic [63:0]             report_now,
  output logic                    last_completion,
  output logic [8:0]              free_count
);

  // one-hot decoders
  function automatic logic [255:0] decode_entry(logic enable, logic [7:0] entry);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] onehot;
    high = enable ? 16'd1 << entry[7:4] : 16'd0;
    low  = 16'd1 << entry[3:0];
    for (int e = 0; e < 256; e++) begin
      onehot[e] = high[e / 16] & low[e % 16];
    end
    return onehot;
  endfunction

  function automatic logic [63:0] decode_initiator(logic enable, logic [5:0] initiator);
    logic [7:0]  high;
    logic [7:0]  low;
    logic [63:0] onehot;
    high = enable ? 8'd1 << initiator[5:3] : 8'd0;
    low  = 8'd1 << initiator[2:0];
    for (int i = 0; i < 64; i++) begin
      onehot[i] = high[i / 8] & low[i % 8];
    end
    return onehot;
  endfunction

  logic [ENTRIES-1:0] allocate_select;
  logic [ENTRIES-1:0] pick_select;
  logic [ENTRIES-1:0] taken_select;
  logic [ENTRIES-1:0] free_select;
  logic [63:0]  grant_select;
  logic [63:0]  lane0_select;
  logic [63:0]  lane1_select;
  logic [63:0]  completion_select;
  logic [63:0]  load_select;

  assign pick_select       = ENTRIES'(decode_entry(pick_valid, pick_entry));
  assign taken_select      = ENTRIES'(decode_entry(taken_valid, taken_entry));
  assign free_select       = ENTRIES'(decode_entry(free_valid, free_entry));
  assign grant_select      = decode_initiator(granted_valid, granted_initiator);
  assign lane0_select      = decode_initiator(lane_valid[0], lane_initiator[0]);
  assign lane1_select      = decode_initiator(lane_valid[1], lane_initiator[1]);
  assign completion_select = decode_initiator(free_valid, free_initiator);
  assign load_select       = decode_initiator(load_valid, load_initiator);

  // grant input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= grant_valid;
    end
    granted_initiator <= grant_initiator;
    granted_tag       <= grant_epoch;
  end

  // per initiator, with the open epoch kept as its distance from the granted one
  logic [63:0][3:0] granted;
  logic [63:0][4:0] distance;
  logic [63:0][COUNT_BITS-1:0] count;
  logic [63:0]      held;
  logic [63:0]      increment0;
  logic [63:0]      increment1;
  logic [63:0]      open_granted;
  logic [63:0]      next_granted;
  logic [63:0]      last_ready;
  logic [63:0]      last_write;
  logic [63:0][1:0] added;
  logic [63:0]      removed;
  logic [63:0][COUNT_BITS-1:0] count_now;

  logic [COUNT_BITS-1:0] load_base;

  // count events of the last cycle
  logic [1:0]      added_valid;
  logic [1:0][5:0] added_initiator;
  logic            removed_valid;
  logic [5:0]      removed_initiator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_valid   <= '0;
      removed_valid <= 1'b0;
    end else begin
      added_valid   <= lane_releasable;
      removed_valid <= free_valid;
    end
    added_initiator   <= lane_initiator;
    removed_initiator <= free_initiator;
  end

  logic [1:0][63:0] added_select;
  logic [63:0]      removed_select;

  assign added_select[0] = decode_initiator(added_valid[0], added_initiator[0]);
  assign added_select[1] = decode_initiator(added_valid[1], added_initiator[1]);
  assign removed_select  = decode_initiator(removed_valid, removed_initiator);

  logic same_initiator;
  assign same_initiator = lane_valid[0] && lane_close[0] && lane_initiator[0] == lane_initiator[1];

  for (genvar i = 0; i < 64; i++) begin : g_initiator
    logic       grant_hit;
    logic       lane0_hit;
    logic       lane1_hit;
    logic [1:0] closes;
    logic       closed;
    logic       completion_hit;
    logic       load_hit;
    logic [2:0] step;

    assign grant_hit    = grant_select[i];
    assign lane0_hit    = lane0_select[i];
    assign lane1_hit    = lane1_select[i];

    // A write joins the granted epoch's count if its epoch is granted by now,
    // counting a grant of this cycle. The epoch of lane 1 is one past the
    // open epoch when lane 0 closed it.
    assign open_granted[i] = grant_hit ? distance[i] == 5'd1 : distance[i] == 5'd0;
    assign next_granted[i] = grant_hit ? distance[i] == 5'd0 : distance[i] == 5'd31;
    assign increment0[i]   = lane0_hit && lane_write[0] && open_granted[i];
    assign increment1[i]   = lane1_hit && lane_write[1] && (same_initiator ? next_granted[i] : open_granted[i]);

    assign closes   = 2'(lane0_hit && lane_close[0]) + 2'(lane1_hit && lane_close[1]);
    assign closed   = distance[i] != 5'd0 && distance[i] <= 5'd16;

    assign completion_hit = completion_select[i];
    assign load_hit       = load_select[i];

    assign added[i]     = 2'(added_select[0][i]) + 2'(added_select[1][i]);
    assign removed[i]   = removed_select[i];
    assign step         = 3'(added[i]) - 3'(removed[i]);
    assign count_now[i] = count[i] + COUNT_BITS'(signed'(step));

    assign report_now[i]    = held[i] && closed && count_now[i] == '0;
    assign last_ready[i]    = held[i] && closed && count_now[i] == COUNT_BITS'(1);
    assign last_write[i]    = last_ready[i] && !increment0[i] && !increment1[i] && !load_hit;
    assign granted_epoch[i] = granted[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted[i]  <= '0;
        distance[i] <= '0;
        count[i]    <= '0;
        held[i]     <= 1'b0;
      end else begin
        granted[i]  <= granted[i] + 4'(grant_hit);
        distance[i] <= distance[i] + 5'(closes) - 5'(grant_hit);
        count[i]    <= load_hit ? load_base : count_now[i];
        if (grant_hit) begin
          held[i] <= increment0[i] | increment1[i];
        end else begin
          held[i] <= (held[i] && !report_now[i] && !(completion_hit && last_write[i]))
                     || increment0[i] || increment1[i] || (load_hit && load_count != '0);
        end
      end
    end

    // The top grants epochs in order, and only once the previous one is durable.
`ifdef SYNTHESIS
    always @(posedge clk) begin
      if (rst_n && grant_hit) begin
        assert (granted_tag == granted[i] + 4'd1)
          else $error("entry_state: grant of tag %0d out of order for initiator %0d", granted_tag, i);
        assert (count_now[i] == '0)
          else $error("entry_state: grant for initiator %0d with %0d writes outstanding", i, count_now[i]);
      end
      // the count register holds COUNT_BITS bits, enough for every entry
      if (rst_n) begin
        assert (count_now[i] <= COUNT_BITS'(ENTRIES))
          else $error("entry_state: initiator %0d counts %0d writes, more than the entries", i, count_now[i]);
      end
    end
`else
    // From an arbitrary start, rst_n can stand high for a few cycles before
    // the first reset reaches the slice through the top's reset pipeline, so
    // the assertions wait for that reset.
    logic reset_seen = 1'b0;
    always @(posedge clk) begin
      if (!rst_n) reset_seen <= 1'b1;
      if (rst_n && reset_seen && grant_hit) begin
        assert (granted_tag == granted[i] + 4'd1)
          else $error("entry_state: grant of tag %0d out of order for initiator %0d", granted_tag, i);
        assert (count_now[i] == '0)
          else $error("entry_state: grant for initiator %0d with %0d writes outstanding", i, count_now[i]);
      end
      // the count register holds COUNT_BITS bits, enough for every entry
      if (rst_n && reset_seen) begin
        assert (count_now[i] <= COUNT_BITS'(ENTRIES))
          else $error("entry_state: initiator %0d counts %0d writes, more than the entries", i, count_now[i]);
      end
    end
`endif
  end

  // The grant count arrives for one initiator at a time, so one adder
  // serves all of them. None of that epoch's writes is released yet, so no
  // completion can meet it.
  assign load_base = load_count + count[load_initiator] + COUNT_BITS'(added[load_initiator]) - COUNT_BITS'(removed[load_initiator]);

`ifdef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && load_valid) begin
      assert (!(free_valid && free_initiator == load_initiator))
        else $error("entry_state: completion for initiator %0d while its count loads", load_initiator);
    end
  end
`else
  // From an arbitrary start, rst_n can stand high for a few cycles before
  // the first reset reaches the slice through the top's reset pipeline, so
  // the assertions wait for that reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen && load_valid) begin
      assert (!(free_valid && free_initiator == load_initiator))
        else $error("entry_state: completion for initiator %0d while its count loads", load_initiator);
    end
  end
`endif

  // equal to |increment0 and |increment1, taken from the lane's own initiator to keep the path short
  assign lane_releasable[0] = lane_write[0] && open_granted[lane_initiator[0]];
  assign lane_releasable[1] = lane_write[1] && (same_initiator ? next_granted[lane_initiator[1]] : open_granted[lane_initiator[1]]);

  // A completion that empties its initiator's closed epoch is reported
  // straight away. The lookup settles late, so the admissions of the cycle
  // are matched by initiator rather than through last_write.
  assign last_completion = free_valid && last_ready[free_initiator]
                           && !(lane_releasable[0] && lane_initiator[0] == free_initiator)
                           && !(lane_releasable[1] && lane_initiator[1] == free_initiator)
                           && !(load_valid && load_initiator == free_initiator);

  // Epoch of each admitted write: the lane looks up its initiator's granted
  // epoch and distance and adds them, in place of an adder at every initiator
  logic [1:0][4:0] lane_distance;
  logic [1:0][3:0] lane_epoch;

  assign lane_distance[0] = distance[lane_initiator[0]];
  assign lane_distance[1] = distance[lane_initiator[1]];
  assign lane_epoch[0]    = granted[lane_initiator[0]] + lane_distance[0][3:0];
  assign lane_epoch[1]    = granted[lane_initiator[1]] + lane_distance[1][3:0] + 4'(same_initiator);

  // Two writes of one cycle are in different banks, so each entry takes its
  // initiator and epoch from its bank's lane, and one decoder a bank selects
  // the entries allocated.
  logic [1:0][5:0] bank_initiator;
  logic [1:0][3:0] bank_epoch;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         from_lane0;
    logic         write;
    logic [7:0]   entry;
    // the decoder's other bank and the entries past ENTRIES are left unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] onehot;
    /* verilator lint_on UNUSEDSIGNAL */
    assign from_lane0        = lane_write[0] && lane_entry[0][0] == 1'(b);
    assign write             = from_lane0 || (lane_write[1] && lane_entry[1][0] == 1'(b));
    assign entry             = from_lane0 ? lane_entry[0] : lane_entry[1];
    assign bank_initiator[b] = from_lane0 ? lane_initiator[0] : lane_initiator[1];
    assign bank_epoch[b]     = from_lane0 ? lane_epoch[0] : lane_epoch[1];
    assign onehot            = decode_entry(write, entry);
    for (genvar e = b; e < ENTRIES; e += 2) begin : g_select
      assign allocate_select[e] = onehot[e];
    end
  end

  // per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       waiting;
    logic       released;
    logic [5:0] initiator;
    logic [3:0] epoch;
    logic       allocate;

    assign allocate = allocate_select[e];

    // {released, waiting}: free 00, blocked 01, picked 11, in flight 10
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
      end else if (allocate) begin
        waiting <= 1'b1;
      end else if (taken_select[e]) begin
        waiting <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        released <= 1'b0;
      end else if (pick_select[e]) begin
        released <= 1'b1;
      end else if (free_select[e]) begin
        released <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        initiator <= bank_initiator[e % 2];
        epoch     <= bank_epoch[e % 2];
      end
    end

    // every transition starts from the state it expects
`ifdef SYNTHESIS
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(allocate && (waiting || released)) && !(pick_select[e] && !(waiting && !released))
                && !(taken_select[e] && !(waiting && released)))
          else $error("entry_state: entry %0d allocated, picked or taken from the wrong state", e);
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
        assert (!(allocate && (waiting || released)) && !(pick_select[e] && !(waiting && !released))
                && !(taken_select[e] && !(waiting && released)))
          else $error("entry_state: entry %0d allocated, picked or taken from the wrong state", e);
      end
    end
`endif

    assign entry_free[e]     = !waiting && !released;
    assign entry_blocked[e]  = waiting && !released;
    assign entry_inflight[e] = !waiting && released;
    assign entry_initiator[e] = initiator;
    assign entry_epoch[e]     = epoch;
  end

  // every allocation names an entry of the slice
`ifdef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!lane_write[0] || 9'(lane_entry[0]) < 9'(ENTRIES))
        else $error("entry_state: lane 0 allocated entry %0d", lane_entry[0]);
      assert (!lane_write[1] || 9'(lane_entry[1]) < 9'(ENTRIES))
        else $error("entry_state: lane 1 allocated entry %0d", lane_entry[1]);
    end
  end
`else
  // The assertions wait for the first reset (reset_seen above).
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!lane_write[0] || 9'(lane_entry[0]) < 9'(ENTRIES))
        else $error("entry_state: lane 0 allocated entry %0d", lane_entry[0]);
      assert (!lane_write[1] || 9'(lane_entry[1]) < 9'(ENTRIES))
        else $error("entry_state: lane 1 allocated entry %0d", lane_entry[1]);
    end
  end
`endif

  // free entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'(ENTRIES);
    end else begin
      free_count <= free_count - 9'(lane_write[0]) - 9'(lane_write[1]) + 9'(free_valid);
    end
  end

endmodule
