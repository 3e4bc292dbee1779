`timescale 1ns/1ps

module tarbes_evb_tb;

  import evb_bench_pkg::*;

  // PORTS
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic [191:0] link_data = '0;
  logic [11:0] link_valid = '0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tarbes_evb dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TIMING
  localparam longint LINK_PERIOD_PS = 12500;
  localparam longint CORE_START_PS = 2000;
  localparam longint LINK_START_PS = 5311;
  localparam longint RECOVERY_PS = 3_000_000;   // reset release to the first frame that must be taken
  localparam longint BOUND_PS = 500_000;        // recovery bound of the specification, 40 link cycles
  localparam int LATENCY_LIMIT = 10;

  longint core_period_ps = 7143;

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'($rtoi(t * 1000.0 + 0.5));
  endfunction

  task automatic wait_ps(longint delay_ps);
    if (delay_ps > 0) begin
      #(delay_ps / 1000.0);
    end
  endtask

  initial begin : core_clock
    real period_ns;
    longint high_ps;
    period_ns = 7.143;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    end
    high_ps = core_period_ps / 2;
    wait_ps(CORE_START_PS);
    forever begin
      core_clk = 1'b1;
      wait_ps(high_ps);
      core_clk = 1'b0;
      wait_ps(core_period_ps - high_ps);
    end
  end

  initial begin : link_clock
    wait_ps(LINK_START_PS);
    forever begin
      link_clk = 1'b1;
      wait_ps(LINK_PERIOD_PS / 2);
      link_clk = 1'b0;
      wait_ps(LINK_PERIOD_PS / 2);
    end
  end

  longint core_edges = 0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
  end

  // Core edges are counted from one, the first at CORE_START_PS.
  function automatic longint edges_until(longint t_ps);
    if (t_ps < CORE_START_PS) begin
      return 0;
    end
    return (t_ps - CORE_START_PS) / core_period_ps + 1;
  endfunction

  function automatic longint cycle0_edge(longint t_push_ps);
    return edges_until(t_push_ps) + 2;
  endfunction

  // RANDOM NUMBERS
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[40:9];
  endfunction

  function automatic int rand_range(int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(rnd() % span);
  endfunction

  // FAILURES
  int fail_count = 0;
  string test_name = "traffic";

  function automatic void fail(string message);
    fail_count = fail_count + 1;
    $display("BENCH FAIL at %0d ns: %s", now_ps() / 1000, message);
    if (fail_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", fail_count);
      $finish;
    end
  endfunction

  // SENT FRAMES AND ACCESSES
  // Per-link queues sit in objects and are changed through a handle, because the
  // simulator (5.046) loses pushes onto a queue that a variable selects from an array.
  bench_lane lanes[12];
  bench_frame all_frames[$];
  bench_access access_q[$];
  int access_count = 0;
  int next_tag = 0;
  int next_seq = 0;
  int seq_pushed[int];
  longint seq_push_max[int];

  function automatic bench_slot idle_slot();
    bench_slot s;
    s.valid = 1'b0;
    s.data = 16'(rnd());
    s.frame_id = -1;
    return s;
  endfunction

  function automatic bench_slot word_slot(bit [15:0] data, int frame_id);
    bench_slot s;
    s.valid = 1'b1;
    s.data = data;
    s.frame_id = frame_id;
    return s;
  endfunction

  function automatic void push_word(int link, bit [15:0] data, int frame_id, int gap);
    bench_lane lane;
    lane = lanes[link];
    lane.slots.push_back(word_slot(data, frame_id));
    for (int i = 0; i < gap; i++) begin
      lane.slots.push_back(idle_slot());
    end
  endfunction

  function automatic void push_idle(int link, int count);
    bench_lane lane;
    lane = lanes[link];
    for (int i = 0; i < count; i++) begin
      lane.slots.push_back(idle_slot());
    end
  endfunction

  function automatic int slots_of(int link);
    bench_lane lane;
    lane = lanes[link];
    return lane.slots.size();
  endfunction

  function automatic int max_slots(int mask);
    int longest;
    longest = 0;
    for (int k = 0; k < 12; k++) begin
      if (mask[k] && slots_of(k) > longest) begin
        longest = slots_of(k);
      end
    end
    return longest;
  endfunction

  function automatic void align_links(int mask);
    int longest;
    longest = max_slots(mask);
    for (int k = 0; k < 12; k++) begin
      if (mask[k]) begin
        push_idle(k, longest - slots_of(k));
      end
    end
  endfunction

  // Every word is followed by gap idle cycles, so gap = 1 loads a link fully.
  // Clusters carry their link in bits [14:11]. A marked frame uses the unused
  // code 15 there instead, so none of its clusters may ever reach the stream.
  function automatic bench_frame send_frame(int link, int seq, int count, int kind, int sent = -1,
                                            bit trunc_bit = 1'b0, bit bad_parity = 1'b0, int gap = 1,
                                            int pause = 0, bit marked = 1'b0);
    bench_frame f;
    bench_lane lane;
    bit [15:0] header;
    bit [14:0] payload;
    f = new();
    if (sent < 0) begin
      sent = count;
    end
    f.id = all_frames.size();
    f.link = link;
    f.seq = seq;
    f.kind = bad_parity ? KIND_NEVER : kind;
    f.trunc = trunc_bit || (sent < count);
    header = {1'b1, 1'b0, 6'(seq), 6'(count), trunc_bit, 1'b0};
    header[0] = (^header[15:1]) ^ bad_parity;
    push_idle(link, pause);
    push_word(link, header, (count == 0) ? f.id : -1, gap);
    for (int i = 0; i < sent; i++) begin
      payload = {marked ? 4'hF : 4'(link), 11'(rnd())};
      if (i < count) begin
        f.clusters.push_back(payload);
      end
      push_word(link, {1'b0, payload}, (i == count - 1) ? f.id : -1, gap);
    end
    all_frames.push_back(f);
    lane = lanes[link];
    lane.frames.push_back(f);
    if (seq > max_seq_sent) begin
      max_seq_sent = seq;
    end
    return f;
  endfunction

  function automatic bench_access send_access(bit write, int address, int data, int kind, int link = 0,
                                              bit bad_parity = 1'b0, bit full_drop = 1'b0, int gap = 1,
                                              int pause = 0);
    bench_access a;
    bit [15:0] header;
    a = new();
    a.id = access_count;
    access_count = access_count + 1;
    a.kind = (bad_parity || link != 0) ? KIND_NEVER : kind;
    a.write = write;
    a.address = 5'(address);
    a.tag = 7'(next_tag);
    a.data = 12'(data);
    a.full_drop = full_drop;
    next_tag = (next_tag + 1) % 128;
    header = {1'b1, 1'b1, write, 5'(address), 7'(a.tag), 1'b0};
    header[0] = (^header[15:1]) ^ bad_parity;
    push_idle(link, pause);
    push_word(link, header, -1, gap);
    push_word(link, {4'b0000, 12'(data)}, -1, gap);
    if (link == 0) begin
      access_q.push_back(a);
    end
    return a;
  endfunction

  always @(negedge link_clk) begin : link_driver
    bench_slot s;
    bench_lane lane;
    for (int k = 0; k < 12; k++) begin
      lane = lanes[k];
      if (lane != null && lane.slots.size() > 0) begin
        s = lane.slots.pop_front();
        link_valid[k] <= s.valid;
        link_data[16 * k +: 16] <= s.data;
        if (s.frame_id >= 0) begin
          mark_pushed(s.frame_id);
        end
      end else begin
        link_valid[k] <= 1'b0;
      end
    end
  end

  function automatic void mark_pushed(int frame_id);
    bench_frame f;
    longint t;
    f = all_frames[frame_id];
    t = now_ps() + LINK_PERIOD_PS / 2 + 3 * LINK_PERIOD_PS;
    f.t_push_ps = t;
    if (seq_pushed.exists(f.seq)) begin
      seq_pushed[f.seq] = seq_pushed[f.seq] + 1;
      if (t > seq_push_max[f.seq]) begin
        seq_push_max[f.seq] = t;
      end
    end else begin
      seq_pushed[f.seq] = 1;
      seq_push_max[f.seq] = t;
    end
  endfunction

  // REGISTER MODEL
  bit [11:0] reg_enable = 12'hFFF;
  bit [11:0] reg_timeout = 12'h400;
  bit [11:0] reg_map[4] = '{12'h210, 12'h543, 12'h876, 12'hBA9};
  bit status_flag = 1'b0;
  bit sticky_pending = 1'b0;

  function automatic void model_defaults();
    reg_enable = 12'hFFF;
    reg_timeout = 12'h400;
    reg_map[0] = 12'h210;
    reg_map[1] = 12'h543;
    reg_map[2] = 12'h876;
    reg_map[3] = 12'hBA9;
    status_flag = 1'b0;
    sticky_pending = 1'b0;
  endfunction

  function automatic bit [11:0] reg_value(int address);
    case (address)
      0: return reg_enable;
      1: return reg_timeout;
      2, 3, 4, 5: return reg_map[address - 2];
      8: return {11'b0, status_flag};
      default: return 12'h000;
    endcase
  endfunction

  function automatic void reg_write(int address, bit [11:0] data);
    case (address)
      0: reg_enable = data;
      1: reg_timeout = data;
      2, 3, 4, 5: reg_map[address - 2] = data;
      8: if (data[0]) status_flag = 1'b0;
      default: ;
    endcase
  endfunction

  function automatic int layer_of(int link);
    return int'(reg_map[link / 3][4 * (link % 3) +: 4]);
  endfunction

  int order_buf[12];

  function automatic void layer_order();
    int t;
    for (int k = 0; k < 12; k++) begin
      order_buf[k] = k;
    end
    for (int i = 1; i < 12; i++) begin
      for (int j = i; j > 0; j--) begin
        if (layer_of(order_buf[j]) < layer_of(order_buf[j - 1])) begin
          t = order_buf[j];
          order_buf[j] = order_buf[j - 1];
          order_buf[j - 1] = t;
        end
      end
    end
  endfunction

  // SCOREBOARD STATE
  int last_seq = -1;
  int max_seq_sent = -1;
  bit resync_allowed = 1'b1;
  int resync_mark = 0;
  int events_seen = 0;
  int replies_seen = 0;
  int packets_seen = 0;
  int partial_short = 0;
  int missing_seen = 0;
  int truncated_seen = 0;
  longint latency_min = 0;
  longint latency_max = 0;
  int latency_count = 0;
  bit latency_on = 1'b0;
  int truncated_status[12];     // truncated statuses seen per link, matched or not
  int event_packet[int];
  int reply_packet[int];
  longint last_event_edge = 0;

  function automatic void request_resync();
    resync_allowed = 1'b1;
    resync_mark = all_frames.size();
  endfunction

  function automatic bench_frame find_frame(int link, int seq);
    bench_lane lane;
    lane = lanes[link];
    foreach (lane.frames[i]) begin
      if (lane.frames[i].seq == seq && lane.frames[i].kind != KIND_NEVER) begin
        return lane.frames[i];
      end
    end
    return null;
  endfunction

  function automatic int outstanding_frames();
    int n;
    bench_lane lane;
    n = 0;
    for (int k = 0; k < 12; k++) begin
      lane = lanes[k];
      foreach (lane.frames[i]) begin
        if (lane.frames[i].kind == KIND_USE || lane.frames[i].kind == KIND_PARTIAL) begin
          n = n + 1;
        end
      end
    end
    return n;
  endfunction

  function automatic int outstanding_accesses();
    int n;
    n = 0;
    foreach (access_q[i]) begin
      if (access_q[i].kind == KIND_USE) begin
        n = n + 1;
      end
    end
    return n;
  endfunction

  // Every frame or access that must still be delivered may now be lost.
  function automatic void mark_outstanding_maybe();
    bench_lane lane;
    for (int k = 0; k < 12; k++) begin
      lane = lanes[k];
      foreach (lane.frames[i]) begin
        if (lane.frames[i].kind == KIND_USE || lane.frames[i].kind == KIND_PARTIAL) begin
          lane.frames[i].kind = KIND_MAYBE;
        end
      end
    end
    foreach (access_q[i]) begin
      if (access_q[i].kind == KIND_USE) begin
        access_q[i].kind = KIND_MAYBE;
      end
    end
  endfunction

  // EVENT CHECK
  function automatic string match_event(int seq, bit [1:0] status[12], bit [14:0] got[$], int kept,
                                        int received, longint header_edge, bit commit);
    bench_frame used[12];
    int counts[12];
    int partial_link;
    int known;
    int position;
    int n;
    int j;
    int k;
    bit found;
    bit fresh;
    longint push_max;
    bit timed;
    bench_frame f;
    bench_frame keep[$];
    bench_lane lane;
    partial_link = -1;
    known = 0;
    for (int l = 0; l < 12; l++) begin
      used[l] = null;
      counts[l] = 0;
      if (status[l] == 2'b01 || status[l] == 2'b10) begin
        f = find_frame(l, seq);
        if (f == null) begin
          return $sformatf("link %0d is present in crossing %0d, but no such frame was sent", l, seq);
        end
        used[l] = f;
        if (f.kind == KIND_PARTIAL) begin
          if (partial_link >= 0) begin
            return "two links with partial frames in one event";
          end
          partial_link = l;
        end else begin
          counts[l] = f.clusters.size();
          known = known + counts[l];
          if (status[l] != (f.trunc ? 2'b10 : 2'b01)) begin
            return $sformatf("link %0d of crossing %0d has status %0d, expected %0d", l, seq, status[l],
                             f.trunc ? 2 : 1);
          end
        end
      end else if (status[l] == 2'b11) begin
        f = find_frame(l, seq);
        if (f != null && (f.kind == KIND_USE || f.kind == KIND_PARTIAL)) begin
          return $sformatf("link %0d is missing in crossing %0d, but its frame was sent in time", l, seq);
        end
      end
    end
    if (partial_link >= 0) begin
      n = received - known;
      f = used[partial_link];
      if (n < 0 || n > f.clusters.size()) begin
        return $sformatf("received count %0d does not fit link %0d", received, partial_link);
      end
      counts[partial_link] = n;
      if (status[partial_link] != ((f.trunc || n < f.clusters.size()) ? 2'b10 : 2'b01)) begin
        return $sformatf("link %0d after a full buffer has status %0d with %0d of %0d clusters", partial_link,
                         status[partial_link], n, f.clusters.size());
      end
    end else if (received != known) begin
      return $sformatf("crossing %0d received count %0d, expected %0d", seq, received, known);
    end
    if (kept != ((received > 64) ? 64 : received)) begin
      return $sformatf("crossing %0d kept count %0d with %0d received", seq, kept, received);
    end

    // clusters in layer order
    layer_order();
    position = 0;
    for (int i = 0; i < 12; i++) begin
      k = order_buf[i];
      if (used[k] != null) begin
        f = used[k];
        if (k == partial_link) begin
          j = 0;
          for (int c = 0; c < counts[k] && position + c < kept; c++) begin
            found = 1'b0;
            while (j < f.clusters.size() && !found) begin
              found = (f.clusters[j] == got[position + c]);
              j = j + 1;
            end
            if (!found) begin
              return $sformatf("cluster %0d of link %0d in crossing %0d was never sent", c, k, seq);
            end
          end
        end else begin
          for (int c = 0; c < counts[k] && position + c < kept; c++) begin
            if (got[position + c] != f.clusters[c]) begin
              return $sformatf("crossing %0d position %0d: got %h, expected link %0d cluster %0d = %h", seq,
                               position + c, got[position + c], k, c, f.clusters[c]);
            end
          end
        end
        position = position + counts[k];
      end
    end

    // frames that should have been used
    for (int l = 0; l < 12; l++) begin
      lane = lanes[l];
      foreach (lane.frames[i]) begin
        f = lane.frames[i];
        if (f.seq <= seq && f != used[l] && (f.kind == KIND_USE || f.kind == KIND_PARTIAL)) begin
          return $sformatf("frame of link %0d crossing %0d was lost (event %0d status %0d)", l, f.seq, seq,
                           status[l]);
        end
      end
    end

    if (commit) begin
      fresh = 1'b0;
      timed = 1'b1;
      push_max = 0;
      for (int l = 0; l < 12; l++) begin
        if (used[l] != null) begin
          if (used[l].kind == KIND_USE && used[l].id >= resync_mark) begin
            fresh = 1'b1;
          end
          if (used[l].kind != KIND_USE || used[l].t_push_ps == 0) begin
            timed = 1'b0;
          end else if (used[l].t_push_ps > push_max) begin
            push_max = used[l].t_push_ps;
          end
        end
        if (status[l] == 2'b11) begin
          missing_seen = missing_seen + 1;
          timed = 1'b0;
        end
        if (status[l] == 2'b10) begin
          truncated_seen = truncated_seen + 1;
        end
        if (l == partial_link && counts[l] < used[l].clusters.size()) begin
          partial_short = partial_short + 1;
        end
        keep = {};
        lane = lanes[l];
        foreach (lane.frames[i]) begin
          if (lane.frames[i].seq > seq) begin
            keep.push_back(lane.frames[i]);
          end
        end
        lane.frames = keep;
      end
      if (fresh) begin
        resync_allowed = 1'b0;
      end
      last_seq = seq;
      if (latency_on && timed && push_max > 0) begin
        record_latency(header_edge - cycle0_edge(push_max), seq);
      end
    end
    return "";
  endfunction

  function automatic void record_latency(longint latency, int seq);
    if (latency_count == 0) begin
      latency_min = latency;
      latency_max = latency;
    end else begin
      if (latency != latency_min || latency != latency_max) begin
        fail($sformatf("crossing %0d latency %0d cycles differs from earlier events (%0d to %0d)", seq, latency,
                       latency_min, latency_max));
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    latency_count = latency_count + 1;
  endfunction

  function automatic void check_event(bit [63:0] rows[$], longint header_edge);
    bit [63:0] header;
    bit [1:0] status[12];
    bit [14:0] got[$];
    bit [15:0] word;
    int crossing;
    int kept;
    int received;
    int seq;
    int first;
    string problem;
    string first_problem;
    bit matched;
    header = rows[0];
    crossing = int'(header[61:56]);
    kept = int'(header[55:49]);
    received = int'(header[48:39]);
    events_seen = events_seen + 1;
    if (header[38]) begin
      fail($sformatf("crossing %0d sets the overflow bit, which the base keeps at 0", crossing));
    end
    if (header[37:24] != 0) begin
      fail($sformatf("crossing %0d sets reserved header bits %h", crossing, header[37:24]));
    end
    for (int k = 0; k < 12; k++) begin
      status[k] = header[2 * k +: 2];
      if (status[k] == 2'b10) begin
        truncated_status[k] = truncated_status[k] + 1;
      end
      if (!reg_enable[k] && status[k] != 2'b00) begin
        fail($sformatf("crossing %0d: disabled link %0d has status %0d", crossing, k, status[k]));
      end
      if (reg_enable[k] && status[k] == 2'b00) begin
        fail($sformatf("crossing %0d: enabled link %0d is marked disabled", crossing, k));
      end
    end
    for (int p = 0; p < 4 * (rows.size() - 1); p++) begin
      word = rows[1 + p / 4][16 * (p % 4) +: 16];
      if (p < kept) begin
        if (!word[15]) begin
          fail($sformatf("crossing %0d position %0d lacks the cluster marker", crossing, p));
        end
        if (word[14:11] == 4'hF) begin
          fail($sformatf("crossing %0d position %0d holds cluster %h of a frame that must be discarded", crossing,
                         p, word[14:0]));
        end
        got.push_back(word[14:0]);
      end else if (word != 16'h0000) begin
        fail($sformatf("crossing %0d unused position %0d holds %h", crossing, p, word));
      end
    end
    if (got.size() < kept) begin
      return;
    end

    if (!resync_allowed) begin
      seq = last_seq + 1;
      if (seq % 64 != crossing) begin
        fail($sformatf("event of crossing %0d, expected crossing %0d", crossing, seq % 64));
        return;
      end
      problem = match_event(seq, status, got, kept, received, header_edge, 1'b1);
      if (problem != "") begin
        fail(problem);
        last_seq = seq;
      end
    end else begin
      first = last_seq + 1 + ((crossing - (last_seq + 1)) % 64 + 64) % 64;
      matched = 1'b0;
      first_problem = "";
      for (seq = first; seq <= max_seq_sent && !matched; seq += 64) begin
        problem = match_event(seq, status, got, kept, received, header_edge, 1'b0);
        if (problem == "") begin
          matched = 1'b1;
          void'(match_event(seq, status, got, kept, received, header_edge, 1'b1));
        end else if (first_problem == "") begin
          first_problem = problem;
        end else begin
          first_problem = {first_problem, "; then ", problem};
        end
      end
      if (!matched) begin
        fail($sformatf("event of crossing %0d (kept %0d, received %0d) matches nothing sent: %s", crossing, kept,
                       received, (first_problem == "") ? "no later crossing was sent" : first_problem));
      end
    end
    event_packet[last_seq] = packets_seen;
    last_event_edge = header_edge;
  endfunction

  // REPLY CHECK
  function automatic void check_reply(bit [63:0] row);
    bench_access a;
    int index;
    bit [11:0] expected;
    replies_seen = replies_seen + 1;
    index = -1;
    foreach (access_q[i]) begin
      if (index < 0 && access_q[i].kind != KIND_NEVER && access_q[i].tag == row[56:50]) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("reply with tag %0d matches no access sent", row[56:50]));
      return;
    end
    for (int i = 0; i < index; i++) begin
      if (access_q[i].kind == KIND_USE) begin
        fail($sformatf("access with tag %0d got no reply", access_q[i].tag));
      end
      if (access_q[i].full_drop) begin
        sticky_pending = 1'b1;
      end
    end
    a = access_q[index];
    for (int i = 0; i <= index; i++) begin
      void'(access_q.pop_front());
    end
    if (sticky_pending) begin
      status_flag = 1'b1;
      sticky_pending = 1'b0;
    end
    if (a.write) begin
      reg_write(a.address, a.data);
    end
    expected = reg_value(a.address);
    reply_packet[a.tag] = packets_seen;
    if (row[61:57] != a.address || row[49] != a.write) begin
      fail($sformatf("reply tag %0d: address %0d write %0d, expected %0d %0d", a.tag, row[61:57], row[49],
                     a.address, a.write));
    end
    if (row[11:0] != expected) begin
      fail($sformatf("reply tag %0d address %0d: value %h, expected %h", a.tag, a.address, row[11:0], expected));
    end
    if (row[48] != status_flag) begin
      fail($sformatf("reply tag %0d: overflow flag %0d, expected %0d", a.tag, row[48], status_flag));
    end
    if (row[47:12] != 0) begin
      fail($sformatf("reply tag %0d sets reserved bits", a.tag));
    end
  endfunction

  // STREAM MONITOR
  bit judge = 1'b0;
  int ready_mode = READY_LOW;
  int ready_percent = 100;
  bit ready_phase = 1'b0;
  bit in_packet = 1'b0;
  int rows_expected = 0;
  bit [63:0] packet_rows[$];
  longint packet_edge = 0;
  bit stalled = 1'b0;
  bit [63:0] stalled_data = '0;
  bit stalled_last = 1'b0;
  int packets_cut = 0;
  int idle_ready_cycles = 0;
  longint last_progress_ps = 0;
  int bubble_rows = 0;
  bit measure_on = 1'b0;
  longint measure_first_edge = 0;
  longint measure_last_edge = 0;
  longint measure_clusters = 0;
  bit measure_done = 1'b0;
  bit measure_arm = 1'b0;

  always @(negedge core_clk) begin : stream_monitor
    bit valid;
    bit last;
    bit ready;
    bit [63:0] data;
    valid = m_axis_tvalid;
    last = m_axis_tlast;
    data = m_axis_tdata;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = (rnd() % 100) < unsigned'(ready_percent);
      default: begin
        ready = ready_phase;
        ready_phase = !ready_phase;
      end
    endcase
    m_axis_tready = ready;
    if (measure_arm && ready) begin
      measure_arm = 1'b0;
      measure_on = 1'b1;
      measure_clusters = 0;
      measure_first_edge = core_edges + 1;
    end
    if (judge) begin
      if (!core_rst_n) begin
        if (valid) begin
          fail("m_axis_tvalid is high during core reset");
        end
        stalled = 1'b0;
        if (in_packet) begin
          packets_cut = packets_cut + 1;
          in_packet = 1'b0;
        end
      end else begin
        if (stalled) begin
          if (!valid) begin
            fail("m_axis_tvalid fell before the row was taken");
          end else if (data != stalled_data || last != stalled_last) begin
            fail("a row changed while m_axis_tready was low");
          end
        end
        stalled = valid && !ready;
        stalled_data = data;
        stalled_last = last;
        if (bubble_rows > 0 && ready) begin
          if (!valid) begin
            fail($sformatf("idle cycle in a buffered backlog with m_axis_tready high, %0d rows left", bubble_rows));
            bubble_rows = 0;
          end else begin
            bubble_rows = bubble_rows - 1;
          end
        end
        if (valid && ready) begin
          take_row(data, last, core_edges + 1);
          idle_ready_cycles = 0;
        end else if (in_packet && ready) begin
          idle_ready_cycles = idle_ready_cycles + 1;
          if (idle_ready_cycles == 20000) begin
            fail("an open packet made no progress for 20000 cycles with m_axis_tready high");
          end
        end
      end
    end
  end

  function automatic void take_row(bit [63:0] data, bit last, longint edge_index);
    int kept;
    last_progress_ps = now_ps();
    if (!in_packet) begin
      case (data[63:62])
        2'b10: begin
          kept = int'(data[55:49]);
          if (kept > 64) begin
            fail($sformatf("header row with %0d kept clusters", kept));
            kept = 64;
          end
          rows_expected = 1 + (kept + 3) / 4;
        end
        2'b11: rows_expected = 1;
        default: begin
          fail($sformatf("packet starts with row type %0d", data[63:62]));
          return;
        end
      endcase
      in_packet = 1'b1;
      packet_rows = {};
      packet_edge = edge_index;
    end else if (measure_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (data[16 * lane + 15]) begin
          measure_clusters = measure_clusters + 1;
        end
      end
    end
    packet_rows.push_back(data);
    if (packet_rows.size() == rows_expected) begin
      if (!last) begin
        fail($sformatf("m_axis_tlast is low on the last row (%0d) of a packet", rows_expected));
      end
      in_packet = 1'b0;
      packets_seen = packets_seen + 1;
      if (packet_rows[0][63:62] == 2'b10) begin
        check_event(packet_rows, packet_edge);
      end else begin
        check_reply(packet_rows[0]);
      end
      if (measure_on) begin
        measure_last_edge = edge_index;
        check_drained(edge_index);
      end
    end else if (last) begin
      fail($sformatf("m_axis_tlast on row %0d of a packet of %0d rows", packet_rows.size(), rows_expected));
      in_packet = 1'b0;
    end
  endfunction

  // The backlog has drained when no complete crossing is waiting at the end of a packet.
  function automatic void check_drained(longint edge_index);
    int s;
    bit due;
    s = last_seq + 1;
    due = seq_pushed.exists(s) && seq_pushed[s] == 12 && cycle0_edge(seq_push_max[s]) + LATENCY_LIMIT <= edge_index;
    if (!due) begin
      measure_on = 1'b0;
      measure_done = 1'b1;
    end
  endfunction

  // WATCHDOG
  longint run_limit_ps = 2_000_000_000;

  initial begin : watchdog
    forever begin
      wait_ps(1_000_000);
      if (now_ps() > run_limit_ps) begin
        $display("BENCH FAIL: watchdog, run %s exceeded %0d us", test_name, run_limit_ps / 1_000_000);
        $finish;
      end
      if (judge && outstanding_frames() + outstanding_accesses() > 0 && ready_mode != READY_LOW
          && now_ps() - last_progress_ps > 200_000_000) begin
        $display("BENCH FAIL: watchdog, no stream transfer for 200 us with %0d frames and %0d accesses due",
                 outstanding_frames(), outstanding_accesses());
        $finish;
      end
    end
  end

  // COMMON STEPS
  task automatic link_wait(int cycles);
    repeat (cycles) @(negedge link_clk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_links_idle();
    while (max_slots(12'hFFF) > 0) begin
      @(negedge link_clk);
    end
    link_wait(2);
  endtask

  task automatic pace(int backlog);
    while (max_slots(12'hFFF) > backlog) begin
      @(negedge link_clk);
    end
  endtask

  task automatic wait_quiet(longint limit_ns = 400_000);
    longint start;
    wait_links_idle();
    start = now_ps();
    while ((outstanding_frames() > 0 || outstanding_accesses() > 0 || in_packet || m_axis_tvalid)
           && now_ps() - start < limit_ns * 1000) begin
      core_wait(4);
    end
    if (now_ps() - start >= limit_ns * 1000) begin
      fail($sformatf("stream did not drain: %0d frames and %0d accesses still due", outstanding_frames(),
                     outstanding_accesses()));
    end
    core_wait(20);
  endtask

  task automatic reset_both_initial(int core_cycles, int link_cycles);
    wait_ps(1000);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    @(posedge core_clk);
    judge = 1'b1;
    fork
      begin
        repeat (core_cycles - 1) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (link_cycles) @(posedge link_clk);
        @(negedge link_clk);
        link_rst_n = 1'b1;
      end
    join
    wait_ps(RECOVERY_PS);
    last_progress_ps = now_ps();
  endtask

  // First access after a reset: 1 a crossing, 2 a read, either of which may be lost.
  int first_access = 0;
  bit reset_keeps = 1'b0;   // frames already retired stay due across a link reset

  function automatic void push_first_access();
    if (first_access == 1) begin
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, 1 + (k % 3), KIND_MAYBE));
      end
      next_seq = next_seq + 1;
    end else if (first_access == 2) begin
      void'(send_access(1'b0, 1, 0, KIND_MAYBE));
    end
  endfunction

  task automatic reset_pulse(int kind, int core_cycles, int link_cycles);
    if (kind != RESET_LINK) begin
      @(posedge core_clk);
      wait_ps(core_period_ps / 4);
      model_defaults();
    end
    if (!reset_keeps) begin
      mark_outstanding_maybe();
    end
    request_resync();
    if (kind != RESET_LINK) begin
      core_rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      link_rst_n = 1'b0;
    end
    fork
      begin
        if (kind != RESET_LINK) begin
          repeat (core_cycles) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (kind != RESET_CORE) begin
          repeat (link_cycles) @(posedge link_clk);
          link_slots_clear();
          push_first_access();
          @(negedge link_clk);
          link_rst_n = 1'b1;
        end
      end
    join
    if (kind == RESET_CORE) begin
      link_slots_clear();
      if (first_access != 0) begin
        void'(send_access(1'b0, 1, 0, KIND_MAYBE));
      end
    end
  endtask

  // Words still waiting at a reset are dropped, and their frames may be lost.
  function automatic void link_slots_clear();
    bench_lane lane;
    for (int k = 0; k < 12; k++) begin
      lane = lanes[k];
      lane.slots = {};
    end
  endfunction

  task automatic config_write(int address, int data);
    void'(send_access(1'b1, address, data, KIND_USE));
  endtask

  task automatic config_read(int address);
    void'(send_access(1'b0, address, 0, KIND_USE));
  endtask

  // Accesses are sent with at most four outstanding, the depth the interface grants.
  task automatic config_wait(longint limit_ns = 100_000);
    longint start;
    start = now_ps();
    while (outstanding_accesses() > 0 && now_ps() - start < limit_ns * 1000) begin
      core_wait(4);
    end
    if (outstanding_accesses() > 0) begin
      fail($sformatf("%0d configuration accesses got no reply", outstanding_accesses()));
    end
  endtask

  task automatic config_throttle();
    while (outstanding_accesses() >= 4) begin
      core_wait(2);
    end
  endtask

  int counts[12];

  function automatic void random_counts(int low, int high);
    for (int k = 0; k < 12; k++) begin
      counts[k] = rand_range(low, high);
    end
  endfunction

  function automatic void fixed_counts(int n);
    for (int k = 0; k < 12; k++) begin
      counts[k] = n;
    end
  endfunction

  function automatic void send_crossing(int kind, int mask = 12'hFFF, int gap = 1, int max_pause = 0);
    align_links(12'hFFF);
    for (int k = 0; k < 12; k++) begin
      if (mask[k]) begin
        void'(send_frame(k, next_seq, counts[k], kind, -1, 1'b0, 1'b0, gap, rand_range(0, max_pause)));
      end
    end
    next_seq = next_seq + 1;
  endfunction

  // Random sizes, mostly short
  function automatic void mixed_counts();
    int pick;
    for (int k = 0; k < 12; k++) begin
      pick = rand_range(0, 9);
      if (pick < 5) begin
        counts[k] = rand_range(0, 8);
      end else if (pick < 8) begin
        counts[k] = rand_range(9, 24);
      end else begin
        counts[k] = rand_range(25, 63);
      end
    end
  endfunction

  // Rows of the event that crossing seq will give with every link present.
  function automatic int rows_of_counts();
    int total;
    total = 0;
    for (int k = 0; k < 12; k++) begin
      total = total + counts[k];
    end
    if (total > 64) begin
      total = 64;
    end
    return 1 + (total + 3) / 4;
  endfunction

  bit background_on = 1'b0;
  int background_kind = KIND_USE;
  int background_low = 0;
  int background_high = 6;
  int background_space = 4;

  task automatic background_traffic();
    forever begin
      if (background_on) begin
        random_counts(background_low, background_high);
        send_crossing(background_kind);
        pace(2);
        link_wait(background_space);
      end else begin
        link_wait(1);
      end
    end
  endtask

  task automatic settle(int timeout_cycles);
    config_write(1, timeout_cycles);
    config_wait();
  endtask

  // RUN: ORDINARY TRAFFIC
  task automatic run_traffic();
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    for (int i = 0; i < 90; i++) begin
      if (i == 30) begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
      end
      if (i == 60) begin
        ready_mode = READY_ALTERNATE;
      end
      mixed_counts();
      send_crossing(KIND_USE, 12'hFFF, (i % 7 == 3) ? 2 : 1, (i % 5 == 0) ? 12 : 3);
      pace(4);
    end
    wait_quiet();
    ready_mode = READY_HIGH;
    for (int i = 0; i < 20; i++) begin
      random_counts(0, 3);
      send_crossing(KIND_USE, 12'hFFF, 1, 2);
      pace(0);
      link_wait(rand_range(0, 30));
    end
    wait_quiet();

    // Link 11 holds back each group of four crossings, so the other links
    // queue theirs and the events reach the compactor back to back.
    for (int group = 0; group < 10; group++) begin
      align_links(12'hFFF);
      for (int i = 0; i < 4; i++) begin
        compactor_shape((group + i) % 5);
        for (int k = 0; k < 12; k++) begin
          void'(send_frame(k, next_seq, counts[k], KIND_USE, -1, 1'b0, 1'b0, 1, (k == 11 && i == 0) ? 240 : 0));
        end
        next_seq = next_seq + 1;
      end
      pace(0);
    end
    wait_quiet();
  endtask

  // Event shapes for the compactor, link 11 short in each. An event with no
  // kept cluster follows one with 64.
  function automatic void compactor_shape(int shape);
    fixed_counts(0);
    case (shape)
      // exactly 64 kept
      0: begin
        fixed_counts(6);
        counts[10] = 4;
        counts[11] = 0;
      end
      // 88 offered, the frames past the 64th skipped
      2: begin
        fixed_counts(8);
        counts[11] = 0;
      end
      // lanes 0 and 3 drain at half rate, lanes 1 and 2 share their rows
      3: begin
        counts[0] = 24;
        counts[1] = 1;
        counts[2] = 3;
        counts[3] = 24;
        counts[4] = 12;
      end
      // one row from three lanes
      4: begin
        counts[5] = 1;
        counts[7] = 2;
        counts[11] = 1;
      end
      // shape 1 keeps no cluster
      default: begin
      end
    endcase
  endfunction

  // RUN: CONFIGURATION
  task automatic run_config();
    bit [11:0] value;
    int applied_early;
    int applied_late;
    int seq;
    bench_access a;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;

    // defaults of every address
    for (int address = 0; address < 32; address++) begin
      config_throttle();
      config_read(address);
    end
    config_wait();

    // write and read back every address
    for (int address = 0; address < 32; address++) begin
      value = 12'(rnd());
      if (address == 0) begin
        value = value | 12'h001;
      end
      if (address == 1) begin
        value = value | 12'h100;
      end
      if (address == 8) begin
        value = value & 12'hFFE;
      end
      config_throttle();
      config_write(address, value);
      config_throttle();
      config_read(address);
    end
    config_wait();
    config_write(0, 12'hFFF);
    config_write(1, 12'h400);
    config_wait();

    // traffic under changing layer maps
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 0) begin
        config_write(2 + rand_range(0, 3), 12'(rnd()));
        config_wait();
      end
      random_counts(0, 6);
      send_crossing(KIND_USE);
      pace(0);
    end
    wait_quiet();
    for (int m = 0; m < 4; m++) begin
      config_write(2 + m, (m == 0) ? 12'h210 : (m == 1) ? 12'h543 : (m == 2) ? 12'h876 : 12'hBA9);
    end
    config_wait();

    // layer map write swept across a retire
    applied_early = 0;
    applied_late = 0;
    for (int backlog = 0; backlog < 2; backlog++) begin
      for (int offset = -12; offset <= 12; offset += (backlog == 0) ? 1 : 3) begin
        wait_quiet();
        if (backlog != 0) begin
          ready_mode = READY_LOW;
          for (int i = 0; i < 15; i++) begin
            fixed_counts(1);
            send_crossing(KIND_USE);
          end
          pace(0);
          link_wait(60);
        end
        fixed_counts(2);
        align_links(12'hFFF);
        seq = next_seq;
        for (int k = 0; k < 11; k++) begin
          void'(send_frame(k, seq, 2, KIND_USE));
        end
        // link 11 closes the crossing 30 link cycles later, the write lands offset cycles from it
        void'(send_frame(11, seq, 2, KIND_USE, -1, 1'b0, 1'b0, 1, 30));
        next_seq = next_seq + 1;
        push_idle(0, 26 + offset);
        a = send_access(1'b1, 2, (offset % 2 == 0) ? 12'h21C : 12'h210, KIND_USE);
        if (backlog != 0) begin
          pace(0);
          link_wait(40);
          ready_mode = READY_HIGH;
        end
        wait_quiet();
        if (event_packet.exists(seq) && reply_packet.exists(a.tag)) begin
          if (reply_packet[a.tag] < event_packet[seq]) begin
            applied_early = applied_early + 1;
          end else begin
            applied_late = applied_late + 1;
          end
        end
      end
    end
    $display("layer map sweep: applied before the retire %0d times, after it %0d times", applied_early, applied_late);
    if (applied_early == 0 || applied_late == 0) begin
      fail("the layer map sweep did not reach both sides of a retire");
    end
    config_write(2, 12'h210);
    config_wait();

    // burst of four during a long packet
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    fixed_counts(40);
    send_crossing(KIND_USE);
    pace(0);
    while (!in_packet) begin
      core_wait(1);
    end
    for (int i = 0; i < 4; i++) begin
      void'(send_access(i % 2, 1 + (i % 2), 12'h3F0 + i, KIND_USE));
    end
    wait_quiet();
    ready_mode = READY_HIGH;
    config_write(1, 12'h400);
    config_write(2, 12'h210);
    config_wait();

    // burst of six while every descriptor is held by back-pressure
    ready_mode = READY_LOW;
    for (int i = 0; i < 18; i++) begin
      fixed_counts(1);
      send_crossing(KIND_USE);
    end
    pace(0);
    link_wait(100);
    for (int i = 0; i < 6; i++) begin
      void'(send_access(1'b0, 8, 0, (i < 4) ? KIND_USE : KIND_NEVER, 0, 1'b0, i >= 4));
    end
    pace(0);
    link_wait(100);
    ready_mode = READY_HIGH;
    wait_quiet();
    config_read(8);
    config_wait();
    if (!status_flag) begin
      fail("the configuration overflow flag was not set by the dropped accesses");
    end
    config_write(8, 12'h001);
    config_read(8);
    config_read(0);
    config_wait();
    if (status_flag) begin
      fail("the configuration overflow flag did not clear");
    end
  endtask

  // RUN: ERROR CLASSES

  // Link 11 holds back crossing x while link 2 sends x to x+4 at full rate.
  // Frames x to x+3, less the 8 words staged from x, leave room for exactly
  // the pair words of x+4, whose odd last word follows the word before it by
  // two link cycles. That word must be dropped (x+4 truncated), never written
  // over the unread words of x.
  task automatic last_word_full_buffer();
    int sizes[2][6] = '{'{0, 63, 63, 63, 63, 17}, '{55, 59, 59, 43, 60, 49}};
    int written_last[2] = '{16, 48};
    bench_frame f;
    bench_frame first;
    bit [11:0] timeout;
    bit [63:0] rows[$];
    bit [63:0] first_rows[$];
    bit [63:0] last_rows[$];
    bit [63:0] header;
    bit [15:0] word;
    int rows_left;
    int seq;
    int wrong;
    int position;
    longint start;
    timeout = reg_timeout;
    config_write(1, 12'h400);
    config_wait();
    for (int pass = 0; pass < 2; pass++) begin

      // lead crossing, complete
      fixed_counts(0);
      counts[2] = sizes[pass][0];
      send_crossing(KIND_USE);
      wait_quiet();

      // link 11 skips crossing x, the others end each crossing with link 2
      seq = next_seq;
      align_links(12'hFFF);
      for (int i = 0; i < 5; i++) begin
        f = send_frame(2, seq + i, sizes[pass][i + 1], (i < 4) ? KIND_USE : KIND_PARTIAL);
        if (i == 0) begin
          first = f;
        end
        for (int k = 0; k < 12; k++) begin
          if (k != 2 && (k != 11 || i > 0)) begin
            void'(send_frame(k, seq + i, 0, KIND_USE, -1, 1'b0, 1'b0, 1, slots_of(2) - slots_of(k) - 2));
          end
        end
      end
      next_seq = seq + 5;

      // packets of crossings x and x+4
      rows_left = 0;
      first_rows = {};
      last_rows = {};
      start = now_ps();
      while (last_rows.size() == 0 && now_ps() - start < 100_000_000) begin
        @(negedge core_clk);
        wait_ps(1000);
        if (m_axis_tvalid && m_axis_tready) begin
          if (rows_left == 0) begin
            rows = {};
            rows_left = (m_axis_tdata[63:62] == 2'b10) ? 1 + (int'(m_axis_tdata[55:49]) + 3) / 4 : 1;
          end
          rows.push_back(m_axis_tdata);
          rows_left = rows_left - 1;
          if (rows_left == 0 && rows[0][63:62] == 2'b10) begin
            if (rows[0][61:56] == 6'(seq)) begin
              first_rows = rows;
            end
            if (rows[0][61:56] == 6'(seq + 4)) begin
              last_rows = rows;
            end
          end
        end
      end
      if (first_rows.size() == 0 || last_rows.size() == 0) begin
        fail($sformatf("events of crossings %0d and %0d did not both leave", seq % 64, (seq + 4) % 64));
        continue;
      end

      // crossing x keeps its own clusters
      header = first_rows[0];
      if (header[5:4] != 2'b01 || header[23:22] != 2'b11 || int'(header[48:39]) != sizes[pass][1]) begin
        fail($sformatf("crossing %0d: link 2 status %0d, link 11 status %0d, %0d clusters, expected 1, 3, %0d",
                       seq % 64, header[5:4], header[23:22], header[48:39], sizes[pass][1]));
      end
      wrong = 0;
      position = -1;
      for (int c = 0; c < first.clusters.size(); c++) begin
        word = (1 + c / 4 < first_rows.size()) ? first_rows[1 + c / 4][16 * (c % 4) +: 16] : 16'h0000;
        if (word != {1'b1, first.clusters[c]}) begin
          wrong = wrong + 1;
          if (position < 0) begin
            position = c;
          end
        end
      end
      if (wrong != 0) begin
        fail($sformatf("crossing %0d: %0d clusters of link 2 differ from those sent, the first at position %0d",
                       seq % 64, wrong, position));
      end

      // crossing x+4 loses its last word
      header = last_rows[0];
      $display("last word at a full link buffer: crossing %0d link 2 status %0d with %0d of %0d clusters",
               (seq + 4) % 64, header[5:4], header[48:39], sizes[pass][5]);
      if (header[5:4] != 2'b10 || int'(header[48:39]) != written_last[pass]) begin
        fail($sformatf("crossing %0d: link 2 status %0d with %0d clusters, expected truncated with %0d",
                       (seq + 4) % 64, header[5:4], header[48:39], written_last[pass]));
      end
      wait_quiet();
    end
    config_write(1, timeout);
    config_wait();
  endtask

  task automatic run_errors();
    bench_frame f;
    int seq;
    int truncated;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    settle(150);

    // normal start
    for (int i = 0; i < 4; i++) begin
      random_counts(0, 5);
      send_crossing(KIND_USE);
      pace(0);
    end
    wait_quiet();

    // bad header parity loses the frame of link 4
    random_counts(1, 5);
    align_links(12'hFFF);
    for (int k = 0; k < 12; k++) begin
      void'(send_frame(k, next_seq, counts[k], KIND_USE, -1, 1'b0, k == 4));
    end
    next_seq = next_seq + 1;
    random_counts(1, 5);
    send_crossing(KIND_USE);
    random_counts(1, 5);
    send_crossing(KIND_USE);
    wait_quiet();

    // short frame closed by the next header, and on link 0 by a configuration header
    random_counts(2, 6);
    align_links(12'hFFF);
    for (int k = 0; k < 12; k++) begin
      if (k == 2 || k == 0) begin
        void'(send_frame(k, next_seq, 10, KIND_USE, 6));
      end else begin
        void'(send_frame(k, next_seq, counts[k], KIND_USE));
      end
    end
    next_seq = next_seq + 1;
    void'(send_access(1'b0, 0, 0, KIND_USE));
    random_counts(1, 3);
    send_crossing(KIND_USE);
    wait_quiet();

    // short frames that end on a single cluster, on every link
    align_links(12'hFFF);
    for (int k = 0; k < 12; k++) begin
      void'(send_frame(k, next_seq, 12, KIND_USE, 1 + 2 * (k % 5)));
    end
    next_seq = next_seq + 1;
    random_counts(1, 3);
    for (int k = 0; k < 12; k += 2) begin
      counts[k] = 0;
    end
    send_crossing(KIND_USE);
    wait_quiet();

    // configuration frames on links 1 to 11 whose fields would read as an
    // empty event frame of the next crossing are dropped
    align_links(12'hFFF);
    for (int k = 1; k < 12; k++) begin
      bit [15:0] header;
      header = {2'b11, 6'(next_seq), 7'(k % 2), 1'b0};
      header[0] = ^header[15:1];
      push_word(k, header, -1, 1);
      push_word(k, 16'h0000, -1, 1);
    end
    random_counts(1, 4);
    send_crossing(KIND_USE);
    wait_quiet();

    // long frame on link 7, truncation bit on link 9
    random_counts(1, 4);
    align_links(12'hFFF);
    for (int k = 0; k < 12; k++) begin
      if (k == 7) begin
        void'(send_frame(k, next_seq, 5, KIND_USE, 9));
      end else if (k == 9) begin
        void'(send_frame(k, next_seq, 7, KIND_USE, -1, 1'b1));
      end else begin
        void'(send_frame(k, next_seq, counts[k], KIND_USE));
      end
    end
    next_seq = next_seq + 1;
    random_counts(1, 3);
    send_crossing(KIND_USE);
    wait_quiet();

    // late frame on link 3 followed at once by its on-time frame
    seq = next_seq;
    random_counts(1, 4);
    align_links(12'hFFF);
    for (int k = 0; k < 12; k++) begin
      if (k != 3) begin
        void'(send_frame(k, seq, counts[k], KIND_USE));
      end
    end
    push_idle(3, 160);
    void'(send_frame(3, seq, 3, KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
    align_links(12'hFFF);
    random_counts(1, 4);
    next_seq = seq + 1;
    send_crossing(KIND_USE);
    random_counts(1, 4);
    send_crossing(KIND_USE);
    wait_quiet();

    // frames out of order on link 8: crossing s+1, then s while event s still
    // waits, then s after event s has timed out; link 8 is missing from event
    // s, event s+1 holds only its own frame, and both late frames are discarded
    for (int late_after = 0; late_after < 2; late_after++) begin
      seq = next_seq;
      random_counts(1, 4);
      align_links(12'hFFF);
      for (int k = 0; k < 12; k++) begin
        if (k != 8) begin
          void'(send_frame(k, seq, counts[k], KIND_USE));
        end
      end
      void'(send_frame(8, seq + 1, 4, KIND_USE));
      if (late_after == 0) begin
        void'(send_frame(8, seq, 4, KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
      end
      while (!event_packet.exists(seq) || last_seq < seq) begin
        core_wait(4);
      end
      if (late_after != 0) begin
        void'(send_frame(8, seq, 4, KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
        wait_links_idle();
      end
      align_links(12'hFFF);
      random_counts(1, 4);
      for (int k = 0; k < 12; k++) begin
        if (k != 8) begin
          void'(send_frame(k, seq + 1, counts[k], KIND_USE));
        end
      end
      next_seq = seq + 2;
      random_counts(1, 4);
      send_crossing(KIND_USE);
      random_counts(1, 4);
      send_crossing(KIND_USE);
      wait_quiet();
    end

    // two frames of one crossing on links 1 to 11 while link 0 is late: the
    // first is used, the second is discarded and the next crossing follows
    // without a timeout
    seq = next_seq;
    align_links(12'hFFF);
    for (int k = 1; k < 12; k++) begin
      void'(send_frame(k, seq, rand_range(1, 4), KIND_USE));
      void'(send_frame(k, seq, 3, KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
      void'(send_frame(k, seq + 1, rand_range(1, 4), KIND_USE));
    end
    void'(send_frame(0, seq, rand_range(1, 4), KIND_USE, -1, 1'b0, 1'b0, 1, 60));
    void'(send_frame(0, seq + 1, rand_range(1, 4), KIND_USE));
    next_seq = seq + 2;
    wait_quiet();

    // configuration frame on link 3 is dropped
    void'(send_access(1'b1, 1, 12'h00A, KIND_NEVER, 3));
    random_counts(1, 4);
    send_crossing(KIND_USE);
    wait_quiet();

    // disabled link with traffic
    config_write(0, 12'hFBF);
    config_wait();
    for (int i = 0; i < 10; i++) begin
      random_counts(0, 6);
      align_links(12'hFFF);
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, counts[k], (k == 6) ? KIND_NEVER : KIND_USE));
      end
      next_seq = next_seq + 1;
      pace(2);
    end

    // the disabled link's frames of other crossings end with the event's last frames
    for (int i = 0; i < 6; i++) begin
      align_links(12'hFFF);
      for (int k = 0; k < 12; k++) begin
        if (k == 6) begin
          void'(send_frame(k, next_seq + ((i % 2 == 0) ? 9 : -9), 2, KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
        end else begin
          void'(send_frame(k, next_seq, 2, KIND_USE));
        end
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_quiet();
    config_write(0, 12'hFFF);
    config_wait();
    for (int i = 0; i < 3; i++) begin
      random_counts(0, 4);
      send_crossing(KIND_USE);
    end
    wait_quiet();

    // link 5 is disabled while its frames of the build crossing and the two
    // after it wait in its head buffer: the event shows link 5 disabled and
    // all three frames are discarded
    seq = next_seq;
    align_links(12'hFFF);
    push_idle(0, 16);
    void'(send_access(1'b1, 0, 12'hFDF, KIND_USE));
    push_idle(0, 12);
    void'(send_frame(0, seq, 2, KIND_USE));
    for (int k = 1; k < 12; k++) begin
      if (k == 5) begin
        for (int j = 0; j < 3; j++) begin
          void'(send_frame(5, seq + j, 1, KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
        end
      end else begin
        void'(send_frame(k, seq, rand_range(1, 3), KIND_USE));
      end
    end
    next_seq = seq + 1;
    wait_quiet();
    config_write(0, 12'hFFF);
    config_wait();
    for (int i = 0; i < 3; i++) begin
      random_counts(0, 4);
      send_crossing(KIND_USE);
    end
    wait_quiet();

    // full link buffer truncates frames of link 5, then of link 10
    for (int pass = 0; pass < 2; pass++) begin
      int full_link;
      int other_link;
      int short_before;
      full_link = (pass == 0) ? 5 : 10;
      other_link = (pass == 0) ? 4 : 11;
      config_write(0, (1 << full_link) | (1 << other_link));
      config_write(1, 12'hFFF);
      config_wait();
      seq = next_seq;
      short_before = partial_short;
      for (int i = 0; i < 6; i++) begin
        void'(send_frame(full_link, seq + i, 63, (i < 3) ? KIND_USE : KIND_PARTIAL));
      end
      wait_links_idle();
      link_wait(80);
      for (int i = 0; i < 6; i++) begin
        void'(send_frame(other_link, seq + i, 1, KIND_USE));
      end
      next_seq = seq + 6;
      wait_quiet();
      if (partial_short == short_before) begin
        fail($sformatf("no frame of link %0d was truncated by a full link buffer", full_link));
      end
    end
    config_write(0, 12'hFFF);
    config_write(1, 150);
    config_wait();
    random_counts(1, 4);
    send_crossing(KIND_USE);
    wait_quiet();

    last_word_full_buffer();

    // every link disabled during traffic, then a link reset, then one link enabled
    background_kind = KIND_USE;
    background_on = 1'b1;
    link_wait(200);
    background_kind = KIND_MAYBE;
    request_resync();
    config_write(0, 12'h000);
    config_wait();
    background_kind = KIND_NEVER;
    link_wait(40);
    seq = events_seen;
    wait_ps(10_000_000);
    reset_pulse(RESET_LINK, 4, 8);
    wait_ps(10_000_000);
    if (events_seen != seq) begin
      fail($sformatf("%0d events were sent with every link disabled", events_seen - seq));
    end
    background_on = 1'b0;
    wait_links_idle();
    config_write(0, 12'h080);
    config_wait();
    for (int i = 0; i < 8; i++) begin
      random_counts(1, 5);
      align_links(12'hFFF);
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, counts[k], (k == 7) ? KIND_USE : KIND_NEVER));
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_quiet();
    config_write(0, 12'hFFF);
    config_wait();
    for (int i = 0; i < 4; i++) begin
      random_counts(0, 5);
      send_crossing(KIND_USE);
    end
    wait_quiet();

    // every link disabled for a long time with traffic and no reset, then one
    // link enabled: none of its frames may lose clusters to a full link buffer
    config_write(0, 12'h000);
    config_wait();
    seq = events_seen;
    for (int i = 0; i < 50; i++) begin
      random_counts(4, 12);
      align_links(12'hFFF);
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, counts[k], KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_links_idle();
    wait_ps(2_000_000);
    if (events_seen != seq) begin
      fail($sformatf("%0d events were sent with every link disabled", events_seen - seq));
    end
    request_resync();
    config_write(0, 12'h080);
    config_wait();
    // The scoreboard takes these frames as possibly cut by a full buffer, so
    // that it goes on checking order and content; the count below judges them.
    truncated = truncated_status[7];
    for (int i = 0; i < 10; i++) begin
      random_counts(4, 12);
      align_links(12'hFFF);
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, counts[k], (k == 7) ? KIND_PARTIAL : KIND_NEVER, -1, 1'b0, 1'b0, 1, 0,
                         k != 7));
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_quiet();
    if (truncated_status[7] != truncated) begin
      fail($sformatf("%0d of 10 frames of link 7 lost clusters to a full link buffer after every link was disabled",
                     truncated_status[7] - truncated));
    end
    config_write(0, 12'hFFF);
    config_wait();
    random_counts(0, 5);
    send_crossing(KIND_USE);
    wait_quiet();
  endtask

  // RUN: HEADER QUEUE OVERFLOW UNDER A LONG STALL
  task automatic run_guard();
    int seq;
    longint release_ps;
    int kind;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    settle(40);
    for (int i = 0; i < 3; i++) begin
      fixed_counts(4);
      send_crossing(KIND_USE);
    end
    wait_quiet();

    ready_mode = READY_LOW;
    seq = next_seq;
    for (int i = 0; i < 92; i++) begin
      if (i == 16) begin
        request_resync();
      end
      kind = (i < 16) ? KIND_USE : KIND_MAYBE;
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, 4, kind, (k == 3 && i >= 16) ? 2 : -1, 1'b0, (k == 1 && i == 3)));
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    ready_mode = READY_HIGH;
    release_ps = now_ps();
    for (int i = 0; i < 140; i++) begin
      kind = (now_ps() - release_ps > 8_000_000) ? KIND_USE : KIND_MAYBE;
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, 4, kind));
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_quiet();

    // a core reset while the guard holds every lane
    ready_mode = READY_LOW;
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, 4, KIND_MAYBE));
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_links_idle();
    reset_pulse(RESET_CORE, 4, 4);
    ready_mode = READY_HIGH;
    wait_ps(BOUND_PS);
    for (int i = 0; i < 4; i++) begin
      random_counts(0, 6);
      send_crossing(KIND_USE);
    end
    wait_quiet();

    // minimum resets swept over the release of the guard, which drains a
    // backlog of empty events after m_axis_tready rises; the offsets span the
    // drain, the drained report and the release of the lanes
    for (int offset = 12; offset <= 42; offset += 3) begin
      for (int kind = 0; kind < 2; kind++) begin
        ready_mode = READY_LOW;
        fixed_counts(0);
        for (int i = 0; i < 30; i++) begin
          send_crossing(KIND_MAYBE);
        end
        wait_links_idle();
        link_wait(4);
        ready_mode = READY_HIGH;
        core_wait(offset);
        reset_pulse(kind, 4, 4);
        // the lanes may wait for the compactor before the recovery bound starts
        wait_ps(3 * BOUND_PS);
        for (int i = 0; i < 2; i++) begin
          random_counts(0, 4);
          send_crossing(KIND_USE);
        end
        wait_quiet(40_000);
      end
    end
  endtask

  // SHORT PACKET BACKLOG
  // Backlogs of header-only events, of events of 0 and 1 cluster in turn and
  // of replies and header-only events in turn are released with ready held
  // high, and every ready cycle up to the last row must transfer a row.
  task automatic short_packet_backlog();
    int rows;
    int cycles;
    int transfers;
    ready_mode = READY_HIGH;
    settle(3000);
    for (int pattern = 0; pattern < 3; pattern++) begin
      wait_quiet();
      ready_mode = READY_LOW;
      rows = 0;
      for (int i = 0; i < 16; i++) begin
        fixed_counts(0);
        if (pattern == 1 && i % 2 == 1) begin
          counts[i % 12] = 1;
        end
        if (pattern == 2 && i % 2 == 0) begin
          config_read(1);
          rows = rows + 1;
        end else begin
          send_crossing(KIND_USE);
          rows = rows + rows_of_counts();
        end
      end
      wait_links_idle();
      core_wait(1000);

      // ready rises at the next falling edge, where the count starts
      wait_ps(1000);
      ready_mode = READY_HIGH;
      cycles = 0;
      transfers = 0;
      while (transfers < rows && cycles < 4 * rows) begin
        @(negedge core_clk);
        wait_ps(1000);
        if (m_axis_tready) begin
          cycles = cycles + 1;
          if (m_axis_tvalid) begin
            transfers = transfers + 1;
          end
        end
      end
      $display("short packet backlog %0d: %0d rows in %0d cycles", pattern, transfers, cycles);
      if (transfers != rows || cycles != rows) begin
        fail($sformatf("short packet backlog %0d: %0d of %0d rows left in %0d cycles, expected one a cycle",
                       pattern, transfers, rows, cycles));
      end
    end
    wait_quiet();
    settle(12'h400);
  endtask

  // RUN: BACK-PRESSURE
  task automatic run_backpressure();
    int rows;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_LOW;
      rows = 0;
      for (int i = 0; i < 16; i++) begin
        if (round == 0) begin
          random_counts(0, 63);
        end else begin
          random_counts(0, 3);
        end
        rows = rows + rows_of_counts();
        send_crossing(KIND_USE);
        pace(8);
      end
      wait_links_idle();
      wait_ps(6_000_000);
      bubble_rows = rows;
      ready_mode = READY_HIGH;
      wait_quiet();
      if (bubble_rows != 0) begin
        fail($sformatf("backlog of %0d rows did not leave one a cycle", rows));
      end
      $display("backlog of 16 events, %0d rows, left one row a cycle", rows);
    end

    ready_mode = READY_RANDOM;
    for (int i = 0; i < 60; i++) begin
      if (i % 10 == 0) begin
        ready_percent = rand_range(15, 95);
      end
      mixed_counts();
      send_crossing(KIND_USE, 12'hFFF, 1, 4);
      pace(4);
    end
    wait_quiet();
    ready_mode = READY_ALTERNATE;
    for (int i = 0; i < 40; i++) begin
      random_counts(2, 16);
      send_crossing(KIND_USE);
      pace(2);
    end
    wait_quiet();
    short_packet_backlog();
  endtask

  // RUN: EACH RESET ALONE IN MID-TRAFFIC
  task automatic lone_reset(int kind);
    int seq;
    int cycles;
    background_kind = KIND_USE;
    background_on = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_ps(3_000_000);
    while (!in_packet || packet_rows.size() < 2) begin
      core_wait(1);
    end
    ready_mode = READY_HIGH;
    background_kind = KIND_MAYBE;
    background_on = 1'b0;
    first_access = (kind == RESET_CORE) ? 2 : 1;
    reset_pulse(kind, 8, 8);
    wait_ps(RECOVERY_PS);
    wait_quiet(20_000);

    // a frame sent inside a long reset is ignored
    wait_links_idle();
    first_access = 0;
    fork
      reset_pulse(kind, 40, 40);
      begin
        link_wait(8);
        fixed_counts(2);
        send_crossing(KIND_NEVER);
      end
    join
    wait_ps(RECOVERY_PS);
    if (kind != RESET_LINK) begin
      settle(200);
    end
    background_kind = KIND_USE;
    background_on = 1'b1;
    wait_ps(4_000_000);
    background_on = 1'b0;
    wait_quiet();
  endtask

  // A lone link reset acts two link edges after link_rst_n falls, so a
  // crossing whose entries are pushed at the first or second edge after the
  // fall is still built whole. Each case runs with the last words on an even
  // and on an odd link edge, counted from the release of the link reset
  // before, since that release sets the phase of the buffers' write slot. In
  // one of the four runs the odd lanes hold their last words through the
  // reset.
  task automatic link_reset_at_push();
    bench_frame f;
    longint release_ps;
    int pad;
    first_access = 1;
    wait_quiet();
    reset_pulse(RESET_LINK, 4, 4);
    release_ps = now_ps();
    wait_ps(RECOVERY_PS);
    for (int step = 0; step < 4; step++) begin
      wait_quiet();
      fixed_counts(3);
      @(posedge link_clk);
      pad = int'(((now_ps() + LINK_PERIOD_PS / 2 - release_ps) / LINK_PERIOD_PS + 6 + step) % 2);
      for (int k = 0; k < 12; k++) begin
        push_idle(k, pad);
      end
      for (int k = 0; k < 11; k++) begin
        void'(send_frame(k, next_seq, counts[k], KIND_USE));
      end
      f = send_frame(11, next_seq, counts[11], KIND_USE);
      next_seq = next_seq + 1;
      while (f.t_push_ps == 0) begin
        @(negedge link_clk);
      end
      wait_ps(f.t_push_ps - LINK_PERIOD_PS / 2 - (step / 2) * LINK_PERIOD_PS - now_ps());
      reset_keeps = 1'b1;
      reset_pulse(RESET_LINK, 4, 4);
      reset_keeps = 1'b0;
      release_ps = now_ps();
      wait_ps(RECOVERY_PS);
      wait_quiet(20_000);
    end
  endtask

  task automatic run_reset_lone();
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    settle(200);
    background_low = 0;
    background_high = 12;
    background_space = 2;
    lone_reset(RESET_LINK);
    lone_reset(RESET_CORE);
    lone_reset(RESET_BOTH);

    // link reset with several events buffered and a packet open
    settle(200);
    ready_mode = READY_LOW;
    for (int i = 0; i < 10; i++) begin
      random_counts(4, 12);
      send_crossing(KIND_USE);
      pace(4);
    end
    wait_links_idle();
    wait_ps(2_000_000);
    ready_mode = READY_ALTERNATE;
    while (!in_packet || packet_rows.size() < 3) begin
      core_wait(1);
    end
    first_access = 1;
    reset_keeps = 1'b1;
    reset_pulse(RESET_LINK, 4, 4);
    reset_keeps = 1'b0;
    wait_ps(RECOVERY_PS);
    wait_quiet(20_000);
    ready_mode = READY_HIGH;
    for (int i = 0; i < 5; i++) begin
      random_counts(0, 8);
      send_crossing(KIND_USE);
      pace(2);
    end
    wait_quiet();
    link_reset_at_push();
  endtask

  // Recovery after a reset in a sweep: a crossing and an access that must be taken.
  task automatic recover(int kind);
    wait_ps(RECOVERY_PS);
    if (kind != RESET_LINK) begin
      settle(200);
    end
    random_counts(0, 4);
    send_crossing(KIND_USE);
    config_read(0);
    wait_quiet(40_000);
  endtask

  // RUN: MINIMUM-LENGTH RESETS
  task automatic run_reset_min();
    bench_frame f;
    longint target;
    longint release_ps;
    reset_both_initial(4, 4);
    ready_mode = READY_HIGH;
    settle(200);
    random_counts(0, 6);
    send_crossing(KIND_USE);
    wait_quiet();

    // from a random busy state
    background_low = 0;
    background_high = 20;
    background_space = 0;
    for (int i = 0; i < 9; i++) begin
      background_kind = KIND_USE;
      background_on = 1'b1;
      ready_mode = READY_RANDOM;
      ready_percent = rand_range(20, 90);
      wait_ps(longint'(rand_range(500, 3000)) * 1000);
      background_kind = KIND_MAYBE;
      background_on = 1'b0;
      ready_mode = READY_HIGH;
      first_access = 1 + (i % 2);
      reset_pulse(i % 3, 4, 4);
      recover(i % 3);
    end

    // in each cycle of the crossing of a header and an access
    first_access = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 17; offset++) begin
        wait_links_idle();
        random_counts(1, 3);
        align_links(12'hFFF);
        void'(send_access(1'b0, 2, 0, KIND_MAYBE));
        for (int k = 0; k < 11; k++) begin
          void'(send_frame(k, next_seq, counts[k], KIND_MAYBE));
        end
        f = send_frame(11, next_seq, 3, KIND_MAYBE, -1, 1'b0, 1'b0, 1, 8);
        next_seq = next_seq + 1;
        while (f.t_push_ps == 0) begin
          @(negedge link_clk);
        end
        target = f.t_push_ps - 3 * LINK_PERIOD_PS + offset * core_period_ps + core_period_ps / 3;
        wait_ps(target - now_ps());
        reset_pulse(kind, 4, 4);
        recover(kind);
      end
    end

    // a frame that starts within two link cycles of the end of a minimum core
    // reset is dropped, on one lane or on all, and the crossings sent after the
    // recovery bound come whole
    for (int i = 0; i < 8; i++) begin
      wait_quiet();
      wait_ps(longint'(rnd() % 7000));
      reset_pulse(RESET_CORE, 4, 4);
      release_ps = now_ps();
      for (int k = 0; k < 12; k++) begin
        if (i % 2 == 1 || k == (5 * i) % 12) begin
          void'(send_frame(k, next_seq, 20, KIND_NEVER, -1, 1'b0, 1'b0, 1, (i / 2) % 2, 1'b1));
        end
      end
      next_seq = next_seq + 1;
      push_idle(0, int'((release_ps + BOUND_PS - now_ps()) / LINK_PERIOD_PS) + 1 - slots_of(0));
      for (int j = 0; j < 2; j++) begin
        random_counts(0, 6);
        send_crossing(KIND_USE);
      end
      wait_quiet();
    end

    // a core reset inside the restart handshake of a link reset, then traffic
    // from the recovery bound on
    for (int offset = 0; offset <= 24; offset++) begin
      wait_links_idle();
      random_counts(0, 10);
      send_crossing(KIND_MAYBE);
      link_wait(rand_range(0, 24));
      reset_pulse(RESET_LINK, 4, 4);
      core_wait(offset);
      reset_pulse(RESET_CORE, 4, 4);
      wait_ps(BOUND_PS);
      for (int j = 0; j < 2; j++) begin
        random_counts(0, 6);
        send_crossing(KIND_USE);
      end
      config_read(0);
      wait_quiet(40_000);
    end
  endtask

  // RUN: RESETS AROUND A RETIRE AND AT EVERY WORD OF A FRAME
  task automatic run_reset_sweep();
    bench_frame f;
    longint target;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    settle(200);
    first_access = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -4; offset <= 20; offset++) begin
        wait_links_idle();
        random_counts(4, 12);
        align_links(12'hFFF);
        for (int k = 0; k < 11; k++) begin
          void'(send_frame(k, next_seq, counts[k], KIND_MAYBE));
        end
        f = send_frame(11, next_seq, 4, KIND_MAYBE, -1, 1'b0, 1'b0, 1, 12);
        next_seq = next_seq + 1;
        while (f.t_push_ps == 0) begin
          @(negedge link_clk);
        end
        target = cycle0_edge(f.t_push_ps);
        target = CORE_START_PS + (target - 1 + offset) * core_period_ps - core_period_ps / 2;
        wait_ps(target - now_ps());
        reset_pulse(kind, 4, 4);
        recover(kind);
      end
      for (int word = 0; word < 18; word++) begin
        wait_links_idle();
        random_counts(1, 3);
        align_links(12'hFFF);
        for (int k = 0; k < 12; k++) begin
          void'(send_frame(k, next_seq, (k == 6) ? 8 : counts[k], KIND_MAYBE));
        end
        next_seq = next_seq + 1;
        link_wait(word);
        wait_ps(1000);
        reset_pulse(kind, 4, 4);
        recover(kind);
      end
    end
  endtask

  // RUN: RESTART ROUNDS
  task automatic core_pin_low();
    model_defaults();
    mark_outstanding_maybe();
    request_resync();
    core_rst_n = 1'b0;
  endtask

  task automatic link_pin_low();
    mark_outstanding_maybe();
    request_resync();
    link_slots_clear();
    link_rst_n = 1'b0;
  endtask

  task automatic core_pin_pulse(longint length_ps);
    core_pin_low();
    wait_ps(length_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic link_pin_pulse(longint length_ps);
    link_pin_low();
    wait_ps(length_ps);
    link_rst_n = 1'b1;
  endtask

  // Crossings and a read sent after the recovery bound must all come. A case
  // that fails is reported once, and a reset of both domains clears it.
  task automatic restart_check(string name, int step, output bit failed);
    int errors;
    errors = fail_count;
    wait_ps(BOUND_PS);
    for (int i = 0; i < 2; i++) begin
      random_counts(0, 6);
      send_crossing(KIND_USE);
    end
    config_read(0);
    wait_quiet(40_000);
    failed = fail_count != errors;
    if (failed) begin
      $display("restart case %s, step %0d: traffic did not flow after the resets", name, step);
      reset_pulse(RESET_BOTH, 8, 8);
      wait_ps(RECOVERY_PS);
      last_progress_ps = now_ps();
    end
  endtask

  // Both pins are low together and released skew_ps apart, the core pin first
  // for a positive skew.
  task automatic common_release(longint skew_ps);
    @(posedge core_clk);
    wait_ps(core_period_ps / 3);
    core_pin_low();
    link_pin_low();
    wait_ps(8 * LINK_PERIOD_PS);
    if (skew_ps >= 0) begin
      core_rst_n = 1'b1;
      wait_ps(skew_ps);
      link_rst_n = 1'b1;
    end else begin
      link_rst_n = 1'b1;
      wait_ps(-skew_ps);
      core_rst_n = 1'b1;
    end
  endtask

`ifdef BENCH_RELEASE_SKEW
  // Zero-delay simulation releases the own and the both-domain reset
  // synchronizers of one common release at the same edge. This build holds
  // each both-domain synchronizer low for one more cycle of its clock, as
  // metastability can in silicon, by forcing its last stage. The force ends
  // after the third edge because Verilator gives the stage its driven value
  // at the release. The sign-off bench never reaches inside the design, so
  // it runs without this define.
  task automatic skewed_release();
    force dut.u_both_reset_link.stage2 = 1'b0;
    force dut.u_both_reset_core.stage2 = 1'b0;
    common_release(0);
    fork
      begin
        repeat (3) @(posedge link_clk);
        @(negedge link_clk);
        release dut.u_both_reset_link.stage2;
      end
      begin
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        release dut.u_both_reset_core.stage2;
      end
    join
  endtask
