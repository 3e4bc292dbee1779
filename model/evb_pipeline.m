-- Sequencer pipeline cycle by cycle: transport pipe, head buffers, lookahead states, retire and pop

-- SIZES
const
  LINKS: 2;
  DEPTH: 2;            -- header queue entries per lane
  MODULUS: 4;          -- crossing numbers on the wire
  WINDOW: 2;           -- front end stays within half the modulus of the oldest live crossing
  SLOTS: 2;            -- descriptor entries
  TIMEOUT: 2;          -- core cycles
  DATA_FRAMES: 2;      -- frames with words that one lane buffer holds

type
  Link: 0..LINKS-1;
  Ghost: 0..WINDOW;
  Wire: 0..MODULUS-1;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  QueueIndex: 0..DEPTH-1;
  QueueCount: 0..DEPTH;
  DataIndex: 0..DATA_FRAMES-1;
  DataCount: 0..DATA_FRAMES;
  Mask: 0..3;
  Timer: 0..TIMEOUT;

  State: enum { LATE, CURRENT, AHEAD };
  Status: enum { DISABLED, PRESENT, MISSING };
  Fate: enum { QUEUED, DISCARDED, USED };
  Kind: enum { EVENT, REPLY };
  Phase: enum { SYNC, LOAD, RUN };

  Entry: record
    valid: boolean;
    crossing: Ghost;
    words: boolean;
  end;

  Held: record         -- an entry of the head buffer with its registered states
    entry: Entry;
    now: State;        -- against the build crossing
    after: State;      -- against the build crossing plus one
  end;

  Aligner: record
    queue: array [QueueIndex] of Entry;
    count: QueueCount;
    stage1: Entry;
    stage2: Entry;
    head: Held;
    next: Held;
    skip: DataCount;
  end;

  DataFrame: record
    crossing: Ghost;
    fate: Fate;
  end;

  Descriptor: record
    kind: Kind;
    crossing: Ghost;
    first: boolean;
    status: array [Link] of Status;
    skip: array [Link] of DataCount;
    use: array [Link] of boolean;
    done: boolean;
    value: Mask;
  end;

var
  -- front end
  next_crossing: array [Link] of Ghost;
  held: Ghost;                        -- frame of the last link sent out of order later

  -- link side
  stop: boolean;                      -- overflow guard
  link_down: boolean;                 -- a link reset waits for the lane clear

  -- core side
  lane: array [Link] of Aligner;
  phase: Phase;
  build: Ghost;
  first: boolean;
  timer: Timer;
  enable: Mask;
  config_valid: boolean;
  config_value: Mask;
  post: Descriptor;                   -- retired last cycle, pushed this cycle
  post_valid: boolean;
  desc: array [Slot] of Descriptor;
  desc_count: SlotCount;
  data: array [Link] of array [DataIndex] of DataFrame;
  data_count: array [Link] of DataCount;

  -- stream checker
  out_mask: Mask;
  out_last: Ghost;

-- COMPARE
-- A common offset of all crossings changes no comparison, so the wire value is the residue.
function compare(g: Ghost; offset: 0..2): State;
var d: Wire;
begin
  d := (g % MODULUS + 2 * MODULUS - build % MODULUS - offset) % MODULUS;
  if d = 0 then return CURRENT; endif;
  if d < MODULUS / 2 then return AHEAD; endif;
  return LATE;
end;

function enabled(m: Mask; l: Link): boolean;
begin
  return ((m >> l) & 1) = 1;
end;

function empty_lane(l: Link): boolean;
begin
  return lane[l].count = 0 & !lane[l].stage1.valid & !lane[l].stage2.valid &
         !lane[l].head.entry.valid & !lane[l].next.entry.valid;
end;

function compactor_idle(): boolean;
begin
  if post_valid then return false; endif;
  for s: Slot do
    if s < desc_count & desc[s].kind = EVENT & !desc[s].done then return false; endif;
  endfor;
  return true;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_held(var h: Held);
begin
  undefine h;
  h.entry.valid := false;
end;

