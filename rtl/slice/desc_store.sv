// Descriptor store: the 64-bit payload of each entry in two 128x64 register
// files, bank = entry bit 0, row = entry bits 7:1. Admission writes up to two
// entries a cycle in different banks, and the picker reads one a cycle.
module desc_store (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        write_valid,
  input  logic [1:0][7:0]   write_entry,
  input  logic [1:0][63:0]  write_payload,

  input  logic              read_valid,
  input  logic [7:0]        read_entry,
  output logic [63:0]       read_data
);

  // bank write ports
  logic [1:0]       bank_write;
  logic [1:0][6:0]  bank_address;
  logic [1:0][63:0] bank_payload;
  logic [1:0][63:0] bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic lane0;
    logic lane1;

    assign lane0 = write_valid[0] && write_entry[0][0] == 1'(b);
    assign lane1 = write_valid[1] && write_entry[1][0] == 1'(b);

    assign bank_write[b]   = lane0 | lane1;
    assign bank_address[b] = lane0 ? write_entry[0][7:1] : write_entry[1][7:1];
    assign bank_payload[b] = lane0 ? write_payload[0] : write_payload[1];

`ifdef SYNTHESIS
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(lane0 && lane1))
          else $error("desc_store: two writes to bank %0d", b);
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
        assert (!(lane0 && lane1))
          else $error("desc_store: two writes to bank %0d", b);
      end
    end
`endif
  end

  // read bank select, one cycle behind the address
  logic read_bank;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_entry[0];
    end
  end

  assign read_data = bank_read_data[read_bank];

  // macros
  rf_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (read_valid && !read_entry[0]),
    .read_address  (read_entry[7:1]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write[0]),
    .write_address (bank_address[0]),
    .write_data    (bank_payload[0]),
    .write_mask    ('1)
  );

  rf_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (read_valid && read_entry[0]),
    .read_address  (read_entry[7:1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write[1]),
    .write_address (bank_address[1]),
    .write_data    (bank_payload[1]),
    .write_mask    ('1)
  );

endmodule
