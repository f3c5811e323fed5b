// Dependency matrix: one row per initiator over four 64x64 register files,
// with entry e in macro e[1:0] at bit e[7:2], so every macro holds a quarter
// of the entries. Bits are set at admission and cleared at release by masked
// writes. After reset every row is swept to zero, one row a cycle in all four
// macros. Row bits above ENTRIES/4 are never written and are dropped at the
// read, since their contents stay unknown.
module dep_matrix #(
  parameter int ENTRIES = 192
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               sweep_busy,

  input  logic               read_valid,
  input  logic [5:0]         read_initiator,
  output logic [ENTRIES-1:0] read_data,

  input  logic [1:0]         set_valid,
  input  logic [1:0][5:0]    set_initiator,
  input  logic [1:0][7:0]    set_entry,

  input  logic               clear_valid,
  input  logic [5:0]         clear_initiator,
  input  logic [7:0]         clear_entry
);

  localparam int          MEMBERS  = ENTRIES / 4;
  localparam logic [63:0] ROW_USED = {64{1'b1}} >> (64 - MEMBERS);

  // post-reset sweep
  logic [5:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_row  <= '0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // bit masks
  function automatic logic [63:0] position_select(logic [5:0] position);
    logic [7:0]  high;
    logic [7:0]  low;
    logic [63:0] onehot;
    high = 8'd1 << position[5:3];
    low  = 8'd1 << position[2:0];
    for (int b = 0; b < 64; b++) begin
      onehot[b] = high[b / 8] & low[b % 8] & ROW_USED[b];
    end
    return onehot;
  endfunction

  // write port of each macro
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;
  logic [3:0][63:0] macro_data;

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic set0;
    logic set1;
    logic clear;

    assign set0  = set_valid[0] && set_entry[0][1:0] == 2'(m);
    assign set1  = set_valid[1] && set_entry[1][1:0] == 2'(m);
    assign clear = clear_valid && clear_entry[1:0] == 2'(m);

    // The four sources never meet in one macro (see below). The address is
    // an AND-OR of them, which keeps the late admission signals shallow; the
    // mask decodes the one source's bit position, a decoder a macro in place
    // of one a source ANDed into every macro.
    logic [5:0] position;
    assign position = set0 ? set_entry[0][7:2] : set1 ? set_entry[1][7:2] : clear_entry[7:2];

    assign write_enable[m]  = sweep_busy | set0 | set1 | clear;
    assign write_data[m]    = {64{set0 | set1}};
    assign write_mask[m]    = ({64{sweep_busy}} & ROW_USED) | ({64{set0 | set1 | clear}} & position_select(position));
    assign write_address[m] = ({6{sweep_busy}} & sweep_row) | ({6{clear}} & clear_initiator)
                              | ({6{set0}} & set_initiator[0]) | ({6{set1}} & set_initiator[1]);

    // The allocator keeps both admissions out of each other's macro and out
    // of the macro being cleared, so a second write would be lost here.
`ifdef SYNTHESIS
    always @(posedge clk) begin
      if (rst_n) begin
        assert (2'(set0) + 2'(set1) + 2'(clear) + 2'(sweep_busy) <= 2'd1)
          else $error("dep_matrix: more than one write to macro %0d", m);
      end
    end
`else
    // From an arbitrary start, rst_n can stand high for a few cycles before
    // the first reset reaches the slice through the top's reset pipeline, so
    // the assertions wait for that reset.
    logic reset_seen = 1'b0;
    always @(posedge clk) begin
      if (!rst_n) reset_seen <= 1'b1;
      if (rst_n && reset_seen) begin
        assert (2'(set0) + 2'(set1) + 2'(clear) + 2'(sweep_busy) <= 2'd1)
          else $error("dep_matrix: more than one write to macro %0d", m);
      end
    end
`endif

    for (genvar k = 0; k < MEMBERS; k++) begin : g_read
      assign read_data[4 * k + m] = macro_data[m][k];
    end
  end

  // macros
  rf_64x64 u_macro0 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (macro_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  rf_64x64 u_macro1 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (macro_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  rf_64x64 u_macro2 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (macro_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  rf_64x64 u_macro3 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (macro_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

endmodule
