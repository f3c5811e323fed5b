// Self-checking testbench of poe_top, run chosen by +test=NAME
/* verilator lint_off INITIALDLY */
module poe_tb;
  import poe_ref::*;

  typedef struct {
    logic [1:0]   valid;
    logic [255:0] data;
    logic [1:0]   expect_error;
    int           ticket;
  } pair_item;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   fab_desc_valid = 2'b00;
  logic [255:0] fab_desc_data = '0;
  logic         fab_desc_ready;
  logic         fab_ack_valid;
  logic [31:0]  fab_ack_data;
  logic         fab_ack_ready = 1'b0;
  logic         media_wr_valid[4];
  logic [71:0]  media_wr_data[4];
  logic         media_wr_ready[4];
  logic         media_cpl_valid[4];
  logic [7:0]   media_cpl_tag[4];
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
    .media0_wr_valid  (media_wr_valid[0]),
    .media0_wr_data   (media_wr_data[0]),
    .media0_wr_ready  (media_wr_ready[0]),
    .media0_cpl_valid (media_cpl_valid[0]),
    .media0_cpl_tag   (media_cpl_tag[0]),
    .media1_wr_valid  (media_wr_valid[1]),
    .media1_wr_data   (media_wr_data[1]),
    .media1_wr_ready  (media_wr_ready[1]),
    .media1_cpl_valid (media_cpl_valid[1]),
    .media1_cpl_tag   (media_cpl_tag[1]),
    .media2_wr_valid  (media_wr_valid[2]),
    .media2_wr_data   (media_wr_data[2]),
    .media2_wr_ready  (media_wr_ready[2]),
    .media2_cpl_valid (media_cpl_valid[2]),
    .media2_cpl_tag   (media_cpl_tag[2]),
    .media3_wr_valid  (media_wr_valid[3]),
    .media3_wr_data   (media_wr_data[3]),
    .media3_wr_ready  (media_wr_ready[3]),
    .media3_cpl_valid (media_cpl_valid[3]),
    .media3_cpl_tag   (media_cpl_tag[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // channel controllers
  logic [31:0]  seed = 32'd1;
  logic [6:0]   channel_ready_percent[4] = '{100, 100, 100, 100};
  logic         channel_hold_ready[4] = '{0, 0, 0, 0};
  logic [15:0]  channel_latency_min[4] = '{4, 4, 4, 4};
  logic [15:0]  channel_latency_max[4] = '{40, 40, 40, 40};
  logic         channel_hold_completions[4] = '{0, 0, 0, 0};
  int           channel_release_requests[4] = '{0, 0, 0, 0};
  int           channel_inject_requests[4] = '{0, 0, 0, 0};
  logic [8:0]   channel_inject_tag[4] = '{9'h100, 9'h100, 9'h100, 9'h100};

  for (genvar c = 0; c < 4; c++) begin : g_channel
    poe_channel_model #(.CHANNEL(c)) u_channel (
      .clk              (clk),
      .rst_n            (rst_n),
      .seed             (seed),
      .ready_percent    (channel_ready_percent[c]),
      .hold_ready       (channel_hold_ready[c]),
      .latency_min      (channel_latency_min[c]),
      .latency_max      (channel_latency_max[c]),
      .hold_completions (channel_hold_completions[c]),
      .release_requests (channel_release_requests[c]),
      .inject_requests  (channel_inject_requests[c]),
      .inject_tag       (channel_inject_tag[c]),
      .wr_valid         (media_wr_valid[c]),
      .wr_data          (media_wr_data[c]),
      .wr_ready         (media_wr_ready[c]),
      .cpl_valid        (media_cpl_valid[c]),
      .cpl_tag          (media_cpl_tag[c])
    );
  end

  poe_scoreboard sb;
  string         test_name = "workload";
  longint        cycle = 0;
  longint        max_cycles = 400000;
  int            hang_limit = 4000;
  longint        last_activity = 0;

  // Own random generator, so that RTL and netlist runs see the same stimulus
  int unsigned   random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % int'(limit));
  endfunction

  function automatic bit random_bit();
    return random32() % 2 == 1;
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // clock
  real period_ns = 1.111;
  int  high_ps = 556;
  int  low_ps = 555;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // driver, reset and ack-ready state
  pair_item      pairs[$];
  pair_item      current;
  bit            presenting = 0;
  bit            idle_junk = 0;
  int            reset_request = 0;
  int            reset_cycles_left = 7;
  int            reset_low_edges = 0;
  int            last_reset_length = 0;
  longint        first_high_edge = 0;
  bit            sweep_pending = 0;
  bit            powered = 0;
  int            resets_done = 0;
  int            ack_ready_percent = 100;
  int            ack_ready_period = 0;
  int            ack_ready_high = 0;
  bit            ack_hold = 0;
  int            ticket_count = 0;
  longint        ticket_taken[int];
  int            ticket_read[int];

  // observations for directed cases
  logic [19:0]   watch_handle = '0;
  longint        watch_first_valid = -1;
  longint        admitted_lanes = 0;
  longint        durable_acks = 0;
  longint        ack_stalled_cycles = 0;
  int            releases[4] = '{0, 0, 0, 0};
  longint        last_release[4] = '{-1, -1, -1, -1};
  bit            tag_used[4][256];

  bit            ack_pending = 0;
  logic [31:0]  ack_pending_data = '0;
  bit            release_pending[4] = '{0, 0, 0, 0};
  logic [71:0]  release_pending_data[4];

  function automatic void check_reset_outputs(string where);
    if (fab_desc_ready)
      sb.fail($sformatf("fab_desc_ready high %s", where));
    if (fab_ack_valid)
      sb.fail($sformatf("fab_ack_valid high %s", where));
    for (int c = 0; c < 4; c++)
      if (media_wr_valid[c])
        sb.fail($sformatf("media%0d_wr_valid high %s", c, where));
  endfunction

  // Sample every port at the edge, feed the model, then drive the next cycle
  always @(posedge clk) begin
    bit taken;
    longint gap;
    int reads_before;

    cycle++;
    sb.cycle = cycle;
    taken = 0;

    // reset and the post-reset sweep
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 4) begin
        powered = 1;
        sb.reset_state();
      end
      if (reset_low_edges >= 4)
        check_reset_outputs($sformatf("at the %0d. edge of reset", reset_low_edges));
      ack_pending = 0;
      for (int c = 0; c < 4; c++)
        release_pending[c] = 0;
    end else if (reset_low_edges > 0) begin
      last_reset_length = reset_low_edges;
      if (reset_low_edges < 8)
        sb.fail($sformatf("testbench reset of %0d cycles is shorter than 8", reset_low_edges));
      reset_low_edges = 0;
      first_high_edge = cycle;
      sweep_pending = 1;
    end
    if (rst_n && sweep_pending) begin
      if (fab_desc_ready) begin
        gap = cycle - first_high_edge;
        if (gap < 64 || gap > 81)
          sb.fail($sformatf("fab_desc_ready first high %0d cycles after rst_n was sampled high, expected 64 to 80", gap));
        sweep_pending = 0;
        resets_done++;
      end else begin
        check_reset_outputs("during the post-reset sweep");
        if (cycle - first_high_edge > 81) begin
          sb.fail("fab_desc_ready not high 80 cycles after rst_n was sampled high");
          $finish;
        end
      end
    end

    if (powered && (rst_n || reset_low_edges < 4)) begin

      // outputs hold while they wait for ready
      if (rst_n && ack_pending && (!fab_ack_valid || fab_ack_data != ack_pending_data))
        sb.fail($sformatf("fab_ack word %08h withdrawn or changed before it was taken", ack_pending_data));
      for (int c = 0; c < 4; c++)
        if (rst_n && release_pending[c] && (!media_wr_valid[c] || media_wr_data[c] != release_pending_data[c]))
          sb.fail($sformatf("media%0d release %018h withdrawn or changed before it was taken", c, release_pending_data[c]));
      ack_pending = fab_ack_valid && !fab_ack_ready;
      ack_pending_data = fab_ack_data;
      for (int c = 0; c < 4; c++) begin
        release_pending[c] = media_wr_valid[c] && !media_wr_ready[c];
        release_pending_data[c] = media_wr_data[c];
      end

      // acknowledgments, releases, completions, then admissions
      if (fab_ack_valid && fab_ack_ready) begin
        sb.acknowledge(fab_ack_data);
        if (fab_ack_data[31:30] == 2'd1)
          durable_acks++;
        last_activity = cycle;
      end
      if (rst_n && fab_ack_valid && !fab_ack_ready)
        ack_stalled_cycles++;
      for (int c = 0; c < 4; c++) begin
        if (media_wr_valid[c] && media_wr_data[c][19:0] == watch_handle && watch_first_valid < 0)
          watch_first_valid = cycle;
        if (media_wr_valid[c] && media_wr_ready[c]) begin
          sb.release_write(c, media_wr_data[c]);
          releases[c]++;
          tag_used[c][media_wr_data[c][71:64]] = 1'b1;
          last_release[c] = cycle;
          last_activity = cycle;
        end
      end
      for (int c = 0; c < 4; c++)
        if (media_cpl_valid[c]) begin
          void'(sb.complete(c, int'(media_cpl_tag[c])));
          last_activity = cycle;
        end
      if (rst_n && fab_desc_ready && presenting) begin
        reads_before = sb.read_sequence;
        sb.admit_pair(current.valid, current.data);
        for (int l = 0; l < 2; l++)
          if (current.valid[l] && sb.lane_error[l] != current.expect_error[l])
            sb.fail($sformatf("testbench and model disagree on lane %0d (%032h): error %0d expected %0d",
                              l, current.data[l*128 +: 128], sb.lane_error[l], current.expect_error[l]));
        if (current.ticket != 0) begin
          ticket_taken[current.ticket] = cycle;
          if (sb.read_sequence != reads_before)
            ticket_read[current.ticket] = sb.read_sequence - 1;
        end
        admitted_lanes += longint'(current.valid[0]) + longint'(current.valid[1]);
        taken = 1;
        last_activity = cycle;
      end
      sb.end_cycle();
    end

    // watchdog
    if (cycle > max_cycles) begin
      sb.fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $finish;
    end
    if (powered && cycle - last_activity > longint'(hang_limit) && !ack_hold && (pairs.size() != 0 || presenting || !sb.quiet())) begin
      sb.fail($sformatf("watchdog: no transfer at any port for %0d cycles with work outstanding", hang_limit));
      $finish;
    end

    // drive the next cycle
    if (reset_request > 0) begin
      reset_cycles_left = reset_request;
      reset_request = 0;
      pairs.delete();
      presenting = 0;
    end
    if (reset_cycles_left > 0) begin
      rst_n <= 1'b0;
      reset_cycles_left--;
      presenting = 0;
      fab_desc_valid <= 2'b00;
    end else begin
      rst_n <= 1'b1;
      if (taken)
        presenting = 0;
      if (!presenting && pairs.size() > 0) begin
        current = pairs.pop_front();
        presenting = 1;
      end
      fab_desc_valid <= presenting ? current.valid : 2'b00;
      if (presenting) begin
        fab_desc_data <= current.data;
      end else if (idle_junk)
        fab_desc_data <= {8{random32()}};
    end
    if (ack_ready_period > 0)
      fab_ack_ready <= powered && !ack_hold && cycle % longint'(ack_ready_period) < longint'(ack_ready_high);
    else
      fab_ack_ready <= powered && !ack_hold && random_below(100) < ack_ready_percent;
  end

  // packets

  int           open_epoch[64];
  int           epoch_writes[64];
  logic [2:0]   interleave = 3'd0;
  logic [19:0]  next_handle = 20'd1;
  bit           reserved_junk = 0;

  function automatic void reset_generator();
    for (int i = 0; i < 64; i++) begin
      open_epoch[i] = 0;
      epoch_writes[i] = 0;
    end
    interleave = 3'd0;
  endfunction

  function automatic logic [45:0] random_line();
    return {random32(), random32()}[45:0];
  endfunction

  function automatic logic [45:0] line_for_channel(int channel);
    logic [45:0] line;
    line = random_line();
    line[int'(interleave) +: 2] = 2'(channel);
    return line;
  endfunction

  function automatic logic [127:0] lane_base();
    logic [127:0] lane;
    lane = '0;
    if (reserved_junk)
      lane = {random32(), random32(), random32(), random32()};
    return lane;
  endfunction

  function automatic logic [127:0] write_lane(int initiator, int tag, bit barrier, logic [45:0] line,
                                              logic [19:0] handle);
    logic [127:0] lane;
    lane = lane_base();
    lane[127:124] = 4'(OPCODE_WRITE);
    lane[123:118] = 6'(initiator);
    lane[117:114] = 4'(tag);
    lane[113] = barrier;
    lane[65:20] = line;
    lane[19:0] = handle;
    return lane;
  endfunction

  function automatic logic [127:0] config_write_lane(int address, int value);
    logic [127:0] lane;
    lane = lane_base();
    lane[127:124] = 4'(OPCODE_CONFIG_WRITE);
    lane[91:80] = 12'(address);
    lane[15:0] = 16'(value);
    return lane;
  endfunction

  function automatic logic [127:0] config_read_lane(int address);
    logic [127:0] lane;
    lane = lane_base();
    lane[127:124] = 4'(OPCODE_CONFIG_READ);
    lane[91:80] = 12'(address);
    return lane;
  endfunction

  // A correct write in link order. A barrier moves the sender's open epoch on.
  function automatic logic [127:0] make_write_line(int initiator, logic [45:0] line, bit barrier,
                                                   output logic [19:0] handle);
    logic [127:0] lane;
    handle = next_handle;
    next_handle++;
    lane = write_lane(initiator, open_epoch[initiator] & 15, barrier, line, handle);
    if (barrier) begin
      open_epoch[initiator]++;
      epoch_writes[initiator] = 0;
    end else
      epoch_writes[initiator]++;
    return lane;
  endfunction

  function automatic logic [127:0] make_write(int initiator, int channel, bit barrier, output logic [19:0] handle);
    return make_write_line(initiator, line_for_channel(channel), barrier, handle);
  endfunction

  function automatic logic [127:0] make_config_write(int address, int value);
    if (address == ADDRESS_INTERLEAVE)
      interleave = 3'(value);
    return config_write_lane(address, value);
  endfunction

  function automatic void push(logic [1:0] valid, logic [127:0] lane0, logic [127:0] lane1,
                               logic [1:0] expect_error = 2'b00, int ticket = 0);
    pair_item item;
    item.valid = valid;
    item.data = {lane1, lane0};
    if (idle_junk) begin
      if (!valid[0])
        item.data[127:0] = {random32(), random32(), random32(), random32()};
      if (!valid[1])
        item.data[255:128] = {random32(), random32(), random32(), random32()};
    end
    item.expect_error = expect_error;
    item.ticket = ticket;
    pairs.push_back(item);
  endfunction

  function automatic int push_ticket(logic [1:0] valid, logic [127:0] lane0, logic [127:0] lane1,
                                     logic [1:0] expect_error = 2'b00);
    ticket_count++;
    push(valid, lane0, lane1, expect_error, ticket_count);
    return ticket_count;
  endfunction

  task automatic send_write(int initiator, int channel, bit barrier, output logic [19:0] handle);
    push(2'b01, make_write(initiator, channel, barrier, handle), '0);
  endtask

  // background traffic

  int  traffic_mode = 0;
  int  traffic_lane_percent = 100;
  int  traffic_initiator_low = 0;
  int  traffic_initiator_high = 63;
  int  traffic_barrier_every = 16;
  int  traffic_error_percent = 0;
  int  traffic_config_percent = 0;
  longint last_clear_generated = -1000;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_SUSTAINED = 3;

  // The workload of the requirements: 64 initiators in turn, each closing its epoch every 16
  // writes. The phase sets where in the 16 each initiator closes: all in one round (lockstep),
  // or staggered by initiator. The channel is random, or lane 0 goes to slice sustained_slice
  // and lane 1 to the next slice, so that each of the two gets one write a cycle.
  int  sustained_next = 0;
  int  sustained_count[64];
  int  sustained_phase[64];
  int  sustained_slice = -1;

  function automatic void sustained_start(bit lockstep, int slice);
    sustained_next = 0;
    sustained_slice = slice;
    for (int i = 0; i < 64; i++) begin
      sustained_count[i] = 0;
      sustained_phase[i] = lockstep ? 0 : i % 16;
    end
  endfunction

  function automatic logic [127:0] sustained_lane(int lane);
    int initiator;
    int channel;
    bit barrier;
    logic [19:0] handle;
    initiator = sustained_next;
    sustained_next = (sustained_next + 1) % 64;
    barrier = (sustained_count[initiator] + sustained_phase[initiator]) % 16 == 15;
    sustained_count[initiator]++;
    channel = sustained_slice < 0 ? random_below(4) : sustained_slice + lane;
    return make_write(initiator, channel, barrier, handle);
  endfunction

  function automatic logic [127:0] random_lane(output bit error);
    int initiator;
    int pick;
    int address;
    logic [19:0] handle;
    logic [127:0] lane;
    bit barrier;
    error = 0;
    initiator = random_range(traffic_initiator_low, traffic_initiator_high);
    if (traffic_mode == TRAFFIC_WORKLOAD) begin
      barrier = epoch_writes[initiator] == traffic_barrier_every - 1;
      return make_write_line(initiator, random_line(), barrier, handle);
    end

    pick = random_below(100);
    if (pick < traffic_error_percent) begin
      error = 1;
      if (random_below(2) == 0) begin
        lane = {random32(), random32(), random32(), random32()};
        lane[127:124] = 4'(random_below(3) == 0 ? 0 : random_range(4, 15));
        return lane;
      end
      return write_lane(initiator, (open_epoch[initiator] + random_range(1, 15)) & 15, random_bit(),
                        random_line(), 20'hFFFFF);
    end
    if (pick < traffic_error_percent + traffic_config_percent) begin
      pick = random_below(100);
      if (pick < 25)
        return make_config_write(ADDRESS_INTERLEAVE, random32() & 'hFFFF);
      if (pick < 30 && cycle - last_clear_generated > 200) begin
        last_clear_generated = cycle;
        return make_config_write(ADDRESS_CONTROL, 1);
      end
      if (pick < 40)
        return make_config_write(random_bit() ? random_range(2, 'h1FF) : random_below(4096), random32() & 'hFFFE);
      pick = random_below(6);
      case (pick)
        0: address = ADDRESS_EPOCH_STATE + random_range(traffic_initiator_low, traffic_initiator_high);
        1: address = ADDRESS_FREE_COUNT + random_below(4);
        2: address = random_below(4);
        3: address = ADDRESS_EPOCH_STATE + random_below(64);
        4: address = random_below(4096);
        default: address = random_bit() ? ADDRESS_DESC_ERRORS : ADDRESS_CPL_ERRORS;
      endcase
      return config_read_lane(address);
    end
    barrier = traffic_barrier_every > 0 && random_below(traffic_barrier_every) == 0;
    return make_write_line(initiator, random_line(), barrier, handle);
  endfunction

  always @(posedge clk) begin
    pair_item item;
    bit error;
    if (traffic_mode != TRAFFIC_OFF && powered && !sweep_pending && reset_request == 0 && reset_cycles_left == 0
        && pairs.size() < 2) begin
      item.valid = 2'b00;
      item.expect_error = 2'b00;
      item.data = '0;
      if (traffic_mode == TRAFFIC_SUSTAINED) begin
        item.valid = 2'b11;
        item.data[127:0] = sustained_lane(0);
        item.data[255:128] = sustained_lane(1);
      end else
        for (int l = 0; l < 2; l++)
          if (random_below(100) < traffic_lane_percent) begin
            item.valid[l] = 1'b1;
            item.data[l*128 +: 128] = random_lane(error);
            item.expect_error[l] = error;
          end
      if (item.valid != 2'b00)
        push(item.valid, item.data[127:0], item.data[255:128], item.expect_error);
    end
  end

  // run steps

  int case_failures = 0;

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic begin_case(string name);
    sb.case_name = name;
    case_failures = sb.failures;
    $display("CASE %s start at cycle %0d", name, cycle);
  endtask

  task automatic end_case(string name);
    if (sb.failures == case_failures)
      $display("CASE %s PASS at cycle %0d", name, cycle);
    sb.case_name = test_name;
  endtask

  task automatic wait_sent();
    while (pairs.size() != 0 || presenting)
      @(posedge clk);
  endtask

  task automatic wait_quiet(string what, int limit = 20000);
    int waited;
    waited = 0;
    while (!(sb.quiet() && pairs.size() == 0 && !presenting && !sweep_pending)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        sb.check_drained(what);
        sb.fail($sformatf("%s: block not idle after %0d cycles", what, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_until_released(logic [19:0] handle, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (!sb.release_cycle.exists(int'(handle))) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        sb.fail($sformatf("%s: handle %05h not released within %0d cycles", what, handle, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_until_acked(int initiator, int epoch, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (!sb.ack_cycle.exists(epoch_key(initiator, epoch))) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        sb.fail($sformatf("%s: initiator %0d epoch %0d not acknowledged within %0d cycles", what, initiator, epoch, limit));
        $finish;
      end
    end
  endtask

  task automatic read_register(int address, output int value);
    int ticket;
    int waited;
    ticket = push_ticket(2'b01, config_read_lane(address), '0);
    waited = 0;
    while (!ticket_read.exists(ticket) || !sb.read_data.exists(ticket_read[ticket])) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        sb.fail($sformatf("config read of %03h not answered within 5000 cycles", address));
        $finish;
      end
    end
    value = sb.read_data[ticket_read[ticket]];
  endtask

  task automatic write_register(int address, int value);
    push(2'b01, make_config_write(address, value), '0);
  endtask

  // Reads of the whole map while idle; the model knows each value exactly then
  task automatic check_idle_registers(string what);
    int value;
    wait_quiet(what);
    step(2 * SAMPLE_SLACK);
    for (int s = 0; s < 4; s++)
      read_register(ADDRESS_FREE_COUNT + s, value);
    read_register(ADDRESS_DESC_ERRORS, value);
    read_register(ADDRESS_CPL_ERRORS, value);
    read_register(ADDRESS_INTERLEAVE, value);
    read_register(ADDRESS_CONTROL, value);
    for (int k = 0; k < 4; k++)
      read_register(ADDRESS_EPOCH_STATE + random_below(64), value);
    wait_quiet(what);
  endtask

  task automatic set_channels(int ready_percent, int latency_min, int latency_max);
    for (int c = 0; c < 4; c++) begin
      channel_ready_percent[c] <= 7'(ready_percent);
      channel_latency_min[c] <= 16'(latency_min);
      channel_latency_max[c] <= 16'(latency_max);
      channel_hold_ready[c] <= 1'b0;
      channel_hold_completions[c] <= 1'b0;
    end
  endtask

  task automatic release_completion(int channel, int count = 1);
    channel_release_requests[channel] <= channel_release_requests[channel] + count;
  endtask

  task automatic inject_completion(int channel, int tag, int count = 1);
    channel_inject_tag[channel] <= 9'(tag);
    channel_inject_requests[channel] <= channel_inject_requests[channel] + count;
  endtask

  task automatic reset_block(int length);
    traffic_mode = TRAFFIC_OFF;
    reset_request = length;
    @(posedge clk);
    reset_generator();
  endtask

  task automatic wait_sweep();
    while (!rst_n || !powered || reset_cycles_left != 0 || reset_low_edges != 0 || sweep_pending)
      @(posedge clk);
  endtask

  task automatic finish_run();
    wait_quiet("end of run");
    check_idle_registers("end of run");
    sb.check_drained("end of run");
    if (sb.failures == 0) begin
      $display("bench: %0d cycles, %0d resets, %0d lanes admitted, releases %0d %0d %0d %0d", cycle, resets_done,
               admitted_lanes, releases[0], releases[1], releases[2], releases[3]);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %0d checks failed", sb.failures);
    $finish;
  endtask

  // runs

  // Sustained admission, one backlog drain per slice, then releases under the workload of the
  // requirements. Each figure is the worst of its parts.
  task automatic run_workload();
    longint start_lanes;
    longint start_cycle;
    longint first_release;
    longint start_releases[4];
    int earlier;
    int backlog;
    int rate;
    int worst_rate;
    int admit_rate;
    int worst_admit;
    int waited;
    logic [19:0] handle;
    logic [127:0] lane0;
    logic [127:0] lane1;

    set_channels(95, 20, 80);
    ack_ready_percent = 90;
    traffic_barrier_every = 16;
    traffic_mode = TRAFFIC_WORKLOAD;
    step(1000);
    start_lanes = admitted_lanes;
    start_cycle = cycle;
    step(6000);
    worst_admit = int'((admitted_lanes - start_lanes) * 1000 / (cycle - start_cycle));
    $display("bench: %0d descriptors admitted per 1,000 cycles, initiators at random", worst_admit);
    traffic_mode = TRAFFIC_OFF;
    wait_quiet("workload");

    // 64 initiators in turn, each closing every 16 writes, staggered and then in lockstep
    for (int lockstep = 0; lockstep < 2; lockstep++) begin
      sustained_start(lockstep == 1, -1);
      traffic_mode = TRAFFIC_SUSTAINED;
      step(1000);
      start_lanes = admitted_lanes;
      start_cycle = cycle;
      step(4000);
      admit_rate = int'((admitted_lanes - start_lanes) * 1000 / (cycle - start_cycle));
      if (lockstep == 1)
        $display("bench: %0d descriptors admitted per 1,000 cycles, barriers in lockstep", admit_rate);
      else
        $display("bench: %0d descriptors admitted per 1,000 cycles, barriers staggered", admit_rate);
      if (admit_rate < worst_admit)
        worst_admit = admit_rate;
      traffic_mode = TRAFFIC_OFF;
      wait_quiet("sustained admission");
    end
    $display("FIGURE admit_per_kcycle %0d", worst_admit);

    begin_case("backlog_drain");
    set_channels(100, 20, 80);
    worst_rate = 1000000;
    backlog = sb.entries - 8;
    for (int s = 0; s < 4; s++) begin
      channel_hold_ready[s] <= 1'b1;
      step(2);
      for (int k = 0; k < backlog; k += 2) begin
        lane0 = make_write(k % 64, s, 0, handle);
        lane1 = make_write((k + 1) % 64, s, 0, handle);
        push(2'b11, lane0, lane1);
      end
      wait_sent();
      step(40);
      earlier = releases[s];
      first_release = -1;
      channel_hold_ready[s] <= 1'b0;
      waited = 0;
      while (releases[s] - earlier < backlog) begin
        @(posedge clk);
        if (first_release < 0 && releases[s] != earlier)
          first_release = last_release[s];
        waited++;
        if (waited > 20 * backlog) begin
          sb.fail($sformatf("backlog of slice %0d not drained", s));
          $finish;
        end
      end
      rate = backlog * 1000 / int'(last_release[s] - first_release + 1);
      $display("bench: slice %0d released its backlog of %0d in %0d cycles", s, backlog,
               last_release[s] - first_release + 1);

      // one release a cycle while the channel is always ready
      if (last_release[s] - first_release + 1 > longint'(backlog))
        sb.fail($sformatf("backlog_drain: slice %0d took %0d cycles for %0d releases with media%0d_wr_ready high",
                          s, last_release[s] - first_release + 1, backlog, s));

      if (rate < worst_rate)
        worst_rate = rate;
      wait_quiet("backlog drain");
    end
    end_case("backlog_drain");

    // one write a cycle into each of two slices, 64 initiators in turn with staggered barriers
    begin_case("sustained_release");
    ack_ready_percent = 100;
    for (int pair = 0; pair < 2; pair++) begin
      set_channels(100, 4, 15);
      sustained_start(0, 2 * pair);
      traffic_mode = TRAFFIC_SUSTAINED;
      step(500);
      start_cycle = cycle;
      for (int s = 0; s < 4; s++)
        start_releases[s] = releases[s];
      step(2000);
      for (int s = 2 * pair; s < 2 * pair + 2; s++) begin
        rate = int'((releases[s] - start_releases[s]) * 1000 / (cycle - start_cycle));
        $display("bench: slice %0d released %0d per 1,000 cycles fed one write a cycle", s, rate);
        if (rate < worst_rate)
          worst_rate = rate;
      end
      traffic_mode = TRAFFIC_OFF;
      wait_quiet("sustained release");
    end
    end_case("sustained_release");
    $display("FIGURE release_per_kcycle %0d", worst_rate);
  endtask

  // Last completion of epoch E in slice A to the first release of E+1 in slice B
  task automatic run_latency();
    int worst;
    int pair_worst[4][4];
    int initiator;
    int a;
    int b;
    int latency;
    int waited;
    logic [19:0] closing;
    logic [19:0] blocked;

    set_channels(100, 6, 6);
    worst = 0;
    for (a = 0; a < 4; a++)
      for (b = 0; b < 4; b++)
        pair_worst[a][b] = 0;
    begin_case("durable_to_release");

    // every initiator completes its epoch in every slice
    for (int index = 0; index < 256; index++) begin
      a = index / 64;
      b = index % 4;
      initiator = (16 + index) % 64;
      channel_hold_completions[a] <= 1'b1;
      step(2);
      send_write(initiator, a, 1, closing);
      send_write(initiator, b, 0, blocked);
      wait_until_released(closing, "latency");
      step(40);
      watch_handle = blocked;
      watch_first_valid = -1;
      release_completion(a);
      waited = 0;
      while (watch_first_valid < 0) begin
        @(posedge clk);
        waited++;
        if (waited > 500) begin
          sb.fail($sformatf("latency: write of epoch E+1 in slice %0d never presented", b));
          $finish;
        end
      end
      latency = int'(watch_first_valid - sb.completion_cycle[int'(closing)]);
      if (latency > 12)
        sb.fail($sformatf("latency: initiator %0d durable-to-release from slice %0d to slice %0d is %0d cycles, limit 12",
                          initiator, a, b, latency));
      if (latency > pair_worst[a][b])
        pair_worst[a][b] = latency;
      if (latency > worst)
        worst = latency;
      channel_hold_completions[a] <= 1'b0;
      wait_quiet("latency");
    end
    watch_handle = '0;
    for (a = 0; a < 4; a++)
      for (b = 0; b < 4; b++)
        $display("bench: durable-to-release from slice %0d to slice %0d is at most %0d cycles", a, b,
                 pair_worst[a][b]);
    $display("FIGURE durable_to_release_cycles %0d", worst);
    end_case("durable_to_release");
  endtask

  // Random traffic, then a reset at a given offset from the admission of one write
  task automatic reset_at_offset(int offset);
    logic [19:0] handle;
    int ticket;
    int initiator;
    int waited;
    logic [127:0] lane0;

    traffic_error_percent = 2;
    traffic_config_percent = 4;
    traffic_barrier_every = 6;
    traffic_lane_percent = 80;
    traffic_mode = TRAFFIC_RANDOM;
    step(random_range(30, 300));
    traffic_mode = TRAFFIC_OFF;
    if (offset >= 0) begin
      ticket = push_ticket(2'b01, make_write(random_below(64), random_below(4), random_bit(), handle), '0);
      waited = 0;
      while (!ticket_taken.exists(ticket) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      step(offset);
    end
    reset_block(8);
    step(2);

    // first packet after reset, a write with its epoch state read beside it
    initiator = random_below(64);
    lane0 = make_write(initiator, random_below(4), random_bit(), handle);
    ticket = push_ticket(2'b11, lane0, config_read_lane(ADDRESS_EPOCH_STATE + initiator));
    wait_sweep();
    if (last_reset_length != 8)
      sb.fail($sformatf("reset lasted %0d cycles, expected 8", last_reset_length));
    waited = 0;
    while (!ticket_taken.exists(ticket)) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        sb.fail("packet presented in the first cycle after reset was not taken");
        $finish;
      end
    end
    check_idle_registers("after reset");
  endtask

  task automatic run_reset();
    int channel;
    int tag;
    int waited;
    int value;
    bit all_busy;
    logic [19:0] closing;
    logic [19:0] blocked;

    set_channels(80, 2, 30);
    ack_ready_percent = 80;
    idle_junk = 1;
    begin_case("reset_sweep");
    for (int offset = -1; offset < 16; offset++)
      reset_at_offset(offset);
    end_case("reset_sweep");

    begin_case("short_reset");
    set_channels(100, 150, 250);
    traffic_error_percent = 0;
    traffic_config_percent = 0;
    traffic_barrier_every = 8;
    traffic_lane_percent = 50;
    traffic_mode = TRAFFIC_RANDOM;
    waited = 0;
    all_busy = 0;
    while (!all_busy) begin
      @(posedge clk);
      all_busy = 1;
      for (int c = 0; c < 4; c++)
        if (sb.in_flight_count[c] < 4)
          all_busy = 0;
      waited++;
      if (waited > 3000) begin
        sb.fail("short_reset: could not get writes in flight at every channel");
        $finish;
      end
    end

    // remember a tag that was in flight, for the stale completion below
    channel = -1;
    tag = 0;
    foreach (sb.in_flight[key]) begin
      channel = int'(key >> 32);
      tag = int'(key & 'hFF);
      break;
    end
    $display("bench: reset with %0d %0d %0d %0d writes in flight", sb.in_flight_count[0], sb.in_flight_count[1],
             sb.in_flight_count[2], sb.in_flight_count[3]);
    reset_block(8);
    wait_sweep();
    if (last_reset_length != 8)
      sb.fail($sformatf("reset lasted %0d cycles, expected 8", last_reset_length));
    step(300);
    if (sb.bad_completions != 0)
      sb.fail("short_reset: a completion reached the block after reset");
    set_channels(80, 2, 30);
    check_idle_registers("short_reset");
    traffic_mode = TRAFFIC_RANDOM;
    step(400);
    traffic_mode = TRAFFIC_OFF;
    check_idle_registers("short_reset");
    end_case("short_reset");

    // completions for entries not in flight, stale ones and ones for blocked entries
    begin_case("dr6");
    inject_completion(channel, tag);
    step(2 * SAMPLE_SLACK);
    read_register(ADDRESS_CPL_ERRORS, value);
    if (value != 1)
      sb.fail($sformatf("dr6: CPL_ERRORS is %0d after one stale completion", value));
    channel_hold_completions[0] <= 1'b1;
    step(2);
    send_write(12, 0, 1, closing);
    send_write(12, 1, 0, blocked);
    wait_until_released(closing, "dr6");
    step(40);
    for (int t = 0; t < sb.entries; t++) begin
      inject_completion(1, t);
      step(1);
      if (t % 16 == 0) begin
        channel_inject_tag[0] <= 9'h100;
        channel_inject_requests[0] <= channel_inject_requests[0] + 1;
        step(1);
      end
    end
    step(2 * SAMPLE_SLACK);
    read_register(ADDRESS_CPL_ERRORS, value);
    $display("bench: CPL_ERRORS %0d after the injected completions", value);
    if (sb.release_cycle.exists(int'(blocked)))
      sb.fail("dr6: blocked write released before its epoch was granted");
    release_completion(0);
    wait_until_released(blocked, "dr6");
    channel_hold_completions[0] <= 1'b0;
    check_idle_registers("dr6");
    end_case("dr6");
  endtask

  // Where requests meet
  task automatic run_collide();
    logic [19:0] handle;
    logic [19:0] first;
    logic [19:0] second;
    logic [19:0] closing;
    logic [19:0] blocked;
    logic [19:0] held;
    logic [127:0] lane0;
    logic [127:0] lane1;
    logic [45:0] line;
    int epoch;
    int base;

    set_channels(100, 4, 20);
    ack_ready_percent = 100;

    begin_case("lane_order");
    lane0 = make_write(9, 0, 1, handle);
    lane1 = make_write(9, 1, 0, handle);
    push(2'b11, lane0, lane1);
    lane0 = make_write(9, 2, 1, handle);
    lane1 = write_lane(9, (open_epoch[9] - 1) & 15, 0, line_for_channel(3), 20'hFFFFE);
    push(2'b11, lane0, lane1, 2'b10);
    push(2'b10, '0, make_write(9, 3, 1, handle));
    lane0 = make_config_write(ADDRESS_INTERLEAVE, 3);
    lane1 = make_write(9, 2, 0, handle);
    push(2'b11, lane0, lane1);
    lane0 = make_config_write(ADDRESS_INTERLEAVE, 6);
    push(2'b11, lane0, config_read_lane(ADDRESS_INTERLEAVE));
    lane0 = {4'h6, 124'h0};
    push(2'b11, lane0, config_read_lane(ADDRESS_DESC_ERRORS), 2'b01);
    lane0 = write_lane(9, (open_epoch[9] + 5) & 15, 1, line_for_channel(1), 20'hFFFFD);
    push(2'b01, lane0, '0, 2'b01);
    lane0 = make_write(9, 0, 1, handle);
    push(2'b11, lane0, config_read_lane(ADDRESS_EPOCH_STATE + 9));
    write_register(ADDRESS_INTERLEAVE, 0);
    wait_quiet("lane_order");
    end_case("lane_order");

    // two closed epochs in slice 2 before the first is granted
    begin_case("dr1");
    channel_hold_completions[2] <= 1'b1;
    step(2);
    epoch = open_epoch[3];
    send_write(3, 2, 0, first);
    send_write(3, 0, 1, handle);
    send_write(3, 2, 0, second);
    send_write(3, 1, 1, closing);
    wait_sent();
    step(60);
    if (!sb.release_cycle.exists(int'(first)) || sb.release_cycle.exists(int'(second)))
      sb.fail("dr1: expected only the epoch-0 write in flight in slice 2");
    release_completion(2);
    wait_until_released(second, "dr1");
    wait_until_acked(3, epoch, "dr1");
    step(100);
    if (sb.ack_cycle.exists(epoch_key(3, epoch + 1)))
      sb.fail("dr1: epoch 1 acknowledged while its write in slice 2 is in flight");
    release_completion(2);
    wait_until_acked(3, epoch + 1, "dr1", 200);
    channel_hold_completions[2] <= 1'b0;
    wait_quiet("dr1");
    end_case("dr1");

    // back-to-back reports on one ledger row, two barriers in one cycle
    begin_case("dr3");
    for (int offset = 0; offset < 12; offset++) begin
      base = 24 + 3 * (offset % 12);
      channel_hold_completions[0] <= 1'b1;
      channel_hold_completions[1] <= 1'b1;
      step(2);
      epoch = open_epoch[base];
      send_write(base, 0, 0, first);
      send_write(base, 1, 1, second);
      send_write(base + 1, 2, 0, handle);
      send_write(base + 2, 3, 0, handle);
      wait_until_released(first, "dr3");
      wait_until_released(second, "dr3");
      step(30);
      release_completion(0);
      step(1);
      release_completion(1);
      step(offset);
      lane0 = make_write(base + 1, 2, 1, handle);
      lane1 = make_write(base + 2, 3, 1, handle);
      push(2'b11, lane0, lane1);
      channel_hold_completions[0] <= 1'b0;
      channel_hold_completions[1] <= 1'b0;
      wait_quiet("dr3");
    end
    end_case("dr3");

    // close meets grant, report meets close
    begin_case("close_meets_grant");
    for (int offset = 0; offset < 16; offset++) begin
      channel_hold_completions[0] <= 1'b1;
      step(2);
      epoch = open_epoch[32 + offset];
      send_write(32 + offset, 0, 1, closing);
      send_write(32 + offset, 1, 0, blocked);
      wait_until_released(closing, "close_meets_grant");
      step(30);
      release_completion(0);
      step(offset);
      send_write(32 + offset, 2, 1, handle);
      channel_hold_completions[0] <= 1'b0;
      wait_until_acked(32 + offset, epoch + 1, "close_meets_grant");
    end
    wait_quiet("close_meets_grant");
    end_case("close_meets_grant");

    // admissions during a drain
    begin_case("dr4");
    channel_hold_ready[1] <= 1'b1;
    step(2);
    for (int k = 0; k < 150; k += 2) begin
      lane0 = make_write(k % 64, 1, 0, handle);
      lane1 = make_write((k + 1) % 64, 1, 0, handle);
      push(2'b11, lane0, lane1);
    end
    wait_sent();
    step(20);
    channel_hold_ready[1] <= 1'b0;
    for (int k = 0; k < 300; k++) begin
      lane0 = make_write(random_below(64), 1, random_below(16) == 0, handle);
      lane1 = make_write(random_below(64), random_below(4), 0, handle);
      push(2'b11, lane0, lane1);
    end
    wait_quiet("dr4");
    end_case("dr4");

    // granted-epoch admissions around the row read
    begin_case("dr5");
    for (int offset = 0; offset < 20; offset++) begin
      channel_hold_completions[1] <= 1'b1;
      step(2);
      send_write(40 + offset, 1, 1, closing);
      for (int k = 0; k < 4; k++)
        send_write(40 + offset, 0, 0, handle);
      wait_until_released(closing, "dr5");
      step(30);
      release_completion(1);
      step(offset);
      lane0 = make_write(40 + offset, 0, 0, handle);
      lane1 = make_write(40 + offset, 0, 0, handle);
      push(2'b11, lane0, lane1);
      push(2'b01, make_write(40 + offset, 0, 0, handle), '0);
      channel_hold_completions[1] <= 1'b0;
      wait_quiet("dr5");
    end
    end_case("dr5");

    // one line twice in one epoch, then across a barrier
    begin_case("same_line");
    line = line_for_channel(2);
    lane0 = make_write_line(50, line, 0, first);
    lane1 = make_write_line(50, line, 0, second);
    push(2'b11, lane0, lane1);
    send_write(50, 0, 1, handle);
    wait_quiet("same_line");
    channel_latency_min[2] <= 16'd60;
    channel_latency_max[2] <= 16'd60;
    step(2);
    push(2'b01, make_write_line(50, line, 1, first), '0);
    push(2'b01, make_write_line(50, line, 1, second), '0);
    wait_quiet("same_line");
    if (sb.release_cycle[int'(second)] <= sb.completion_cycle[int'(first)])
      sb.fail("same_line: the write after the barrier was released before the first completed");
    set_channels(100, 4, 20);
    end_case("same_line");

    // late close marker in slice 3, then the same tag again
    begin_case("stale_report");
    for (int extra = 0; extra < 16; extra += 2) begin
      wait_quiet("stale_report");
      epoch = open_epoch[5];
      channel_hold_ready[3] <= 1'b1;
      step(2);
      for (int k = 0; k < sb.entries - 2 + extra; k += 2) begin
        lane0 = make_write(56 + k % 8, 3, 0, handle);
        lane1 = make_write(57 + k % 7, 3, 0, handle);
        push(2'b11, lane0, lane1);
      end
      send_write(5, 0, 1, handle);
      for (int k = 0; k < 8; k++)
        send_write(56 + k, 3, 0, handle);
      wait_until_acked(5, epoch, "stale_report first epoch");
      step(20);
      channel_hold_ready[3] <= 1'b0;
      for (int k = 1; k < 16; k++)
        send_write(5, k % 3, 1, handle);
      wait_until_acked(5, epoch + 15, "stale_report sixteenth epoch", 4000);
      wait_quiet("stale_report");
      channel_hold_completions[3] <= 1'b1;
      step(2);
      send_write(5, 0, 0, handle);
      send_write(5, 3, 1, held);
      send_write(5, 0, 0, first);
      send_write(5, 1, 0, second);
      wait_until_released(held, "stale_report");
      step(100);
      if (sb.ack_cycle.exists(epoch_key(5, epoch + 16)))
        sb.fail("stale_report: epoch 16 acknowledged before its write in slice 3 completed");
      if (sb.release_cycle.exists(int'(first)) || sb.release_cycle.exists(int'(second)))
        sb.fail("stale_report: epoch 17 released before epoch 16 was durable");
      release_completion(3);
      wait_until_acked(5, epoch + 16, "stale_report epoch in slice 3");
      channel_hold_completions[3] <= 1'b0;
      wait_quiet("stale_report");
    end
    end_case("stale_report");
  endtask

  // Flow-control limits, fairness and error counting
  task automatic run_limits();
    logic [19:0] handle;
    logic [19:0] victim;
    logic [127:0] lane0;
    logic [127:0] lane1;
    int epoch;
    int last_barrier;
    int tickets[$];
    int taken;
    int value;
    int base;
    int accepted;
    int next;
    int barriers;
    int expected;
    int ready_high[8];
    int ready_period[8];
    int burst_size[3];
    int waited;
    longint start_acks;
    longint start_stalls;
    longint start_bad;
    longint admitted_at;

    set_channels(100, 4, 20);
    ack_ready_percent = 100;

    // sixteen durable epochs behind a held ack link
    begin_case("dr2");
    wait_quiet("dr2");
    ack_hold = 1;
    epoch = open_epoch[7];
    for (int k = 0; k < 15; k++)
      send_write(7, k % 4, 1, handle);
    last_barrier = push_ticket(2'b01, make_write(7, 3, 1, handle), '0);
    tickets.delete();
    tickets.push_back(push_ticket(2'b01, make_write(7, 0, 1, handle), '0));
    for (int k = 0; k < 7; k++)
      tickets.push_back(push_ticket(2'b01, make_write(8, k % 4, 0, handle), '0));
    step(400);
    taken = 0;
    foreach (tickets[k])
      if (ticket_taken.exists(tickets[k])) begin
        taken++;
        if (ticket_taken[tickets[k]] > ticket_taken[last_barrier] + 2)
          sb.fail($sformatf("dr2: packet taken %0d cycles after a barrier that opens a 17th outstanding epoch",
                            ticket_taken[tickets[k]] - ticket_taken[last_barrier]));
      end
    $display("bench: with acks held, %0d of the 8 packets behind the 16th barrier taken", taken);
    ack_hold = 0;
    for (int k = 0; k < 17; k++)
      wait_until_acked(7, epoch + k, "dr2");
    wait_quiet("dr2");
    end_case("dr2");

    begin_case("read_queue");
    ack_hold = 1;
    tickets.delete();
    for (int k = 0; k < 16; k++)
      tickets.push_back(push_ticket(2'b01, config_read_lane(k % 2 == 1 ? ADDRESS_INTERLEAVE : ADDRESS_FREE_COUNT + k % 4), '0));
    step(200);
    taken = 0;
    foreach (tickets[k])
      if (ticket_taken.exists(tickets[k]))
        taken++;
    $display("bench: with acks held, %0d of 16 config reads taken", taken);
    if (taken == 16)
      sb.fail("read_queue: link did not stall behind config read data");
    ack_hold = 0;
    wait_quiet("read_queue");
    end_case("read_queue");

    // a channel held not ready while traffic goes on
    begin_case("channel_held");
    set_channels(90, 4, 40);
    channel_hold_ready[2] <= 1'b1;
    traffic_initiator_low = 0;
    traffic_initiator_high = 15;
    traffic_barrier_every = 4;
    traffic_lane_percent = 40;
    traffic_mode = TRAFFIC_RANDOM;
    step(600);
    traffic_mode = TRAFFIC_OFF;
    channel_hold_ready[2] <= 1'b0;
    wait_quiet("channel_held");
    end_case("channel_held");

    begin_case("full_slice");
    base = sb.accepted_total[1];
    channel_hold_ready[1] <= 1'b1;
    step(2);
    for (int k = 0; k < sb.entries + 40; k += 2) begin
      lane0 = make_write(random_below(64), 1, 0, handle);
      lane1 = make_write(random_below(64), 1, 0, handle);
      push(2'b11, lane0, lane1);
    end
    for (int k = 0; k < 10; k++)
      send_write(random_below(64), 0, 0, handle);
    step(400);
    accepted = sb.accepted_total[1] - base;
    $display("bench: full slice took %0d writes of %0d entries", accepted, sb.entries);
    if (accepted < sb.entries)
      sb.fail($sformatf("full_slice: link stalled after %0d writes to a slice of %0d entries", accepted, sb.entries));
    if (sb.accepted_total[0] != 0 && pairs.size() == 0 && !presenting)
      sb.fail("full_slice: writes behind the full slice were taken");
    channel_hold_ready[1] <= 1'b0;
    wait_quiet("full_slice");
    end_case("full_slice");

    // one write behind another initiator's stream
    begin_case("starvation");
    set_channels(100, 4, 20);
    channel_ready_percent[0] <= 7'd40;
    channel_latency_min[0] <= 16'd120;
    channel_latency_max[0] <= 16'd200;
    step(2);
    victim = '0;
    admitted_at = -1;
    for (int k = 0; k < 1200; k++) begin
      if (random_below(2) == 0)
        push(2'b01, make_write(1, 0, 0, handle), '0);
      if (k == 300) begin
        value = push_ticket(2'b01, make_write(2, 0, 0, victim), '0);
      end
      @(posedge clk);
      if (k > 300 && admitted_at < 0 && ticket_taken.exists(value))
        admitted_at = ticket_taken[value];
      if (admitted_at >= 0 && sb.release_cycle.exists(int'(victim)))
        break;
    end
    if (admitted_at < 0 || !sb.release_cycle.exists(int'(victim)))
      sb.fail("starvation: initiator 2's write was not released while initiator 1 streamed");
    else begin
      $display("bench: initiator 2's write released %0d cycles after admission",
               sb.release_cycle[int'(victim)] - admitted_at);
      if (sb.release_cycle[int'(victim)] - admitted_at > 512)
        sb.fail($sformatf("starvation: released %0d cycles after admission, limit 512",
                          sb.release_cycle[int'(victim)] - admitted_at));
    end
    set_channels(100, 4, 20);
    wait_quiet("starvation");
    end_case("starvation");

    begin_case("malformed");
    write_register(ADDRESS_CONTROL, 1);
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode < 1 || opcode > 3)
        push(2'b01, {4'(opcode), random32(), random32(), random32(), 28'(random32())}, '0, 2'b01);
    epoch = open_epoch[11];
    push(2'b01, write_lane(11, (epoch + 1) & 15, 0, line_for_channel(0), 20'hFFFF0), '0, 2'b01);
    push(2'b01, write_lane(11, (epoch + 8) & 15, 1, line_for_channel(1), 20'hFFFF1), '0, 2'b01);
    push(2'b01, write_lane(11, (epoch + 15) & 15, 0, line_for_channel(2), 20'hFFFF2), '0, 2'b01);
    send_write(11, 3, 1, handle);
    read_register(ADDRESS_DESC_ERRORS, value);
    if (value != 16)
      sb.fail($sformatf("malformed: DESC_ERRORS %0d after 16 dropped descriptors", value));
    lane1 = make_config_write(ADDRESS_CONTROL, 1);
    push(2'b11, {4'h9, 124'h0}, lane1, 2'b01);
    read_register(ADDRESS_DESC_ERRORS, value);
    lane0 = make_config_write(ADDRESS_CONTROL, 1);
    push(2'b11, lane0, {4'hE, 124'h0}, 2'b10);
    read_register(ADDRESS_DESC_ERRORS, value);
    write_register(ADDRESS_DESC_ERRORS, 'h1234);
    write_register(ADDRESS_FREE_COUNT, 'h0);
    write_register('h7FF, 'hFFFF);
    write_register(ADDRESS_INTERLEAVE, 'hFFFD);
    read_register(ADDRESS_INTERLEAVE, value);
    read_register(ADDRESS_DESC_ERRORS, value);
    read_register('h004, value);
    read_register('h014, value);
    read_register('h140, value);
    read_register('hFFF, value);
    write_register(ADDRESS_INTERLEAVE, 0);
    check_idle_registers("malformed");
    end_case("malformed");

    begin_case("completion_errors");
    write_register(ADDRESS_CONTROL, 1);
    wait_quiet("completion_errors");
    step(2 * SAMPLE_SLACK);
    for (int c = 0; c < 4; c++) begin
      inject_completion(c, 'h100);
      step(1);
      inject_completion(c, sb.entries - 1);
      step(1);
    end
    inject_completion(0, 255);
    inject_completion(1, 0);
    step(2 * SAMPLE_SLACK);
    read_register(ADDRESS_CPL_ERRORS, value);
    if (value != 10)
      sb.fail($sformatf("completion_errors: CPL_ERRORS %0d after 10 dropped completions", value));
    push(2'b11, make_config_write(ADDRESS_CONTROL, 1), config_read_lane(ADDRESS_CPL_ERRORS));
    wait_quiet("completion_errors");
    inject_completion(2, 'h100);
    step(2 * SAMPLE_SLACK);
    write_register(ADDRESS_CONTROL, 1);
    step(2 * SAMPLE_SLACK);
    read_register(ADDRESS_CPL_ERRORS, value);
    if (value != 0)
      sb.fail($sformatf("completion_errors: CPL_ERRORS %0d after clear_errors", value));
    check_idle_registers("completion_errors");
    end_case("completion_errors");

    // config writes and reads among writes
    begin_case("config_traffic");
    set_channels(85, 2, 60);
    ack_ready_percent = 70;
    traffic_initiator_low = 0;
    traffic_initiator_high = 63;
    traffic_barrier_every = 6;
    traffic_lane_percent = 90;
    traffic_config_percent = 15;
    traffic_error_percent = 3;
    traffic_mode = TRAFFIC_RANDOM;
    step(2500);
    traffic_mode = TRAFFIC_OFF;
    write_register(ADDRESS_INTERLEAVE, 0);
    check_idle_registers("config_traffic");
    end_case("config_traffic");

    // Barrier-only epochs on both lanes give more acks than fab_ack_ready lets out, so the output register and
    // its skid entry fill and drain under every ready pattern. A config read now and then puts read data among them.
    // The scoreboard checks that each epoch is acknowledged once and in order.
    begin_case("ack_backpressure");
    set_channels(100, 2, 6);
    ack_ready_percent = 100;
    wait_quiet("ack_backpressure");
    ready_high = '{1, 1, 2, 1, 3, 4, 16, 5};
    ready_period = '{2, 3, 3, 5, 4, 20, 48, 7};
    start_acks = durable_acks;
    start_stalls = ack_stalled_cycles;
    barriers = 0;
    next = 0;
    for (int phase = 0; phase < 8; phase++) begin
      ack_ready_high = ready_high[phase];
      ack_ready_period = ready_period[phase];
      for (int k = 0; k < 250; k++) begin
        if (pairs.size() < 2) begin
          lane0 = make_write(next, random_below(4), 1, handle);
          if (k % 8 == 7) begin
            lane1 = config_read_lane(ADDRESS_EPOCH_STATE + next);
            barriers++;
          end else begin
            lane1 = make_write((next + 1) % 64, random_below(4), 1, handle);
            barriers += 2;
          end
          push(2'b11, lane0, lane1);
          next = (next + 2) % 64;
        end
        @(posedge clk);
      end
    end
    wait_quiet("ack_backpressure");
    ack_ready_period = 0;
    $display("bench: %0d durability acks for %0d barriers, ack valid with ready low in %0d cycles",
             durable_acks - start_acks, barriers, ack_stalled_cycles - start_stalls);
    if (ack_stalled_cycles == start_stalls)
      sb.fail("ack_backpressure: fab_ack_ready never held an ack back");
    end_case("ack_backpressure");

    // Every channel returns a completion for an idle entry each cycle, so CPL_ERRORS climbs by four a cycle.
    // 16383 a channel stops it 3 short of the limit, then a few more must leave it at 0xFFFF.
    begin_case("error_saturation");
    set_channels(100, 4, 20);
    write_register(ADDRESS_CONTROL, 1);
    wait_quiet("error_saturation");
    step(2 * SAMPLE_SLACK);
    read_register(ADDRESS_CPL_ERRORS, value);
    if (value != 0)
      sb.fail($sformatf("error_saturation: CPL_ERRORS %0d after clear_errors", value));
    start_bad = sb.bad_completions;
    expected = 0;
    burst_size = '{16383, 2, 64};
    for (int burst = 0; burst < 3; burst++) begin
      for (int c = 0; c < 4; c++)
        inject_completion(c, 'h100, burst_size[burst]);
      expected += 4 * burst_size[burst];
      waited = 0;
      while (sb.bad_completions - start_bad < expected) begin
        @(posedge clk);
        waited++;
        if (waited > burst_size[burst] + 100) begin
          sb.fail($sformatf("error_saturation: %0d of %0d completions injected", sb.bad_completions - start_bad,
                            expected));
          $finish;
        end
      end
      step(2 * SAMPLE_SLACK);
      read_register(ADDRESS_CPL_ERRORS, value);
      $display("bench: CPL_ERRORS %04h after %0d dropped completions", value, expected);
      if (value != (expected > 'hFFFF ? 'hFFFF : expected))
        sb.fail($sformatf("error_saturation: CPL_ERRORS %04h after %0d dropped completions", value, expected));
    end
    step(100);
    read_register(ADDRESS_CPL_ERRORS, value);
    if (value != 'hFFFF)
      sb.fail($sformatf("error_saturation: CPL_ERRORS %04h while idle after saturating", value));
    write_register(ADDRESS_CONTROL, 1);
    step(2 * SAMPLE_SLACK);
    read_register(ADDRESS_CPL_ERRORS, value);
    if (value != 0)
      sb.fail($sformatf("error_saturation: CPL_ERRORS %04h after clearing a saturated count", value));
    check_idle_registers("error_saturation");
    end_case("error_saturation");
  endtask

  // Every knob moves from phase to phase
  task automatic run_random();
    int low;
    idle_junk = 1;
    reserved_junk = 1;
    for (int phase = 0; phase < 12; phase++) begin
      for (int c = 0; c < 4; c++) begin
        low = random_range(1, 30);
        channel_ready_percent[c] <= 7'(random_range(30, 100));
        channel_latency_min[c] <= 16'(low);
        channel_latency_max[c] <= 16'(low + random_below(150));
        channel_hold_ready[c] <= random_below(8) == 0;
        channel_hold_completions[c] <= 1'b0;
      end
      ack_ready_percent = random_range(20, 100);
      traffic_lane_percent = random_range(30, 100);
      traffic_initiator_low = random_bit() ? 0 : random_below(56);
      traffic_initiator_high = random_bit() ? 63 : traffic_initiator_low + random_below(8);
      traffic_barrier_every = random_range(2, 16);
      traffic_error_percent = random_below(5);
      traffic_config_percent = random_below(8);
      traffic_mode = TRAFFIC_RANDOM;
      for (int k = 0; k < 700; k++) begin
        @(posedge clk);
        if (random_below(300) == 0)
          inject_completion(random_below(4), 'h100);
      end
      for (int c = 0; c < 4; c++)
        channel_hold_ready[c] <= 1'b0;
    end
    traffic_mode = TRAFFIC_OFF;
    write_register(ADDRESS_INTERLEAVE, 0);
  endtask

  // Full slices, stalled beats and report fairness

  task automatic clear_tags_used();
    for (int c = 0; c < 4; c++)
      for (int t = 0; t < 256; t++)
        tag_used[c][t] = 1'b0;
  endtask

  task automatic check_tags_used(string what);
    int missing;
    int first;
    for (int c = 0; c < 4; c++) begin
      missing = 0;
      first = -1;
      for (int t = 0; t < sb.entries; t++)
        if (!tag_used[c][t]) begin
          missing++;
          if (first < 0)
            first = t;
        end
      if (missing != 0)
        sb.fail($sformatf("%s: media%0d never carried %0d of its %0d entry tags, the first being %0d",
                          what, c, missing, sb.entries, first));
    end
  endtask

  // A dropped descriptor for lane 1, never a write that takes an entry
  function automatic logic [127:0] bad_lane(int index);
    logic [127:0] lane;
    int initiator;
    if (index % 2 == 0) begin
      lane = {random32(), random32(), random32(), random32()};
      lane[127:124] = 4'(random_bit() ? 0 : random_range(4, 15));
      return lane;
    end
    initiator = random_below(64);
    return write_lane(initiator, (open_epoch[initiator] + random_range(1, 15)) & 15, random_bit(), random_line(),
                      20'hFFFFF);
  endfunction

  task automatic wait_link_stalled(string what, int idle = 300);
    longint lanes;
    int still;
    int waited;
    lanes = admitted_lanes;
    still = 0;
    waited = 0;
    while (still < idle) begin
      @(posedge clk);
      still = (admitted_lanes == lanes) ? still + 1 : 0;
      lanes = admitted_lanes;
      waited++;
      if (waited > 5000) begin
        sb.fail($sformatf("%s: link still taking packets after %0d cycles", what, waited));
        $finish;
      end
    end
  endtask

  task automatic run_fill();
    logic [19:0] handle;
    logic [19:0] victim;
    logic [19:0] follower;
    logic [127:0] lane0;
    logic [127:0] lane1;
    int base[4];
    int waited;
    int epoch;
    int next;
    longint streamed;
    longint victim_done;

    set_channels(100, 4, 20);
    ack_ready_percent = 100;

    // Every channel held not ready and writes to all four slices in turn, so they fill together. Lane 1 of
    // every beat is dropped, so the beat that waits in the block while the link stalls carries an error, and
    // the DESC_ERRORS read afterwards must still count each one once.
    begin_case("full_slices");
    write_register(ADDRESS_CONTROL, 1);
    wait_quiet("full_slices");
    clear_tags_used();
    for (int c = 0; c < 4; c++) begin
      base[c] = sb.accepted_total[c];
      channel_hold_ready[c] <= 1'b1;
    end
    step(2);
    for (int k = 0; k < 4 * (sb.entries + 40); k++) begin
      lane0 = make_write(random_below(64), k % 4, 0, handle);
      lane1 = bad_lane(k);
      push(2'b11, lane0, lane1, 2'b10);
    end
    wait_link_stalled("full_slices");
    for (int c = 0; c < 4; c++) begin
      $display("bench: slice %0d took %0d writes of %0d entries before the link stalled", c,
               sb.accepted_total[c] - base[c], sb.entries);
      if (sb.accepted_total[c] - base[c] < sb.entries)
        sb.fail($sformatf("full_slices: link stalled after %0d writes to slice %0d of %0d entries",
                          sb.accepted_total[c] - base[c], c, sb.entries));
    end
    if (pairs.size() == 0)
      sb.fail("full_slices: every packet was taken, so no slice filled");
    for (int c = 0; c < 4; c++)
      channel_hold_ready[c] <= 1'b0;
    wait_quiet("full_slices");
    check_tags_used("full_slices");
    check_idle_registers("full_slices");
    end_case("full_slices");

    // One slice at a time with its completions held, so every entry goes in flight
    begin_case("full_in_flight");
    clear_tags_used();
    for (int s = 0; s < 4; s++) begin
      channel_hold_completions[s] <= 1'b1;
      step(2);
      base[s] = sb.accepted_total[s];
      for (int k = 0; k < sb.entries + 40; k += 2) begin
        lane0 = make_write(random_below(64), s, 0, handle);
        lane1 = make_write(random_below(64), s, 0, handle);
        push(2'b11, lane0, lane1);
      end
      wait_link_stalled("full_in_flight");
      $display("bench: slice %0d took %0d writes with %0d in flight", s, sb.accepted_total[s] - base[s],
               sb.in_flight_count[s]);
      if (sb.in_flight_count[s] != sb.entries)
        sb.fail($sformatf("full_in_flight: %0d writes in flight at media%0d, expected all %0d entries",
                          sb.in_flight_count[s], s, sb.entries));
      channel_hold_completions[s] <= 1'b0;
      wait_quiet("full_in_flight");
    end
    check_tags_used("full_in_flight");
    check_idle_registers("full_in_flight");
    end_case("full_in_flight");

    // A dropped descriptor and a config write beside barriers that wait at the 16-epoch limit
    begin_case("stalled_errors");
    write_register(ADDRESS_CONTROL, 1);
    wait_quiet("stalled_errors");
    ack_hold = 1;
    epoch = open_epoch[20];
    for (int k = 0; k < 15; k++)
      send_write(20, k % 4, 1, handle);
    lane0 = make_write(20, 0, 1, handle);
    push(2'b11, lane0, bad_lane(0), 2'b10);
    lane0 = make_write(20, 1, 1, handle);
    push(2'b11, lane0, make_config_write(ADDRESS_INTERLEAVE, 2));
    for (int k = 0; k < 6; k++)
      send_write(21, k % 4, 0, handle);
    wait_link_stalled("stalled_errors");
    if (pairs.size() == 0 && !presenting)
      sb.fail("stalled_errors: link did not stall at the 16-epoch limit");
    ack_hold = 0;
    for (int k = 0; k < 17; k++)
      wait_until_acked(20, epoch + k, "stalled_errors");
    lane0 = make_write(21, 2, 1, handle);
    push(2'b11, lane0, config_read_lane(ADDRESS_INTERLEAVE));
    send_write(21, 3, 1, handle);
    wait_quiet("stalled_errors");
    write_register(ADDRESS_INTERLEAVE, 0);
    check_idle_registers("stalled_errors");
    end_case("stalled_errors");

    // Every streamed epoch holds a write in slice 0 and one in slice 1, so those two have more durable reports
    // than the top can take, while one epoch of initiator 63 waits in slice 2. Its next epoch is granted once
    // that write completes, so the write of it in the idle slice 3 falls under the 512-cycle release bound.
    begin_case("report_fairness");
    set_channels(100, 2, 6);
    wait_quiet("report_fairness");
    epoch = open_epoch[63];
    victim = '0;
    follower = '0;
    victim_done = -1;
    next = 0;
    streamed = 0;
    for (int k = 0; k < 3000; k++) begin
      if (k == 300) begin
        send_write(63, 2, 1, victim);
        send_write(63, 3, 1, follower);
      end
      if (pairs.size() < 2) begin
        lane0 = make_write(next, 0, 0, handle);
        lane1 = make_write(next, 1, 1, handle);
        push(2'b11, lane0, lane1);
        next = (next + 1) % 62;
        streamed++;
      end
      @(posedge clk);
      if (victim_done < 0 && victim != '0 && sb.ack_cycle.exists(epoch_key(63, epoch)))
        victim_done = sb.ack_cycle[epoch_key(63, epoch)];
    end
    if (victim_done < 0)
      sb.fail($sformatf("report_fairness: initiator 63 epoch %0d in slice 2 not acknowledged during a stream of %0d epochs",
                        epoch, streamed));
    else
      $display("bench: initiator 63 acknowledged %0d cycles after its write completed, among %0d streamed epochs",
               victim_done - sb.completion_cycle[int'(victim)], streamed);
    if (!sb.completion_cycle.exists(int'(victim)))
      sb.fail("report_fairness: the write of initiator 63 in slice 2 never completed");
    else if (!sb.release_cycle.exists(int'(follower)))
      sb.fail("report_fairness: the next epoch of initiator 63 was never released");
    else begin
      waited = int'(sb.release_cycle[int'(follower)] - sb.completion_cycle[int'(victim)]);
      $display("bench: its next epoch released in slice 3 %0d cycles later", waited);
      if (waited > 512)
        sb.fail($sformatf("report_fairness: next epoch of initiator 63 released %0d cycles after it was granted, limit 512",
                          waited));
    end
    wait_quiet("report_fairness");
    end_case("report_fairness");
  endtask

  // Reports of a slice that holds no write of the epoch

  task automatic run_reports();
    logic [19:0] handle;
    logic [127:0] lane0;
    logic [127:0] lane1;
    int waited;

    set_channels(100, 2, 6);
    ack_ready_percent = 100;

    // Initiators 32 to 63 each put a barrier-only epoch in slice s, two writes a beat. Their completions return one
    // a cycle, faster than the top takes reports, so the slice's reports queue up. Initiators 0 to 31 then close
    // epochs that have no write in slice s. Slice s sees their close markers and the grants of their next epochs
    // while its queue drains, and must report none of them. We run this straight after reset, so the next epochs
    // carry tags that the ledger has never closed, and a stray report would retire one of them at once.
    begin_case("foreign_reports");
    for (int s = 0; s < 4; s++) begin
      wait_quiet("foreign_reports");
      channel_hold_completions[s] <= 1'b1;
      step(2);
      for (int k = 32; k < 64; k += 2) begin
        lane0 = make_write(k, s, 1, handle);
        lane1 = make_write(k + 1, s, 1, handle);
        push(2'b11, lane0, lane1);
      end
      waited = 0;
      while (sb.in_flight_count[s] < 32) begin
        @(posedge clk);
        waited++;
        if (waited > 500) begin
          sb.fail($sformatf("foreign_reports: %0d of 32 writes in flight at media%0d", sb.in_flight_count[s], s));
          $finish;
        end
      end
      release_completion(s, 32);
      for (int k = 0; k < 32; k += 2) begin
        lane0 = make_write(k, (s + 1) % 4, 1, handle);
        lane1 = make_write(k + 1, (s + 2 + k / 2 % 2) % 4, 1, handle);
        push(2'b11, lane0, lane1);
      end
      wait_quiet("foreign_reports");
      channel_hold_completions[s] <= 1'b0;
    end
    end_case("foreign_reports");
  endtask

  initial begin
    int value;
    sb = new();
    reset_generator();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    sb.case_name = test_name;

    // power-on reset and the entry count
    wait_sweep();
    for (int s = 0; s < 4; s++)
      read_register(ADDRESS_FREE_COUNT + s, value);
    $display("bench: %s, seed %0d, ENTRIES %0d, period %0d ps", test_name, seed, sb.entries, high_ps + low_ps);

    case (test_name)
      "workload":  run_workload();
      "latency":   run_latency();
      "reset":     run_reset();
      "collide":   run_collide();
      "limits":    run_limits();
      "random":    run_random();
      "fill":      run_fill();
      "reports":   run_reports();
      default: begin
        sb.fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
