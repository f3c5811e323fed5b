// Four-state reset check of poe_top: every control output is 0 or 1 from the
// 4th edge of an 8-cycle reset on, through the sweep and an idle period.
// +skip_reset leaves rst_n high, which must fail.

`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [1:0]   fab_desc_valid = '0;
  logic [255:0] fab_desc_data = '0;
  logic         fab_desc_ready;
  logic         fab_ack_valid;
  logic [31:0]  fab_ack_data;
  logic         fab_ack_ready = 1'b1;
  logic [3:0]   wr_valid;
  logic [71:0]  wr_data [4];
  logic [3:0]   wr_ready = '1;
  logic [3:0]   cpl_valid = '0;
  logic [7:0]   cpl_tag [4];
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  poe_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fab_desc_valid   (fab_desc_valid),
    .fab_desc_data    (fab_desc_data),
    .fab_desc_ready   (fab_desc_ready),
    .fab_ack_valid    (fab_ack_valid),
    .fab_ack_data     (fab_ack_data),
    .fab_ack_ready    (fab_ack_ready),
    .media0_wr_valid  (wr_valid[0]),
    .media0_wr_data   (wr_data[0]),
    .media0_wr_ready  (wr_ready[0]),
    .media0_cpl_valid (cpl_valid[0]),
    .media0_cpl_tag   (cpl_tag[0]),
    .media1_wr_valid  (wr_valid[1]),
    .media1_wr_data   (wr_data[1]),
    .media1_wr_ready  (wr_ready[1]),
    .media1_cpl_valid (cpl_valid[1]),
    .media1_cpl_tag   (cpl_tag[1]),
    .media2_wr_valid  (wr_valid[2]),
    .media2_wr_data   (wr_data[2]),
    .media2_wr_ready  (wr_ready[2]),
    .media2_cpl_valid (cpl_valid[2]),
    .media2_cpl_tag   (cpl_tag[2]),
    .media3_wr_valid  (wr_valid[3]),
    .media3_wr_data   (wr_data[3]),
    .media3_wr_ready  (wr_ready[3]),
    .media3_cpl_valid (cpl_valid[3]),
    .media3_cpl_tag   (cpl_tag[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #0.5555 clk = !clk;

  initial begin
    for (int c = 0; c < 4; c++) begin
      cpl_tag[c] = '0;
    end
  end

  logic [7:0] control;
  assign control = {fab_desc_ready, fab_ack_valid, wr_valid, ^scan_out, 1'b0};

  int unknown_cycles = 0;
  int checked_cycles = 0;

  initial begin
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
    end
    repeat (4) @(posedge clk);

    // from the 4th edge of reset to the end of the idle period
    repeat (4 + 120) begin
      @(negedge clk);
      checked_cycles++;
      if ($isunknown(control)) begin
        if (unknown_cycles < 5) begin
          $display("unknown control output at %0t: fab_desc_ready=%b fab_ack_valid=%b wr_valid=%b scan_out=%b",
                   $time, fab_desc_ready, fab_ack_valid, wr_valid, scan_out);
        end
        unknown_cycles++;
      end
      if (checked_cycles == 4) begin
        rst_n = 1'b1;
      end
    end

    if (unknown_cycles == 0) begin
      $display("FOUR-STATE PASS: %0d cycles checked", checked_cycles);
    end else begin
      $display("FOUR-STATE FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
    end
    $finish;
  end

endmodule
