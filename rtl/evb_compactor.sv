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
  localparam int MAX_KEPT = 64;

  // COMMAND STAGE

  logic        a_valid;
  logic [3:0]  a_slot;
  logic [11:0] a_use;
  logic [5:0]  a_count [LANES];
  logic [7:0]  a_skip [LANES];
  logic [3:0]  a_layer [LANES];
  logic        a_take;

  logic        b_valid;
  logic [3:0]  b_slot;
  logic [11:0] b_use;
  logic [5:0]  b_count [LANES];
  logic [7:0]  b_skip [LANES];
  logic [6:0]  b_offset [LANES];
  logic [6:0]  b_total;
  logic        b_take;

  logic        c_valid;
  logic [3:0]  c_slot;
  logic [6:0]  c_total;
  logic [6:0]  c_offset [LANES];
  logic        c_keeps [LANES];
  logic [7:0]  c_lead [LANES];
  logic [5:0]  c_keep_words [LANES];
  logic [5:0]  c_tail_words [LANES];
  logic [3:0]  c_last_row [LANES];
  logic [1:0]  c_last_pos [LANES];
  logic        c_take;

  logic        active;

  assign cmd_ready = !a_valid;
  assign c_take = c_valid && !active;
  assign b_take = b_valid && (!c_valid || c_take);
  assign a_take = a_valid && (!b_valid || b_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_slot  <= '0;
      a_use   <= '0;
      for (int k = 0; k < LANES; k++) begin
        a_count[k] <= '0;
        a_skip[k]  <= '0;
        a_layer[k] <= '0;
      end
    end else if (cmd_valid && cmd_ready) begin
      a_valid <= 1'b1;
      a_slot  <= cmd_slot;
      a_use   <= cmd_use;
      for (int k = 0; k < LANES; k++) begin
        a_count[k] <= cmd_count[6*k +: 6];
        a_skip[k]  <= cmd_skip[8*k +: 8];
        a_layer[k] <= cmd_layer[4*k +: 4];
      end
    end else if (a_take) begin
      a_valid <= 1'b0;
    end
  end

  // OFFSETS IN LAYER ORDER

  logic [9:0] offset_sum [LANES];
  logic [9:0] total_sum;

  function automatic logic [9:0] sum_tree(input logic [5:0] term [LANES]);
    logic [6:0] level1 [6];
    logic [7:0] level2 [3];
    level1[0] = {1'b0, term[0]} + {1'b0, term[1]};
    level1[1] = {1'b0, term[2]} + {1'b0, term[3]};
    level1[2] = {1'b0, term[4]} + {1'b0, term[5]};
    level1[3] = {1'b0, term[6]} + {1'b0, term[7]};
    level1[4] = {1'b0, term[8]} + {1'b0, term[9]};
    level1[5] = {1'b0, term[10]} + {1'b0, term[11]};
    level2[0] = {1'b0, level1[0]} + {1'b0, level1[1]};
    level2[1] = {1'b0, level1[2]} + {1'b0, level1[3]};
    level2[2] = {1'b0, level1[4]} + {1'b0, level1[5]};
    return {2'b00, level2[0]} + ({2'b00, level2[1]} + {2'b00, level2[2]});
  endfunction

  always_comb begin
    logic [5:0] used [LANES];
    logic [5:0] term [LANES];
    for (int j = 0; j < LANES; j++) begin
      used[j] = a_use[j] ? a_count[j] : 6'd0;
    end
    total_sum = sum_tree(used);
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        if (a_layer[j] < a_layer[k] || (a_layer[j] == a_layer[k] && j < k)) begin
          term[j] = used[j];
        end else begin
          term[j] = 6'd0;
        end
      end
      offset_sum[k] = sum_tree(term);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_slot  <= '0;
      b_use   <= '0;
      b_total <= '0;
      for (int k = 0; k < LANES; k++) begin
        b_count[k]  <= '0;
        b_skip[k]   <= '0;
        b_offset[k] <= '0;
      end
    end else if (a_take) begin
      b_valid <= 1'b1;
      b_slot  <= a_slot;
      b_use   <= a_use;
      b_total <= (total_sum > 10'(MAX_KEPT)) ? 7'(MAX_KEPT) : total_sum[6:0];
      for (int k = 0; k < LANES; k++) begin
        b_count[k]  <= a_count[k];
        b_skip[k]   <= a_skip[k];
        b_offset[k] <= (offset_sum[k] > 10'(MAX_KEPT)) ? 7'(MAX_KEPT) : offset_sum[k][6:0];
      end
    end else if (b_take) begin
      b_valid <= 1'b0;
    end
  end

  // PER-LANE SHARE OF THE EVENT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_slot  <= '0;
      c_total <= '0;
      for (int k = 0; k < LANES; k++) begin
        c_offset[k]     <= '0;
        c_keeps[k]      <= 1'b0;
        c_lead[k]       <= '0;
        c_keep_words[k] <= '0;
        c_tail_words[k] <= '0;
        c_last_row[k]   <= '0;
        c_last_pos[k]   <= '0;
      end
    end else if (b_take) begin
      c_valid <= 1'b1;
      c_slot  <= b_slot;
      c_total <= b_total;
      for (int k = 0; k < LANES; k++) begin
        logic [6:0] room;
        logic [6:0] kept;
        logic [5:0] words;
        logic [5:0] keep_words;
        logic [5:0] finish;
        room       = 7'(MAX_KEPT) - b_offset[k];
        kept       = !b_use[k] ? 7'd0 : ({1'b0, b_count[k]} < room) ? {1'b0, b_count[k]} : room;
        words      = b_use[k] ? 6'(({1'b0, b_count[k]} + 7'd1) >> 1) : 6'd0;
        keep_words = 6'((kept + 7'd1) >> 1);
        finish     = 6'(b_offset[k] + kept - 7'd1);
        c_offset[k]     <= b_offset[k];
        c_keeps[k]      <= kept != 7'd0;
        c_lead[k]       <= (kept != 7'd0) ? b_skip[k] : b_skip[k] + {2'b00, words};
        c_keep_words[k] <= keep_words;
        c_tail_words[k] <= (kept != 7'd0) ? words - keep_words : 6'd0;
        c_last_row[k]   <= finish[5:2];
        c_last_pos[k]   <= finish[1:0];
      end
    end else if (c_take) begin
      c_valid <= 1'b0;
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
  logic [15:0] cluster [4];

  logic [6:0]  next_pos [LANES];
  logic        half [LANES];
  logic        pending [LANES];
  logic [3:0]  lane_last_row [LANES];
  logic [1:0]  lane_last_pos [LANES];
  logic [7:0]  kept_end [LANES];
  logic [5:0]  tail_words [LANES];
  logic [3:0]  stored_tail [LANES];

  logic [2:0]  read_index [LANES];
  logic [3:0]  staged [LANES];
  logic [7:0]  base [LANES];
  logic [7:0]  tail [LANES];

  logic [3:0]  lane_mask [LANES];
  logic [15:0] lane_cluster [LANES][4];
  logic        arrival [LANES];
  logic        store [LANES];
  logic [29:0] arrival_data [LANES];

  assign row_needed = (row == last_row) ? row_needed_last : 4'b1111;
  assign row_complete = ((row_done | write_mask) & row_needed) == row_needed;
  assign event_end = active && row_complete && (row == last_row);

  // STAGING AND LANE PROGRESS

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [7:0]  tail_offset;
    logic        in_tail;
    logic [4:0]  available;
    logic [2:0]  row_end;
    logic [2:0]  high;
    logic [2:0]  low;
    logic        live;
    logic [2:0]  count;
    logic        finish;
    logic [3:0]  half_end;
    logic [2:0]  pops;
    logic [4:0]  staged_in;
    logic [7:0]  lead;
    logic [3:0]  drop;
    logic [3:0]  after_drop;
    logic [3:0]  spare;
    logic [2:0]  write_index;
    logic [7:0]  tail_next;
    logic [7:0]  frame_end;
    logic [29:0] word [3];
    logic [30*DEPTH-1:0] entry;
    logic [14:0] window [8];
    logic [2:0]  shift;

    // arrival from the read engine
    assign arrival[k] = fill_valid[k/2] && (fill_lane[k/2] == 1'(k % 2)) && (fill_addr[8*(k/2) +: 8] == tail[k]);
    assign arrival_data[k] = {fill_data[32*(k/2) + 16 +: 15], fill_data[32*(k/2) +: 15]};
    assign tail_offset = tail[k] - kept_end[k];
    assign in_tail = tail_offset < {2'b00, tail_words[k]};
    assign store[k] = arrival[k] && !in_tail;
    assign tail_next = tail[k] + {7'd0, arrival[k]};
    assign frame_end = kept_end[k] + {2'b00, tail_words[k]};
    assign staged_in = {1'b0, staged[k]} + {4'd0, store[k]};
    assign write_index = read_index[k] + staged[k][2:0];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [29:0] value;

      evb_clock_gate u_gate (
        .clk         (clk),
        .enable      (store[k] && write_index == e),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= arrival_data[k];
        end
      end

      assign entry[30*e +: 30] = value;
    end

    // clusters of this lane in the current row
    assign live      = active && pending[k] && (next_pos[k][5:2] == row) && !next_pos[k][6];
    assign low       = {1'b0, next_pos[k][1:0]};
    assign row_end   = (row == lane_last_row[k]) ? {1'b0, lane_last_pos[k]} + 3'd1 : 3'd4;
    assign available = {staged[k], 1'b0} + {3'd0, low[1:0]} - {4'd0, half[k]};
    assign high      = (available < {2'b00, row_end}) ? available[2:0] : row_end;
    assign count     = (live && high > low) ? high - low : 3'd0;
    assign finish    = live && (row == lane_last_row[k]) && (high == row_end);
    assign half_end  = {3'd0, half[k]} + {1'b0, count};
    assign pops      = finish ? 3'((half_end + 4'd1) >> 1) : 3'(half_end >> 1);

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        lane_mask[k][j] = live && (3'(j) >= low) && (3'(j) < high);
      end
    end

    // three head words, shifted so that lane position j holds row position j
    assign word[0] = entry[30*read_index[k] +: 30];
    assign word[1] = entry[30*3'(read_index[k] + 3'd1) +: 30];
    assign word[2] = entry[30*3'(read_index[k] + 3'd2) +: 30];
    assign window[0] = '0;
    assign window[1] = '0;
    assign window[2] = '0;
    assign window[3] = word[0][14:0];
    assign window[4] = word[0][29:15];
    assign window[5] = word[1][14:0];
    assign window[6] = word[1][29:15];
    assign window[7] = word[2][14:0];
    assign shift = 3'd3 + {2'b00, half[k]} - low;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        lane_cluster[k][j] = {1'b1, window[3'(j) + shift]};
      end
    end

    // skip at the start of an event, counted from the head of staging
    assign lead       = c_lead[k];
    assign drop       = (staged_in[3:0] < lead[3:0] || lead[7:4] != 4'd0) ? staged_in[3:0] : lead[3:0];
    assign after_drop = staged_in[3:0] - drop;
    assign spare      = after_drop - c_keep_words[k][3:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index[k]    <= '0;
        staged[k]        <= '0;
        base[k]          <= '0;
        tail[k]          <= '0;
        next_pos[k]      <= '0;
        half[k]          <= 1'b0;
        pending[k]       <= 1'b0;
        lane_last_row[k] <= '0;
        lane_last_pos[k] <= '0;
        kept_end[k]      <= '0;
        tail_words[k]    <= '0;
        stored_tail[k]   <= '0;
      end else if (lane_clear) begin
        read_index[k]  <= '0;
        staged[k]      <= '0;
        base[k]        <= '0;
        tail[k]        <= '0;
        pending[k]     <= 1'b0;
        kept_end[k]    <= '0;
        tail_words[k]  <= '0;
        stored_tail[k] <= '0;
      end else if (c_take) begin
        read_index[k]    <= read_index[k] + drop[2:0];
        staged[k]        <= after_drop;
        base[k]          <= base[k] + lead;
        tail[k]          <= ({4'd0, staged_in[3:0]} > lead) ? tail[k] + {7'd0, arrival[k]} : base[k] + lead;
        next_pos[k]      <= c_offset[k];
        half[k]          <= 1'b0;
        pending[k]       <= c_keeps[k];
        lane_last_row[k] <= c_last_row[k];
        lane_last_pos[k] <= c_last_pos[k];
        kept_end[k]      <= base[k] + lead + {2'b00, c_keep_words[k]};
        tail_words[k]    <= c_tail_words[k];
        if ({2'b00, after_drop} > c_keep_words[k]) begin
          stored_tail[k] <= ({2'b00, spare} < c_tail_words[k]) ? spare : c_tail_words[k][3:0];
        end else begin
          stored_tail[k] <= '0;
        end
      end else begin
        tail[k] <= tail_next;
        if (finish) begin
          read_index[k] <= read_index[k] + pops + stored_tail[k][2:0];
          staged[k]     <= 4'(staged_in - {2'b00, pops} - {1'b0, stored_tail[k]});
          base[k]       <= frame_end;
          pending[k]    <= 1'b0;
          // The read engine jumps over the unread part of the frame tail, so
          // the arrival pointer jumps with it.
          if (tail_next - kept_end[k] < {2'b00, tail_words[k]}) begin
            tail[k] <= frame_end;
          end
        end else begin
          read_index[k] <= read_index[k] + pops;
          staged[k]     <= 4'(staged_in - {2'b00, pops});
          base[k]       <= base[k] + {5'd0, pops};
        end
        if (count != 3'd0) begin
          next_pos[k] <= next_pos[k] + {4'd0, count};
          half[k]     <= half_end[0];
        end
      end
    end

    assign stage_head[8*k +: 8] = base[k];
  end

  // ROW CROSSBAR

  always_comb begin
    write_mask = '0;
    for (int j = 0; j < 4; j++) begin
      cluster[j] = '0;
      for (int k = 0; k < LANES; k++) begin
        write_mask[j] = write_mask[j] | lane_mask[k][j];
        cluster[j] = cluster[j] | (lane_mask[k][j] ? lane_cluster[k][j] : 16'd0);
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
    end else if (c_take) begin
      active     <= c_total != 7'd0;
      event_slot <= c_slot;
      row        <= '0;
      last_row   <= 4'((c_total - 7'd1) >> 2);
      row_done   <= '0;
      case (2'(c_total - 7'd1))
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
        row_data[16*j +: 16] <= write_mask[j] ? cluster[j] : 16'd0;
        row_mask[16*j +: 16] <= {16{write_mask[j] || (row == last_row && !row_needed_last[j])}};
      end
      done_next       <= event_end || (c_take && c_total == 7'd0);
      done_next_index <= c_take ? c_slot : event_slot;
      slot_done       <= done_next;
      slot_done_index <= done_next_index;
    end
  end

  // cluster flags of the link words are implied by the counts
  logic unused_flags;
  assign unused_flags = ^{fill_data[191], fill_data[175], fill_data[159], fill_data[143],
                          fill_data[127], fill_data[111], fill_data[95], fill_data[79],
                          fill_data[63], fill_data[47], fill_data[31], fill_data[15]};

  assign idle = !a_valid && !b_valid && !c_valid && !active && !done_next && !slot_done;

endmodule
