// Durable reports: one capture register per slice, one report a cycle to the ledger
module durable_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_enable,

  // slices
  input  logic [3:0]       durable_valid,
  input  logic [3:0][5:0]  durable_initiator,
  input  logic [3:0][3:0]  durable_epoch,
  output logic [3:0]       durable_ready,

  // ledger
  output logic             report_valid,
  output logic [5:0]       report_initiator,
  output logic [3:0]       report_epoch,
  output logic [1:0]       report_slice
);

  logic [3:0]       held_valid;
  logic [3:0][5:0]  held_initiator;
  logic [3:0][3:0]  held_epoch;
  logic             pick_valid;
  logic [1:0]       pick_slice;
  logic [3:0]       pick;
  logic [3:0]       take;
  logic [3:0]       held_next;

  round_robin #(.WIDTH(4), .INDEX(2)) u_round_robin (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (held_valid),
    .advance    (1'b1),
    .pick_valid (pick_valid),
    .pick_index (pick_slice)
  );

  assign pick = {3'd0, pick_valid} << pick_slice;
  assign report_valid = pick_valid;
  assign report_initiator = held_initiator[pick_slice];
  assign report_epoch = held_epoch[pick_slice];
  assign report_slice = pick_slice;

  assign take = durable_valid & durable_ready;
  assign held_next = (held_valid & ~pick) | take;

  // ready is a register, so it follows the next state of the capture register
  // and stays low in the cycle after each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      durable_ready <= '0;
    end else begin
      held_valid <= held_next;
      durable_ready <= {4{link_enable}} & ~held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (take[s]) begin
        held_initiator[s] <= durable_initiator[s];
        held_epoch[s] <= durable_epoch[s];
      end
    end
  end

endmodule