`endif

  // Link reset, then two core resets in the round that it starts, the second
  // just after the core side has acknowledged the round. Both requests must
  // reach the link side before it runs again, within 4 link cycles (50.0 ns)
  // of the acknowledge. A second reset of the minimum length raises its
  // request 7 core cycles (50.0 ns) after the acknowledge at the earliest, so
  // the sweep also uses a second pulse of 3.5 core cycles. In silicon a
  // synchronizer that resolves late can close that gap.
  task automatic kicks_in_round(int phase, int offset, longint second_ps);
    wait_links_idle();
    @(posedge core_clk);
    wait_ps(phase * LINK_PERIOD_PS / 8);
    link_pin_pulse(4 * LINK_PERIOD_PS);
    wait_ps(100);
    core_pin_pulse(4 * core_period_ps);
    repeat (offset) @(posedge core_clk);
    wait_ps(core_period_ps / 4);
    core_pin_pulse(second_ps);
  endtask

  // A link reset starts a round, and a core reset, a second link reset and
  // another core reset follow each other at once. The core side acknowledges
  // the round while the link side is held in reset, and both core requests
  // reach the link side before it runs again.
  task automatic kicks_around_link_reset(longint delay_ps);
    wait_links_idle();
    @(negedge link_clk);
    link_pin_pulse(4 * LINK_PERIOD_PS);
    wait_ps(delay_ps);
    core_pin_pulse(4 * core_period_ps);
    wait_ps(100);
    link_pin_pulse(4 * LINK_PERIOD_PS);
    wait_ps(100);
    core_pin_pulse(4 * core_period_ps);
  endtask

  task automatic run_reset_rounds();
    bit failed;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    random_counts(0, 6);
    send_crossing(KIND_USE);
    wait_quiet();

    // common release of both pins
    failed = 1'b0;
    for (int step = 0; step <= 20 && !failed; step++) begin
      common_release(longint'(step - 10) * LINK_PERIOD_PS / 10);
      restart_check("common release", step, failed);
    end
`ifdef BENCH_RELEASE_SKEW
    failed = 1'b0;
    for (int step = 0; step < 4 && !failed; step++) begin
      link_wait(step);
      skewed_release();
      restart_check("skewed synchronizer release", step, failed);
    end
