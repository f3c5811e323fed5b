// Completion lookup and durable reports. A registered completion whose entry
// is in flight frees the entry and takes one from its initiator's count. Any
// other completion is dropped with a pulse on error_completion. A completion
// that empties a closed, held epoch is reported straight away when the output
// is free, and every other report waits in a pending bit per initiator.
module completion #(
  parameter int ENTRIES = 192
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sweep_busy,

  input  logic                    media_cpl_valid,
  input  logic [7:0]              media_cpl_tag,

  input  logic [ENTRIES-1:0]      entry_inflight,
  input  logic [ENTRIES-1:0][5:0] entry_initiator,
  input  logic [63:0][3:0]        granted_epoch,
  input  logic [63:0]             report_now,
  input  logic                    last_completion,

  output logic                    free_valid,
  output logic [7:0]              free_entry,
  output logic [5:0]              free_initiator,

  output logic                    error_completion,

  output logic                    durable_valid,
  output logic [5:0]              durable_initiator,
  output logic [3:0]              durable_epoch,
  input  logic                    durable_ready
);

  import find_first::*;

  function automatic logic [63:0] one_hot(logic [5:0] index);
    logic [7:0]  high;
    logic [7:0]  low;
    logic [63:0] decoded;
    high = 8'd1 << index[5:3];
    low  = 8'd1 << index[2:0];
    for (int i = 0; i < 64; i++) begin
      decoded[i] = high[i / 8] & low[i % 8];
    end
    return decoded;
  endfunction

  // completion input register
  logic       completion_valid;
  logic [7:0] completion_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= media_cpl_valid;
    end
    completion_tag <= media_cpl_tag;
  end

  // lookup, a tag past the last entry is never in flight
  logic         accepted;
  logic [255:0] inflight_padded;
  logic         in_flight;

  assign accepted        = completion_valid && !sweep_busy;
  assign inflight_padded = 256'(entry_inflight);
  assign in_flight       = inflight_padded[completion_tag];
  assign free_valid     = accepted && in_flight;
  assign free_entry     = completion_tag;
  assign free_initiator = entry_initiator[completion_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_completion <= 1'b0;
    end else begin
      error_completion <= accepted && !in_flight;
    end
  end

  // reports
  logic        direct;
  logic [63:0] pending;
  logic        pending_valid;
  logic [5:0]  pending_initiator;
  logic        output_free;
  logic        take_pending;
  logic        take_direct;

  assign direct       = last_completion;
  assign output_free  = !durable_valid || durable_ready;
  assign take_pending = output_free && pending_valid;
  assign take_direct  = output_free && !pending_valid && direct;

  // The pending report is picked a cycle ahead in round-robin order and
  // stays pending until it is taken.
  logic [63:0] pick_search;
  logic [63:0] pick_after;
  logic [5:0]  pick_next;

  assign pick_search = pending & ~({64{pending_valid}} & one_hot(pending_initiator));
  assign pick_after  = pick_search & ({64{1'b1}} << (7'(pending_initiator) + 7'd1));
  assign pick_next   = (|pick_after) ? first_of_64(pick_after) : first_of_64(pick_search);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid     <= 1'b0;
      pending_initiator <= '0;
    end else if (take_pending || !pending_valid) begin
      pending_valid <= |pick_search;
      if (|pick_search) begin
        pending_initiator <= pick_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~({64{take_pending}} & one_hot(pending_initiator)))
                 | report_now
                 | ({64{direct && !take_direct}} & one_hot(free_initiator));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      durable_valid <= 1'b0;
    end else if (output_free) begin
      durable_valid <= pending_valid || direct;
    end
  end

  // A pending report goes first, so the choice does not wait for durable_ready.
  logic [5:0] report_initiator;
  assign report_initiator = pending_valid ? pending_initiator : free_initiator;

  always_ff @(posedge clk) begin
    if (take_pending || take_direct) begin
      durable_initiator <= report_initiator;
      durable_epoch     <= granted_epoch[report_initiator];
    end
  end

endmodule
