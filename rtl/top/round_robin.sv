// Round-robin pick of one request, starting after the last one taken
module round_robin #(
  parameter int WIDTH = 64,
  parameter int INDEX = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic             pick_valid,
  output logic [INDEX-1:0] pick_index
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] first;

  assign upper      = request & above_last;
  assign candidates = (|upper) ? upper : request;
  assign first      = candidates & (~candidates + WIDTH'(1));
  assign pick_valid = |request;

  // encode
  always_comb begin
    pick_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (first[i]) begin
        pick_index = pick_index | INDEX'(i);
      end
    end
  end

  // Keep the requests above the last one taken as a mask rather than an
  // index, so that no encoder sits in the pointer loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && pick_valid) begin
      above_last <= ~((first << 1) - WIDTH'(1));
    end
  end

endmodule
