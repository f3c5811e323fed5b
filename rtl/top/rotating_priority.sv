// Round-robin arbiter with a one-hot grant. The search runs in groups of
// eight bits and then across the groups, to keep it shallow for 64 requests.
// It searches above the last grant and from the bottom in parallel.
module rotating_priority #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  localparam int GROUPS = WIDTH / 8;

  // bits above the lowest set bit
  function automatic logic [7:0] above_group(input logic [7:0] vector);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) begin
      result[j] = |(vector & ((8'd1 << j) - 8'd1));
    end
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] above_groups(input logic [GROUPS-1:0] vector);
    logic [GROUPS-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      result[g] = |(vector & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
    return result;
  endfunction

  logic [WIDTH-1:0]    upper_mask;
  logic [1:0][WIDTH-1:0] vector;
  logic [1:0][WIDTH-1:0] lowest;
  logic [1:0][WIDTH-1:0] upper;
  logic                use_masked;

  assign vector[0] = request & upper_mask;
  assign vector[1] = request;
  assign use_masked = |vector[0];

  for (genvar k = 0; k < 2; k++) begin : g_search
    logic [WIDTH-1:0]  bits;
    logic [GROUPS-1:0] any;
    logic [GROUPS-1:0] group_upper;
    logic [GROUPS-1:0] group_first;
    logic [WIDTH-1:0]  first;
    logic [WIDTH-1:0]  above_first;

    assign bits = vector[k];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [7:0] slice;
      logic [7:0] slice_upper;

      assign slice = bits[g*8 +: 8];
      assign any[g] = |slice;
      assign slice_upper = above_group(slice);
      assign first[g*8 +: 8] = {8{group_first[g]}} & slice & ~slice_upper;
      assign above_first[g*8 +: 8] = {8{group_upper[g]}} | ({8{group_first[g]}} & slice_upper);
    end

    assign group_upper = above_groups(any);
    assign group_first = any & ~group_upper;
    assign lowest[k] = first;
    assign upper[k] = above_first;
  end

  assign grant = use_masked ? lowest[0] : lowest[1];

  // the next search starts above the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '0;
    end else if (advance && (|request)) begin
      upper_mask <= use_masked ? upper[0] : upper[1];
    end
  end

endmodule
