// Persist-order unit: the spine logic and the four channel slices
module poe_top (
  input  logic         clk,
  input  logic         rst_n,

  // fabric
  input  logic [1:0]   fab_desc_valid,
  // reserved descriptor bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] fab_desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         fab_desc_ready,
  output logic         fab_ack_valid,
  output logic [31:0]  fab_ack_data,
  input  logic         fab_ack_ready,

  // channels
  output logic         media0_wr_valid,
  output logic [71:0]  media0_wr_data,
  input  logic         media0_wr_ready,
  input  logic         media0_cpl_valid,
  input  logic [7:0]   media0_cpl_tag,
  output logic         media1_wr_valid,
  output logic [71:0]  media1_wr_data,
  input  logic         media1_wr_ready,
  input  logic         media1_cpl_valid,
  input  logic [7:0]   media1_cpl_tag,
  output logic         media2_wr_valid,
  output logic [71:0]  media2_wr_data,
  input  logic         media2_wr_ready,
  input  logic         media2_cpl_valid,
  input  logic [7:0]   media2_cpl_tag,
  output logic         media3_wr_valid,
  output logic [71:0]  media3_wr_data,
  input  logic         media3_wr_ready,
  input  logic         media3_cpl_valid,
  input  logic [7:0]   media3_cpl_tag,

  // scan, the top's own chains [35:32] are stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // reset and sweep
  logic core_rst_n;
  logic sweep_valid;
  logic [5:0] sweep_row;
  logic link_enable;

  reset_pipeline u_reset_pipeline (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .sweep_valid (sweep_valid),
    .sweep_row   (sweep_row),
    .link_enable (link_enable)
  );

  // slice-facing signals
  logic [3:0][1:0]   steer_valid;
  logic [3:0][151:0] steer_data;
  logic [3:0]        steer_ready;
  logic              grant_valid;
  logic [5:0]        grant_initiator;
  logic [3:0]        grant_epoch;
  logic [3:0]        durable_valid;
  logic [3:0][5:0]   durable_initiator;
  logic [3:0][3:0]   durable_epoch;
  logic [3:0]        durable_ready;
  logic [3:0][8:0]   free_count;
  logic [3:0]        error_completion;

  // admission
  logic [1:0]        close_slots;
  logic [2:0]        read_slots;
  logic [1:0][63:0]  lane_select;
  logic [1:0][4:0]   lane_open;
  logic [1:0][4:0]   lane_oldest;
  logic [1:0][3:0]   lane_holds;
  logic [1:0]        commit_write;
  logic [1:0]        commit_barrier;
  logic [1:0][3:0]   commit_holds;
  logic [1:0][2:0]   lane_granule;
  logic              commit;
  logic [1:0]        lane_error;
  logic [1:0]        lane_config_write;
  logic [1:0][11:0]  lane_address;
  logic [1:0][15:0]  lane_data;
  logic [1:0][4:0]   lane_open_epoch;
  logic [1:0]        read_push;
  logic [1:0]        steer_write;
  logic [1:0]        steer_barrier;
  logic [1:0][5:0]   steer_initiator;
  logic [1:0][3:0]   steer_tag;
  logic [1:0][1:0]   steer_slice;
  logic [1:0][2:0]   steer_granule;
  logic [1:0][45:0]  steer_line;
  logic [1:0][19:0]  steer_handle;
  logic [1:0]        close_valid;
  logic [1:0][5:0]   close_initiator;
  logic [1:0][3:0]   close_tag;
  logic [1:0][3:0]   close_holds;

  ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .link_enable       (link_enable),
    .fab_desc_valid    (fab_desc_valid),
    .fab_desc_data     (fab_desc_data),
    .fab_desc_ready    (fab_desc_ready),
    .steer_ready       (steer_ready),
    .close_slots       (close_slots),
    .read_slots        (read_slots),
    .lane_select       (lane_select),
    .lane_open         (lane_open),
    .lane_oldest       (lane_oldest),
    .lane_holds        (lane_holds),
    .commit_write      (commit_write),
    .commit_barrier    (commit_barrier),
    .commit_holds      (commit_holds),
    .lane_granule      (lane_granule),
    .commit            (commit),
    .lane_error        (lane_error),
    .lane_config_write (lane_config_write),
    .lane_address      (lane_address),
    .lane_data         (lane_data),
    .lane_open_epoch   (lane_open_epoch),
    .read_push         (read_push),
    .steer_write       (steer_write),
    .steer_barrier     (steer_barrier),
    .steer_initiator   (steer_initiator),
    .steer_tag         (steer_tag),
    .steer_slice       (steer_slice),
    .steer_granule     (steer_granule),
    .steer_line        (steer_line),
    .steer_handle      (steer_handle),
    .close_valid       (close_valid),
    .close_initiator   (close_initiator),
    .close_tag         (close_tag),
    .close_holds       (close_holds)
  );

  // configuration
  logic [1:0][15:0]  read_data;
  logic [1:0]        read_epoch_state;

  config_regs u_config_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .commit            (commit),
    .lane_config_write (lane_config_write),
    .lane_error        (lane_error),
    .lane_address      (lane_address),
    .lane_data         (lane_data),
    .lane_open_epoch   (lane_open_epoch),
    .lane_granule      (lane_granule),
    .read_data         (read_data),
    .read_epoch_state  (read_epoch_state),
    .error_completion  (error_completion),
    .free_count        (free_count)
  );

  // epoch state
  logic [63:0][4:0]  head_epoch;
  logic [63:0][4:0]  oldest_epoch;
  logic              leave_valid;
  logic [5:0]        leave_initiator;

  epoch_tracker u_epoch_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_select      (lane_select),
    .lane_open        (lane_open),
    .lane_oldest      (lane_oldest),
    .lane_holds       (lane_holds),
    .commit_write     (commit_write),
    .commit_barrier   (commit_barrier),
    .commit_holds     (commit_holds),
    .retire_valid     (grant_valid),
    .retire_initiator (grant_initiator),
    .leave_valid      (leave_valid),
    .leave_initiator  (leave_initiator),
    .head_epoch       (head_epoch),
    .oldest_epoch     (oldest_epoch)
  );

  steer u_steer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_write     (steer_write),
    .lane_barrier   (steer_barrier),
    .lane_initiator (steer_initiator),
    .lane_tag       (steer_tag),
    .lane_slice     (steer_slice),
    .lane_granule   (steer_granule),
    .lane_line      (steer_line),
    .lane_handle    (steer_handle),
    .steer_valid    (steer_valid),
    .steer_data     (steer_data)
  );

  // durable reports and grants
  logic              report_valid;
  logic [5:0]        report_initiator;
  logic [3:0]        report_epoch;
  logic [1:0]        report_slice;

  durable_arbiter u_durable_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .link_enable       (link_enable),
    .durable_valid     (durable_valid),
    .durable_initiator (durable_initiator),
    .durable_epoch     (durable_epoch),
    .durable_ready     (durable_ready),
    .report_valid      (report_valid),
    .report_initiator  (report_initiator),
    .report_epoch      (report_epoch),
    .report_slice      (report_slice)
  );

  epoch_ledger u_epoch_ledger (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sweep_valid      (sweep_valid),
    .sweep_row        (sweep_row),
    .close_valid      (close_valid),
    .close_initiator  (close_initiator),
    .close_tag        (close_tag),
    .close_holds      (close_holds),
    .close_slots      (close_slots),
    .report_valid     (report_valid),
    .report_initiator (report_initiator),
    .report_epoch     (report_epoch),
    .report_slice     (report_slice),
    .grant_valid      (grant_valid),
    .grant_initiator  (grant_initiator),
    .grant_epoch      (grant_epoch)
  );

  // acknowledgments
  ack_sequencer u_ack_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_epoch       (head_epoch),
    .oldest_epoch     (oldest_epoch),
    .leave_valid      (leave_valid),
    .leave_initiator  (leave_initiator),
    .read_push        (read_push),
    .read_address     (lane_address),
    .read_data        (read_data),
    .read_epoch_state (read_epoch_state),
    .read_slots       (read_slots),
    .fab_ack_valid    (fab_ack_valid),
    .fab_ack_data     (fab_ack_data),
    .fab_ack_ready    (fab_ack_ready)
  );

  // slices
  logic [3:0]        media_wr_valid;
  logic [3:0][71:0]  media_wr_data;
  logic [3:0]        media_wr_ready;
  logic [3:0]        media_cpl_valid;
  logic [3:0][7:0]   media_cpl_tag;

  assign media0_wr_valid = media_wr_valid[0];
  assign media0_wr_data = media_wr_data[0];
  assign media1_wr_valid = media_wr_valid[1];
  assign media1_wr_data = media_wr_data[1];
  assign media2_wr_valid = media_wr_valid[2];
  assign media2_wr_data = media_wr_data[2];
  assign media3_wr_valid = media_wr_valid[3];
  assign media3_wr_data = media_wr_data[3];
  assign media_wr_ready = {media3_wr_ready, media2_wr_ready, media1_wr_ready, media0_wr_ready};
  assign media_cpl_valid = {media3_cpl_valid, media2_cpl_valid, media1_cpl_valid, media0_cpl_valid};
  assign media_cpl_tag = {media3_cpl_tag, media2_cpl_tag, media1_cpl_tag, media0_cpl_tag};

  assign scan_out[35:32] = '0;

  poe_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .steer_valid       (steer_valid[0]),
    .steer_data        (steer_data[0]),
    .steer_ready       (steer_ready[0]),
    .grant_valid       (grant_valid),
    .grant_initiator   (grant_initiator),
    .grant_epoch       (grant_epoch),
    .durable_valid     (durable_valid[0]),
    .durable_initiator (durable_initiator[0]),
    .durable_epoch     (durable_epoch[0]),
    .durable_ready     (durable_ready[0]),
    .free_count        (free_count[0]),
    .error_completion  (error_completion[0]),
    .media_wr_valid    (media_wr_valid[0]),
    .media_wr_data     (media_wr_data[0]),
    .media_wr_ready    (media_wr_ready[0]),
    .media_cpl_valid   (media_cpl_valid[0]),
    .media_cpl_tag     (media_cpl_tag[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  poe_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .steer_valid       (steer_valid[1]),
    .steer_data        (steer_data[1]),
    .steer_ready       (steer_ready[1]),
    .grant_valid       (grant_valid),
    .grant_initiator   (grant_initiator),
    .grant_epoch       (grant_epoch),
    .durable_valid     (durable_valid[1]),
    .durable_initiator (durable_initiator[1]),
    .durable_epoch     (durable_epoch[1]),
    .durable_ready     (durable_ready[1]),
    .free_count        (free_count[1]),
    .error_completion  (error_completion[1]),
    .media_wr_valid    (media_wr_valid[1]),
    .media_wr_data     (media_wr_data[1]),
    .media_wr_ready    (media_wr_ready[1]),
    .media_cpl_valid   (media_cpl_valid[1]),
    .media_cpl_tag     (media_cpl_tag[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  poe_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .steer_valid       (steer_valid[2]),
    .steer_data        (steer_data[2]),
    .steer_ready       (steer_ready[2]),
    .grant_valid       (grant_valid),
    .grant_initiator   (grant_initiator),
    .grant_epoch       (grant_epoch),
    .durable_valid     (durable_valid[2]),
    .durable_initiator (durable_initiator[2]),
    .durable_epoch     (durable_epoch[2]),
    .durable_ready     (durable_ready[2]),
    .free_count        (free_count[2]),
    .error_completion  (error_completion[2]),
    .media_wr_valid    (media_wr_valid[2]),
    .media_wr_data     (media_wr_data[2]),
    .media_wr_ready    (media_wr_ready[2]),
    .media_cpl_valid   (media_cpl_valid[2]),
    .media_cpl_tag     (media_cpl_tag[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  poe_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .steer_valid       (steer_valid[3]),
    .steer_data        (steer_data[3]),
    .steer_ready       (steer_ready[3]),
    .grant_valid       (grant_valid),
    .grant_initiator   (grant_initiator),
    .grant_epoch       (grant_epoch),
    .durable_valid     (durable_valid[3]),
    .durable_initiator (durable_initiator[3]),
    .durable_epoch     (durable_epoch[3]),
    .durable_ready     (durable_ready[3]),
    .free_count        (free_count[3]),
    .error_completion  (error_completion[3]),
    .media_wr_valid    (media_wr_valid[3]),
    .media_wr_data     (media_wr_data[3]),
    .media_wr_ready    (media_wr_ready[3]),
    .media_cpl_valid   (media_cpl_valid[3]),
    .media_cpl_tag     (media_cpl_tag[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

endmodule
