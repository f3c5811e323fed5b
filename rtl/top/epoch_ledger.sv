// Epoch ledger: holds and durable bits per initiator (row) and epoch tag and
// slice (bit tag*4 + slice) in two register files with one writer each. Closes
// wait in a 33-deep shift queue that writes one a cycle into the holds file, so
// two closes a cycle pass while the queue has room. Reports are handled one a
// cycle, and the report that makes the durable bits cover the holds bits
// clears the epoch's bits in its own write and sends the next epoch's grant.
// The row read is read-old-data, so the report stage takes the holds bits from
// the newest queued close of its epoch, else the holds write in flight, and
// merges the two durable writes in flight.
module epoch_ledger (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sweep_valid,
  input  logic [5:0]        sweep_row,

  // closes from the commit stage, lane 0 first
  input  logic [1:0]        close_valid,
  input  logic [1:0][5:0]   close_initiator,
  input  logic [1:0][3:0]   close_tag,
  input  logic [1:0][3:0]   close_holds,
  output logic [1:0]        close_slots,

  // durable reports from the arbiter
  input  logic              report_valid,
  input  logic [5:0]        report_initiator,
  input  logic [3:0]        report_epoch,
  input  logic [1:0]        report_slice,

  // grant broadcast
  output logic              grant_valid,
  output logic [5:0]        grant_initiator,
  output logic [3:0]        grant_epoch
);

  typedef struct packed {
    logic [5:0] initiator;
    logic [3:0] tag;
    logic [3:0] bits;
  } record_t;

  // Queue depth. Closes come at up to two a cycle and leave at one a cycle
  // once the queue is busy. If every initiator closes at most once in 16 of
  // its writes, a busy stretch of W cycles brings at most the smaller of 2W
  // and 60 + W/8 closes (64 initiators) and drains W - 1 of them. The queue
  // therefore peaks at 33 with W = 32, every initiator closing once, and such
  // a workload never waits for room. Heavier closing stalls the link.
  localparam int CLOSE_DEPTH = 33;

  record_t [CLOSE_DEPTH-1:0]    queue_entry;
  record_t [CLOSE_DEPTH-1:0]    queue_next;
  logic [CLOSE_DEPTH-1:0]       queue_valid;
  logic [CLOSE_DEPTH-1:0]       kept_valid;
  logic [CLOSE_DEPTH-1:0]       free_first;
  logic [CLOSE_DEPTH-1:0]       free_second;
  logic                         queue_pop;
  record_t [1:0]                close_record;
  record_t                      first_record;
  logic                         written_valid;
  record_t                      written_close;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      close_record[lane] = {close_initiator[lane], close_tag[lane], close_holds[lane]};
    end
  end

  // valid bits as a thermometer from entry 0, the oldest
  assign queue_pop = queue_valid[0] & ~sweep_valid;
  assign kept_valid = queue_pop ? (queue_valid >> 1) : queue_valid;
  assign free_first = ~kept_valid & {kept_valid[CLOSE_DEPTH-2:0], 1'b1};
  assign free_second = {free_first[CLOSE_DEPTH-2:0], 1'b0};

  // The sweep runs only before the link is enabled, while the queue is empty,
  // so close_slots counts on the pop and comes straight from a flop.
  assign close_slots = queue_valid[CLOSE_DEPTH-1] ? 2'd1 : 2'd2;

  // Both free slots are loaded every cycle, so only the lane choice of the
  // first one waits for close_valid. Entries past the valid ones are never read.
  assign first_record = close_valid[0] ? close_record[0] : close_record[1];

  // hold, shift or load, as one-hot selects
  always_comb begin
    for (int k = 0; k < CLOSE_DEPTH; k++) begin
      logic hold;
      logic shift;
      hold = ~queue_pop & ~free_first[k] & ~free_second[k];
      shift = queue_pop & ~free_first[k] & ~free_second[k];
      queue_next[k] = ({$bits(record_t){free_first[k]}} & first_record)
                      | ({$bits(record_t){free_second[k]}} & close_record[1])
                      | ({$bits(record_t){hold}} & queue_entry[k]);
      if (k < CLOSE_DEPTH - 1) begin
        queue_next[k] = queue_next[k] | ({$bits(record_t){shift}} & queue_entry[k + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      written_valid <= 1'b0;
    end else begin
      queue_valid <= kept_valid
                     | (free_first & {CLOSE_DEPTH{|close_valid}})
                     | (free_second & {CLOSE_DEPTH{&close_valid}});
      written_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    queue_entry <= queue_next;
    if (queue_pop) begin
      written_close <= queue_entry[0];
    end
  end

  // holds file, written only by the close queue and the sweep
  logic        holds_write_enable;
  logic [5:0]  holds_write_address;
  logic [63:0] holds_write_data;
  logic [63:0] holds_write_mask;
  logic [63:0] holds_row;

  always_comb begin
    holds_write_enable = sweep_valid | queue_pop;
    holds_write_address = sweep_valid ? sweep_row : queue_entry[0].initiator;
    holds_write_mask = sweep_valid ? '1 : (64'hF << {queue_entry[0].tag, 2'b00});
    holds_write_data = sweep_valid ? '0 : (64'(queue_entry[0].bits) << {queue_entry[0].tag, 2'b00});
  end

  rf_64x64 u_holds (
    .clk           (clk),
    .read_enable   (report_valid),
    .read_address  (report_initiator),
    .read_data     (holds_row),
    .write_enable  (holds_write_enable),
    .write_address (holds_write_address),
    .write_data    (holds_write_data),
    .write_mask    (holds_write_mask)
  );

  // durable file, written only by the report stage and the sweep
  logic        durable_write_enable;
  logic [5:0]  durable_write_address;
  logic [63:0] durable_write_data;
  logic [63:0] durable_write_mask;
  logic [63:0] durable_row;
  logic        pending_valid;
  record_t     pending_write;
  logic        landed_valid;
  record_t     landed_write;

  always_comb begin
    durable_write_enable = sweep_valid | pending_valid;
    durable_write_address = sweep_valid ? sweep_row : pending_write.initiator;
    durable_write_mask = sweep_valid ? '1 : (64'hF << {pending_write.tag, 2'b00});
    durable_write_data = sweep_valid ? '0 : (64'(pending_write.bits) << {pending_write.tag, 2'b00});
  end

  rf_64x64 u_durable (
    .clk           (clk),
    .read_enable   (report_valid),
    .read_address  (report_initiator),
    .read_data     (durable_row),
    .write_enable  (durable_write_enable),
    .write_address (durable_write_address),
    .write_data    (durable_write_data),
    .write_mask    (durable_write_mask)
  );

  // report stage, beside the row read
  logic        stage_valid;
  logic [5:0]  stage_initiator;
  logic [3:0]  stage_tag;
  logic [1:0]  stage_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_initiator <= report_initiator;
    stage_tag <= report_epoch;
    stage_slice <= report_slice;
  end

  logic [3:0] holds_bits;
  logic [3:0] durable_bits;
  logic [3:0] durable_after;
  logic       retire;

  function automatic logic hits(input logic [5:0] record_initiator, input logic [3:0] record_tag,
                                input logic [5:0] initiator, input logic [3:0] tag);
    return (record_initiator == initiator) && (record_tag == tag);
  endfunction

  // newest queued close of the staged epoch
  logic [CLOSE_DEPTH-1:0] queue_hit;
  logic [CLOSE_DEPTH-1:0] queue_newer;
  logic [CLOSE_DEPTH-1:0] queue_pick;
  logic [3:0]             queued_bits;

  // A tag can be reused while the close of its previous epoch still waits, so
  // the newest hit is taken. The suffix OR is built in five doubling steps to
  // keep it shallow.
  always_comb begin
    for (int k = 0; k < CLOSE_DEPTH; k++) begin
      queue_hit[k] = queue_valid[k] && hits(queue_entry[k].initiator, queue_entry[k].tag, stage_initiator, stage_tag);
    end
    queue_newer = queue_hit >> 1;
    for (int span = 1; span < CLOSE_DEPTH - 1; span = span * 2) begin
      queue_newer = queue_newer | (queue_newer >> span);
    end
    queue_pick = queue_hit & ~queue_newer;
    queued_bits = '0;
    for (int k = 0; k < CLOSE_DEPTH; k++) begin
      queued_bits = queued_bits | ({4{queue_pick[k]}} & queue_entry[k].bits);
    end
  end

  always_comb begin
    holds_bits = holds_row[{stage_tag, 2'b00} +: 4];
    if (written_valid && hits(written_close.initiator, written_close.tag, stage_initiator, stage_tag)) begin
      holds_bits = written_close.bits;
    end
    if (|queue_hit) begin
      holds_bits = queued_bits;
    end

    durable_bits = durable_row[{stage_tag, 2'b00} +: 4];
    if (landed_valid && hits(landed_write.initiator, landed_write.tag, stage_initiator, stage_tag)) begin
      durable_bits = landed_write.bits;
    end
    if (pending_valid && hits(pending_write.initiator, pending_write.tag, stage_initiator, stage_tag)) begin
      durable_bits = pending_write.bits;
    end

    durable_after = durable_bits | (4'd1 << stage_slice);
    retire = stage_valid & ((holds_bits & ~durable_after) == 4'd0);
  end

  // durable write one cycle after the decision, kept one more cycle for bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      landed_valid <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      pending_valid <= stage_valid;
      landed_valid <= pending_valid;
      grant_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    pending_write <= {stage_initiator, stage_tag, retire ? 4'd0 : durable_after};
    landed_write <= pending_write;
    grant_initiator <= stage_initiator;
    grant_epoch <= stage_tag + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && stage_valid) begin
      assert (holds_bits[stage_slice])
        else $error("durable report from slice %0d that holds no write of initiator %0d tag %0d",
                    stage_slice, stage_initiator, stage_tag);
    end
    if (rst_n) begin
      assert (!(sweep_valid && (|close_valid)))
        else $error("close during the sweep");
      assert (!(kept_valid[CLOSE_DEPTH-1] && (|close_valid)) && !(kept_valid[CLOSE_DEPTH-2] && (&close_valid)))
        else $error("close queue overflow");
    end
  end

endmodule
