// Completion loop that retires events in crossing order and queues their descriptors.
module evb_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] head_valid,
  input  logic [23:0] head_state,
  input  logic [71:0] head_crossing,
  input  logic [71:0] head_count,
  input  logic [11:0] head_trunc,
  input  logic [95:0] skip_words,
  input  logic [11:0] link_enable,
  input  logic [11:0] timeout,
  input  logic [47:0] layer_map,
  input  logic        cfg_valid,
  input  logic [25:0] cfg_reply,
  input  logic        desc_space,
  input  logic [3:0]  desc_index,
  input  logic        cmd_ready,
  input  logic        resync,
  input  logic        link_down,
  output logic [5:0]  build,
  output logic        retire,
  output logic [11:0] pop,
  output logic        skip_taken,
  output logic        cfg_apply,
  output logic        desc_push,
  output logic [48:0] desc_data,
  output logic        cmd_valid,
  output logic [3:0]  cmd_slot,
  output logic [11:0] cmd_use,
  output logic [71:0] cmd_count,
  output logic [95:0] cmd_skip,
  output logic [47:0] cmd_layer
);

  localparam logic [1:0] STATE_LATE    = 2'd1;
  localparam logic [1:0] STATE_CURRENT = 2'd2;

  localparam logic [1:0] MODE_SYNC   = 2'd0;
  localparam logic [1:0] MODE_SETTLE = 2'd1;
  localparam logic [1:0] MODE_RUN    = 2'd2;

  logic [1:0]  mode;
  logic [5:0]  build_crossing;
  logic [11:0] timeout_count;
  logic        timeout_expired;
  logic        post_valid;
  logic        post_skip_only;

  // LINK STATES
  logic [11:0] head_current;
  logic [11:0] head_late;
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      head_current[k] = head_state[2*k +: 2] == STATE_CURRENT;
      head_late[k] = head_state[2*k +: 2] == STATE_LATE;
    end
  end

  logic [11:0] enabled_head;
  logic        any_head;
  logic        running;
  assign enabled_head = link_enable & head_valid;
  assign any_head = |enabled_head;
  assign running = mode == MODE_RUN;

  // COMPLETION LOOP
  logic [11:0] link_resolved;
  logic        retire_allowed;
  logic        cfg_waiting;
  assign link_resolved = ~link_enable | head_current | {12{timeout_expired}};

  // A retire waits one cycle after the previous one because its descriptor
  // and command are pushed a cycle late, and a queued configuration access
  // goes first so that it cannot wait behind a stream of events.
  // Nothing retires once the link side restarts: the lane clear that follows
  // must find every retired event already with the compactor.
  assign retire_allowed = running & ~link_down & any_head & desc_space & cmd_ready & ~post_valid & ~post_skip_only & ~cfg_waiting;
  assign retire = retire_allowed & (&link_resolved);

  // Disabled heads that are current stay through a retire, so that a popped
  // current head always belongs to the event and every other pop is a skip.
  logic [11:0] retire_pop;
  logic [11:0] discard_pop;
  assign retire_pop = (link_enable & (head_current | head_late)) | (~link_enable & head_valid & ~head_current);
  assign discard_pop = ({12{running}} & link_enable & head_late) | ({12{~link_down}} & ~link_enable & head_valid);
  assign pop = retire ? retire_pop : discard_pop;

  // SKIP-ONLY COMMAND
  // Words of discarded frames are normally skipped by the next event's
  // command. While no event is forming (every link disabled, or no enabled
  // link with a head) the skips go out in a command of their own, so that
  // the buffers of discarding lanes do not fill up before the next event.
  // The B load and settle cycles already have the event's heads and send
  // none, since the command would hold the first retire for two cycles.
  logic any_skip;
  always_comb begin
    any_skip = 1'b0;
    for (int k = 0; k < 12; k++)
      any_skip = any_skip | (skip_words[8*k +: 8] != 8'd0);
  end

  assign skip_taken = ~any_head & ~link_down & any_skip & cmd_ready & ~post_valid & ~post_skip_only;

  // CONFIGURATION APPLY
  // An access applies only with no descriptor push from a retire in the same
  // cycle, so its reply keeps its place among the event descriptors.
  // The access waits one cycle in cfg_waiting, a register, so that the queue's
  // pointer compare stays out of the completion loop. Retire and apply then
  // never meet in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_waiting <= 1'b0;
    else
      cfg_waiting <= cfg_valid;
  end

  assign cfg_apply = cfg_valid & cfg_waiting & desc_space & ~post_valid;

  // BUILD CROSSING AND MODE
  logic [5:0] first_crossing;
  always_comb begin
    first_crossing = 6'd0;
    for (int k = 11; k >= 0; k--) begin
      if (enabled_head[k])
        first_crossing = head_crossing[6*k +: 6];
    end
  end

  // The aligner states follow B only through retires, so a cycle without
  // retire or pop follows a load of B and lets them compare again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_SYNC;
      build_crossing <= '0;
    end else if (link_down | resync) begin
      mode <= MODE_SYNC;
    end else begin
      case (mode)
        MODE_SYNC: begin
          if (any_head) begin
            mode <= MODE_SETTLE;
            build_crossing <= first_crossing;
          end
        end
        MODE_SETTLE: begin
          mode <= MODE_RUN;
        end
        default: begin
          if (link_enable == 12'd0)
            mode <= MODE_SYNC;
          if (retire)
            build_crossing <= build_crossing + 6'd1;
        end
      endcase
    end
  end

  assign build = build_crossing;

  // TIMEOUT
  logic [11:0] count_step;
  assign count_step = (any_head & (timeout_count != 12'hFFF)) ? timeout_count + 12'd1 : timeout_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
      timeout_expired <= 1'b0;
    end else if (retire | ~running) begin
      timeout_count <= '0;
      timeout_expired <= timeout == 12'd0;
    end else begin
      timeout_count <= count_step;
      timeout_expired <= count_step >= timeout;
    end
  end

  // POST-RETIRE STAGE
  // These registers load in every cycle and post_valid marks the retired
  // one, which keeps the retire fan-out off some 250 flops.
  logic [5:0]  post_crossing;
  logic [11:0] post_use;
  logic [71:0] post_count;
  logic [23:0] post_status;
  logic [95:0] post_skip;
  logic [47:0] post_layer;
  logic [31:0] post_partial;                    // four sums of three links

  logic [11:0] link_use;
  logic [71:0] used_count;
  logic [23:0] link_status;
  logic [31:0] partial_sum;
  assign link_use = link_enable & head_current;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      used_count[6*k +: 6] = link_use[k] ? head_count[6*k +: 6] : 6'd0;
      if (!link_enable[k])
        link_status[2*k +: 2] = 2'b00;
      else if (!head_current[k])
        link_status[2*k +: 2] = 2'b11;
      else if (head_trunc[k])
        link_status[2*k +: 2] = 2'b10;
      else
        link_status[2*k +: 2] = 2'b01;
    end
    for (int g = 0; g < 4; g++) begin
      partial_sum[8*g +: 8] = 8'(used_count[18*g +: 6]) + 8'(used_count[18*g+6 +: 6]) + 8'(used_count[18*g+12 +: 6]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_skip_only <= 1'b0;
      post_crossing <= '0;
      post_use <= '0;
      post_count <= '0;
      post_status <= '0;
      post_skip <= '0;
      post_layer <= '0;
      post_partial <= '0;
    end else begin
      post_valid <= retire;
      post_skip_only <= skip_taken;
      post_crossing <= build_crossing;
      post_use <= link_use;
      post_count <= used_count;
      post_status <= link_status;
      post_skip <= skip_words;
      post_layer <= layer_map;
      post_partial <= partial_sum;
    end
  end

  // DESCRIPTOR AND COMMAND
  logic [9:0]  received;
  logic [6:0]  kept;
  logic [47:0] event_payload;
  logic [47:0] reply_payload;
  assign received = 10'(post_partial[7:0]) + 10'(post_partial[15:8]) + 10'(post_partial[23:16]) + 10'(post_partial[31:24]);
  assign kept = (received > 10'd64) ? 7'd64 : received[6:0];
  assign event_payload = {post_crossing, kept, received, 1'b0, post_status};
  assign reply_payload = {22'd0, cfg_reply};

  assign desc_push = post_valid | cfg_apply;
  assign desc_data = post_valid ? {1'b0, event_payload} : {1'b1, reply_payload};

  // A skip-only command names the slot of the last descriptor, whose done
  // flag is already set or set by an earlier command, and uses no link.
  assign cmd_valid = post_valid | post_skip_only;
  assign cmd_slot = post_skip_only ? desc_index - 4'd1 : desc_index;
  assign cmd_use = post_skip_only ? 12'd0 : post_use;
  assign cmd_count = post_skip_only ? 72'd0 : post_count;
  assign cmd_skip = post_skip;
  assign cmd_layer = post_layer;

endmodule
