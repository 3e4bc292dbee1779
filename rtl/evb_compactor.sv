// Gathers the kept clusters of each event in layer order into its event slot.
module evb_compactor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [3:0]   cmd_slot,
  input  logic [11:0]  cmd_use,
  input  logic [71:0]  cmd_count,
  input  logic [95:0]  cmd_skip,
  input  logic [47:0]  cmd_layer,
  output logic         cmd_ready,
  input  logic         lane_clear,
  input  logic [5:0]   fill_valid,
  input  logic [5:0]   fill_lane,
  input  logic [47:0]  fill_addr,
  input  logic [191:0] fill_data,
  output logic [95:0]  stage_head,
  output logic         row_wr,
  output logic [7:0]   row_addr,
  output logic [63:0]  row_data,
  output logic [63:0]  row_mask,
  output logic         slot_done,
  output logic [3:0]   slot_done_index,
  output logic         idle,
  input  logic         test_enable
);

  localparam int LANES = 12;
  localparam int DEPTH = 8;
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int MAX_KEPT = 64;

  // bit of the pair table for lanes j < k
  function automatic int pair(input int j, input int k);
    return k * (k - 1) / 2 + j;
  endfunction

  // COMMAND STAGE

  logic             a_valid;
  logic             a_load;
  logic             a_take;
  logic             a_clk;
  logic             a_zero;            // every used count is zero
  logic [3:0]       a_slot;
  logic [5:0]       a_used [LANES];
  logic [7:0]       a_skip [LANES];
  logic [PAIRS-1:0] a_order;           // lane j goes before lane k

  logic             b_valid;
  logic             b_sum;             // a slice is still to add
  logic             b_last;            // the slice being added is the last
  logic             b_clk;
  logic             b_sum_clk;
  logic [3:0]       b_slot;
  logic [5:0]       b_used [LANES];    // rotated by one slice each step
  logic [7:0]       b_skip [LANES];
  logic [PAIRS-1:0] b_order;
  logic [5:0]       b_offset [LANES];
  logic             b_over [LANES];    // offset of 64 or more
  logic [5:0]       b_total;
  logic             b_total_over;

  logic             b_take;
  logic             keeps [LANES];
  logic [5:0]       first_pos [LANES];
  logic [3:0]       lead_low [LANES];
  logic             lead_far [LANES];
  logic [5:0]       frame_words [LANES];
  logic [5:0]       last_pos [LANES];
  logic [6:0]       kept_total;
  logic             b_keeps;           // kept_total is not zero

  logic             active;
  logic [LANES-1:0] lane_quiet;        // no share left to take, none held before the last row
  logic [LANES-1:0] quiet_next;        // lane_quiet of the next cycle, within the event
  logic             all_quiet;         // every lane quiet, from registers

  // The queue has space while either stage is empty. A command pushed in the
  // next cycle then finds the command stage empty, because a held command
  // moves on at once into an empty offset stage. Space is taken from the two
  // valid flops alone, since it gates the retire in the completion loop.
  assign cmd_ready = !a_valid || !b_valid;
  assign a_load = cmd_valid && !a_valid;

  // The next event may start in the cycle in which the last row of an event
  // is written. When every lane has taken its last share and holds nothing
  // for a row before the last, this cycle's write completes the event. An
  // event with no kept cluster still waits for idle, because its done mark
  // would meet the one of the event before. Each lane works out whether it
  // will be quiet in the next cycle and the AND of all twelve is registered,
  // so the event start fans out to the lanes from registers.
  assign b_take = b_valid && !b_sum && (!active || (all_quiet && b_keeps));
  assign a_take = a_valid && (!b_valid || b_take);

  // layer order of every lane pair
  logic [PAIRS-1:0] cmd_order;
  logic             cmd_zero;

  always_comb begin
    for (int k = 1; k < LANES; k++) begin
      for (int j = 0; j < k; j++) begin
        cmd_order[pair(j, k)] = cmd_layer[4*j +: 4] <= cmd_layer[4*k +: 4];
      end
    end
  end

  always_comb begin
    cmd_zero = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (cmd_use[k] && cmd_count[6*k +: 6] != 6'd0) begin
        cmd_zero = 1'b0;
      end
    end
  end

  evb_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_load) begin
      a_valid <= 1'b1;
    end else if (a_take) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_zero  <= 1'b1;
      a_slot  <= '0;
      a_order <= '0;
      for (int k = 0; k < LANES; k++) begin
        a_used[k] <= '0;
        a_skip[k] <= '0;
      end
    end else begin
      a_zero  <= cmd_zero;
      a_slot  <= cmd_slot;
      a_order <= cmd_order;
      for (int k = 0; k < LANES; k++) begin
        a_used[k] <= cmd_use[k] ? cmd_count[6*k +: 6] : 6'd0;
        a_skip[k] <= cmd_skip[8*k +: 8];
      end
    end
  end

  // OFFSETS IN LAYER ORDER
  // The offsets are summed over three cycles, two count bits at a time and
  // high bits first: the top slice as the command moves on, then one slice a
  // cycle. Every step is one carry-save sum per lane. Only offsets below 64
  // are kept exactly, larger ones set a flag. A command with no used count
  // has all its sums at zero once it moves on, so it skips the two further
  // steps and its event may start in the next cycle.

  logic [PAIRS-1:0] order;
  logic [1:0]       slice [LANES];
  logic [6:0]       offset_next [LANES];
  logic             over_next [LANES];
  logic [6:0]       total_next;
  logic             total_over_next;

  always_comb begin
    order = b_sum ? b_order : a_order;
    for (int j = 0; j < LANES; j++) begin
      slice[j] = b_sum ? b_used[j][5:4] : a_used[j][5:4];
    end
  end

  always_comb begin
    total_next = {1'b0, b_sum ? b_total[3:0] : 4'd0, 2'b00};
    for (int j = 0; j < LANES; j++) begin
      total_next = total_next + {5'd0, slice[j]};
    end
    total_over_next = (b_sum && (b_total_over || b_total[5:4] != 2'd0)) || total_next[6];
    for (int k = 0; k < LANES; k++) begin
      offset_next[k] = {1'b0, b_sum ? b_offset[k][3:0] : 4'd0, 2'b00};
      for (int j = 0; j < LANES; j++) begin
        if (j < k) begin
          offset_next[k] = offset_next[k] + (order[pair(j, k)] ? {5'd0, slice[j]} : 7'd0);
        end else if (j > k) begin
          offset_next[k] = offset_next[k] + (order[pair(k, j)] ? 7'd0 : {5'd0, slice[j]});
        end
      end
      over_next[k] = (b_sum && (b_over[k] || b_offset[k][5:4] != 2'd0)) || offset_next[k][6];
    end
  end

  evb_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (a_take),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  evb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (a_take || b_sum),
    .test_enable (test_enable),
    .gated_clk   (b_sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_sum   <= 1'b0;
      b_last  <= 1'b0;
    end else if (a_take) begin
      b_valid <= 1'b1;
      b_sum   <= !a_zero;
      b_last  <= 1'b0;
    end else if (b_take) begin
      b_valid <= 1'b0;
    end else if (b_sum) begin
      b_sum  <= !b_last;
      b_last <= 1'b1;
    end
  end

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_slot  <= '0;
      b_order <= '0;
      for (int k = 0; k < LANES; k++) begin
        b_skip[k] <= '0;
      end
    end else begin
      b_slot  <= a_slot;
      b_order <= a_order;
      for (int k = 0; k < LANES; k++) begin
        b_skip[k] <= a_skip[k];
      end
    end
  end

  always_ff @(posedge b_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_total      <= '0;
      b_total_over <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        b_used[k]   <= '0;
        b_offset[k] <= '0;
        b_over[k]   <= 1'b0;
      end
    end else begin
      b_total      <= total_next[5:0];
      b_total_over <= total_over_next;
      for (int k = 0; k < LANES; k++) begin
        b_used[k]   <= b_sum ? {b_used[k][3:0], b_used[k][5:4]} : {a_used[k][3:0], a_used[k][5:4]};
        b_offset[k] <= offset_next[k][5:0];
        b_over[k]   <= over_next[k];
      end
    end
  end

  // The event start reads whether the event keeps any cluster from a flop on
  // the free-running clock, which the sums' gated branch would reach about a
  // nanosecond late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_keeps <= 1'b0;
    end else if (a_take || b_sum) begin
      b_keeps <= total_over_next || total_next[5:0] != 6'd0;
    end
  end

  // PER-LANE SHARE OF THE EVENT
  // Clusters past the 64th of the event are not kept. The words to skip are
  // only compared with the staged words, at most 8, so their low bits and a
  // flag for larger counts are enough there.

  always_comb begin
    kept_total = b_total_over ? 7'(MAX_KEPT) : {1'b0, b_total};
    for (int k = 0; k < LANES; k++) begin
      logic [6:0] reach;
      logic [4:0] lead;
      reach       = {1'b0, b_offset[k]} + {1'b0, b_used[k]};
      keeps[k]  = b_used[k] != 6'd0 && !b_over[k];
      first_pos[k] = b_offset[k];
      frame_words[k]  = 6'(({1'b0, b_used[k]} + 7'd1) >> 1);
      lead        = {1'b0, b_skip[k][3:0]} + (keeps[k] ? 5'd0 : {1'b0, frame_words[k][3:0]});
      lead_low[k] = lead[3:0];
      lead_far[k]  = lead[4] || b_skip[k][7:4] != 4'd0 || (!keeps[k] && frame_words[k][5:4] != 2'd0);
      last_pos[k] = reach[6] ? 6'(MAX_KEPT - 1) : 6'(reach - 7'd1);
    end
  end

  // EVENT STATE

  logic [3:0]  event_slot;
  logic [3:0]  row;
  logic [3:0]  last_row;
  logic [3:0]  row_needed_last;
  logic [3:0]  row_done;
  logic [3:0]  write_mask;
  logic [3:0]  row_needed;
  logic        row_complete;
  logic        event_end;
  logic        done_next;
  logic [3:0]  done_next_index;
  logic [14:0] cluster [4];

  logic [7:0]  base [LANES];           // lane address of the staging head
  logic [7:0]  tail [LANES];           // lane address of the next word to arrive
  logic [5:0]  next_pos [LANES];
  logic        half [LANES];
  logic        pending [LANES];

  logic [LANES-1:0] share_valid;
  logic [LANES-1:0] share_hit;         // share written in this cycle, registered
  logic        at_last_row;
  logic [3:0]  row_step;
  logic [3:0]  hit_mask [LANES];
  logic [14:0] hit_data [LANES][4];

  assign row_needed = (row == last_row) ? row_needed_last : 4'b1111;
  assign row_complete = ((row_done | write_mask) & row_needed) == row_needed;
  assign event_end = active && row_complete && (row == last_row);
  assign at_last_row = row == last_row;
  assign row_step    = row + 4'd1;

  // STAGING AND LANE PROGRESS

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        arrival;
    logic [29:0] arrival_data;
    logic [7:0]  tail_next;
    logic [3:0]  staged;
    logic [3:0]  staged_in;
    logic [7:0]  ahead;
    logic [4:0]  available;
    logic        share_valid_next;
    logic [3:0]  share_row_next;
    logic        hit_start;            // hit after an event start
    logic        hit_step;             // hit after a completed row
    logic        hit_stay;             // hit while the row stays
    logic [2:0]  row_end;
    logic [2:0]  high;
    logic [2:0]  low;
    logic        advance;
    logic        final_row;
    logic [2:0]  count;
    logic        finish;
    logic [2:0]  half_end;
    logic [1:0]  pops;
    logic [7:0]  base_step;
    logic [3:0]  span_mask;
    logic [14:0] span_data [4];
    logic [14:0] bank [4];
    logic [1:0]  rotate;
    logic        share_open;
    logic [3:0]  share_row;            // row of the registered share
    logic [3:0]  share_mask;
    logic [14:0] share_data [4];       // clusters in their row positions
    logic [7:0]  after_skip;
    logic [7:0]  frame_stop;
    logic [7:0]  start;
    logic [7:0]  base_next;
    logic [7:0]  base_twice;
    logic [1:0]  head_half;
    logic        event_clk;
    logic [7:0]  frame_end;            // lane address after the frame
    logic [5:0]  lane_last;            // event position of the last kept cluster
    logic        ends_event;           // last kept cluster in the last row
    logic [29:0] entry [DEPTH];

    // Every word that arrives is staged, also the words of a frame tail that
    // is skipped, so the staged words always run from base to tail.
    assign arrival      = fill_valid[k/2] && (fill_lane[k/2] == 1'(k % 2)) && (fill_addr[8*(k/2) +: 8] == tail[k]);
    assign arrival_data = {fill_data[32*(k/2) + 16 +: 15], fill_data[32*(k/2) +: 15]};
    assign tail_next    = tail[k] + {7'd0, arrival};
    assign staged       = 4'(tail[k] - base[k]);
    assign staged_in    = staged + {3'd0, arrival};
    assign ahead        = frame_end - tail_next;

    // A word sits in the entry given by its lane address, because the read
    // engine never runs more than the staging depth ahead of the head.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [29:0] value;

      evb_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrival && tail[k][2:0] == 3'(e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= arrival_data;
        end
      end

      assign entry[e] = value;
    end

    // Staging is read as four banks of cluster halves, cluster c of a word
    // pair in bank c, so the four clusters from the head use each bank once.
    assign head_half = {base[k][0], half[k]};

    for (genvar c = 0; c < 4; c++) begin : g_bank
      logic [1:0] pick;
      assign pick = base[k][2:1] + 2'(c < head_half);
      assign bank[c] = entry[{pick, 1'(c / 2)}][15*(c % 2) +: 15];
    end

    // clusters of this lane for the row of its next kept cluster
    // The lane works out a share of the row ahead of the write and registers
    // it, so only the row number reaches the lanes and a twelve-input OR
    // comes back. A new share is taken only while the register is empty or
    // being written, so a lane runs at most one share ahead of the row.
    // share_hit is the registered value of
    //   active && share_valid[k] && share_row == row,
    // worked out a cycle ahead from the next values of the four, so that the
    // row-complete decision crosses the region once, into a last select
    // beside each lane's register, and not after the row compare.
    assign share_open   = !share_valid[k] || share_hit[k];
    assign advance      = active && pending[k] && share_open;

    assign final_row = next_pos[k][5:2] == lane_last[5:2];
    assign low       = {1'b0, next_pos[k][1:0]};
    assign row_end   = final_row ? {1'b0, lane_last[1:0]} + 3'd1 : 3'd4;
    assign available = {staged, 1'b0} + {3'd0, low[1:0]} - {4'd0, half[k]};
    assign high      = (available < {2'b00, row_end}) ? available[2:0] : row_end;
    assign count     = (high > low) ? high - low : 3'd0;
    assign finish    = final_row && (high == row_end);
    assign half_end  = {2'd0, half[k]} + count;
    assign pops      = 2'(half_end >> 1);
    assign base_next  = base[k] + 8'd1;
    assign base_twice = {base[k][7:1] + 7'd1, base[k][0]};
    assign base_step  = finish ? frame_end : pops[1] ? base_twice : pops[0] ? base_next : base[k];
    assign rotate     = head_half - low[1:0];

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        span_mask[j] = (3'(j) >= low) && (3'(j) < high);
        span_data[j] = span_mask[j] ? bank[2'(2'(j) + rotate)] : 15'd0;
      end
    end

    // SHARE REGISTER

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        share_valid[k] <= 1'b0;
      end else if (lane_clear) begin
        share_valid[k] <= 1'b0;
      end else if (share_open) begin
        share_valid[k] <= advance && count != 3'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        share_row  <= '0;
        share_mask <= '0;
        share_data <= '{default: '0};
      end else if (advance) begin
        share_row  <= next_pos[k][5:2];
        share_mask <= span_mask;
        share_data <= span_data;
      end
    end

    // next values of share_valid and share_row, as the two registers above
    // take them, and the hit of the next cycle from them
    assign share_valid_next = lane_clear ? 1'b0 : share_open ? advance && count != 3'd0 : share_valid[k];
    assign share_row_next   = advance ? next_pos[k][5:2] : share_row;
    assign hit_start = share_valid_next && b_keeps && share_row_next == 4'd0;
    assign hit_step  = share_valid_next && active && !at_last_row && share_row_next == row_step;
    assign hit_stay  = share_valid_next && active && share_row_next == row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        share_hit[k] <= 1'b0;
      end else if (b_take) begin
        share_hit[k] <= hit_start;
      end else if (row_complete) begin
        share_hit[k] <= hit_step;
      end else begin
        share_hit[k] <= hit_stay;
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (rst_n && share_hit[k] != (active && share_valid[k] && share_row == row)) begin
        $error("evb_compactor: registered share hit of lane %0d differs from its row compare", k);
      end
    end
`endif

    assign hit_mask[k] = share_hit[k] ? share_mask : 4'd0;
    for (genvar j = 0; j < 4; j++) begin : g_hit
      assign hit_data[k][j] = share_hit[k] ? share_data[j] : 15'd0;
    end

    // event start, after the words to skip, or after the whole frame when
    // none of its clusters is kept
    assign after_skip = base[k] + b_skip[k];
    assign frame_stop = after_skip + {2'b00, frame_words[k]};
    assign start      = keeps[k] ? after_skip : frame_stop;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base[k]     <= '0;
        tail[k]     <= '0;
        next_pos[k] <= '0;
        half[k]     <= 1'b0;
        pending[k]  <= 1'b0;
      end else if (lane_clear) begin
        base[k]    <= '0;
        tail[k]    <= '0;
        pending[k] <= 1'b0;
      end else if (b_take) begin
        base[k]     <= start;
        tail[k]     <= (!lead_far[k] && staged_in > lead_low[k]) ? tail_next : start;
        next_pos[k] <= first_pos[k];
        half[k]     <= 1'b0;
        pending[k]  <= keeps[k];
      end else begin
        tail[k] <= tail_next;
        if (advance) begin
          base[k] <= base_step;
        end
        if (advance && finish) begin
          pending[k] <= 1'b0;
          // The read engine jumps over the unread part of the frame tail, so
          // the arrival pointer jumps with it.
          if (ahead != 8'd0 && !ahead[7]) begin
            tail[k] <= frame_end;
          end
        end
        if (advance && count != 3'd0) begin
          next_pos[k] <= next_pos[k] + {3'd0, count};
          half[k]     <= half_end[0];
        end
      end
    end

    evb_clock_gate u_event_gate (
      .clk         (clk),
      .enable      (b_take),
      .test_enable (test_enable),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_end  <= '0;
        lane_last  <= '0;
        ends_event <= 1'b0;
      end else begin
        frame_end  <= frame_stop;
        lane_last  <= last_pos[k];
        ends_event <= last_pos[k][5:2] == 4'((kept_total - 7'd1) >> 2);
      end
    end

    assign lane_quiet[k] = !pending[k] && !(share_valid[k] && !ends_event);
    assign quiet_next[k] = !(pending[k] && !(advance && finish))
                           && !((share_open ? advance && count != 3'd0 : share_valid[k]) && !ends_event);
    assign stage_head[8*k +: 8] = base[k];
  end

  // EVENT START
  // An event start or a lane clear changes every lane, so all_quiet is clear
  // in the cycle after either. The lanes' AND and the start term go into
  // registers of their own, so that synthesis cannot fold the event start
  // into the twelve lane terms and send it across the region and back.

  logic lanes_quiet;                   // every lane quiet next, registered
  logic start_free;                    // no event start and no lane clear, registered

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_quiet <= 1'b0;
      start_free  <= 1'b0;
    end else begin
      lanes_quiet <= quiet_next == '1;
      start_free  <= !b_take && !lane_clear;
    end
  end

  assign all_quiet = lanes_quiet && start_free;

  // ROW WRITE FROM THE SHARES

  always_comb begin
    write_mask = '0;
    for (int j = 0; j < 4; j++) begin
      cluster[j] = '0;
    end
    for (int k = 0; k < LANES; k++) begin
      write_mask = write_mask | hit_mask[k];
      for (int j = 0; j < 4; j++) begin
        cluster[j] = cluster[j] | hit_data[k][j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      event_slot      <= '0;
      row             <= '0;
      last_row        <= '0;
      row_needed_last <= '0;
      row_done        <= '0;
    end else if (b_take) begin
      active     <= b_keeps;
      event_slot <= b_slot;
      row        <= '0;
      last_row   <= 4'((kept_total - 7'd1) >> 2);
      row_done   <= '0;
      case (2'(kept_total - 7'd1))
        2'd0:    row_needed_last <= 4'b0001;
        2'd1:    row_needed_last <= 4'b0011;
        2'd2:    row_needed_last <= 4'b0111;
        default: row_needed_last <= 4'b1111;
      endcase
    end else if (active) begin
      if (row_complete) begin
        row      <= row + 4'd1;
        row_done <= '0;
        if (row == last_row) begin
          active <= 1'b0;
        end
      end else begin
        row_done <= row_done | write_mask;
      end
    end
  end

  // EVENT BUFFER WRITES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_wr          <= 1'b0;
      row_addr        <= '0;
      row_data        <= '0;
      row_mask        <= '0;
      done_next       <= 1'b0;
      done_next_index <= '0;
      slot_done       <= 1'b0;
      slot_done_index <= '0;
    end else begin
      row_wr   <= |write_mask;
      row_addr <= {event_slot, row};
      for (int j = 0; j < 4; j++) begin
        // positions past the last cluster of the last row are written as zero
        row_data[16*j +: 16] <= {write_mask[j], cluster[j]};
        row_mask[16*j +: 16] <= {16{write_mask[j] || (row == last_row && !row_needed_last[j])}};
      end
      done_next       <= event_end || (b_take && !b_keeps);
      done_next_index <= (b_take && !b_keeps) ? b_slot : event_slot;
      slot_done       <= done_next;
      slot_done_index <= done_next_index;
    end
  end

  // cluster flags of the link words are implied by the counts
  logic unused_flags;
  assign unused_flags = ^{fill_data[191], fill_data[175], fill_data[159], fill_data[143],
                          fill_data[127], fill_data[111], fill_data[95], fill_data[79],
                          fill_data[63], fill_data[47], fill_data[31], fill_data[15]};

  assign idle = !a_valid && !b_valid && !active && !done_next && !slot_done && share_valid == '0;

`ifndef SYNTHESIS
  // A lane makes shares only of its own kept clusters, so the last row
  // write of an event empties every share register.
  always_ff @(posedge clk) begin
    if (rst_n && cmd_valid && a_valid) begin
      $error("evb_compactor: command pushed while the command stage is held");
    end
    if (b_take && (share_valid & ~share_hit) != '0) begin
      $error("evb_compactor: share register still held at event start");
    end
    if (b_take && active && !event_end) begin
      $error("evb_compactor: event started before the last row of the one before");
    end
    if (b_valid && !b_sum && b_keeps != (kept_total != 7'd0)) begin
      $error("evb_compactor: b_keeps differs from the kept total");
    end
    if (active && all_quiet && lane_quiet != '1) begin
      $error("evb_compactor: registered quiet differs from the lanes");
    end
  end
`endif

endmodule