procedure clear_data(l: Link);
begin
  for i: DataIndex do undefine data[l][i]; endfor;
  data_count[l] := 0;
end;

procedure shift_data(l: Link);
begin
  for i: DataIndex do
    if i + 1 < data_count[l] then data[l][i] := data[l][i + 1]; else undefine data[l][i]; endif;
  endfor;
  data_count[l] := data_count[l] - 1;
end;

procedure mark_data(l: Link; g: Ghost; f: Fate);
var found: boolean;
begin
  found := false;
  for i: DataIndex do
    if !found & i < data_count[l] & data[l][i].crossing = g & data[l][i].fate = QUEUED then
      data[l][i].fate := f;
      found := true;
    endif;
  endfor;
  assert found "frame words not in the lane buffer";
end;

procedure flush_lane(l: Link);
begin
  for i: QueueIndex do clear_entry(lane[l].queue[i]); endfor;
  lane[l].count := 0;
  clear_entry(lane[l].stage1);
  clear_entry(lane[l].stage2);
  clear_held(lane[l].head);
  clear_held(lane[l].next);
  lane[l].skip := 0;
  for i: DataIndex do
    if i < data_count[l] & data[l][i].fate = QUEUED then data[l][i].fate := DISCARDED; endif;
  endfor;
end;

procedure enter_sync();
begin
  phase := SYNC;
  undefine build;
  timer := 0;
  first := true;
  for l: Link do
    undefine lane[l].head.now;
    undefine lane[l].head.after;
    undefine lane[l].next.now;
    undefine lane[l].next.after;
  endfor;
end;

procedure core_reset();
begin
  for l: Link do
    flush_lane(l);
    clear_data(l);
  endfor;
  enter_sync();
  enable := 3;
  out_mask := 3;
  config_valid := false;
  undefine config_value;
  undefine post;
  post_valid := false;
  for s: Slot do undefine desc[s]; endfor;
  desc_count := 0;
  stop := false;
  link_down := false;
end;

-- crossings are kept relative to the oldest live one
procedure normalize();
var low: Ghost;
begin
  low := WINDOW;
  for l: Link do
    if next_crossing[l] < low then low := next_crossing[l]; endif;
    for i: QueueIndex do
      if lane[l].queue[i].valid & lane[l].queue[i].crossing < low then low := lane[l].queue[i].crossing; endif;
    endfor;
    if lane[l].stage1.valid & lane[l].stage1.crossing < low then low := lane[l].stage1.crossing; endif;
    if lane[l].stage2.valid & lane[l].stage2.crossing < low then low := lane[l].stage2.crossing; endif;
    if lane[l].head.entry.valid & lane[l].head.entry.crossing < low then low := lane[l].head.entry.crossing; endif;
    if lane[l].next.entry.valid & lane[l].next.entry.crossing < low then low := lane[l].next.entry.crossing; endif;
    for i: DataIndex do
      if i < data_count[l] & data[l][i].crossing < low then low := data[l][i].crossing; endif;
    endfor;
  endfor;
  if !isundefined(held) & held < low then low := held; endif;
  if !isundefined(build) & build < low then low := build; endif;
  if !isundefined(out_last) & out_last < low then low := out_last; endif;
  if post_valid & post.kind = EVENT & post.crossing < low then low := post.crossing; endif;
  for s: Slot do
    if s < desc_count & desc[s].kind = EVENT & desc[s].crossing < low then low := desc[s].crossing; endif;
  endfor;
  if low > 0 then
    for l: Link do
      next_crossing[l] := next_crossing[l] - low;
      for i: QueueIndex do
        if lane[l].queue[i].valid then lane[l].queue[i].crossing := lane[l].queue[i].crossing - low; endif;
      endfor;
      if lane[l].stage1.valid then lane[l].stage1.crossing := lane[l].stage1.crossing - low; endif;
      if lane[l].stage2.valid then lane[l].stage2.crossing := lane[l].stage2.crossing - low; endif;
      if lane[l].head.entry.valid then lane[l].head.entry.crossing := lane[l].head.entry.crossing - low; endif;
      if lane[l].next.entry.valid then lane[l].next.entry.crossing := lane[l].next.entry.crossing - low; endif;
      for i: DataIndex do
        if i < data_count[l] then data[l][i].crossing := data[l][i].crossing - low; endif;
      endfor;
    endfor;
    if !isundefined(held) then held := held - low; endif;
    if !isundefined(build) then build := build - low; endif;
    if !isundefined(out_last) then out_last := out_last - low; endif;
    if post_valid & post.kind = EVENT then post.crossing := post.crossing - low; endif;
    for s: Slot do
      if s < desc_count & desc[s].kind = EVENT then desc[s].crossing := desc[s].crossing - low; endif;
    endfor;
  endif;
