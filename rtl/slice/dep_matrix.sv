// Dependency matrix: one 256-bit row per initiator over four 64x64 register
// files, macro = entry bits 7:6, bit = entry bits 5:0. Bits are set at
// admission and cleared at release by masked writes. After reset every row is
// swept to zero, one row a cycle in all four macros.
module dep_matrix (
  input  logic              clk,
  input  logic              rst_n,
  output logic              sweep_busy,

  input  logic              read_valid,
  input  logic [5:0]        read_initiator,
  output logic [255:0]      read_data,

  input  logic [1:0]        set_valid,
  input  logic [1:0][5:0]   set_initiator,
  input  logic [1:0][7:0]   set_entry,

  input  logic              clear_valid,
  input  logic [5:0]        clear_initiator,
  input  logic [7:0]        clear_entry
);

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
  logic [2:0][63:0] bit_select;

  for (genvar k = 0; k < 3; k++) begin : g_bit
    logic [5:0] position;
    logic [7:0] high;
    logic [7:0] low;

    assign position = (k == 2) ? clear_entry[5:0] : set_entry[k][5:0];
    assign high     = 8'd1 << position[5:3];
    assign low      = 8'd1 << position[2:0];

    for (genvar b = 0; b < 64; b++) begin : g_position
      assign bit_select[k][b] = high[b / 8] & low[b % 8];
    end
  end

  // write port of each macro
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic set0;
    logic set1;
    logic clear;

    assign set0  = set_valid[0] && set_entry[0][7:6] == 2'(m);
    assign set1  = set_valid[1] && set_entry[1][7:6] == 2'(m);
    assign clear = clear_valid && clear_entry[7:6] == 2'(m);

    always_comb begin
      write_enable[m]  = sweep_busy | set0 | set1 | clear;
      write_data[m]    = '0;
      write_mask[m]    = '1;
      write_address[m] = sweep_row;
      if (sweep_busy) begin
        write_address[m] = sweep_row;
      end else if (clear) begin
        write_address[m] = clear_initiator;
        write_mask[m]    = bit_select[2];
      end else if (set0) begin
        write_address[m] = set_initiator[0];
        write_data[m]    = '1;
        write_mask[m]    = bit_select[0];
      end else if (set1) begin
        write_address[m] = set_initiator[1];
        write_data[m]    = '1;
        write_mask[m]    = bit_select[1];
      end
    end

    // The allocator keeps both admissions out of each other's macro and out
    // of the macro being cleared, so a second write would be lost here.
    always @(posedge clk) begin
      if (rst_n) begin
        assert (2'(set0) + 2'(set1) + 2'(clear) + 2'(sweep_busy) <= 2'd1)
          else $error("dep_matrix: more than one write to macro %0d", m);
      end
    end
  end

  // macros
  rf_64x64 u_macro0 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  rf_64x64 u_macro1 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  rf_64x64 u_macro2 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  rf_64x64 u_macro3 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_initiator),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

endmodule
