// Release picker. Initiators with releasable writes wait in a round-robin
// queue, and each row read, masked to the blocked entries of the granted
// epoch, is held in one of three row registers, the oldest giving one entry a
// cycle by find-first-set. A grant takes the row read only when its initiator
// is flagged as having writes that wait for a later grant, and a row read
// that finds nothing gives up its register without costing a pick. A write
// admitted to an initiator whose row is held sets the row's requeue flag
// instead of joining it, so a streaming initiator cannot starve others.
module release_picker #(
  parameter int ENTRIES    = 192,
  // width of a count of writes, up to ENTRIES
  parameter int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    granted_valid,
  input  logic [5:0]              granted_initiator,
  input  logic [3:0]              granted_tag,

  input  logic [1:0]              lane_write,
  input  logic [1:0]              lane_releasable,
  input  logic [1:0][5:0]         lane_initiator,

  input  logic [ENTRIES-1:0]      entry_blocked,
  input  logic [ENTRIES-1:0][3:0] entry_epoch,
  input  logic [63:0][3:0]        granted_epoch,

  output logic                    matrix_read_valid,
  output logic [5:0]              matrix_read_initiator,
  input  logic [ENTRIES-1:0]      matrix_read_data,
  output logic                    clear_valid,
  output logic [5:0]              clear_initiator,
  output logic [7:0]              clear_entry,

  output logic                    store_read_valid,
  output logic [7:0]              store_read_entry,
  input  logic [63:0]             store_read_data,

  output logic                    pick_valid,
  output logic [7:0]              pick_entry,
  output logic                    taken_valid,
  output logic [7:0]              taken_entry,
  output logic                    load_valid,
  output logic [5:0]              load_initiator,
  output logic [COUNT_BITS-1:0]   load_count,

  output logic                    media_wr_valid,
  output logic [71:0]             media_wr_data,
  input  logic                    media_wr_ready
);

  import find_first::*;

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] LOADED   = 2'd2;
  localparam logic [1:0] EMPTY    = 2'd3;

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [2:0] encode_eight(logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | (onehot[i] ? 3'(i) : 3'd0);
    end
    return index;
  endfunction

  function automatic logic [1:0] encode_four(logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      index = index | (onehot[i] ? 2'(i) : 2'd0);
    end
    return index;
  endfunction

  // row registers
  logic [2:0][1:0]   slot_state;
  logic [2:0][5:0]   slot_initiator;
  logic [2:0]        slot_requeue;
  logic [2:0][ENTRIES-1:0] slot_row;
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        slot_busy;
  logic              tail_free;

  for (genvar s = 0; s < 3; s++) begin : g_busy
    assign slot_busy[s] = slot_state[s] == RESERVED || slot_state[s] == LOADED;
  end

  assign tail_free = slot_state[tail] == FREE;

  // initiator queue
  logic [63:0] queued;
  logic        queue_valid;
  logic [5:0]  queue_initiator;
  logic        queue_issue;

  // The next queued initiator is picked a cycle ahead in round-robin order
  // and stays queued until its row read issues.
  logic [63:0] pick_search;
  logic [63:0] pick_after;
  logic [5:0]  pick_next;

  assign pick_search = queued & ~(queue_valid ? 64'd1 << queue_initiator : 64'd0);
  assign pick_after  = pick_search & ({64{1'b1}} << (7'(queue_initiator) + 7'd1));
  assign pick_next   = (|pick_after) ? first_of_64(pick_after) : first_of_64(pick_search);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid     <= 1'b0;
      queue_initiator <= '0;
    end else if (queue_issue || !queue_valid) begin
      queue_valid <= |pick_search;
      if (|pick_search) begin
        queue_initiator <= pick_next;
      end
    end
  end

  // writes waiting for a later grant
  logic [63:0] waiting;
  logic [1:0]  lane_waiting;
  logic        grant_read;

  assign lane_waiting[0] = lane_write[0] && !lane_releasable[0];
  assign lane_waiting[1] = lane_write[1] && !lane_releasable[1];
  assign grant_read      = granted_valid && waiting[granted_initiator];

  // row read issue, a grant first
  logic [2:0] grant_slot;
  logic       grant_load;
  logic       issue_valid;
  logic [5:0] issue_initiator;
  logic       issue_load;
  logic [3:0] issue_epoch;

  for (genvar s = 0; s < 3; s++) begin : g_grant_slot
    assign grant_slot[s] = grant_read && slot_busy[s] && slot_initiator[s] == granted_initiator;
  end

  assign grant_load      = grant_read && !queued[granted_initiator] && !(|grant_slot) && tail_free;
  assign queue_issue     = !grant_read && tail_free && queue_valid;
  assign issue_valid     = grant_read || queue_issue;
  assign issue_initiator = grant_read ? granted_initiator : queue_initiator;
  assign issue_load      = grant_load || queue_issue;
  assign issue_epoch     = grant_read ? granted_tag : granted_epoch[queue_initiator];

  assign matrix_read_valid     = issue_valid;
  assign matrix_read_initiator = issue_initiator;

  // read stage: mask to blocked entries of the epoch
  logic         read_valid;
  logic         read_grant;
  logic         read_load;
  logic [1:0]   read_slot;
  logic [5:0]   read_initiator;
  logic [3:0]   read_epoch;
  logic         read_admitted;
  logic [ENTRIES-1:0] masked_row;
  logic [ENTRIES-1:0] later_row;
  logic         masked_any;
  logic         later_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
    read_grant     <= grant_read;
    read_load      <= issue_load;
    read_slot      <= tail;
    read_initiator <= issue_initiator;
    read_epoch     <= issue_epoch;
    read_admitted  <= (lane_waiting[0] && lane_initiator[0] == granted_initiator)
                      || (lane_waiting[1] && lane_initiator[1] == granted_initiator);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_mask
    logic blocked;
    assign blocked       = matrix_read_data[e] && entry_blocked[e];
    assign masked_row[e] = blocked && entry_epoch[e] == read_epoch;
    assign later_row[e]  = blocked && entry_epoch[e] != read_epoch;
  end

  assign masked_any = |masked_row;
  assign later_any  = |later_row;

  // A grant's read shows whether writes of later epochs stay blocked. The row
  // misses admissions of the read's own cycle, so those keep the flag too.
  logic        waiting_clear;
  logic [63:0] waiting_set;

  assign waiting_clear = read_valid && read_grant && !later_any && !read_admitted;

  always_comb begin
    waiting_set = '0;
    for (int x = 0; x < 2; x++) begin
      if (lane_waiting[x]) begin
        waiting_set = waiting_set | (64'd1 << lane_initiator[x]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      logic [63:0] waiting_next;
      waiting_next = waiting;
      if (waiting_clear) begin
        waiting_next[read_initiator] = 1'b0;
      end
      waiting <= waiting_next | waiting_set;
    end
  end

  // grant count: popcount in two stages
  logic            count_valid;
  logic [5:0]      count_initiator;
  logic            count_loaded;
  logic [15:0][4:0] count_part;
  logic            load_loaded;
  logic [COUNT_BITS-1:0] load_count_sum;
  logic [255:0]    masked_padded;

  assign masked_padded = 256'(masked_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      load_valid  <= 1'b0;
    end else begin
      count_valid <= read_valid && read_grant;
      load_valid  <= count_valid;
    end
    count_initiator <= read_initiator;
    count_loaded    <= read_load;
    for (int j = 0; j < 16; j++) begin
      count_part[j] <= 5'($countones(masked_padded[16 * j +: 16]));
    end
    load_initiator <= count_initiator;
    load_loaded    <= count_loaded;
    load_count     <= load_count_sum;
  end

  always_comb begin
    load_count_sum = '0;
    for (int j = 0; j < 16; j++) begin
      load_count_sum = load_count_sum + COUNT_BITS'(count_part[j]);
    end
  end

  // Releasable writes requeue the row that holds the initiator, or queue it.
  // A grant count that loaded no row only queues the initiator. A row held or
  // read since the grant already has the epoch's blocked writes, and one held
  // from before the grant was requeued by the grant itself.
  logic [2:0]      mark_valid;
  logic [2:0][5:0] mark_initiator;
  logic [2:0]      mark_new;
  logic [2:0][2:0] mark_slot;
  logic [63:0]     mark_queue;

  assign mark_valid[0]     = lane_releasable[0];
  assign mark_initiator[0] = lane_initiator[0];
  assign mark_valid[1]     = lane_releasable[1];
  assign mark_initiator[1] = lane_initiator[1];
  assign mark_valid[2]     = load_valid && load_count != '0 && !load_loaded;
  assign mark_initiator[2] = load_initiator;

  for (genvar x = 0; x < 3; x++) begin : g_mark
    for (genvar s = 0; s < 3; s++) begin : g_slot
      assign mark_slot[x][s] = mark_valid[x] && slot_busy[s] && slot_initiator[s] == mark_initiator[x];
    end
    assign mark_new[x] = mark_valid[x] && issue_load && issue_initiator == mark_initiator[x];
  end

  always_comb begin
    mark_queue = '0;
    for (int x = 0; x < 3; x++) begin
      if (mark_valid[x] && !(|mark_slot[x]) && !mark_new[x]) begin
        mark_queue = mark_queue | (64'd1 << mark_initiator[x]);
      end
    end
  end

  // find-first-set over the oldest row: 32 chunks of 8 in 4 groups
  logic               head_loaded;
  logic [ENTRIES-1:0] row;
  logic [255:0]       padded;
  logic [31:0]        chunk_any;
  logic [31:0]        chunk_multi;
  logic [31:0][7:0]   chunk_first;
  logic [31:0][2:0]   chunk_index;
  logic [3:0]         group_any;
  logic [3:0]         group_multi;
  logic [3:0][7:0]    group_first;
  logic [3:0]         top_first;
  logic               row_any;
  logic               row_multi;
  logic [31:0]        chunk_select;
  logic [ENTRIES-1:0] pick_onehot;
  logic [7:0]         pick_index;

  assign head_loaded = slot_state[head] == LOADED;
  assign row         = slot_row[head];
  assign padded      = 256'(row);

  for (genvar c = 0; c < 32; c++) begin : g_chunk
    logic [7:0] bits;
    assign bits           = padded[8 * c +: 8];
    assign chunk_any[c]   = |bits;
    assign chunk_first[c] = bits & (~bits + 8'd1);
    assign chunk_multi[c] = |(bits & ~chunk_first[c]);
    assign chunk_index[c] = encode_eight(chunk_first[c]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [7:0] any8;
    assign any8           = chunk_any[8 * g +: 8];
    assign group_any[g]   = |any8;
    assign group_first[g] = any8 & (~any8 + 8'd1);
    assign group_multi[g] = |chunk_multi[8 * g +: 8] || |(any8 & ~group_first[g]);
  end

  assign top_first = group_any & (~group_any + 4'd1);
  assign row_any   = |group_any;
  assign row_multi = |group_multi || |(group_any & ~top_first);

  for (genvar c = 0; c < 32; c++) begin : g_select
    assign chunk_select[c] = top_first[c / 8] && group_first[c / 8][c % 8];
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_picked
    assign pick_onehot[e] = chunk_select[e / 8] && chunk_first[e / 8][e % 8];
  end

  always_comb begin
    logic [2:0] chunk_in_group;
    logic [2:0] bit_in_chunk;
    chunk_in_group = '0;
    bit_in_chunk   = '0;
    for (int g = 0; g < 4; g++) begin
      chunk_in_group = chunk_in_group | (top_first[g] ? encode_eight(group_first[g]) : 3'd0);
    end
    for (int c = 0; c < 32; c++) begin
      bit_in_chunk = bit_in_chunk | (chunk_select[c] ? chunk_index[c] : 3'd0);
    end
    pick_index = {encode_four(top_first), chunk_in_group, bit_in_chunk};
  end

  // release stage and output skid
  logic            store_valid;
  logic [7:0]      store_entry;
  logic [1:0]      skid_count;
  logic [1:0][71:0] skid;
  logic            credit;
  logic            head_done;
  logic [71:0]     release_word;
  logic            output_free;
  logic            skid_pop;
  logic            skid_push;

  assign credit     = 2'(store_valid) + skid_count <= 2'd1;
  assign pick_valid = head_loaded && row_any && credit;
  assign pick_entry = pick_index;
  assign head_done  = pick_valid && !row_multi;

  assign store_read_valid = pick_valid;
  assign store_read_entry = pick_index;

  assign release_word = {store_entry, store_read_data};
  assign output_free  = !media_wr_valid || media_wr_ready;
  assign skid_pop     = output_free && skid_count != 2'd0;
  assign skid_push    = store_valid && !(output_free && skid_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid    <= 1'b0;
      clear_valid    <= 1'b0;
      skid_count     <= '0;
      media_wr_valid <= 1'b0;
      taken_valid    <= 1'b0;
    end else begin
      store_valid <= pick_valid;
      clear_valid <= pick_valid;
      skid_count  <= skid_count - 2'(skid_pop) + 2'(skid_push);
      if (output_free) begin
        media_wr_valid <= skid_count != 2'd0 || store_valid;
      end
      taken_valid <= media_wr_valid && media_wr_ready;
    end
    store_entry     <= pick_index;
    clear_entry     <= pick_index;
    clear_initiator <= slot_initiator[head];
    taken_entry     <= media_wr_data[71:64];
    if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (skid_push) begin
      skid[skid_count - 2'(skid_pop)] <= release_word;
    end
    if (output_free) begin
      media_wr_data <= (skid_count != 2'd0) ? skid[0] : release_word;
    end
  end

  // slots and queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {3{FREE}};
      head       <= '0;
      tail       <= '0;
      queued     <= '0;
    end else begin
      logic [63:0] queued_next;
      queued_next = queued | mark_queue;
      if (queue_issue) begin
        queued_next[queue_initiator] = 1'b0;
      end

      for (int s = 0; s < 3; s++) begin
        if (grant_slot[s] || mark_slot[0][s] || mark_slot[1][s]) begin
          slot_requeue[s] <= 1'b1;
        end
      end

      if (head_done) begin
        slot_state[head]   <= FREE;
        slot_requeue[head] <= 1'b0;
        if (slot_requeue[head] || grant_slot[head] || mark_slot[0][head] || mark_slot[1][head]) begin
          queued_next[slot_initiator[head]] = 1'b1;
        end
        if (slot_state[next_slot(head)] == EMPTY) begin
          slot_state[next_slot(head)] <= FREE;
          head <= next_slot(next_slot(head));
        end else begin
          head <= next_slot(head);
        end
      end

      // An empty row at the head goes without a pick. Rows load in the order
      // they were reserved, so no later row is loaded yet to lose that cycle.
      if (slot_state[head] == EMPTY) begin
        slot_state[head] <= FREE;
        head <= next_slot(head);
      end

      if (issue_load) begin
        slot_state[tail]     <= RESERVED;
        slot_initiator[tail] <= issue_initiator;
        slot_requeue[tail]   <= mark_new[0] || mark_new[1];
        tail                 <= next_slot(tail);
      end

      // A row read that finds nothing gives up its register and passes any
      // requeue on to the queue.
      if (read_valid && read_load) begin
        slot_state[read_slot] <= masked_any ? LOADED : EMPTY;
        if (!masked_any && (slot_requeue[read_slot] || grant_slot[read_slot] || mark_slot[0][read_slot]
                            || mark_slot[1][read_slot])) begin
          queued_next[slot_initiator[read_slot]] = 1'b1;
        end
      end

      queued <= queued_next;
    end
  end

  // The head row clears its picked bit from its own register, which holds
  // the same bits as the head row read above
  for (genvar s = 0; s < 3; s++) begin : g_row
    always_ff @(posedge clk) begin
      if (pick_valid && head == 2'(s)) begin
        slot_row[s] <= slot_row[s] & ~pick_onehot;
      end else if (read_valid && read_load && read_slot == 2'(s)) begin
        slot_row[s] <= masked_row;
      end
    end
  end

  // An initiator held in two rows at once could release an entry twice.
`ifdef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 3; s++) begin
        for (int t = s + 1; t < 3; t++) begin
          assert (!(slot_busy[s] && slot_busy[t] && slot_initiator[s] == slot_initiator[t]))
            else $error("release_picker: initiator %0d held in two rows", slot_initiator[s]);
        end
      end
      for (int s = 0; s < 3; s++) begin
        assert (!(queue_issue && slot_busy[s] && slot_initiator[s] == queue_initiator))
          else $error("release_picker: queued initiator %0d already holds a row", queue_initiator);
      end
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
      for (int s = 0; s < 3; s++) begin
        for (int t = s + 1; t < 3; t++) begin
          assert (!(slot_busy[s] && slot_busy[t] && slot_initiator[s] == slot_initiator[t]))
            else $error("release_picker: initiator %0d held in two rows", slot_initiator[s]);
        end
      end
      for (int s = 0; s < 3; s++) begin
        assert (!(queue_issue && slot_busy[s] && slot_initiator[s] == queue_initiator))
          else $error("release_picker: queued initiator %0d already holds a row", queue_initiator);
      end
    end
  end
`endif

endmodule
