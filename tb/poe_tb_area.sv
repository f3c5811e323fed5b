// Testbench of poe_top for the slice counts, grant lookup, picker and allocation, run chosen by +test=NAME
module poe_tb_area;
  import poe_ref::*;

  typedef struct {
    logic [1:0]   valid;
    logic [255:0] data;
  } beat;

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
    .scan_en          (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out)
  );

  // channel controllers
  logic [31:0] seed = 32'd1;
  logic [6:0]  ready_percent[4] = '{100, 100, 100, 100};
  logic        hold_ready[4] = '{0, 0, 0, 0};
  logic [15:0] latency_min[4] = '{4, 4, 4, 4};
  logic [15:0] latency_max[4] = '{20, 20, 20, 20};
  logic        hold_completions[4] = '{0, 0, 0, 0};
  int          release_requests[4] = '{0, 0, 0, 0};

  for (genvar c = 0; c < 4; c++) begin : g_channel
    poe_channel_model #(.CHANNEL(c)) u_channel (
      .clk              (clk),
      .rst_n            (rst_n),
      .seed             (seed),
      .ready_percent    (ready_percent[c]),
      .hold_ready       (hold_ready[c]),
      .latency_min      (latency_min[c]),
      .latency_max      (latency_max[c]),
      .hold_completions (hold_completions[c]),
      .release_requests (release_requests[c]),
      .inject_requests  (0),
      .inject_tag       (9'h100),
      .wr_valid         (media_wr_valid[c]),
      .wr_data          (media_wr_data[c]),
      .wr_ready         (media_wr_ready[c]),
      .cpl_valid        (media_cpl_valid[c]),
      .cpl_tag          (media_cpl_tag[c])
    );
  end

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  poe_scoreboard sb;
  string       test_name = "";
  longint      cycle = 0;
  longint      last_activity = 0;
  longint      max_cycles = 200000;
  int          hang_limit = 3000;
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // port observations
  beat         queue[$];
  beat         current;
  bit          presenting = 0;
  int          ack_ready_percent = 100;
  int          reads_issued = 0;
  int          reads_answered = 0;
  int          read_value[int];
  int          releases[4] = '{0, 0, 0, 0};
  longint      last_release[4] = '{-1, -1, -1, -1};
  bit          tag_used[4][256];
  bit          release_waiting[4] = '{0, 0, 0, 0};
  logic [71:0] release_word[4];
  int          watch_slice = 0;
  longint      close_next_beats = 0;
  longint      dual_beside_release = 0;

  // release cycles of each channel, logged while a drain is measured
  bit          log_releases = 0;
  longint      release_log[4][$];

  // A stall is a cycle in which a ready channel takes nothing while one of its writes has waited RELEASABLE_WAIT
  // cycles since its admission and since its epoch became releasable at the ports. That wait is well past the
  // admission pipeline and the 12-cycle durable-to-release latency, so a stall is lost release bandwidth.
  localparam int RELEASABLE_WAIT = 32;
  bit          track_grants = 0;
  bit          watch_stalls = 0;
  int          granted_upto[64];
  longint      granted_at[longint];
  longint      ready_cycles[4];
  longint      stall_cycles[4];
  longint      window_releases[4];
  int          window_grants = 0;

  // beats taken, logged for the admission figures
  bit          log_takes = 0;
  longint      take_cycle[$];
  bit          take_double_close[$];

  // set by reset_block, so that the driver drops its packets when the reset starts
  bit          drop_link = 0;

  // figures of the run as KEY=A/B, and whether any of them misses its goal
  string       figures = "";
  bit          short_of_goal = 0;

  function automatic void add_figure(string key, longint first, longint second, bit met);
    figures = {figures, $sformatf(" %s=%0d/%0d", key, first, second)};
    if (!met)
      short_of_goal = 1;
  endfunction

  function automatic bit releasable_waiting(int channel);
    longint key;
    foreach (sb.writes[id])
      if (sb.writes[id].channel == channel && !sb.writes[id].in_flight
          && cycle - sb.writes[id].admitted >= RELEASABLE_WAIT) begin
        key = epoch_key(sb.writes[id].initiator, sb.writes[id].epoch);
        if (granted_at.exists(key) && cycle - granted_at[key] >= RELEASABLE_WAIT)
          return 1;
      end
    return 0;
  endfunction

  function automatic bit is_write(logic [127:0] lane);
    return lane[127:124] == 4'(OPCODE_WRITE);
  endfunction

  // Sample every port at the edge, feed the model, then drive the next cycle
  always @(posedge clk) begin
    bit taken;
    logic [127:0] lane0;
    logic [127:0] lane1;

    cycle++;
    sb.cycle = cycle;
    taken = 0;
    if (rst_n) begin
      if (watch_stalls)
        for (int c = 0; c < 4; c++)
          if (media_wr_ready[c]) begin
            ready_cycles[c]++;
            if (media_wr_valid[c])
              window_releases[c]++;
            else if (releasable_waiting(c))
              stall_cycles[c]++;
          end

      for (int c = 0; c < 4; c++) begin
        if (release_waiting[c] && (!media_wr_valid[c] || media_wr_data[c] != release_word[c]))
          sb.fail($sformatf("media%0d release %018h withdrawn or changed before it was taken", c, release_word[c]));
        release_waiting[c] = media_wr_valid[c] && !media_wr_ready[c];
        release_word[c] = media_wr_data[c];
      end

      if (fab_ack_valid && fab_ack_ready) begin
        sb.acknowledge(fab_ack_data);
        if (fab_ack_data[31:30] == 2'd2) begin
          read_value[reads_answered] = int'(fab_ack_data[15:0]);
          reads_answered++;
        end
        last_activity = cycle;
      end
      for (int c = 0; c < 4; c++)
        if (media_wr_valid[c] && media_wr_ready[c]) begin
          sb.release_write(c, media_wr_data[c]);
          releases[c]++;
          last_release[c] = cycle;
          tag_used[c][media_wr_data[c][71:64]] = 1'b1;
          if (log_releases)
            release_log[c].push_back(cycle);
          last_activity = cycle;
        end
      for (int c = 0; c < 4; c++)
        if (media_cpl_valid[c]) begin
          void'(sb.complete(c, int'(media_cpl_tag[c])));
          last_activity = cycle;
        end

      // the cycle at which each epoch became releasable, its earlier epochs all completed
      if (track_grants)
        for (int i = 0; i < 64; i++)
          while (granted_upto[i] < sb.head_epoch(i)) begin
            granted_upto[i]++;
            granted_at[epoch_key(i, granted_upto[i])] = cycle;
            if (watch_stalls)
              window_grants++;
          end

      if (fab_desc_ready && presenting) begin
        sb.admit_pair(current.valid, current.data);
        for (int l = 0; l < 2; l++)
          if (current.valid[l] && sb.lane_error[l])
            sb.fail($sformatf("lane %0d (%032h) dropped as an error", l, current.data[l*128 +: 128]));

        // beats of interest, counted to show that the stimulus reached them
        lane0 = current.data[127:0];
        lane1 = current.data[255:128];
        if (current.valid == 2'b11 && is_write(lane0) && is_write(lane1) && lane0[113]
            && lane0[123:118] == lane1[123:118])
          close_next_beats++;
        if (current.valid == 2'b11 && is_write(lane0) && is_write(lane1) && int'(lane0[21:20]) == watch_slice
            && int'(lane1[21:20]) == watch_slice && media_wr_valid[watch_slice] && media_wr_ready[watch_slice])
          dual_beside_release++;
        if (log_takes) begin
          take_cycle.push_back(cycle);
          take_double_close.push_back(current.valid == 2'b11 && is_write(lane0) && is_write(lane1) && lane0[113]
                                      && lane1[113]);
        end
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
    if (rst_n && cycle - last_activity > longint'(hang_limit) && (queue.size() != 0 || presenting || !sb.quiet())) begin
      sb.fail($sformatf("watchdog: no transfer at any port for %0d cycles with work outstanding", hang_limit));
      $finish;
    end

    if (taken)
      presenting = 0;
    if (drop_link) begin
      queue.delete();
      presenting = 0;
      drop_link = 0;
    end
    if (!presenting && queue.size() > 0) begin
      current = queue.pop_front();
      presenting = 1;
    end
    fab_desc_valid <= presenting ? current.valid : 2'b00;
    fab_desc_data <= current.data;
    fab_ack_ready <= rst_n && random_below(100) < ack_ready_percent;
  end

  // packets, with INTERLEAVE left at 0 so that line bits [1:0] pick the channel

  int          gen_epoch[64];
  logic [19:0] next_handle = 20'd1;

  function automatic logic [127:0] write_line(int initiator, logic [45:0] line, bit barrier);
    logic [127:0] lane;
    lane = '0;
    lane[127:124] = 4'(OPCODE_WRITE);
    lane[123:118] = 6'(initiator);
    lane[117:114] = 4'(gen_epoch[initiator]);
    lane[113] = barrier;
    lane[65:20] = line;
    lane[19:0] = next_handle;
    next_handle++;
    if (barrier)
      gen_epoch[initiator]++;
    return lane;
  endfunction

  function automatic logic [127:0] write(int initiator, int channel, bit barrier);
    logic [63:0] line;
    line = {random32(), random32()};
    line[1:0] = 2'(channel);
    return write_line(initiator, line[45:0], barrier);
  endfunction

  function automatic logic [127:0] config_write(int address, int value);
    logic [127:0] lane;
    lane = '0;
    lane[127:124] = 4'(OPCODE_CONFIG_WRITE);
    lane[91:80] = 12'(address);
    lane[15:0] = 16'(value);
    return lane;
  endfunction

  function automatic void push(logic [1:0] valid, logic [127:0] lane0, logic [127:0] lane1);
    beat item;
    item.valid = valid;
    item.data = {lane1, lane0};
    queue.push_back(item);
  endfunction

  // count writes of one initiator to one slice, two a beat, the last a barrier
  task automatic push_writes(int initiator, int slice, int count);
    logic [127:0] lane0;
    for (int k = 0; k < count; k += 2) begin
      lane0 = write(initiator, slice, k + 1 == count);
      if (k + 1 < count)
        push(2'b11, lane0, write(initiator, slice, k + 2 == count));
      else
        push(2'b01, lane0, '0);
    end
  endtask

  function automatic void shuffle(inout int list[$]);
    int other;
    int swap;
    for (int k = list.size() - 1; k > 0; k--) begin
      other = random_below(k + 1);
      swap = list[k];
      list[k] = list[other];
      list[other] = swap;
    end
  endfunction

  // waits

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic give_up(string what, int limit);
    sb.fail($sformatf("%s: not reached within %0d cycles", what, limit));
    $finish;
  endtask

  task automatic wait_sent();
    while (queue.size() != 0 || presenting)
      @(posedge clk);
  endtask

  task automatic wait_quiet(string what, int limit = 20000);
    int waited = 0;
    while (!(sb.quiet() && queue.size() == 0 && !presenting)) begin
      @(posedge clk);
      if (++waited > limit) begin
        sb.check_drained(what);
        give_up({what, ": block idle"}, limit);
      end
    end
  endtask

  task automatic wait_released(logic [19:0] handle, string what, int limit = 2000);
    int waited = 0;
    while (!sb.release_cycle.exists(int'(handle))) begin
      @(posedge clk);
      if (++waited > limit)
        give_up($sformatf("%s: release of handle %05h", what, handle), limit);
    end
  endtask

  task automatic wait_acked(int initiator, int epoch, string what, int limit = 4000);
    int waited = 0;
    while (!sb.ack_cycle.exists(epoch_key(initiator, epoch))) begin
      @(posedge clk);
      if (++waited > limit)
        give_up($sformatf("%s: acknowledgment of initiator %0d epoch %0d", what, initiator, epoch), limit);
    end
  endtask

  task automatic read_register(int address, output int value);
    logic [127:0] lane;
    int order;
    int waited = 0;
    lane = '0;
    lane[127:124] = 4'(OPCODE_CONFIG_READ);
    lane[91:80] = 12'(address);
    order = reads_issued++;
    push(2'b01, lane, '0);
    while (!read_value.exists(order)) begin
      @(posedge clk);
      if (++waited > 5000)
        give_up($sformatf("config read of %03h", address), 5000);
    end
    value = read_value[order];
  endtask

  task automatic set_channels(int percent, int low, int high);
    for (int c = 0; c < 4; c++) begin
      ready_percent[c] <= 7'(percent);
      latency_min[c] <= 16'(low);
      latency_max[c] <= 16'(high);
      hold_ready[c] <= 1'b0;
      hold_completions[c] <= 1'b0;
    end
  endtask

  task automatic release_completion(int channel, int count);
    release_requests[channel] <= release_requests[channel] + count;
  endtask

  // rst_n low for length edges with nothing presented. The model, the epoch counts of the generator and the
  // acknowledgments seen are dropped with it. Returns at the edge that raises rst_n, so that a packet pushed next is
  // presented in the first cycle after reset.
  task automatic reset_block(int length);
    drop_link = 1;
    @(posedge clk);
    rst_n <= 1'b0;
    step(length);

    sb.reset_state();
    sb.ack_cycle.delete();
    for (int i = 0; i < 64; i++)
      gen_epoch[i] = 0;
    for (int c = 0; c < 4; c++)
      release_waiting[c] = 0;
    rst_n <= 1'b1;
  endtask

  // Edge 0 is the first at which rst_n is sampled high.
  task automatic wait_link_open(string what);
    int edge_count = 0;
    @(posedge clk);
    while (!fab_desc_ready) begin
      @(posedge clk);
      if (++edge_count > 81)
        give_up({what, ": fab_desc_ready high after reset"}, 81);
    end
    $display("bench: %s: fab_desc_ready first high at edge %0d after reset", what, edge_count);
  endtask

  // Idle block: every slice must have all of its entries free again
  task automatic check_free(string what);
    int value;
    wait_quiet(what);
    step(2 * SAMPLE_SLACK);
    for (int s = 0; s < 4; s++) begin
      read_register(ADDRESS_FREE_COUNT + s, value);
      if (value != sb.entries)
        sb.fail($sformatf("%s: FREE_COUNT of slice %0d is %0d while idle, expected %0d", what, s, value, sb.entries));
    end
  endtask

  task automatic check_tags_used(int slice, string what);
    int missing = 0;
    for (int t = 0; t < sb.entries; t++)
      if (!tag_used[slice][t])
        missing++;
    $display("bench: media%0d carried %0d of its %0d entry tags", slice, sb.entries - missing, sb.entries);
    if (missing != 0)
      sb.fail($sformatf("%s: media%0d never carried %0d of its entry tags", what, slice, missing));
  endtask

  // runs

  // One epoch of one initiator takes every entry of a slice, with the slice's completions held so that all of it
  // is in flight at once. grant_after < 0: the epoch is granted before its writes arrive. Otherwise the epoch before
  // it holds a write in another slice, and its completion, which grants our epoch, is let go once grant_after of
  // our writes have been taken, or after the slice has been read full when grant_after is past ENTRIES.
  task automatic count_fill(int initiator, int slice, int grant_after);
    logic [127:0] closing;
    logic [127:0] follower;
    int other;
    int epoch;
    int base;
    int done;
    int value;
    int waited;
    string what;

    what = $sformatf("count_bound initiator %0d slice %0d grant after %0d", initiator, slice, grant_after);
    other = (slice + 2) % 4;
    wait_quiet(what);
    base = sb.accepted_total[slice];
    hold_completions[slice] <= 1'b1;
    if (grant_after < 0)
      hold_ready[slice] <= 1'b1;
    else
      hold_completions[other] <= 1'b1;
    step(2);

    if (grant_after < 0) begin
      epoch = gen_epoch[initiator];
      push_writes(initiator, slice, sb.entries);
    end else begin

      // lane 0 closes the epoch before, lane 1 opens ours in the same beat
      closing = write(initiator, other, 1);
      epoch = gen_epoch[initiator];
      push(2'b11, closing, write(initiator, slice, 0));
      push_writes(initiator, slice, sb.entries - 1);

      // A completion let go now waits in the channel until the closing write arrives.
      if (grant_after <= sb.entries) begin
        waited = 0;
        while (sb.accepted_total[slice] - base < grant_after) begin
          @(posedge clk);
          if (++waited > 2000)
            give_up({what, ": admissions"}, 2000);
        end
        release_completion(other, 1);
      end
    end
    follower = write(initiator, (slice + 1) % 4, 0);
    push(2'b01, follower, '0);
    wait_sent();
    step(40);

    read_register(ADDRESS_FREE_COUNT + slice, value);
    if (value != 0)
      sb.fail($sformatf("%s: FREE_COUNT %0d with all %0d entries taken by one epoch", what, value, sb.entries));

    // the next epoch's barrier waits for an entry in the full slice
    push(2'b01, write(initiator, slice, 1), '0);
    if (grant_after < 0)
      hold_ready[slice] <= 1'b0;
    else if (grant_after > sb.entries)
      release_completion(other, 1);
    waited = 0;
    while (sb.in_flight_count[slice] < sb.entries) begin
      @(posedge clk);
      if (++waited > 4 * sb.entries)
        give_up($sformatf("%s: %0d of %0d writes in flight", what, sb.in_flight_count[slice], sb.entries),
                4 * sb.entries);
    end

    // every completion but the last, then the epoch must still wait
    done = sb.completed_total[slice];
    release_completion(slice, sb.entries - 1);
    waited = 0;
    while (sb.completed_total[slice] - done < sb.entries - 1) begin
      @(posedge clk);
      if (++waited > 4 * sb.entries)
        give_up({what, ": completions"}, 4 * sb.entries);
    end
    step(60);
    if (sb.ack_cycle.exists(epoch_key(initiator, epoch)))
      sb.fail($sformatf("%s: epoch %0d acknowledged with one of its %0d writes in flight", what, epoch, sb.entries));
    if (sb.release_cycle.exists(int'(follower[19:0])))
      sb.fail($sformatf("%s: epoch %0d released with epoch %0d not durable", what, epoch + 1, epoch));
    release_completion(slice, 1);
    wait_acked(initiator, epoch, what);
    hold_completions[slice] <= 1'b0;
    hold_completions[other] <= 1'b0;
    wait_acked(initiator, epoch + 1, what);
    wait_quiet(what);
  endtask

  task automatic run_count_bound();
    int offsets[$] = '{1, 3, 65, 129};
    set_channels(100, 2, 10);
    for (int s = 0; s < 4; s++) begin
      count_fill(4 * s + 1, s, -1);
      count_fill(4 * s + 2, s, sb.entries + 1);
    end

    // the grant lands early, mid-stream, in each of the last beats and just after them
    for (int k = sb.entries - 31; k <= sb.entries; k += 2)
      offsets.push_back(k);
    offsets.push_back(sb.entries);
    foreach (offsets[j])
      count_fill(20 + j, j % 4, offsets[j]);
  endtask

  // Few initiators, short epochs and short channel latencies, so that closes, grants and admissions of one
  // initiator keep meeting, lane 1 often writing the epoch that lane 0 closes
  task automatic run_grant_race();
    int chosen[3];
    int count;
    int left[64];
    int initiator;
    logic [1:0] valid;
    logic [127:0] lanes[2];
    int low;

    for (int i = 0; i < 64; i++)
      left[i] = random_range(1, 3);
    for (int phase = 0; phase < 12; phase++) begin
      count = random_range(1, 3);
      for (int k = 0; k < 3; k++)
        chosen[k] = random_below(64);
      for (int c = 0; c < 4; c++) begin
        low = random_range(1, 8);
        ready_percent[c] <= 7'(random_range(60, 100));
        latency_min[c] <= 16'(low);
        latency_max[c] <= 16'(low + random_below(12));
      end
      ack_ready_percent = random_range(40, 100);
      for (int t = 0; t < 800; t++) begin
        if (queue.size() < 2) begin
          valid = random_below(8) == 0 ? 2'(random_range(1, 2)) : 2'b11;
          initiator = chosen[random_below(count)];
          for (int l = 0; l < 2; l++) begin
            lanes[l] = '0;
            if (!valid[l])
              continue;
            if (l == 1 && random_below(2) == 0)
              initiator = chosen[random_below(count)];
            left[initiator]--;
            lanes[l] = write(initiator, random_below(4), left[initiator] == 0);
            if (left[initiator] == 0)
              left[initiator] = random_range(1, 3);
          end
          push(valid, lanes[0], lanes[1]);
        end
        @(posedge clk);
      end
    end
    wait_quiet("grant_race");
    $display("bench: %0d beats with lane 0 closing an epoch and lane 1 writing the next of the same initiator",
             close_next_beats);
    if (close_next_beats == 0)
      sb.fail("grant_race: no beat closed an epoch in lane 0 and wrote the next one in lane 1");
  endtask

  // Waits for count releases on one channel since its log was cleared
  task automatic measure_drain(int channel, int count, string what, output longint span, output int gaps);
    int waited = 0;
    while (release_log[channel].size() < count) begin
      @(posedge clk);
      if (++waited > 4000)
        give_up($sformatf("%s: %0d of %0d releases on media%0d", what, release_log[channel].size(), count, channel),
                4000);
    end
    span = release_log[channel][count - 1] - release_log[channel][0] + 1;
    gaps = 0;
    for (int k = 1; k < count; k++)
      if (release_log[channel][k] != release_log[channel][k - 1] + 1)
        gaps++;
  endtask

  // One initiator streams count writes of its granted epoch into one slice, lanes of them a beat, with the channel
  // always ready. With granule >= 0 INTERLEAVE is set to it and the writes take the slice's lines in order, so
  // that their channel line addresses are sequential. A stream longer than RATE_LAST writes also gives the
  // cycles between its releases RATE_FIRST and RATE_LAST, once the slice has filled.
  localparam int RATE_FIRST = 300;
  localparam int RATE_LAST = 1300;

  task automatic stream_drain(int initiator, int slice, int count, int lanes, int granule, string what,
                              output longint span, output longint rate_cycles);
    logic [45:0]  line;
    logic [127:0] lanes_out[2];
    int           taken;
    int           gaps;

    wait_quiet(what);
    release_log[slice].delete();
    if (granule >= 0)
      push(2'b01, config_write(ADDRESS_INTERLEAVE, granule), '0);
    taken = 0;
    while (taken < count) begin
      for (int l = 0; l < lanes; l++) begin
        if (granule >= 0) begin
          line = ((46'(taken) >> granule) << (granule + 2)) | (46'(slice) << granule)
                 | (46'(taken) & ((46'd1 << granule) - 46'd1));
          lanes_out[l] = write_line(initiator, line, 0);
        end else
          lanes_out[l] = write(initiator, slice, 0);
        taken++;
      end
      push(lanes == 2 ? 2'b11 : 2'b01, lanes_out[0], lanes == 2 ? lanes_out[1] : '0);
    end
    measure_drain(slice, count, what, span, gaps);
    if (granule >= 0)
      push(2'b01, config_write(ADDRESS_INTERLEAVE, 0), '0);
    $display("bench: %s: media%0d released %0d writes in %0d cycles, %0d per 1,000 cycles, %0d gaps", what, slice,
             count, span, longint'(count) * 1000 / span, gaps);
    rate_cycles = 0;
    if (count > RATE_LAST) begin
      rate_cycles = release_log[slice][RATE_LAST] - release_log[slice][RATE_FIRST];
      $display("bench: %s: media%0d released %0d writes in %0d cycles from its release %0d, %0d per 1,000 cycles",
               what, slice, RATE_LAST - RATE_FIRST, rate_cycles, RATE_FIRST,
               longint'(RATE_LAST - RATE_FIRST) * 1000 / rate_cycles);
    end
  endtask

  // Backlogs of each row shape in every slice while its channel is held, then one drain with every channel ready.
  // Then one initiator streams writes into each slice in turn: ENTRIES writes and a long stream at one lane a
  // cycle, the same at two lanes a cycle, and a long stream of two lanes a cycle of sequential lines at granule 7.
  task automatic run_row_drain();
    int rows[4][$];
    int order[$];
    int backlog[4];
    int base[4];
    longint first[4];
    int shape;
    int size;
    int next[4];
    int picks;
    int waited;
    bit draining;
    logic [127:0] lanes[2];
    int lane;
    string names[4] = '{"one write a row", "one row", "four rows", "mixed rows"};
    longint span;
    longint worst_extra = -1;
    longint worst_writes = 0;
    longint worst_span = 0;
    longint rate_cycles;
    string kinds[5] = '{"stream", "stream_rate", "dual", "dual_rate", "interleave_rate"};
    int counts[5] = '{0, 1400, 0, 1400, 1400};
    longint stream_cycles[5] = '{0, 0, 0, 0, 0};
    int stream_slice[5] = '{0, 0, 0, 0, 0};
    int writes;

    set_channels(100, 4, 30);
    for (int round = 0; round < 4; round++) begin
      wait_quiet("row_drain");
      for (int s = 0; s < 4; s++)
        hold_ready[s] <= 1'b1;
      step(2);

      for (int s = 0; s < 4; s++) begin
        rows[s].delete();
        shape = (s + round) % 4;
        order.delete();
        for (int i = 0; i < 64; i++)
          order.push_back(i);
        shuffle(order);
        case (shape)
          0: rows[s] = order;
          1: repeat (sb.entries) rows[s].push_back(order[0]);
          2: for (int k = 0; k < sb.entries; k++) rows[s].push_back(order[k % 4]);
          default: begin
            foreach (order[j]) begin
              size = random_range(1, 8);
              if (rows[s].size() + size > sb.entries)
                break;
              repeat (size) rows[s].push_back(order[j]);
            end
            shuffle(rows[s]);
          end
        endcase
        backlog[s] = rows[s].size();
        next[s] = 0;
      end

      // slices in turn, two writes a beat
      picks = 0;
      lane = 0;
      while (picks < backlog[0] + backlog[1] + backlog[2] + backlog[3]) begin
        for (int s = 0; s < 4; s++)
          if (next[s] < backlog[s]) begin
            lanes[lane] = write(rows[s][next[s]], s, 0);
            next[s]++;
            picks++;
            lane++;
            if (lane == 2) begin
              push(2'b11, lanes[0], lanes[1]);
              lane = 0;
            end
          end
      end
      if (lane == 1)
        push(2'b01, lanes[0], '0);
      wait_sent();
      step(40);

      for (int s = 0; s < 4; s++) begin
        base[s] = releases[s];
        first[s] = -1;
        hold_ready[s] <= 1'b0;
      end
      waited = 0;
      draining = 1;
      while (draining) begin
        @(posedge clk);
        draining = 0;
        for (int s = 0; s < 4; s++) begin
          if (first[s] < 0 && releases[s] != base[s])
            first[s] = last_release[s];
          if (releases[s] - base[s] < backlog[s])
            draining = 1;
        end
        if (++waited > 2000)
          give_up("row_drain: backlog drained", 2000);
      end

      // one release a cycle while the channel is always ready
      for (int s = 0; s < 4; s++) begin
        span = last_release[s] - first[s] + 1;
        $display("bench: round %0d slice %0d released %0d writes (%s) in %0d cycles", round, s, backlog[s],
                 names[(s + round) % 4], span);
        if (span - longint'(backlog[s]) > worst_extra) begin
          worst_extra = span - longint'(backlog[s]);
          worst_writes = backlog[s];
          worst_span = span;
        end
      end
    end

    // streams of one initiator, a fresh one for each slice and kind
    order.delete();
    for (int i = 0; i < 64; i++)
      order.push_back(i);
    shuffle(order);
    counts[0] = sb.entries;
    counts[2] = sb.entries;
    log_releases = 1;
    for (int k = 0; k < 5; k++)
      for (int s = 0; s < 4; s++) begin
        stream_drain(order[4 * k + s], s, counts[k], k < 2 ? 1 : 2, k == 4 ? 7 : -1,
                     $sformatf("row_drain %s", kinds[k]), span, rate_cycles);
        if (counts[k] > RATE_LAST)
          span = rate_cycles;
        if (span > stream_cycles[k]) begin
          stream_cycles[k] = span;
          stream_slice[k] = s;
        end
      end
    log_releases = 0;

    // close every epoch
    for (int i = 0; i < 64; i += 2)
      push(2'b11, write(i, random_below(4), 1), write(i + 1, random_below(4), 1));
    check_free("row_drain");
    sb.check_drained("row_drain");

    // slowest drain of each kind, writes over cycles from the first release to the last
    $display("bench: row_drain slowest backlog drain %0d writes in %0d cycles", worst_writes, worst_span);
    add_figure("backlog", worst_writes, worst_span, worst_span == worst_writes);
    for (int k = 0; k < 5; k++) begin
      writes = counts[k] > RATE_LAST ? RATE_LAST - RATE_FIRST : counts[k];
      $display("bench: row_drain slowest %s: %0d writes in %0d cycles (media%0d), %0d per 1,000 cycles", kinds[k],
               writes, stream_cycles[k], stream_slice[k], longint'(writes) * 1000 / stream_cycles[k]);
      add_figure(kinds[k], writes, stream_cycles[k], stream_cycles[k] == longint'(writes));
    end
  endtask

  // The workload of the requirements: lane l of beat n carries initiator (2n + l) mod 64, and initiator i closes
  // its epoch with its w-th write when (w + phase) mod 16 = 15, phase being i mod 16 (staggered) or 0 (lockstep).
  int          workload_beat = 0;
  int          workload_count[64];
  int          workload_phase[64];

  function automatic void workload_start(bit lockstep, int first_count);
    workload_beat = 0;
    for (int i = 0; i < 64; i++) begin
      workload_count[i] = first_count;
      workload_phase[i] = lockstep ? 0 : i % 16;
    end
  endfunction

  // channel < 0: at random
  function automatic logic [127:0] workload_lane(int lane, int channel);
    int initiator;
    bit barrier;
    initiator = (2 * workload_beat + lane) % 64;
    barrier = (workload_count[initiator] + workload_phase[initiator]) % 16 == 15;
    workload_count[initiator]++;
    return write(initiator, channel < 0 ? random_below(4) : channel, barrier);
  endfunction

  function automatic void workload_push(int channel0, int channel1);
    logic [127:0] lane0;
    lane0 = workload_lane(0, channel0);
    push(2'b11, lane0, workload_lane(1, channel1));
    workload_beat++;
  endfunction

  task automatic watch_start();
    for (int c = 0; c < 4; c++) begin
      ready_cycles[c] = 0;
      stall_cycles[c] = 0;
      window_releases[c] = 0;
    end
    window_grants = 0;
    watch_stalls = 1;
  endtask

  task automatic track_start();
    granted_at.delete();
    for (int i = 0; i < 64; i++) begin
      granted_upto[i] = sb.head_epoch(i);
      granted_at[epoch_key(i, granted_upto[i])] = cycle;
    end
    track_grants = 1;
  endtask

  // Slice 0 takes one write a cycle from initiators 0 to 47 in turn, all of epoch 0, behind a backlog of 40 built
  // while media0 is held, so that it holds one-write rows of 40 initiators that wait about 40 cycles each. Lane 1
  // carries initiators 48 to 63 into slice 1, each closing every 4th write, and every grant of those epochs reaches
  // slice 0, which holds no write of them. Then the workload of the requirements with staggered closes, lane 0
  // into one slice and lane 1 into the next, the channels taking 4 to 15 cycles to complete.
  task automatic run_empty_grant();
    int stalls;
    int window;
    int worst_stalls = -1;
    int worst_window = 0;
    int worst_channel = 0;
    int count[64];
    int beat = 0;

    set_channels(100, 4, 15);
    wait_quiet("empty_grant");
    for (int i = 0; i < 64; i++)
      count[i] = 0;
    track_start();
    hold_ready[0] <= 1'b1;
    for (int t = 0; t < 1240; t++) begin
      if (t == 40)
        hold_ready[0] <= 1'b0;
      if (t == 240)
        watch_start();
      if (queue.size() < 2) begin
        count[48 + beat % 16]++;
        push(2'b11, write(beat % 48, 0, 0), write(48 + beat % 16, 1, count[48 + beat % 16] % 4 == 0));
        beat++;
      end
      @(posedge clk);
    end
    watch_stalls = 0;
    $display("bench: empty_grant: media0 released %0d in %0d cycles, %0d stalls, %0d epochs granted in that window",
             window_releases[0], ready_cycles[0], stall_cycles[0], window_grants);
    add_figure("grant_stalls", stall_cycles[0], ready_cycles[0], stall_cycles[0] == 0);
    if (window_grants < 100)
      sb.fail($sformatf("empty_grant: only %0d epochs of initiators 48 to 63 granted in %0d cycles", window_grants,
                        ready_cycles[0]));
    wait_quiet("empty_grant");

    // staggered workload, slices 0 and 1, then 2 and 3
    for (int pair = 0; pair < 2; pair++) begin
      track_start();
      workload_start(0, 0);
      for (int t = 0; t < 1500; t++) begin
        if (t == 500)
          watch_start();
        if (queue.size() < 2)
          workload_push(2 * pair, 2 * pair + 1);
        @(posedge clk);
      end
      watch_stalls = 0;
      for (int c = 2 * pair; c < 2 * pair + 2; c++) begin
        stalls = int'(stall_cycles[c]);
        window = int'(ready_cycles[c]);
        $display("bench: empty_grant workload: media%0d released %0d in %0d cycles, %0d stalls", c,
                 window_releases[c], window, stalls);
        if (stalls > worst_stalls) begin
          worst_stalls = stalls;
          worst_window = window;
          worst_channel = c;
        end
      end
      wait_quiet("empty_grant workload");
    end
    track_grants = 0;
    $display("bench: empty_grant workload: most stalls on media%0d", worst_channel);
    add_figure("workload_stalls", worst_stalls, worst_window, worst_stalls == 0);
  endtask

  // The workload of the requirements with closes in lockstep, so that every 16th round of 32 beats carries two
  // barriers a beat, and the channel of each write at random. Three such bursts, the first after two rounds and
  // the others 15 rounds apart. Each slice takes about half a write a cycle, so only the closes can hold the link.
  task automatic run_close_burst();
    int beats;
    int index;
    int start;
    longint span;
    longint lead;
    longint worst_span = 0;
    longint worst_lead = 0;
    int bursts = 0;
    longint first_cycle;

    set_channels(100, 4, 15);
    wait_quiet("close_burst");
    take_cycle.delete();
    take_double_close.delete();
    log_takes = 1;

    // rounds start at write 13, so the bursts are rounds 2, 18 and 34
    workload_start(1, 13);
    beats = 35 * 32;
    for (int t = 0; t < beats; t++) begin
      while (queue.size() >= 2)
        @(posedge clk);
      workload_push(-1, -1);
    end
    wait_sent();
    log_takes = 0;

    // each burst, and the 32 beats before it
    first_cycle = take_cycle[0];
    index = 0;
    while (index < take_cycle.size()) begin
      if (!take_double_close[index]) begin
        index++;
        continue;
      end
      start = index;
      while (index < take_cycle.size() && take_double_close[index])
        index++;
      bursts++;
      span = take_cycle[index - 1] - take_cycle[start] + 1;
      lead = take_cycle[start - 1] - take_cycle[start - 32] + 1;
      $display("bench: close_burst: %0d beats of two barriers taken in %0d cycles, the 32 beats before in %0d",
               index - start, span, lead);
      if (index - start != 32)
        sb.fail($sformatf("close_burst: a burst of %0d beats of two barriers, expected 32", index - start));
      if (span > worst_span)
        worst_span = span;
      if (lead > worst_lead)
        worst_lead = lead;
    end
    $display("bench: close_burst: %0d descriptors admitted per 1,000 cycles over the run",
             longint'(2 * take_cycle.size()) * 1000 / (take_cycle[take_cycle.size() - 1] - first_cycle + 1));
    if (bursts != 3)
      sb.fail($sformatf("close_burst: %0d bursts of two barriers a beat, expected 3", bursts));
    add_figure("burst", 32, worst_span, worst_span == 32);
    add_figure("lead", 32, worst_lead, worst_lead == 32);
    wait_quiet("close_burst");
  endtask

  // Every initiator closes its first epoch right after a reset, two barriers a beat for 32 beats, and then closes
  // every 16 writes. A freshly reset close queue takes this without a stall, but it holds 33 closes after the last
  // beat, so a single close kept through the reset stalls the link.
  task automatic reset_burst(string what);
    int channel;
    int waited;
    longint span;

    reset_block(8);
    take_cycle.delete();
    take_double_close.delete();
    log_takes = 1;
    workload_start(1, 15);
    for (int t = 0; t < 17 * 32; t++) begin
      channel = random_below(4);
      workload_push(channel, (channel + 1 + random_below(3)) % 4);
    end
    wait_link_open(what);

    waited = 0;
    while (take_cycle.size() < 32) begin
      @(posedge clk);
      if (++waited > 1000)
        give_up($sformatf("%s: 32 beats after reset", what), 1000);
    end
    span = take_cycle[31] - take_cycle[0] + 1;
    $display("bench: %s: 32 beats of two barriers taken in %0d cycles from the first after reset", what, span);
    if (span != 32)
      sb.fail($sformatf("%s: 32 beats of two barriers after reset taken in %0d cycles, expected 32 %s",
                        what, span, "from an empty close queue"));

    for (int i = 0; i < 64; i++)
      wait_acked(i, 0, what, 1000);
    wait_quiet(what);
    log_takes = 0;
  endtask

  // The same burst after a reset from idle and after a reset that finds the close queue full. The queue is filled by
  // beats of two barriers, each initiator closing twice in a row, which the queue takes at one close a cycle, so
  // the link stalls once it is full.
  task automatic run_reset_closes();
    longint fill_span;
    int waited;

    set_channels(100, 4, 15);
    wait_quiet("reset_closes");
    reset_burst("reset_closes from idle");

    // fill
    take_cycle.delete();
    take_double_close.delete();
    log_takes = 1;
    for (int t = 0; t < 64; t++)
      push(2'b11, write((2 * t) % 64, random_below(4), 1), write((2 * t + 1) % 64, random_below(4), 1));
    waited = 0;
    while (take_cycle.size() < 48) begin
      @(posedge clk);
      if (++waited > 1000)
        give_up("reset_closes: 48 beats before the reset", 1000);
    end
    fill_span = take_cycle[47] - take_cycle[0] + 1;
    $display("bench: reset_closes: 48 beats of two barriers taken in %0d cycles before the reset", fill_span);
    if (fill_span <= 48)
      sb.fail($sformatf("reset_closes: 48 beats of two barriers taken in %0d cycles, so the close queue never filled",
                        fill_span));

    reset_burst("reset_closes from a full close queue");
  endtask

  // One write opens an epoch in the cycle that the epoch's grant reaches its slice. The initiator closes epoch E
  // with a barrier in one slice whose completion is held, and epoch E+1 is a single barrier into another slice,
  // sent at an offset from the completion that grants E+1. The offsets run well past both pipelines, so that one of
  // them lands the write on the grant. In lane 1 the write sits beside a barrier of another initiator to the same
  // slice. Each write must be released within the release wait bound and each epoch acknowledged.
  localparam int MEET_FIRST = -8;
  localparam int MEET_LAST = 24;

  task automatic grant_meets_write(int initiator, int lane, int offset, output longint release_wait);
    int first;
    int second;
    int other;
    int epoch;
    int others_epoch;
    int limit;
    int waited;
    longint since;
    longint completed;
    logic [127:0] closing;
    logic [127:0] opening;
    logic [127:0] beside;
    string what;

    first = initiator % 4;
    second = (first + 1 + (initiator / 4) % 3) % 4;
    other = (initiator + 32) % 64;
    what = $sformatf("grant_same_cycle initiator %0d lane %0d offset %0d, media%0d then media%0d", initiator, lane,
                     offset, first, second);
    wait_quiet(what);
    hold_completions[first] <= 1'b1;
    step(2);

    epoch = gen_epoch[initiator];
    closing = write(initiator, first, 1);
    push(2'b01, closing, '0);
    wait_released(closing[19:0], what);

    // the write of E+1, before or after the completion that grants it
    others_epoch = gen_epoch[other];
    opening = write(initiator, second, 1);
    beside = '0;
    if (lane == 1)
      beside = write(other, second, 1);
    if (offset < 0) begin
      push(lane == 0 ? 2'b01 : 2'b11, lane == 0 ? opening : beside, opening);
      step(-offset);
      release_completion(first, 1);
    end else begin
      release_completion(first, 1);
      step(offset);
      push(lane == 0 ? 2'b01 : 2'b11, lane == 0 ? opening : beside, opening);
    end
    wait_sent();
    since = sb.writes[sb.live_handle[int'(opening[19:0])]].admitted;

    waited = 0;
    while (!sb.completion_cycle.exists(int'(closing[19:0]))) begin
      @(posedge clk);
      if (++waited > 100)
        give_up({what, ": completion of the closing write"}, 100);
    end
    completed = sb.completion_cycle[int'(closing[19:0])];
    hold_completions[first] <= 1'b0;
    if (completed > since)
      since = completed;

    // Rule 5 gives 2 x ENTRIES + 13 cycles alone and 2 x ENTRIES + 19 beside the other barrier, counted at the slice
    // pins, and RELEASABLE_WAIT covers the way from the ports to them.
    limit = 2 * sb.entries + (lane == 0 ? 13 : 19) + RELEASABLE_WAIT;
    while (!sb.release_cycle.exists(int'(opening[19:0]))) begin
      @(posedge clk);
      if (cycle - since > longint'(limit))
        give_up($sformatf("%s: release of epoch %0d handle %05h", what, epoch + 1, opening[19:0]), limit);
    end
    release_wait = sb.release_cycle[int'(opening[19:0])] - since;

    wait_acked(initiator, epoch, what);
    wait_acked(initiator, epoch + 1, what);
    if (lane == 1)
      wait_acked(other, others_epoch, what);
  endtask

  task automatic run_grant_same_cycle();
    int trial = 0;
    longint release_wait;
    longint worst_wait = 0;
    set_channels(100, 2, 10);
    for (int lane = 0; lane < 2; lane++)
      for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
        grant_meets_write(trial % 64, lane, offset, release_wait);
        if (release_wait > worst_wait)
          worst_wait = release_wait;
        trial++;
      end
    $display("bench: grant_same_cycle: %0d epochs opened at offsets %0d to %0d, each released within %0d cycles %s",
             trial, MEET_FIRST, MEET_LAST, worst_wait, "of the later of its admission and the completion granting it");
    wait_quiet("grant_same_cycle");
  endtask

  // Two writes a cycle into one slice that releases a write every cycle
  task automatic run_same_cycle_macros();
    int slice;
    int low;
    int high;
    int span;
    int every;
    int other;
    int left[64];
    int initiator;
    logic [127:0] lanes[2];

    slice = int'(seed % 4);
    watch_slice = slice;
    for (int i = 0; i < 64; i++)
      left[i] = 0;
    for (int t = 0; t < 256; t++)
      tag_used[slice][t] = 1'b0;

    // phases: few initiators without barriers, then epochs of 4 to 12 writes, then a channel that stalls
    for (int phase = 0; phase < 3; phase++) begin
      set_channels(phase == 2 ? 70 : 100, 1, phase == 2 ? 80 : 30 + 10 * phase);
      low = random_below(56);
      span = phase == 0 ? 3 : phase == 1 ? 8 : 64;
      every = phase == 0 ? 0 : 12;
      other = phase == 2 ? 20 : 0;
      for (int t = 0; t < 1500; t++) begin
        if (queue.size() < 2) begin
          initiator = (low + random_below(span)) % 64;
          for (int l = 0; l < 2; l++) begin
            if (l == 1 && random_below(2) == 0)
              initiator = (low + random_below(span)) % 64;
            if (every > 0 && left[initiator] == 0)
              left[initiator] = random_range(4, every);
            if (every > 0)
              left[initiator]--;
            lanes[l] = write(initiator, random_below(100) < other ? (slice + 1 + random_below(3)) % 4 : slice,
                             every > 0 && left[initiator] == 0);
          end
          push(2'b11, lanes[0], lanes[1]);
        end
        @(posedge clk);
      end
      wait_quiet("same_cycle_macros");
    end

    // close every epoch
    for (int i = 0; i < 64; i += 2)
      push(2'b11, write(i, random_below(4), 1), write(i + 1, random_below(4), 1));
    wait_quiet("same_cycle_macros");
    $display("bench: %0d two-write beats to slice %0d taken while media%0d took a release", dual_beside_release,
             slice, slice);
    if (dual_beside_release < 1000)
      sb.fail($sformatf("same_cycle_macros: only %0d two-write beats met a release of slice %0d", dual_beside_release,
                        slice));
    check_tags_used(slice, "same_cycle_macros");
  endtask

  initial begin
    int value;
    sb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "count_bound";
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    sb.case_name = test_name;
    for (int i = 0; i < 64; i++)
      gen_epoch[i] = 0;

    // reset, then the entry count from the register map
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    for (int s = 0; s < 4; s++)
      read_register(ADDRESS_FREE_COUNT + s, value);
    $display("bench: %s, seed %0d, ENTRIES %0d", test_name, seed, sb.entries);

    case (test_name)
      "count_bound":       run_count_bound();
      "grant_race":        run_grant_race();
      "row_drain":         run_row_drain();
      "same_cycle_macros": run_same_cycle_macros();
      "empty_grant":       run_empty_grant();
      "close_burst":       run_close_burst();
      "reset_closes":      run_reset_closes();
      "grant_same_cycle":  run_grant_same_cycle();
      default: begin
        sb.fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    check_free("end of run");
    sb.check_drained("end of run");

    // A run without errors whose figures miss their goals ends in BENCH MISS with every figure.
    if (sb.failures == 0) begin
      $display("bench: %0d cycles, releases %0d %0d %0d %0d", cycle, releases[0], releases[1], releases[2],
               releases[3]);
      if (figures != "")
        $display("bench: figures%s", figures);
      if (short_of_goal)
        $display("BENCH MISS %s%s", test_name, figures);
      else
        $display("BENCH PASS %s", test_name);
    end else
      $display("BENCH FAIL %s: %0d checks failed", test_name, sb.failures);
    $finish;
  end

endmodule
