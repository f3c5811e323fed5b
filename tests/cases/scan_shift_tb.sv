// Scan shift through every chain of a placed netlist. A random stream goes
// into each scan_in and must come out of its scan_out exactly LENGTH cycles
// later, LENGTH being the chain's flop count as the flow stitched it.
// Define TOP_LEVEL for poe_top (36 chains), else poe_slice (8 chains).

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  poe_top dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  poe_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5 clk = !clk;

  int length [CHAINS];
  int longest = 0;
  bit stream [CHAINS][0:4095];
  int errors [CHAINS];
  int total_errors = 0;

  int value;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN FAIL: no +length%0d", k);
        $finish;
      end
      length[k] = value;
      if (length[k] > longest) begin
        longest = length[k];
      end
      errors[k] = 0;
    end
    if (longest + 64 > 4096) begin
      $display("SCAN FAIL: chains longer than the bench's stream");
      $finish;
    end

    // drive at the falling edge, compare the output with the bit that went in LENGTH cycles before
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          if (scan_out[k] !== stream[k][cycle - length[k]]) begin
            errors[k]++;
          end
        end
        stream[k][cycle] = $urandom_range(0, 1);
        scan_in[k] = stream[k][cycle];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] != 0) begin
        $display("chain %0d: %0d of 64 bits wrong after %0d cycles", k, errors[k], length[k]);
      end
      total_errors += errors[k];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $display("SCAN FAIL: %0d wrong bits", total_errors);
    end
    $finish;
  end

endmodule
