// Descriptor admission. Both lanes are registered at the pins, wait in a
// two-beat skid queue when the commit stage stalls, and are decoded into the
// commit stage, which checks opcodes and epoch tags in lane order and commits
// a whole beat or nothing. fab_desc_ready is registered and drops as soon as
// the queue could not take the beats still in flight.
module ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_enable,

  // fabric
  input  logic [1:0]        fab_desc_valid,
  input  logic [255:0]      fab_desc_data,
  output logic              fab_desc_ready,

  // room downstream
  input  logic [3:0]        steer_ready,
  input  logic [1:0]        close_slots,
  input  logic [2:0]        read_slots,

  // epoch tracker
  output logic [1:0][63:0]  lane_select,
  input  logic [1:0][4:0]   lane_open,
  input  logic [1:0][4:0]   lane_oldest,
  input  logic [1:0][3:0]   lane_holds,
  output logic [1:0]        commit_write,
  output logic [1:0]        commit_barrier,
  output logic [1:0][3:0]   commit_holds,

  // config registers
  input  logic [1:0][2:0]   lane_granule,
  output logic              commit,
  output logic [1:0]        lane_error,
  output logic [1:0]        lane_config_write,
  output logic [1:0][11:0]  lane_address,
  output logic [1:0][15:0]  lane_data,
  output logic [1:0][4:0]   lane_open_epoch,
  output logic [1:0]        read_push,

  // steer
  output logic [1:0]        steer_write,
  output logic [1:0]        steer_barrier,
  output logic [1:0][5:0]   steer_initiator,
  output logic [1:0][3:0]   steer_tag,
  output logic [1:0][1:0]   steer_slice,
  output logic [1:0][2:0]   steer_granule,
  output logic [1:0][45:0]  steer_line,
  output logic [1:0][19:0]  steer_handle,

  // close queue
  output logic [1:0]        close_valid,
  output logic [1:0][5:0]   close_initiator,
  output logic [1:0][3:0]   close_tag,
  output logic [1:0][3:0]   close_holds
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_CONFIG_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_CONFIG_READ = 4'd3;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [5:0]  initiator;
    logic [3:0]  tag;
    logic        barrier;
    logic [11:0] address;
    logic [45:0] line;
    logic [19:0] handle;
  } packet_t;

  // reserved bits are dropped here
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic packet_t unpack(input logic [127:0] lane);
    packet_t packet;
    packet.opcode = lane[127:124];
    packet.initiator = lane[123:118];
    packet.tag = lane[117:114];
    packet.barrier = lane[113];
    packet.address = lane[91:80];
    packet.line = lane[65:20];
    packet.handle = lane[19:0];
    return packet;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // input registers
  logic [1:0]          input_valid;
  packet_t [1:0]       input_packet;
  logic                input_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= fab_desc_valid & {2{fab_desc_ready}};
    end
  end

  always_ff @(posedge clk) begin
    if (fab_desc_ready) begin
      input_packet[0] <= unpack(fab_desc_data[127:0]);
      input_packet[1] <= unpack(fab_desc_data[255:128]);
    end
  end

  assign input_beat = |input_valid;

  // Slice ready is registered here and stalls the commit stage a cycle later.
  // The last lane committed before the stall reaches the slice pins two cycles
  // after steer_ready first fell there, inside the six the slice allows.
  logic [3:0]          steer_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_ready_q <= '0;
    end else begin
      steer_ready_q <= steer_ready;
    end
  end

  // skid queue, entry 0 is the oldest beat
  logic [1:0]          queue_count;
  logic [1:0][1:0]     queue_valid;
  packet_t [1:0][1:0]  queue_packet;

  // commit stage registers
  logic                stage_valid;
  logic [1:0]          stage_write;
  logic [1:0]          stage_config_write;
  logic [1:0]          stage_config_read;
  logic [1:0]          stage_bad;
  logic [1:0][63:0]    stage_select;
  packet_t [1:0]       stage_packet;
  logic                stage_same_index;
  logic                stage_has_write;
  logic [1:0]          stage_barrier_count;
  logic [1:0]          stage_read_count;

  logic                advance;
  logic                stage_take;
  logic                source_queue;
  logic [1:0]          source_valid;
  packet_t [1:0]       source_packet;
  logic                queue_pop;
  logic                queue_push;
  logic [1:0]          queue_count_next;

  // beat source for the commit stage
  assign stage_take = ~stage_valid | advance;
  assign source_queue = queue_count != 2'd0;
  assign source_valid = source_queue ? queue_valid[0] : input_valid;
  assign source_packet = source_queue ? queue_packet[0] : input_packet;
  assign queue_pop = stage_take & source_queue;
  assign queue_push = input_beat & ~(stage_take & ~source_queue);
  assign queue_count_next = queue_count - 2'(queue_pop) + 2'(queue_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_valid[0] <= queue_valid[1];
      queue_packet[0] <= queue_packet[1];
    end
    if (queue_push) begin
      if (queue_count - 2'(queue_pop) == 2'd0) begin
        queue_valid[0] <= input_valid;
        queue_packet[0] <= input_packet;
      end else begin
        queue_valid[1] <= input_valid;
        queue_packet[1] <= input_packet;
      end
    end
  end

  // ready for the next cycle, counting the beat that may be in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_desc_ready <= 1'b0;
    end else begin
      fab_desc_ready <= link_enable
                        & (&steer_ready_q)
                        & (3'(queue_count_next) + 3'(fab_desc_ready) <= 3'd1);
    end
  end

  // decode into the commit stage
  logic [1:0]          decode_write;
  logic [1:0]          decode_config_write;
  logic [1:0]          decode_config_read;
  logic [1:0][5:0]     decode_index;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      decode_write[lane] = source_valid[lane] & (source_packet[lane].opcode == OPCODE_WRITE);
      decode_config_write[lane] = source_valid[lane] & (source_packet[lane].opcode == OPCODE_CONFIG_WRITE);
      decode_config_read[lane] = source_valid[lane] & (source_packet[lane].opcode == OPCODE_CONFIG_READ);
      decode_index[lane] = decode_write[lane] ? source_packet[lane].initiator : source_packet[lane].address[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_take) begin
      stage_valid <= |source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      stage_write <= decode_write;
      stage_config_write <= decode_config_write;
      stage_config_read <= decode_config_read;
      stage_bad <= source_valid & ~decode_write & ~decode_config_write & ~decode_config_read;
      stage_select[0] <= 64'd1 << decode_index[0];
      stage_select[1] <= 64'd1 << decode_index[1];
      stage_packet <= source_packet;
      stage_same_index <= decode_index[0] == decode_index[1];
      stage_has_write <= |decode_write;
      stage_barrier_count <= 2'(decode_write[0] & source_packet[0].barrier)
                             + 2'(decode_write[1] & source_packet[1].barrier);
      stage_read_count <= 2'(decode_config_read[0]) + 2'(decode_config_read[1]);
    end
  end

  // tag check in lane order
  logic [1:0]          tag_ok;
  logic [1:0]          accept;
  logic [1:0]          closes;
  logic                forward;
  logic [4:0]          lane1_open;
  logic [4:0]          lane0_span;
  logic [4:0]          lane1_span;
  logic [1:0]          at_limit;
  logic [1:0][1:0]     slice;
  logic [1:0][3:0]     holds_after;
  logic [3:0]          lane1_holds_base;
  logic                steer_blocked;
  logic                close_blocked;
  logic                read_blocked;
  logic                limit_blocked;

  assign lane_select = stage_select;

  assign tag_ok[0] = stage_packet[0].tag == lane_open[0][3:0];
  assign accept[0] = stage_write[0] & tag_ok[0];
  assign closes[0] = accept[0] & stage_packet[0].barrier;

  // lane 1 of the same initiator sees the epoch that lane 0 opened
  assign forward = stage_same_index & closes[0];
  assign lane1_open = forward ? lane_open[0] + 5'd1 : lane_open[1];
  assign tag_ok[1] = stage_packet[1].tag == lane1_open[3:0];
  assign accept[1] = stage_write[1] & tag_ok[1];
  assign closes[1] = accept[1] & stage_packet[1].barrier;

  // a barrier may not open a 17th outstanding epoch
  assign lane0_span = lane_open[0] - lane_oldest[0];
  assign lane1_span = lane_open[1] - lane_oldest[1];
  assign at_limit[0] = lane0_span == 5'd15;
  assign at_limit[1] = forward ? (lane1_span == 5'd14) : (lane1_span == 5'd15);

  // stall the whole beat
  assign steer_blocked = stage_has_write & ~(&steer_ready_q);
  assign close_blocked = stage_barrier_count > close_slots;
  assign read_blocked = 3'(stage_read_count) > read_slots;
  assign limit_blocked = (closes[0] & at_limit[0]) | (closes[1] & at_limit[1]);
  assign advance = stage_valid & ~steer_blocked & ~close_blocked & ~read_blocked & ~limit_blocked;
  assign commit = advance;

  // channel and holds vector
  assign slice[0] = 2'(stage_packet[0].line >> lane_granule[0]);
  assign slice[1] = 2'(stage_packet[1].line >> lane_granule[1]);
  assign holds_after[0] = lane_holds[0] | (4'd1 << slice[0]);
  assign lane1_holds_base = (stage_same_index & accept[0])
                            ? (stage_packet[0].barrier ? 4'd0 : holds_after[0])
                            : lane_holds[1];
  assign holds_after[1] = lane1_holds_base | (4'd1 << slice[1]);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      commit_write[lane] = advance & accept[lane];
      commit_barrier[lane] = advance & closes[lane];
      commit_holds[lane] = stage_packet[lane].barrier ? 4'd0 : holds_after[lane];

      lane_error[lane] = stage_bad[lane] | (stage_write[lane] & ~tag_ok[lane]);
      lane_config_write[lane] = stage_config_write[lane];
      lane_address[lane] = stage_packet[lane].address;
      lane_data[lane] = stage_packet[lane].handle[15:0];
      read_push[lane] = advance & stage_config_read[lane];

      steer_write[lane] = advance & accept[lane];
      steer_barrier[lane] = stage_packet[lane].barrier;
      steer_initiator[lane] = stage_packet[lane].initiator;
      steer_tag[lane] = stage_packet[lane].tag;
      steer_slice[lane] = slice[lane];
      steer_granule[lane] = lane_granule[lane];
      steer_line[lane] = stage_packet[lane].line;
      steer_handle[lane] = stage_packet[lane].handle;

      close_valid[lane] = advance & closes[lane];
      close_initiator[lane] = stage_packet[lane].initiator;
      close_tag[lane] = stage_packet[lane].tag;
      close_holds[lane] = holds_after[lane];
    end
  end

  assign lane_open_epoch[0] = lane_open[0];
  assign lane_open_epoch[1] = lane1_open;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_count == 2'd2 && !queue_pop))
        else $error("ingress skid queue overflow");
    end
  end

endmodule
