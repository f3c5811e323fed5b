// Registered reset and the post-reset sweep of the ledger rows
module reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic       sweep_valid,
  output logic [5:0] sweep_row,
  output logic       link_enable
);

  logic sweep_active;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 6'd1;
      if (&sweep_row) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_valid = sweep_active & core_rst_n;
  assign link_enable = ~sweep_active & core_rst_n;

endmodule
