// Completion lookup and durable reports. A registered completion whose entry
// is in flight frees the entry and takes one from its initiator's count. Any
// other completion is dropped with a pulse on error_completion. A completion
// that empties a closed, held epoch is reported straight away when the output
// is free, and every other report waits in a pending bit per initiator.
module completion (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sweep_busy,

  input  logic               media_cpl_valid,
  input  logic [7:0]         media_cpl_tag,

  input  logic [255:0]       entry_inflight,
  input  logic [255:0][5:0]  entry_initiator,
  input  logic [63:0][3:0]   granted_epoch,
  input  logic [63:0]        report_now,
  input  logic [63:0]        last_write,

  output logic               free_valid,
  output logic [7:0]         free_entry,
  output logic [5:0]         free_initiator,

  output logic               error_completion,

  output logic               durable_valid,
  output logic [5:0]         durable_initiator,
  output logic [3:0]         durable_epoch,
  input  logic               durable_ready
);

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

  // lookup
  logic accepted;
  assign accepted       = completion_valid && !sweep_busy;
  assign free_valid     = accepted && entry_inflight[completion_tag];
  assign free_entry     = completion_tag;
  assign free_initiator = entry_initiator[completion_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_completion <= 1'b0;
    end else begin
      error_completion <= accepted && !entry_inflight[completion_tag];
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

  assign direct       = free_valid && last_write[free_initiator];
  assign output_free  = !durable_valid || durable_ready;
  assign take_pending = output_free && pending_valid;
  assign take_direct  = output_free && !pending_valid && direct;

  round_robin #(
    .WIDTH (64),
    .INDEX (6)
  ) u_pending_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (pending),
    .advance    (take_pending),
    .pick_valid (pending_valid),
    .pick_index (pending_initiator)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~(64'(take_pending) << pending_initiator))
                 | report_now
                 | (64'(direct && !take_direct) << free_initiator);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      durable_valid <= 1'b0;
    end else if (output_free) begin
      durable_valid <= pending_valid || direct;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      durable_initiator <= pending_initiator;
      durable_epoch     <= granted_epoch[pending_initiator];
    end else if (take_direct) begin
      durable_initiator <= free_initiator;
      durable_epoch     <= granted_epoch[free_initiator];
    end
  end

endmodule