end;

-- ONE CORE CYCLE
procedure select(var h: Held; retire: boolean);
begin
  if h.entry.valid then
    if retire then
      h.now := h.after;
      h.after := compare(h.entry.crossing, 2);
    endif;
  endif;
end;

procedure refresh(var h: Held);
begin
  if h.entry.valid then
    h.now := compare(h.entry.crossing, 0);
    h.after := compare(h.entry.crossing, 1);
  endif;
end;

procedure arrive(l: Link; g: Ghost);
var room: boolean;
begin
  if !stop & !link_down then
    if lane[l].count = DEPTH then
      stop := true;
    else
      room := data_count[l] < DATA_FRAMES;
      lane[l].queue[lane[l].count].valid := true;
      lane[l].queue[lane[l].count].crossing := g;
      lane[l].queue[lane[l].count].words := room;
      lane[l].count := lane[l].count + 1;
      if room then
        data[l][data_count[l]].crossing := g;
        data[l][data_count[l]].fate := QUEUED;
        data_count[l] := data_count[l] + 1;
      endif;
    endif;
  endif;
end;

procedure compact();
var s: Slot;
    found: boolean;
begin
  found := false;
  for i: Slot do
    if !found & i < desc_count & desc[i].kind = EVENT & !desc[i].done then
      s := i;
      found := true;
    endif;
  endfor;
  if found then
    for l: Link do
      for k: DataIndex do
        if k < desc[s].skip[l] then
          assert data_count[l] > 0 & data[l][0].fate = DISCARDED "skipped words are not those of a discarded frame";
          shift_data(l);
        endif;
      endfor;
      if desc[s].use[l] then
        assert data_count[l] > 0 & data[l][0].fate = USED & data[l][0].crossing = desc[s].crossing
          "event words are not its own frame's";
        shift_data(l);
      endif;
    endfor;
    desc[s].done := true;
  endif;
end;

procedure leave();
begin
  if desc_count > 0 & desc[0].done then
    if desc[0].kind = REPLY then
      out_mask := desc[0].value;
    else
      for l: Link do
        assert (desc[0].status[l] = DISABLED) = !enabled(out_mask, l)
          "event built with settings other than those of the replies before it";
      endfor;
      if !desc[0].first & !isundefined(out_last) then
        assert desc[0].crossing = out_last + 1 "events leave out of crossing order";
      endif;
      out_last := desc[0].crossing;
    endif;
    for s: Slot do
      if s + 1 < desc_count then desc[s] := desc[s + 1]; else undefine desc[s]; endif;
    endfor;
    desc_count := desc_count - 1;
  endif;
end;

-- The compactor, the stream and the resets act between cycles in any order. That admits
-- more than one packet a cycle, a superset of what the output can do.
rule "event compacted"
  exists i: Slot do i < desc_count & desc[i].kind = EVENT & !desc[i].done endexists
==>
begin
  compact();
  normalize();
end;

rule "packet leaves"
  desc_count > 0 & desc[0].done
==>
begin
  leave();
  normalize();
end;

rule "lane clear"
  link_down & compactor_idle()
==>
begin
  for l: Link do clear_data(l); endfor;
  link_down := false;
end;

rule "link reset"
  true
