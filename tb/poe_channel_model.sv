// DDR5 channel write queue as seen from the release and completion ports
module poe_channel_model #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic [6:0]  ready_percent,
  input  logic        hold_ready,
  input  logic [15:0] latency_min,
  input  logic [15:0] latency_max,
  input  logic        hold_completions,
  input  int          release_requests,
  input  int          inject_requests,
  input  logic [8:0]  inject_tag,
  input  logic        wr_valid,
  input  logic [71:0] wr_data,
  output logic        wr_ready,
  output logic        cpl_valid,
  output logic [7:0]  cpl_tag
);

  logic [7:0]  queue_tag[$];
  longint      queue_due[$];
  longint      now = 0;
  int          releases_done = 0;
  int          injects_done = 0;
  logic        ready_reg = 1'b0;
  logic        completion_reg = 1'b0;
  logic [7:0]  completion_tag = 8'd0;
  int unsigned random_state = 32'h1234_5678;
  bit          seeded = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit tag_queued(logic [7:0] tag);
    foreach (queue_tag[k])
      if (queue_tag[k] == tag)
        return 1;
    return 0;
  endfunction

  // The controller is reset with the block, so it neither takes nor completes anything then
  assign wr_ready = ready_reg & rst_n;
  assign cpl_valid = completion_reg & rst_n;
  assign cpl_tag = completion_tag;

  always @(posedge clk) begin
    int pick;
    int due_count;
    int span;
    int delay;
    logic [7:0] tag;

    if (!seeded) begin
      random_state = seed ^ (32'h9E37_79B9 * (CHANNEL + 1));
      if (random_state == 0)
        random_state = 1;
      seeded = 1;
    end
    now++;

    if (!rst_n) begin
      queue_tag.delete();
      queue_due.delete();
      ready_reg <= 1'b0;
      completion_reg <= 1'b0;
      releases_done = release_requests;
      injects_done = inject_requests;
    end else begin

      // take a release
      if (wr_valid && wr_ready) begin
        span = int'(latency_max) - int'(latency_min) + 1;
        if (span < 1)
          span = 1;
        queue_tag.push_back(wr_data[71:64]);
        delay = int'(next_random() % 32'(span)) + int'(latency_min);
        queue_due.push_back(now + longint'(delay));
      end

      // one completion a cycle, due writes in random order
      completion_reg <= 1'b0;
      if (injects_done != inject_requests) begin
        injects_done++;
        tag = inject_tag[8] ? 8'(next_random()) : inject_tag[7:0];
        while (inject_tag[8] && tag_queued(tag))
          tag++;
        completion_reg <= 1'b1;
        completion_tag <= tag;
      end else if (hold_completions) begin
        if (releases_done != release_requests && queue_tag.size() > 0) begin
          releases_done++;
          completion_reg <= 1'b1;
          completion_tag <= queue_tag[0];
          queue_tag.delete(0);
          queue_due.delete(0);
        end
      end else begin
        due_count = 0;
        foreach (queue_due[k])
          if (queue_due[k] <= now)
            due_count++;
        if (due_count > 0) begin
          pick = int'(next_random() % due_count);
          for (int k = 0; k < queue_due.size(); k++)
            if (queue_due[k] <= now) begin
              if (pick == 0) begin
                completion_reg <= 1'b1;
                completion_tag <= queue_tag[k];
                queue_tag.delete(k);
                queue_due.delete(k);
                break;
              end
              pick--;
            end
        end
      end

      ready_reg <= !hold_ready && (next_random() % 100 < ready_percent);
    end
  end

endmodule