`endif

    // two core requests within one round
    for (int length = 0; length < 2; length++) begin
      failed = 1'b0;
      for (int step = 0; step < 48 && !failed; step++) begin
        kicks_in_round(step % 8, 3 + step / 8, (length == 0) ? 4 * core_period_ps : 7 * core_period_ps / 2);
        restart_check((length == 0) ? "two core resets in a round" : "two core resets in a round, short second",
                      step, failed);
      end
    end

    // core requests on both sides of a link reset
    failed = 1'b0;
    for (int step = 0; step < 30 && !failed; step++) begin
      kicks_around_link_reset(40_000 + 3_000 * step);
      restart_check("core resets around a link reset", step, failed);
    end
  endtask

  // RUN: FULL LOAD
  task automatic full_load(int size, int crossings);
    for (int i = 0; i < crossings; i++) begin
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, size, KIND_USE, -1, 1'b0, 1'b0, 1, (i == 0) ? k % 3 : 0));
      end
      next_seq = next_seq + 1;
      pace(2 * size + 2);
    end
    wait_quiet();
    $display("full load at %0d clusters a frame: %0d crossings delivered", size, crossings);
  endtask

  // PART OF THE FULL LOAD RUN: EVENTS QUEUED BEHIND A TIMEOUT
  // Frames of no cluster on every link at full load, and every third
  // crossing one link leaves its frame out and stays idle for its two link
  // cycles. The event of that crossing retires at the timeout of 4 cycles,
  // and the complete events queued behind it must then retire every other
  // cycle, or the header queues fill and the guard drops crossings. An event
  // that keeps no cluster has one header row, which the output sends after
  // the done mark of the event before, so from the second event behind the
  // timeout on the rows follow the retires two cycles apart.
  task automatic full_load_timeouts();
    int first;
    int skipped[int];
    longint header_at[int];
    int seen;
    bit watching;
    int paired;
    longint bound;
    settle(4);
    first = next_seq;
    seen = last_seq;
    paired = 0;
    watching = 1'b1;

    // header rows two cycles apart while events are queued
    fork
      while (watching) begin
        @(posedge core_clk);
        if (last_seq != seen) begin
          seen = last_seq;
          header_at[seen] = last_event_edge;
          if (header_at.exists(seen - 1) && !skipped.exists(seen) && !skipped.exists(seen - 1)) begin
            bound = cycle0_edge(seq_push_max[seen]) + LATENCY_LIMIT;
            if (header_at[seen - 1] + 2 >= bound) begin
              bound = header_at[seen - 1] + 2;
              paired = paired + 1;
            end
            if (header_at[seen] > bound) begin
              fail($sformatf("crossing %0d left %0d cycles after crossing %0d, although it was complete",
                             seen, header_at[seen] - header_at[seen - 1], seen - 1));
            end
          end
        end
      end
    join_none

    for (int i = 0; i < 90; i++) begin
      for (int k = 0; k < 12; k++) begin
        if (i % 3 == 1 && k == (i / 3) % 12) begin
          skipped[next_seq] = k;
          push_idle(k, 2);
        end else begin
          void'(send_frame(k, next_seq, 0, KIND_USE));
        end
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_quiet();
    watching = 1'b0;

    for (int s = first; s < next_seq; s++) begin
      if (!header_at.exists(s)) begin
        fail($sformatf("full load with timeouts: crossing %0d never left", s));
      end
    end
    $display("full load with timeouts: %0d crossings, %0d left out by one link, %0d events queued behind a retire",
             next_seq - first, skipped.size(), paired);
    if (paired == 0) begin
      fail("full load with timeouts queued no event behind a retire");
    end
  endtask

  task automatic run_full_load();
    int size;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    random_counts(0, 3);
    send_crossing(KIND_USE);
    wait_quiet();
    if ($value$plusargs("clusters=%d", size)) begin
      full_load(size, 200);
    end else begin
      full_load(9, 200);
      full_load(20, 200);
      full_load(63, 200);
    end
    if (missing_seen != 0 || truncated_seen != 0) begin
      fail($sformatf("full load gave %0d missing and %0d truncated frames", missing_seen, truncated_seen));
    end
    full_load_timeouts();
  endtask

  // RUN: WORKLOAD
  int workload_done = 0;

  // Sizes are drawn so that the links stay within about one crossing of each other.
  task automatic workload_link(int link, int first_seq, int crossings);
    longint sent_slots;
    longint target;
    int n;
    sent_slots = 0;
    for (int i = 0; i < crossings; i++) begin
      target = 22 * (i + 1);
      n = rand_range(4, 16);
      if (sent_slots + 2 * (n + 1) - target > 12) begin
        n = rand_range(4, 9);
      end else if (sent_slots + 2 * (n + 1) - target < -12) begin
        n = rand_range(11, 16);
      end
      sent_slots = sent_slots + 2 * (n + 1);
      void'(send_frame(link, first_seq + i, n, KIND_USE));
      while (slots_of(link) > 1) begin
        @(negedge link_clk);
      end
    end
    workload_done = workload_done + 1;
  endtask

  task automatic run_workload();
    int first;
    real rate;
    longint cycles;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    random_counts(0, 3);
    send_crossing(KIND_USE);
    wait_quiet();

    ready_mode = READY_LOW;
    first = next_seq;
    next_seq = next_seq + 70;
    for (int k = 0; k < 12; k++) begin
      automatic int link = k;
      fork
        workload_link(link, first, 70);
      join_none
    end
    while (!(seq_pushed.exists(first + 18) && seq_pushed[first + 18] == 12)) begin
      core_wait(1);
    end
    core_wait(20);
    measure_arm = 1'b1;
    ready_mode = READY_HIGH;
    while (workload_done < 12) begin
      core_wait(8);
    end
    wait_quiet();
    if (!measure_done) begin
      fail("the workload backlog never drained");
    end else begin
      cycles = measure_last_edge - measure_first_edge + 1;
      rate = real'(measure_clusters) * 1.0e6 / (real'(cycles) * real'(core_period_ps));
      $display("workload: %0d clusters in %0d cycles after the release of m_axis_tready", measure_clusters,
               cycles);
      $display("FIGURE cluster_rate_msps %0.1f", rate);
    end
  endtask

  // PART OF THE LATENCY RUN: FIRST EVENT AFTER SYNC
  // LINK_ENABLE goes to 0 and then to SYNC_MASK, so the sequencer loads B
  // from the next crossing. Every enabled link ends its frame on one link
  // edge, and each disabled link ends a discarded frame 4 or 2 edges before
  // it, on it or 2 edges after it. The trials sweep these ends and the four
  // phases of that edge against the core clock.
  localparam int SYNC_MASK = 12'h7B7;
  localparam int SYNC_END_SLOT = 10;

  task automatic latency_after_sync();
    int ends[4] = '{-4, -2, 0, 2};
    int disabled[$];
    int seen[longint];
    int count;
    int phase;
    int end_slot;
    longint push_max;
    longint latency;
    bench_frame used[$];
    string disabled_ends;
    string summary;
    for (int k = 0; k < 12; k++) begin
      if (!SYNC_MASK[k]) begin
        disabled.push_back(k);
      end
    end

    for (int trial = 0; trial < 16; trial++) begin
      config_write(0, 12'h000);
      config_write(0, SYNC_MASK);
      config_wait();

      // Slots pushed just after a link edge are driven from the next one on,
      // so the last words are taken exactly SYNC_END_SLOT + 1 edges later.
      phase = trial % 4;
      @(posedge link_clk);
      while ((now_ps() - LINK_START_PS) / LINK_PERIOD_PS % 4 != phase) begin
        @(posedge link_clk);
      end
      used = {};
      for (int k = 0; k < 12; k++) begin
        if (SYNC_MASK[k]) begin
          count = rand_range(0, 3);
          used.push_back(send_frame(k, next_seq, count, KIND_USE, -1, 1'b0, 1'b0, 1, SYNC_END_SLOT - 2 * count));
        end
      end
      disabled_ends = "";
      foreach (disabled[j]) begin
        end_slot = SYNC_END_SLOT + ends[(j + trial / 4) % 4];
        count = rand_range(1, 3);
        void'(send_frame(disabled[j], next_seq + rand_range(-1, 1), count, KIND_NEVER, -1, 1'b0, 1'b0, 1,
                         end_slot - 2 * count, 1'b1));
        disabled_ends = $sformatf("%s %0d", disabled_ends, end_slot - SYNC_END_SLOT);
      end
      next_seq = next_seq + 1;
      wait_quiet();

      if (last_seq != next_seq - 1) begin
        fail($sformatf("crossing %0d after SYNC did not leave", next_seq - 1));
        continue;
      end
      push_max = 0;
      foreach (used[i]) begin
        if (used[i].t_push_ps > push_max) begin
          push_max = used[i].t_push_ps;
        end
      end
      latency = last_event_edge - cycle0_edge(push_max);
      if (seen.exists(latency)) begin
        seen[latency] = seen[latency] + 1;
      end else begin
        seen[latency] = 1;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("crossing %0d after SYNC: latency %0d cycles exceeds %0d (edge phase %0d, disabled ends%s)",
                       last_seq, latency, LATENCY_LIMIT, (phase + SYNC_END_SLOT + 1) % 4, disabled_ends));
      end
    end

    config_write(0, 12'hFFF);
    config_wait();
    summary = "";
    foreach (seen[cycles]) begin
      summary = $sformatf("%s, %0d cycles %0d times", summary, cycles, seen[cycles]);
    end
    $display("latency of the first event after SYNC%s", summary);
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int last;
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    random_counts(0, 3);
    send_crossing(KIND_USE);
    wait_quiet();
    latency_on = 1'b1;
    for (int i = 0; i < 80; i++) begin
      random_counts(0, 6);
      if (i % 9 == 0) begin
        fixed_counts(0);
      end
      last = rand_range(0, 11);
      align_links(12'hFFF);
      push_idle(0, rand_range(0, 7));
      align_links(12'hFFF);
      for (int k = 0; k < 12; k++) begin
        void'(send_frame(k, next_seq, counts[k], KIND_USE, -1, 1'b0, 1'b0, 1,
                         (k == last) ? rand_range(14, 30) : rand_range(0, 8)));
      end
      next_seq = next_seq + 1;
      wait_quiet();
    end
    latency_on = 1'b0;
    if (latency_count < 60) begin
      fail($sformatf("only %0d events gave a latency", latency_count));
    end else begin
      $display("latency over %0d events: %0d to %0d core cycles", latency_count, latency_min, latency_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
      end
    end
    latency_after_sync();
  endtask

  // MEASUREMENTS OUTSIDE THE SIGN-OFF RUNS (scripts/bench_room.sh)
  // lane_room: frames of +n= clusters on every link at full load, link 5
  // leaves out +skip= crossings in a row (one unless given) from the +at=
  // of 40 (the 21st unless given), TIMEOUT +tmo=,
  // EARLY_COMPLETE set with +early=1 (eco1 and eco2); prints how many of the
  // 40 crossings have no packet (the overflow guard drops crossings when a
  // lane runs out of room before the event completes).
  task automatic run_lane_room();
    int first;
    int lost;
    int n;
    int tmo;
    int skip;
    int at;
    int early;
    n = 0;
    tmo = 8;
    skip = 1;
    at = 20;
    early = 0;
    void'($value$plusargs("n=%d", n));
    void'($value$plusargs("tmo=%d", tmo));
    void'($value$plusargs("skip=%d", skip));
    void'($value$plusargs("at=%d", at));
    void'($value$plusargs("early=%d", early));
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    settle(150);
    if (early != 0) begin
      config_write(6, 12'h001);
    end
    settle(tmo);
    align_links(12'hFFF);
    first = next_seq;
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k < 12; k++) begin
        if (!(k == 5 && i >= at && i < at + skip)) begin
          void'(send_frame(k, next_seq, n, KIND_USE));
        end
      end
      align_links(12'hFFF);
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_links_idle();
    core_wait(tmo + 3000);
    lost = 0;
    for (int s = first; s < next_seq; s++) begin
      if (!event_packet.exists(s)) begin
        lost = lost + 1;
      end
    end
    $display("FIGURE lane_room n=%0d timeout=%0d skip=%0d at=%0d early=%0d lost=%0d", n, tmo, skip, at,
             early, lost);
    $finish;
  endtask

  // double_skip (on eco1 and eco2): EARLY_COMPLETE 1, TIMEOUT 4000, frames
  // of no cluster on every link at full load, 800 crossings, and each link
  // leaves out each crossing with probability +pct= percent, also two in a
  // row; prints the crossings without a packet.
  task automatic run_double_skip();
    int first;
    int skips;
    int doubles;
    int lost;
    int pct;
    bit left_out[12];
    bit left_before[12];
    pct = 2;
    void'($value$plusargs("pct=%d", pct));
    reset_both_initial(8, 8);
    ready_mode = READY_HIGH;
    settle(150);
    config_write(6, 12'h001);
    settle(4000);
    first = next_seq;
    skips = 0;
    doubles = 0;
    left_out = '{default: 1'b0};
    for (int i = 0; i < 800; i++) begin
      left_before = left_out;
      for (int k = 0; k < 12; k++) begin
        left_out[k] = i < 799 && rand_range(0, 99) < pct;
        if (left_out[k]) begin
          skips = skips + 1;
          doubles = doubles + int'(left_before[k]);
          push_idle(k, 2);
        end else begin
          void'(send_frame(k, next_seq, 0, KIND_USE));
        end
      end
      next_seq = next_seq + 1;
      pace(2);
    end
    wait_links_idle();
    core_wait(6000);
    lost = 0;
    for (int s = first; s < next_seq; s++) begin
      if (!event_packet.exists(s)) begin
        lost = lost + 1;
      end
    end
    $display("FIGURE double_skip pct=%0d crossings=%0d left_out=%0d twice_in_a_row=%0d lost=%0d", pct,
             next_seq - first, skips, doubles, lost);
    $finish;
  endtask

  // MAIN
  initial begin : main
    int seed;
    seed = 1;
    for (int k = 0; k < 12; k++) begin
      lanes[k] = new();
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rnd());
    fork
      background_traffic();
    join_none
    case (test_name)
      "traffic": begin
        run_limit_ps = 1_500_000_000;
        run_traffic();
      end
      "config": begin
        run_limit_ps = 1_500_000_000;
        run_config();
      end
      "errors": begin
        run_limit_ps = 1_500_000_000;
        run_errors();
      end
      "guard": begin
        run_limit_ps = 1_000_000_000;
        run_guard();
      end
      "backpressure": begin
        run_limit_ps = 1_500_000_000;
        run_backpressure();
      end
      "reset_lone": begin
        run_limit_ps = 1_500_000_000;
        run_reset_lone();
      end
      "reset_min": begin
        run_limit_ps = 2_000_000_000;
        run_reset_min();
      end
      "reset_sweep": begin
        run_limit_ps = 2_000_000_000;
        run_reset_sweep();
      end
      "reset_rounds": begin
        run_limit_ps = 1_500_000_000;
        run_reset_rounds();
      end
      "full_load": begin
        run_limit_ps = 1_500_000_000;
        run_full_load();
      end
      "workload": begin
        run_limit_ps = 500_000_000;
        run_workload();
      end
      "latency": begin
        run_limit_ps = 500_000_000;
        run_latency();
      end
      "lane_room": begin
        run_limit_ps = 200_000_000;
        run_lane_room();
      end
      "double_skip": begin
        run_limit_ps = 500_000_000;
        run_double_skip();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    background_on = 1'b0;
    ready_mode = READY_HIGH;
    wait_quiet();
    if (outstanding_frames() != 0 || outstanding_accesses() != 0) begin
      fail($sformatf("%0d frames and %0d accesses were never delivered", outstanding_frames(),
                     outstanding_accesses()));
    end
    if (events_seen == 0) begin
      fail("no event was delivered");
    end
    $display("run %s: %0d packets, %0d events, %0d replies, %0d cut by reset, %0d missing and %0d truncated links",
             test_name, packets_seen, events_seen, replies_seen, packets_cut, missing_seen, truncated_seen);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", fail_count);
    end
    $finish;
  endtask

endmodule