==>
begin
  for l: Link do flush_lane(l); endfor;
  enter_sync();
  stop := false;
  link_down := true;
  normalize();
end;

rule "core reset"
  true
==>
begin
  core_reset();
  normalize();
end;

ruleset value: 0..1 do
  rule "configuration write"
    !config_valid
  ==>
  begin
    config_valid := true;
    config_value := value = 0 ? 3 : 1;
  end;
endruleset;

ruleset push0: 0..2; push1: 0..4 do
  rule "cycle"
    (push0 = 0 | next_crossing[0] < WINDOW) &
    (push1 = 0 | (push1 = 4 & !isundefined(held)) | (push1 = 3 & isundefined(held) & next_crossing[1] < WINDOW) |
     ((push1 = 1 | push1 = 2) & next_crossing[1] < WINDOW))
  ==>
  var expired: boolean;
      any_head: boolean;
      retire: boolean;
      apply: boolean;
      resolved: boolean;
      used: array [Link] of boolean;
      pop: array [Link] of boolean;
      fetch: array [Link] of boolean;
      d: Descriptor;
      head: Held;
      next: Held;
      incoming: Held;
      occupancy: 0..4;
  begin
      -- SEQUENCER
      expired := timer >= TIMEOUT;
      any_head := false;
      resolved := true;
      for l: Link do
        if enabled(enable, l) then
          if lane[l].head.entry.valid then any_head := true; endif;
          if !(lane[l].head.entry.valid & phase = RUN & lane[l].head.now = CURRENT) &
             !(expired & (!lane[l].head.entry.valid | (phase = RUN & lane[l].head.now = AHEAD))) then
            resolved := false;
          endif;
        endif;
      endfor;
      retire := phase = RUN & resolved & any_head & desc_count + (post_valid ? 1 : 0) < SLOTS;
      for l: Link do
        used[l] := retire & enabled(enable, l) & lane[l].head.entry.valid & lane[l].head.now = CURRENT;
        pop[l] := lane[l].head.entry.valid &
                  (used[l] | !enabled(enable, l) | (phase = RUN & lane[l].head.now = LATE));
      endfor;
      apply := config_valid & !retire & !post_valid & desc_count < SLOTS;

      -- DESCRIPTOR PUSH
      if post_valid then
        desc[desc_count] := post;
        desc_count := desc_count + 1;
      endif;
      if apply then
        undefine d;
        d.kind := REPLY;
        d.value := config_value;
        d.done := true;
        desc[desc_count] := d;
        desc_count := desc_count + 1;
        enable := config_value;
        config_valid := false;
        undefine config_value;
      endif;

      -- RETIRE
      undefine d;
      if retire then
        d.kind := EVENT;
        d.crossing := build;
        d.first := first;
        d.done := false;
        for l: Link do
          d.skip[l] := lane[l].skip;
          d.use[l] := false;
          if used[l] then
            assert lane[l].head.entry.crossing = build "event takes a frame of another crossing";
            d.status[l] := PRESENT;
            if lane[l].head.entry.words then
              mark_data(l, build, USED);
              d.use[l] := true;
            endif;
          elsif enabled(enable, l) then
            d.status[l] := MISSING;
          else
            d.status[l] := DISABLED;
          endif;
        endfor;
        post := d;
        post_valid := true;
      else
        undefine post;
        post_valid := false;
      endif;

      -- SKIP COUNTS
      for l: Link do
        if retire then lane[l].skip := 0; endif;
        if pop[l] & !used[l] & lane[l].head.entry.words then
          mark_data(l, lane[l].head.entry.crossing, DISCARDED);
          lane[l].skip := lane[l].skip + 1;
        endif;
      endfor;

      -- ALIGNERS
      for l: Link do
        occupancy := 0;
        if lane[l].stage1.valid then occupancy := occupancy + 1; endif;
        if lane[l].stage2.valid then occupancy := occupancy + 1; endif;
        if lane[l].head.entry.valid then occupancy := occupancy + 1; endif;
        if lane[l].next.entry.valid then occupancy := occupancy + 1; endif;
        fetch[l] := occupancy < 2 & lane[l].count > 0;

        head := lane[l].head;
        next := lane[l].next;
        if phase = RUN then
          select(head, retire);
          select(next, retire);
        endif;
        if pop[l] then
          head := next;
          clear_held(next);
        endif;
        if lane[l].stage2.valid then
          undefine incoming;
          incoming.entry := lane[l].stage2;
          if phase = RUN then
            incoming.now := compare(incoming.entry.crossing, retire ? 1 : 0);
            incoming.after := compare(incoming.entry.crossing, retire ? 2 : 1);
          endif;
          if !head.entry.valid then
            head := incoming;
          else
            assert !next.entry.valid "head buffer overrun";
            next := incoming;
          endif;
        endif;
        lane[l].head := head;
        lane[l].next := next;
        lane[l].stage2 := lane[l].stage1;
        if fetch[l] then
          lane[l].stage1 := lane[l].queue[0];
          for i: QueueIndex do
            if i + 1 < lane[l].count then lane[l].queue[i] := lane[l].queue[i + 1]; else clear_entry(lane[l].queue[i]); endif;
          endfor;
          lane[l].count := lane[l].count - 1;
        else
          clear_entry(lane[l].stage1);
        endif;
      endfor;

      -- BUILD CROSSING AND TIMEOUT
      if retire then
        build := build + 1;
        timer := 0;
        first := false;
      elsif phase = RUN & any_head & timer < TIMEOUT then
        timer := timer + 1;
      endif;
      if phase = LOAD then
        -- one cycle of full compares after a load, outside the loop
        for l: Link do
          refresh(lane[l].head);
          refresh(lane[l].next);
        endfor;
        phase := RUN;
      elsif phase = SYNC then
        for l: Link do
          if phase = SYNC & enabled(enable, l) & lane[l].head.entry.valid & !pop[l] then
            build := lane[l].head.entry.crossing;
            phase := LOAD;
          endif;
        endfor;
      endif;

      -- OVERFLOW GUARD
      if stop & forall l: Link do empty_lane(l) endforall then
        stop := false;
        enter_sync();
      endif;

    -- LINK SIDE
    if push0 = 1 then arrive(0, next_crossing[0]); endif;
    if push0 = 1 | push0 = 2 then next_crossing[0] := next_crossing[0] + 1; endif;
    if push1 = 1 then arrive(1, next_crossing[1]); endif;
    if push1 = 1 | push1 = 2 then next_crossing[1] := next_crossing[1] + 1; endif;
    if push1 = 3 then
      held := next_crossing[1];
      next_crossing[1] := next_crossing[1] + 1;
    endif;
    if push1 = 4 then
      arrive(1, held);
      undefine held;
    endif;

    normalize();
  end;
endruleset;

-- START
startstate
begin
  for l: Link do
    next_crossing[l] := 0;
    undefine lane[l];
    for i: QueueIndex do clear_entry(lane[l].queue[i]); endfor;
    lane[l].count := 0;
    clear_entry(lane[l].stage1);
    clear_entry(lane[l].stage2);
    clear_held(lane[l].head);
    clear_held(lane[l].next);
    lane[l].skip := 0;
    clear_data(l);
  endfor;
  undefine held;
  stop := false;
  link_down := false;
  undefine out_last;
  core_reset();
end;

-- PROPERTIES
invariant "every state the loop reads equals a fresh compare"
  phase != RUN | forall l: Link do
    (!lane[l].head.entry.valid |
      (lane[l].head.now = compare(lane[l].head.entry.crossing, 0) &
       lane[l].head.after = compare(lane[l].head.entry.crossing, 1))) &
    (!lane[l].next.entry.valid |
      (lane[l].next.now = compare(lane[l].next.entry.crossing, 0) &
       lane[l].next.after = compare(lane[l].next.entry.crossing, 1)))
  endforall;

liveness "every state can return to idle"
  !stop & !link_down & !post_valid & desc_count = 0 & !config_valid &
  forall l: Link do empty_lane(l) endforall;
