// Reference model of the persist-order unit, used by the testbench as its scoreboard
package poe_ref;

  localparam int SAMPLE_SLACK = 16;
  localparam int HISTORY = 64;

  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_CONFIG_WRITE = 2;
  localparam int OPCODE_CONFIG_READ = 3;

  localparam int ADDRESS_CONTROL = 'h000;
  localparam int ADDRESS_INTERLEAVE = 'h001;
  localparam int ADDRESS_DESC_ERRORS = 'h002;
  localparam int ADDRESS_CPL_ERRORS = 'h003;
  localparam int ADDRESS_FREE_COUNT = 'h010;
  localparam int ADDRESS_EPOCH_STATE = 'h100;

  typedef struct {
    int           initiator;
    int           epoch;
    int           channel;
    logic [43:0]  line;
    logic [19:0]  handle;
    int           tag;
    bit           in_flight;
    longint       admitted;
    longint       released;
  } write_record;

  typedef struct {
    int          address;
    longint      admitted;
    int          order;
    int          low;
    int          high;
    int          open_epoch;
    int          oldest_at_admission;
    int          released_before;
    int          completed_before;
    int          bad_base;
    int          clears;
  } read_record;

  function automatic logic [1:0] channel_of(logic [45:0] line, logic [2:0] granule);
    logic [45:0] shifted;
    shifted = line >> granule;
    return shifted[1:0];
  endfunction

  function automatic logic [43:0] channel_line_of(logic [45:0] line, logic [2:0] granule);
    logic [45:0] low_mask;
    logic [45:0] upper;
    logic [45:0] joined;
    low_mask = (46'd1 << granule) - 46'd1;
    upper = line >> (int'(granule) + 2);
    joined = (upper << granule) | (line & low_mask);
    return joined[43:0];
  endfunction

  function automatic longint epoch_key(int initiator, int epoch);
    return (longint'(initiator) << 32) | longint'(epoch);
  endfunction

  class poe_scoreboard;

    // bookkeeping
    int          entries;
    int          failures;
    longint      cycle;
    string       case_name;

    // registers in link order
    logic [2:0]  interleave;
    int          desc_errors_low;
    int          desc_errors_high;
    int          bad_completions;
    int          clears;
    int          bad_before_clear;
    int          bad_after_clear;
    bit          bad_after_clear_known;
    int          first_write_after_clear;
    int          first_read_after_clear;

    // epochs per initiator
    int          open_epoch[64];
    int          oldest_epoch[64];
    int          epoch_writes[longint];
    int          epoch_completed[longint];
    longint      ack_cycle[longint];

    // writes
    write_record writes[int];
    int          next_write;
    int          waiting[longint];
    int          in_flight[longint];
    int          live_handle[int];
    int          in_flight_count[4];
    longint      release_cycle[int];
    longint      completion_cycle[int];

    // port history for the sampled registers
    int          accepted_total[4];
    int          released_total[4];
    int          completed_total[4];
    int          completed_history[HISTORY][4];
    int          bad_history[HISTORY];

    // config reads
    read_record  reads[$];
    int          read_sequence;
    int          read_data[int];

    // lane results of the last admitted pair
    bit          lane_error[2];

    function new();
      entries = 0;
      failures = 0;
      cycle = 0;
      case_name = "startup";
      reset_state();
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL %s: cycle %0d: %s", case_name, cycle, message);
      $error("%s", message);
    endfunction

    // Everything inside the block and the channels is dropped by rst_n
    function void reset_state();
      interleave = 3'd0;
      desc_errors_low = 0;
      desc_errors_high = 0;
      bad_completions = 0;
      clears = 0;
      bad_before_clear = 0;
      bad_after_clear = 0;
      bad_after_clear_known = 1;
      first_write_after_clear = 0;
      first_read_after_clear = 0;
      for (int i = 0; i < 64; i++) begin
        open_epoch[i] = 0;
        oldest_epoch[i] = 0;
      end
      epoch_writes.delete();
      epoch_completed.delete();
      writes.delete();
      waiting.delete();
      in_flight.delete();
      live_handle.delete();
      reads.delete();
      for (int s = 0; s < 4; s++) begin
        accepted_total[s] = 0;
        released_total[s] = 0;
        completed_total[s] = 0;
        in_flight_count[s] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        bad_history[h] = 0;
        for (int s = 0; s < 4; s++) begin
          completed_history[h][s] = 0;
        end
      end
    endfunction

    function int history_slot(longint at);
      longint clipped;
      clipped = (at < 0) ? 0 : at;
      return int'(clipped % longint'(HISTORY));
    endfunction

    function void end_cycle();
      int slot;
      slot = history_slot(cycle);
      for (int s = 0; s < 4; s++) begin
        completed_history[slot][s] = completed_total[s];
      end
      bad_history[slot] = bad_completions;
    endfunction

    // epoch state
    function bit epoch_durable(int initiator, int epoch);
      longint key;
      key = epoch_key(initiator, epoch);
      if (epoch >= open_epoch[initiator])
        return 0;
      if (!epoch_writes.exists(key))
        return 0;
      return epoch_completed[key] == epoch_writes[key];
    endfunction

    function int head_epoch(int initiator);
      int epoch;
      epoch = oldest_epoch[initiator];
      while (epoch < open_epoch[initiator] && epoch_durable(initiator, epoch))
        epoch++;
      return epoch;
    endfunction

    function int outstanding_epochs(int initiator);
      return open_epoch[initiator] - oldest_epoch[initiator] + 1;
    endfunction

    function bit quiet();
      if (writes.size() != 0 || reads.size() != 0)
        return 0;
      for (int i = 0; i < 64; i++)
        if (oldest_epoch[i] != open_epoch[i])
          return 0;
      return 1;
    endfunction

    function int waiting_count(int channel);
      int count;
      count = 0;
      foreach (writes[id])
        if (writes[id].channel == channel && !writes[id].in_flight)
          count++;
      return count;
    endfunction

    function int occupancy(int channel);
      return accepted_total[channel] - completed_total[channel];
    endfunction

    // Admission of one cycle's lanes, lane 0 first
    function void admit_pair(logic [1:0] valid, logic [255:0] data);
      bit had_error;
      bit had_clear;
      logic [127:0] lane;
      had_error = 0;
      had_clear = 0;
      for (int l = 0; l < 2; l++) begin
        lane_error[l] = 0;
        if (!valid[l])
          continue;
        lane = data[l*128 +: 128];
        admit_lane(lane, l);
        if (lane_error[l])
          had_error = 1;
        if (lane[127:124] == 4'(OPCODE_CONFIG_WRITE) && lane[91:80] == 12'(ADDRESS_CONTROL) && lane[0])
          had_clear = 1;
      end

      // clear_errors beside an error may leave 0 or 1
      if (had_clear && had_error) begin
        desc_errors_low = 0;
        desc_errors_high = 1;
      end
    endfunction

    function void count_descriptor_error(int lane_index);
      lane_error[lane_index] = 1;
      if (desc_errors_low < 'hFFFF)
        desc_errors_low++;
      if (desc_errors_high < 'hFFFF)
        desc_errors_high++;
    endfunction

    function void admit_lane(logic [127:0] lane, int lane_index);
      int opcode;
      opcode = int'(lane[127:124]);
      case (opcode)
        OPCODE_WRITE:        admit_write(lane, lane_index);
        OPCODE_CONFIG_WRITE: admit_config_write(int'(lane[91:80]), lane[15:0]);
        OPCODE_CONFIG_READ:  admit_config_read(int'(lane[91:80]));
        default:             count_descriptor_error(lane_index);
      endcase
    endfunction

    function void admit_write(logic [127:0] lane, int lane_index);
      int initiator;
      int tag;
      write_record record;
      int id;
      initiator = int'(lane[123:118]);
      tag = int'(lane[117:114]);
      if (tag != (open_epoch[initiator] & 15)) begin
        count_descriptor_error(lane_index);
        return;
      end

      record.initiator = initiator;
      record.epoch = open_epoch[initiator];
      record.channel = int'(channel_of(lane[65:20], interleave));
      record.line = channel_line_of(lane[65:20], interleave);
      record.handle = lane[19:0];
      record.tag = -1;
      record.in_flight = 0;
      record.admitted = cycle;
      record.released = -1;
      if (live_handle.exists(int'(record.handle)))
        fail($sformatf("testbench reused live handle %05h", record.handle));
      id = next_write++;
      writes[id] = record;
      waiting[epoch_key(record.channel, int'(record.handle))] = id;
      live_handle[int'(record.handle)] = id;
      accepted_total[record.channel]++;
      if (epoch_writes.exists(epoch_key(initiator, record.epoch)))
        epoch_writes[epoch_key(initiator, record.epoch)]++;
      else begin
        epoch_writes[epoch_key(initiator, record.epoch)] = 1;
        epoch_completed[epoch_key(initiator, record.epoch)] = 0;
      end
      if (lane[113])
        open_epoch[initiator]++;
    endfunction

    function void admit_config_write(int address, logic [15:0] value);
      if (address == ADDRESS_INTERLEAVE)
        interleave = value[2:0];
      else if (address == ADDRESS_CONTROL && value[0]) begin
        desc_errors_low = 0;
        desc_errors_high = 0;
        clears++;
        bad_before_clear = bad_history[history_slot(cycle - longint'(SAMPLE_SLACK))];
        bad_after_clear_known = 0;
        first_write_after_clear = next_write;
        first_read_after_clear = read_sequence;
      end
    endfunction

    function void admit_config_read(int address);
      read_record record;
      int slot;
      record.address = address;
      record.admitted = cycle;
      record.order = read_sequence++;
      record.low = 0;
      record.high = 0;
      record.open_epoch = 0;
      record.oldest_at_admission = 0;
      record.released_before = 0;
      record.completed_before = 0;
      record.bad_base = bad_before_clear;
      record.clears = clears;
      slot = history_slot(cycle - longint'(SAMPLE_SLACK));
      if (address == ADDRESS_INTERLEAVE) begin
        record.low = int'(interleave);
        record.high = record.low;
      end else if (address == ADDRESS_DESC_ERRORS) begin
        record.low = desc_errors_low;
        record.high = desc_errors_high;
      end else if (address == ADDRESS_CPL_ERRORS) begin
        record.low = bad_history[slot];
      end else if (address >= ADDRESS_FREE_COUNT && address < ADDRESS_FREE_COUNT + 4) begin
        record.released_before = released_total[address - ADDRESS_FREE_COUNT];
        record.completed_before = completed_history[slot][address - ADDRESS_FREE_COUNT];
      end else if (address >= ADDRESS_EPOCH_STATE && address < ADDRESS_EPOCH_STATE + 64) begin
        record.open_epoch = open_epoch[address - ADDRESS_EPOCH_STATE];
        record.oldest_at_admission = oldest_epoch[address - ADDRESS_EPOCH_STATE];
      end
      reads.push_back(record);
    endfunction

    // A clear_errors can wait in the block behind a stalled link, so its effect is only certain once a packet
    // taken after it comes out. Dropped completions after that point must be counted.
    function void clear_has_passed();
      bad_after_clear = bad_completions;
      bad_after_clear_known = 1;
    endfunction

    // Release of a write
    function void release_write(int channel, logic [71:0] word);
      int tag;
      logic [19:0] handle;
      int id;
      longint key;
      write_record record;
      tag = int'(word[71:64]);
      handle = word[19:0];
      key = epoch_key(channel, int'(handle));
      if (!waiting.exists(key)) begin
        if (live_handle.exists(int'(handle)))
          fail($sformatf("media%0d released handle %05h, which belongs to channel %0d or is already in flight",
                         channel, handle, writes[live_handle[int'(handle)]].channel));
        else
          fail($sformatf("media%0d released handle %05h, which was never accepted or already completed",
                         channel, handle));
        return;
      end

      id = waiting[key];
      record = writes[id];
      if (word[63:20] != record.line)
        fail($sformatf("media%0d handle %05h: channel line address %011h, expected %011h",
                       channel, handle, word[63:20], record.line));
      if (entries > 0 && tag >= entries)
        fail($sformatf("media%0d handle %05h: entry tag %0d beyond %0d entries", channel, handle, tag, entries));
      if (in_flight.exists(epoch_key(channel, tag)))
        fail($sformatf("media%0d handle %05h: entry tag %0d is already in flight", channel, handle, tag));
      for (int epoch = oldest_epoch[record.initiator]; epoch < record.epoch; epoch++)
        if (!epoch_durable(record.initiator, epoch))
          fail($sformatf("media%0d released initiator %0d epoch %0d handle %05h before epoch %0d was durable",
                         channel, record.initiator, record.epoch, handle, epoch));

      if (!bad_after_clear_known && id >= first_write_after_clear)
        clear_has_passed();
      waiting.delete(key);
      record.tag = tag;
      record.in_flight = 1;
      record.released = cycle;
      writes[id] = record;
      in_flight[epoch_key(channel, tag)] = id;
      in_flight_count[channel]++;
      released_total[channel]++;
      release_cycle[int'(handle)] = cycle;
    endfunction

    // Completion, 1 when the entry was in flight
    function bit complete(int channel, int tag);
      int id;
      longint key;
      write_record record;
      key = epoch_key(channel, tag);
      if (!in_flight.exists(key)) begin
        bad_completions++;
        return 0;
      end
      id = in_flight[key];
      record = writes[id];
      in_flight.delete(key);
      in_flight_count[channel]--;
      completed_total[channel]++;
      epoch_completed[epoch_key(record.initiator, record.epoch)]++;
      completion_cycle[int'(record.handle)] = cycle;
      live_handle.delete(int'(record.handle));
      writes.delete(id);
      return 1;
    endfunction

    // Acknowledgment word
    function void acknowledge(logic [31:0] word);
      int kind;
      kind = int'(word[31:30]);
      if (kind == 1)
        durability_ack(word);
      else if (kind == 2)
        read_response(word);
      else
        fail($sformatf("acknowledgment of kind %0d (word %08h)", kind, word));
    endfunction

    function void durability_ack(logic [31:0] word);
      int initiator;
      int tag;
      int epoch;
      longint key;
      initiator = int'(word[29:24]);
      tag = int'(word[23:20]);
      epoch = oldest_epoch[initiator];
      key = epoch_key(initiator, epoch);
      if (word[19:0] != 20'd0)
        fail($sformatf("durability acknowledgment %08h has nonzero bits [19:0]", word));
      if (epoch >= open_epoch[initiator]) begin
        fail($sformatf("acknowledgment of initiator %0d tag %0d, but its oldest outstanding epoch %0d is still open",
                       initiator, tag, epoch));
        return;
      end
      if (tag != (epoch & 15)) begin
        fail($sformatf("acknowledgment of initiator %0d tag %0d out of order, expected epoch %0d (tag %0d)",
                       initiator, tag, epoch, epoch & 15));
        return;
      end
      if (!epoch_durable(initiator, epoch))
        fail($sformatf("acknowledgment of initiator %0d epoch %0d before its writes completed (%0d of %0d)",
                       initiator, epoch, epoch_completed[key], epoch_writes[key]));
      ack_cycle[key] = cycle;
      epoch_writes.delete(key);
      epoch_completed.delete(key);
      oldest_epoch[initiator]++;
    endfunction

    function void read_response(logic [31:0] word);
      read_record record;
      int address;
      int value;
      int low;
      int high;
      address = int'(word[27:16]);
      value = int'(word[15:0]);
      if (word[29:28] != 2'd0)
        fail($sformatf("config read data %08h has nonzero bits [29:28]", word));
      if (reads.size() == 0) begin
        fail($sformatf("config read data %08h without an outstanding read", word));
        return;
      end
      record = reads.pop_front();
      if (!bad_after_clear_known && record.order >= first_read_after_clear)
        clear_has_passed();
      read_data[record.order] = value;
      if (address != record.address) begin
        fail($sformatf("config read data for address %03h, expected the read of %03h next", address, record.address));
        return;
      end

      if (record.address == ADDRESS_CPL_ERRORS) begin
        high = bad_completions - record.bad_base;
        low = record.low - bad_after_clear;
        if (!bad_after_clear_known)
          low = 0;

        // a later clear_errors may reach the counter before this read samples it
        if (clears != record.clears)
          low = 0;
        if (low < 0)
          low = 0;
        if (high > 'hFFFF)
          high = 'hFFFF;
        if (low > 'hFFFF)
          low = 'hFFFF;
        check_range("CPL_ERRORS", value, low, high);
      end else if (record.address >= ADDRESS_FREE_COUNT && record.address < ADDRESS_FREE_COUNT + 4)
        check_free_count(record, value);
      else if (record.address >= ADDRESS_EPOCH_STATE && record.address < ADDRESS_EPOCH_STATE + 64)
        check_epoch_state(record, value);
      else
        check_range($sformatf("register %03h", record.address), value, record.low, record.high);
    endfunction

    function void check_range(string name, int value, int low, int high);
      if (value < low || value > high) begin
        if (low == high)
          fail($sformatf("%s read %0d, expected %0d", name, value, low));
        else
          fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
      end
    endfunction

    function void check_free_count(read_record record, int value);
      int slice;
      int low;
      int high;
      slice = record.address - ADDRESS_FREE_COUNT;
      if (entries == 0) begin
        if (value < 192 || value > 256)
          fail($sformatf("FREE_COUNT of slice %0d after reset is %0d, outside 192 to 256 entries", slice, value));
        else
          entries = value;
        return;
      end

      low = entries - (accepted_total[slice] - record.completed_before);

      // A write can wait for an entry in a full slice's input buffer, so only released writes surely hold one.
      high = entries - (record.released_before - completed_total[slice]);
      if (low < 0)
        low = 0;
      if (high > entries)
        high = entries;
      check_range($sformatf("FREE_COUNT of slice %0d", slice), value, low, high);
    endfunction

    function void check_epoch_state(read_record record, int value);
      int initiator;
      int open_read;
      int head_read;
      int oldest_read;
      int base;
      initiator = record.address - ADDRESS_EPOCH_STATE;
      base = record.oldest_at_admission;
      open_read = (value >> 10) & 31;
      head_read = base + ((((value >> 5) & 31) - base) & 31);
      oldest_read = base + (((value & 31) - base) & 31);
      if (value[15])
        fail($sformatf("EPOCH_STATE of initiator %0d reads %04h with bit 15 set", initiator, value));
      if (open_read != (record.open_epoch & 31))
        fail($sformatf("EPOCH_STATE of initiator %0d: open epoch %0d, expected %0d",
                       initiator, open_read, record.open_epoch & 31));
      if (oldest_read > oldest_epoch[initiator])
        fail($sformatf("EPOCH_STATE of initiator %0d: oldest outstanding %0d, expected %0d to %0d",
                       initiator, value & 31, base & 31, oldest_epoch[initiator] & 31));
      if (head_read < oldest_read || head_read > head_epoch(initiator))
        fail($sformatf("EPOCH_STATE of initiator %0d: head %0d, expected %0d to %0d",
                       initiator, (value >> 5) & 31, oldest_read & 31, head_epoch(initiator) & 31));
    endfunction

    // Final state when the block should be idle
    function void check_drained(string where);
      if (writes.size() != 0) begin
        foreach (writes[id]) begin
          fail($sformatf("%s: initiator %0d epoch %0d handle %05h on channel %0d was %s",
                         where, writes[id].initiator, writes[id].epoch, writes[id].handle, writes[id].channel,
                         writes[id].in_flight ? "never completed" : "never released"));
          break;
        end
      end
      for (int i = 0; i < 64; i++)
        if (oldest_epoch[i] != open_epoch[i]) begin
          fail($sformatf("%s: initiator %0d epoch %0d closed but never acknowledged", where, i, oldest_epoch[i]));
          break;
        end
      if (reads.size() != 0)
        fail($sformatf("%s: %0d config reads never answered", where, reads.size()));
    endfunction

  endclass

endpackage
