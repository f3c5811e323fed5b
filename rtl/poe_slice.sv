// Channel slice of the persist-order unit
module poe_slice #(
  parameter int ENTRIES = 192
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   steer_valid,
  input  logic [151:0] steer_data,
  output logic         steer_ready,

  input  logic         grant_valid,
  input  logic [5:0]   grant_initiator,
  input  logic [3:0]   grant_epoch,

  output logic         durable_valid,
  output logic [5:0]   durable_initiator,
  output logic [3:0]   durable_epoch,
  input  logic         durable_ready,

  output logic [8:0]   free_count,
  output logic         error_completion,

  output logic         media_wr_valid,
  output logic [71:0]  media_wr_data,
  input  logic         media_wr_ready,
  input  logic         media_cpl_valid,
  input  logic [7:0]   media_cpl_tag,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // parameter range
  if (ENTRIES < 192 || ENTRIES > 256 || ENTRIES % 4 != 0) begin : g_entries_check
    $error("poe_slice: ENTRIES must be a multiple of 4 from 192 to 256");
  end

  // width of a count of writes, up to ENTRIES
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // reset input register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // admission
  logic                    sweep_busy;
  logic [1:0]              lane_valid;
  logic [1:0]              lane_write;
  logic [1:0]              lane_close;
  logic [1:0][5:0]         lane_initiator;
  logic [1:0][7:0]         lane_entry;
  logic [1:0][63:0]        lane_payload;
  logic [1:0]              lane_releasable;

  // entry state
  logic [ENTRIES-1:0]      entry_free;
  logic [ENTRIES-1:0]      entry_blocked;
  logic [ENTRIES-1:0]      entry_inflight;
  logic [ENTRIES-1:0][5:0] entry_initiator;
  logic [ENTRIES-1:0][3:0] entry_epoch;
  logic [63:0][3:0]        granted_epoch;
  logic [63:0]             report_now;
  logic                    last_completion;
  logic                    granted_valid;
  logic [5:0]              granted_initiator;
  logic [3:0]              granted_tag;

  // release
  logic                    matrix_read_valid;
  logic [5:0]              matrix_read_initiator;
  logic [ENTRIES-1:0]      matrix_read_data;
  logic                    clear_valid;
  logic [5:0]              clear_initiator;
  logic [7:0]              clear_entry;
  logic                    store_read_valid;
  logic [7:0]              store_read_entry;
  logic [63:0]             store_read_data;
  logic                    pick_valid;
  logic [7:0]              pick_entry;
  logic                    taken_valid;
  logic [7:0]              taken_entry;
  logic                    load_valid;
  logic [5:0]              load_initiator;
  logic [COUNT_BITS-1:0]   load_count;

  // completion
  logic                    free_valid;
  logic [7:0]              free_entry;
  logic [5:0]              free_initiator;

  slice_ingress #(
    .ENTRIES (ENTRIES)
  ) u_slice_ingress (
    .clk            (clk),
    .rst_n          (reset_n),
    .sweep_busy     (sweep_busy),
    .steer_valid    (steer_valid),
    .steer_data     (steer_data),
    .steer_ready    (steer_ready),
    .entry_free     (entry_free),
    .clear_valid    (clear_valid),
    .clear_macro    (clear_entry[1:0]),
    .lane_valid     (lane_valid),
    .lane_write     (lane_write),
    .lane_close     (lane_close),
    .lane_initiator (lane_initiator),
    .lane_entry     (lane_entry),
    .lane_payload   (lane_payload)
  );

  entry_state #(
    .ENTRIES    (ENTRIES),
    .COUNT_BITS (COUNT_BITS)
  ) u_entry_state (
    .clk               (clk),
    .rst_n             (reset_n),
    .grant_valid       (grant_valid),
    .grant_initiator   (grant_initiator),
    .grant_epoch       (grant_epoch),
    .granted_valid     (granted_valid),
    .granted_initiator (granted_initiator),
    .granted_tag       (granted_tag),
    .lane_valid        (lane_valid),
    .lane_write        (lane_write),
    .lane_close        (lane_close),
    .lane_initiator    (lane_initiator),
    .lane_entry        (lane_entry),
    .lane_releasable   (lane_releasable),
    .pick_valid        (pick_valid),
    .pick_entry        (pick_entry),
    .taken_valid       (taken_valid),
    .taken_entry       (taken_entry),
    .load_valid        (load_valid),
    .load_initiator    (load_initiator),
    .load_count        (load_count),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .free_initiator    (free_initiator),
    .entry_free        (entry_free),
    .entry_blocked     (entry_blocked),
    .entry_inflight    (entry_inflight),
    .entry_initiator   (entry_initiator),
    .entry_epoch       (entry_epoch),
    .granted_epoch     (granted_epoch),
    .report_now        (report_now),
    .last_completion   (last_completion),
    .free_count        (free_count)
  );

  dep_matrix #(
    .ENTRIES (ENTRIES)
  ) u_dep_matrix (
    .clk             (clk),
    .rst_n           (reset_n),
    .sweep_busy      (sweep_busy),
    .read_valid      (matrix_read_valid),
    .read_initiator  (matrix_read_initiator),
    .read_data       (matrix_read_data),
    .set_valid       (lane_write),
    .set_initiator   (lane_initiator),
    .set_entry       (lane_entry),
    .clear_valid     (clear_valid),
    .clear_initiator (clear_initiator),
    .clear_entry     (clear_entry)
  );

  release_picker #(
    .ENTRIES    (ENTRIES),
    .COUNT_BITS (COUNT_BITS)
  ) u_release_picker (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .granted_valid         (granted_valid),
    .granted_initiator     (granted_initiator),
    .granted_tag           (granted_tag),
    .lane_write            (lane_write),
    .lane_releasable       (lane_releasable),
    .lane_initiator        (lane_initiator),
    .entry_blocked         (entry_blocked),
    .entry_epoch           (entry_epoch),
    .granted_epoch         (granted_epoch),
    .matrix_read_valid     (matrix_read_valid),
    .matrix_read_initiator (matrix_read_initiator),
    .matrix_read_data      (matrix_read_data),
    .clear_valid           (clear_valid),
    .clear_initiator       (clear_initiator),
    .clear_entry           (clear_entry),
    .store_read_valid      (store_read_valid),
    .store_read_entry      (store_read_entry),
    .store_read_data       (store_read_data),
    .pick_valid            (pick_valid),
    .pick_entry            (pick_entry),
    .taken_valid           (taken_valid),
    .taken_entry           (taken_entry),
    .load_valid            (load_valid),
    .load_initiator        (load_initiator),
    .load_count            (load_count),
    .media_wr_valid        (media_wr_valid),
    .media_wr_data         (media_wr_data),
    .media_wr_ready        (media_wr_ready)
  );

  desc_store u_desc_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_valid   (lane_write),
    .write_entry   (lane_entry),
    .write_payload (lane_payload),
    .read_valid    (store_read_valid),
    .read_entry    (store_read_entry),
    .read_data     (store_read_data)
  );

  completion #(
    .ENTRIES (ENTRIES)
  ) u_completion (
    .clk               (clk),
    .rst_n             (reset_n),
    .sweep_busy        (sweep_busy),
    .media_cpl_valid   (media_cpl_valid),
    .media_cpl_tag     (media_cpl_tag),
    .entry_inflight    (entry_inflight),
    .entry_initiator   (entry_initiator),
    .granted_epoch     (granted_epoch),
    .report_now        (report_now),
    .last_completion   (last_completion),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .free_initiator    (free_initiator),
    .error_completion  (error_completion),
    .durable_valid     (durable_valid),
    .durable_initiator (durable_initiator),
    .durable_epoch     (durable_epoch),
    .durable_ready     (durable_ready)
  );

endmodule
