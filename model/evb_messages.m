-- Frames, queue entries, configuration accesses and reset handshakes between the link and core domains

-- SIZES
const
  LINKS: 2;
  DEPTH: 2;            -- header queue entries per lane
  POINTERS: 4;         -- pointer states, twice the depth
  MODULUS: 4;          -- crossing numbers on the wire
  WINDOW: 2;           -- front end stays within half the modulus of the oldest live crossing
  SLOTS: 2;            -- descriptor entries
  CONFIG_DEPTH: 1;
  DATA_FRAMES: 2;      -- frames with words that one lane buffer holds

type
  Link: 0..LINKS-1;
  Ghost: 0..WINDOW;
  Wire: 0..MODULUS-1;
  Pointer: 0..POINTERS-1;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Mask: 0..3;
  DataIndex: 0..DATA_FRAMES-1;
  DataCount: 0..DATA_FRAMES;
  ConfigIndex: 0..CONFIG_DEPTH-1;
  ConfigCount: 0..CONFIG_DEPTH;

  Status: enum { DISABLED, PRESENT, TRUNCATED, MISSING };
  Fate: enum { QUEUED, DISCARDED, USED };
  Kind: enum { EVENT, REPLY };

  -- link side: run, own reset, restart after own reset, hold for a core restart, overflow guard
  LinkState: enum { L_RUN, L_RESET, L_RESTART, L_CLEARED, L_HOLD, L_STOP, L_RELEASE, L_STOP_WAIT };
  -- core side: run, own reset, restart after own reset, link down, drain for the guard
  CoreState: enum { C_RUN, C_RESET, C_RESTART, C_LINK_DOWN, C_LINK_ACKED, C_DRAIN, C_DRAIN_ACKED };
  Phase: enum { SYNC, RUN };

  Entry: record
    crossing: Ghost;
    trunc: boolean;
    words: boolean;
    live: boolean;     -- pushed after the last reset and not yet popped
  end;

  DataFrame: record
    crossing: Ghost;
    fate: Fate;
  end;

  Descriptor: record
    kind: Kind;
    crossing: Ghost;
    first: boolean;    -- first event after a restart
    status: array [Link] of Status;
    skip: array [Link] of DataCount;
    use: array [Link] of boolean;
    done: boolean;
    value: Mask;
  end;

  -- handshake flags, three toward the core and three toward the link
  Flag: enum { LINK_REQ, LINK_ACK, STOP_REQ, CORE_ACK, CORE_REQ, DRAIN_ACK };
  Rank: 0..7;

  Sync: record         -- one flag through a two-stage synchronizer
    source: boolean;
    copy: boolean;
    rank: Rank;        -- changes of one direction cross in the order of their ranks
    settles: boolean;  -- changed after the last pointer jump of its direction
  end;

var
  -- front end
  next_crossing: array [Link] of Ghost;
  held: array [Link] of Ghost;        -- frame sent out of order later

  -- link domain
  link_rst: boolean;
  link_state: LinkState;
  link_dirty: boolean;
  write_ptr: array [Link] of Pointer;
  read_copy: array [Link] of Pointer;
  read_copy_settled: array [Link] of boolean;
  config_entries: array [ConfigIndex] of Mask;
  config_written: ConfigCount;
  config_visible: ConfigCount;

  flags: array [Flag] of Sync;

  -- header queues
  entries: array [Link] of array [0..DEPTH-1] of Entry;

  -- core domain
  core_rst: boolean;
  core_state: CoreState;
  read_ptr: array [Link] of Pointer;
  write_copy: array [Link] of Pointer;
  write_copy_settled: array [Link] of boolean;
  hold: boolean;
  phase: Phase;
  build: Ghost;
  first: boolean;
  expired: boolean;
  enable: Mask;
  skip: array [Link] of DataCount;
  data: array [Link] of array [DataIndex] of DataFrame;
  data_count: array [Link] of DataCount;
  data_dead: boolean;
  desc: array [Slot] of Descriptor;
  desc_count: SlotCount;

  -- stream checker
  out_mask: Mask;
  out_last: Ghost;

-- HELPERS
-- Crossings are kept relative to the oldest live one. The wire value is its residue, since
-- a common offset changes no comparison.
function wire(g: Ghost): Wire;
begin
  return g % MODULUS;
end;

function distance(g: Ghost): Wire;
begin
  return (wire(g) + MODULUS - wire(build)) % MODULUS;
end;

function enabled(l: Link): boolean;
begin
  return ((enable >> l) & 1) = 1;
end;

function visible(l: Link): boolean;
begin
  return !hold & write_copy_settled[l] & write_copy[l] != read_ptr[l];
end;

function queue_empty(l: Link): boolean;
begin
  return write_copy_settled[l] & write_copy[l] = read_ptr[l];
end;

function compactor_idle(): boolean;
begin
  for s: Slot do
    if s < desc_count & desc[s].kind = EVENT & !desc[s].done then
      return false;
    endif;
  endfor;
  return true;
end;

-- front end and guard may only run ahead of the oldest live crossing by WINDOW
procedure normalize();
var low: Ghost;
begin
  low := WINDOW;
  for l: Link do
    if next_crossing[l] < low then low := next_crossing[l]; endif;
    if !isundefined(held[l]) & held[l] < low then low := held[l]; endif;
    for i: 0..DEPTH-1 do
      if !isundefined(entries[l][i].crossing) & entries[l][i].crossing < low then low := entries[l][i].crossing; endif;
    endfor;
    for i: DataIndex do
      if i < data_count[l] & data[l][i].crossing < low then low := data[l][i].crossing; endif;
    endfor;
  endfor;
  if !isundefined(build) & build < low then low := build; endif;
  if !isundefined(out_last) & out_last < low then low := out_last; endif;
  for s: Slot do
    if s < desc_count & desc[s].kind = EVENT & desc[s].crossing < low then low := desc[s].crossing; endif;
  endfor;
  if low > 0 then
    for l: Link do
      next_crossing[l] := next_crossing[l] - low;
      if !isundefined(held[l]) then held[l] := held[l] - low; endif;
      for i: 0..DEPTH-1 do
        if !isundefined(entries[l][i].crossing) then entries[l][i].crossing := entries[l][i].crossing - low; endif;
      endfor;
      for i: DataIndex do
        if i < data_count[l] then data[l][i].crossing := data[l][i].crossing - low; endif;
      endfor;
    endfor;
    if !isundefined(build) then build := build - low; endif;
    if !isundefined(out_last) then out_last := out_last - low; endif;
    for s: Slot do
      if s < desc_count & desc[s].kind = EVENT then desc[s].crossing := desc[s].crossing - low; endif;
    endfor;
  endif;
end;

-- CROSSING FLAGS
function toward_core(f: Flag): boolean;
begin
  return f = LINK_REQ | f = LINK_ACK | f = STOP_REQ;
end;

function in_flight(f: Flag): boolean;
begin
  return flags[f].copy != flags[f].source;
end;

-- Flags that one domain changes in the same cycle get the same rank and may cross in
-- either order.
function next_rank(core_side: boolean): Rank;
var top: Rank;
begin
  top := 0;
  for f: Flag do
    if toward_core(f) = core_side & in_flight(f) & flags[f].rank > top then top := flags[f].rank; endif;
  endfor;
  return top + 1;
end;

procedure compact_ranks(core_side: boolean);
var used: boolean;
    above: boolean;
begin
  for f: Flag do
    if toward_core(f) = core_side & !in_flight(f) then
      flags[f].rank := 0;
      flags[f].settles := false;
    endif;
  endfor;
  for pass: 1..3 do
    for k: 1..6 do
      used := false;
      above := false;
      for f: Flag do
        if toward_core(f) = core_side & in_flight(f) then
          if flags[f].rank = k then used := true; endif;
          if flags[f].rank > k then above := true; endif;
        endif;
      endfor;
      if !used & above then
        for f: Flag do
          if toward_core(f) = core_side & in_flight(f) & flags[f].rank > k then
            flags[f].rank := flags[f].rank - 1;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

procedure set_flag(f: Flag; value: boolean; rank: Rank);
begin
  if flags[f].source != value then
    flags[f].source := value;
    if in_flight(f) then
      flags[f].rank := rank;
      flags[f].settles := true;
    endif;
    compact_ranks(toward_core(f));
  endif;
end;

-- A reset of the receiving domain clears its synchronizers. Flags that stand high then
-- cross again, together with the pointer copies and in no fixed order.
procedure reset_incoming(core_side: boolean);
begin
  for f: Flag do
    if toward_core(f) = core_side then
      flags[f].copy := false;
      if in_flight(f) then
        flags[f].rank := 1;
        flags[f].settles := false;
      else
        flags[f].rank := 0;
        flags[f].settles := false;
      endif;
    endif;
  endfor;
end;

-- POINTER COPIES
procedure settle_link_to_core();
begin
  for l: Link do
    if !write_copy_settled[l] then
      write_copy[l] := write_ptr[l];
      write_copy_settled[l] := true;
    endif;
  endfor;
end;

procedure settle_core_to_link();
begin
  for l: Link do
    if !read_copy_settled[l] then
      read_copy[l] := read_ptr[l];
      read_copy_settled[l] := true;
    endif;
  endfor;
end;

-- A pointer that jumps leaves the other domain's copy unsettled. Only a flag changed after
-- the jump is known to cross behind it.
procedure jump_write(l: Link; value: Pointer);
begin
  if write_copy[l] != value | !write_copy_settled[l] then
    assert hold "write pointer jumps while the core uses it";
    write_copy_settled[l] := false;
    for f: Flag do
      if toward_core(f) then flags[f].settles := false; endif;
    endfor;
  endif;
  write_ptr[l] := value;
end;

procedure jump_read(l: Link; value: Pointer);
begin
  if read_copy[l] != value | !read_copy_settled[l] then
    read_copy_settled[l] := false;
    for f: Flag do
      if !toward_core(f) then flags[f].settles := false; endif;
    endfor;
  endif;
  read_ptr[l] := value;
end;

ruleset l: Link do
  rule "write pointer copy settles"
    !write_copy_settled[l] & !core_rst
  ==>
  begin
    write_copy[l] := write_ptr[l];
    write_copy_settled[l] := true;
  end;

  rule "read pointer copy settles"
    !read_copy_settled[l] & !link_rst
  ==>
  begin
    read_copy[l] := read_ptr[l];
    read_copy_settled[l] := true;
  end;
endruleset;

procedure clear_entries(l: Link);
begin
  for i: 0..DEPTH-1 do
    undefine entries[l][i];
    entries[l][i].live := false;
  endfor;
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

procedure enter_sync();
begin
  phase := SYNC;
  undefine build;
  expired := false;
  first := true;
end;

-- LINK SIDE
procedure link_clear();
begin
  for l: Link do
    jump_write(l, 0);
    clear_entries(l);
  endfor;
  config_written := 0;
  link_dirty := false;
  for l: Link do clear_data(l); endfor;
  data_dead := false;
end;

function link_admits(): boolean;
begin
  return !link_rst & (link_state = L_RUN | link_state = L_RELEASE);
end;

procedure start_guard();
begin
  if link_state = L_RUN then
    link_state := L_STOP;
    set_flag(STOP_REQ, true, next_rank(true));
  elsif link_state = L_RELEASE then
    link_state := L_STOP_WAIT;
  endif;
end;

procedure deliver(l: Link; g: Ghost; trunc: boolean; guess: boolean);
var space: boolean;
    room: boolean;
    e: Entry;
begin
  if link_admits() then
    if read_copy_settled[l] then
      space := (write_ptr[l] + POINTERS - read_copy[l]) % POINTERS < DEPTH;
    else
      space := guess;
    endif;
    if !space then
      start_guard();
    else
      -- words written before the link side has seen a core restart are lost with its clear
      if core_state = C_RESET | core_state = C_RESTART then data_dead := true; endif;
      room := data_dead | data_count[l] < DATA_FRAMES;
      e.crossing := g;
      e.trunc := trunc | !room;
      e.words := room;
      e.live := !data_dead;
      entries[l][write_ptr[l] % DEPTH] := e;
      link_dirty := true;
      write_ptr[l] := (write_ptr[l] + 1) % POINTERS;
      if room & !data_dead then
        data[l][data_count[l]].crossing := g;
        data[l][data_count[l]].fate := QUEUED;
        data_count[l] := data_count[l] + 1;
      endif;
    endif;
  endif;
end;

-- A frame arrives whole or is lost to a bad header. Truncation comes from a full lane buffer.
ruleset l: Link; lost: boolean; guess: boolean do
  rule "frame"
    next_crossing[l] < WINDOW
  ==>
  begin
    if !lost then
      deliver(l, next_crossing[l], false, guess);
    endif;
    next_crossing[l] := next_crossing[l] + 1;
    normalize();
  end;
endruleset;

-- Frames out of order are left to the pipeline model, so this rule stays off.
ruleset l: Link; guess: boolean do
  rule "frame held back"
    false & next_crossing[l] < WINDOW & isundefined(held[l])
  ==>
  begin
    held[l] := next_crossing[l];
    next_crossing[l] := next_crossing[l] + 1;
  end;

  rule "held frame sent late"
    !isundefined(held[l])
  ==>
  begin
    deliver(l, held[l], false, guess);
    undefine held[l];
    normalize();
  end;
endruleset;

-- A write of LINK_ENABLE that turns the last link off or on. It is off to keep the run
-- under five minutes; the pipeline model checks the order of replies.
ruleset on: boolean do
  rule "configuration frame"
    false
  ==>
  begin
    if link_admits() & config_written < CONFIG_DEPTH then
      config_entries[config_written] := on ? 3 : 1;
      config_written := config_written + 1;
    endif;
  end;
endruleset;

rule "configuration entry visible"
  config_visible < config_written & !hold
==>
begin
  config_visible := config_visible + 1;
end;

ruleset l: Link do
  rule "read pointer crosses"
    read_copy_settled[l] & read_copy[l] != read_ptr[l] & !link_rst
  ==>
  begin
    read_copy[l] := (read_copy[l] + 1) % POINTERS;
  end;

  rule "write pointer crosses"
    write_copy_settled[l] & write_copy[l] != write_ptr[l] & !core_rst
  ==>
  begin
    write_copy[l] := (write_copy[l] + 1) % POINTERS;
  end;
endruleset;

-- RESETS
procedure both_reset();
begin
  link_state := L_RESET;
  core_state := C_RESET;
  for l: Link do
    write_ptr[l] := 0;
    read_ptr[l] := 0;
    write_copy[l] := 0;
    read_copy[l] := 0;
    write_copy_settled[l] := true;
    read_copy_settled[l] := true;
    clear_entries(l);
    clear_data(l);
    skip[l] := 0;
  endfor;
  link_dirty := false;
  data_dead := false;
  config_written := 0;
  config_visible := 0;
  reset_incoming(true);
  reset_incoming(false);
end;

procedure core_reset_state();
var rank: Rank;
begin
  core_state := C_RESET;
  hold := true;
  enter_sync();
  enable := 3;
  out_mask := 3;
  rank := next_rank(false);
  set_flag(CORE_ACK, false, rank);
  set_flag(DRAIN_ACK, false, rank);
  set_flag(CORE_REQ, true, rank);
  for l: Link do
    jump_read(l, 0);
    write_copy[l] := 0;
    write_copy_settled[l] := write_ptr[l] = 0;
    skip[l] := 0;
    clear_data(l);
    for i: 0..DEPTH-1 do entries[l][i].live := false; endfor;
  endfor;
  reset_incoming(true);
  -- the lane buffers stay in step only while the link side has written nothing since its last clear
  data_dead := link_dirty;
  config_visible := 0;
  for s: Slot do undefine desc[s]; endfor;
  desc_count := 0;
end;

rule "link reset asserted"
  !link_rst
==>
var rank: Rank;
begin
  link_rst := true;
  link_state := L_RESET;
  rank := next_rank(true);
  set_flag(LINK_ACK, false, rank);
  set_flag(STOP_REQ, false, rank);
  set_flag(LINK_REQ, true, rank);
  for l: Link do
    read_copy[l] := 0;
    read_copy_settled[l] := read_ptr[l] = 0;
  endfor;
  reset_incoming(false);
  if core_rst then both_reset(); endif;
end;

rule "link reset released"
  link_rst
==>
begin
  link_rst := false;
  link_state := L_RESTART;
end;

rule "core reset asserted"
  !core_rst
==>
begin
  core_rst := true;
  core_reset_state();
  if link_rst then both_reset(); endif;
  normalize();
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
  core_state := C_RESTART;
end;

-- LINK SIDE HANDSHAKES
procedure receive_core_req(rank: Rank);
begin
  if flags[CORE_REQ].copy then
    -- a core restart replaces every sequence of the link side
    switch link_state
    case L_RUN, L_RESTART, L_CLEARED, L_STOP, L_RELEASE, L_STOP_WAIT:
      link_clear();
      set_flag(LINK_REQ, false, rank);
      set_flag(STOP_REQ, false, rank);
      set_flag(LINK_ACK, true, rank);
      link_state := L_HOLD;
    else
      error "core_req rises in an unexpected link state";
    endswitch;
  else
    switch link_state
    case L_HOLD:
      set_flag(LINK_ACK, false, rank);
      link_state := L_RUN;
    else
      error "core_req falls in an unexpected link state";
    endswitch;
  endif;
end;

procedure receive_core_ack(rank: Rank);
begin
  if flags[CORE_ACK].copy then
    switch link_state
    case L_RESTART:
      link_clear();
      set_flag(LINK_REQ, false, rank);
      link_state := L_CLEARED;
    case L_HOLD:
      -- left over from a link restart that a core restart replaced
    else
      error "core_ack rises in an unexpected link state";
    endswitch;
  else
    switch link_state
    case L_CLEARED:
      link_state := L_RUN;
    case L_HOLD, L_RESTART:
      -- a core reset dropped it
    else
      error "core_ack falls in an unexpected link state";
    endswitch;
  endif;
end;

procedure receive_drain_ack(rank: Rank);
begin
  if flags[DRAIN_ACK].copy then
    switch link_state
    case L_STOP:
      set_flag(STOP_REQ, false, rank);
      link_state := L_RELEASE;
    case L_HOLD, L_RESTART, L_CLEARED:
      -- left over from a guard that a restart replaced
    else
      error "drain_ack rises in an unexpected link state";
    endswitch;
  else
    switch link_state
    case L_RELEASE:
      link_state := L_RUN;
    case L_STOP_WAIT:
      set_flag(STOP_REQ, true, rank);
      link_state := L_STOP;
    case L_HOLD, L_RESTART, L_CLEARED:
    else
      error "drain_ack falls in an unexpected link state";
    endswitch;
  endif;
end;

-- CORE SIDE HANDSHAKES
procedure link_down(rank: Rank);
begin
  hold := true;
  set_flag(DRAIN_ACK, false, rank);
  for l: Link do
    jump_read(l, 0);
    for i: 0..DEPTH-1 do entries[l][i].live := false; endfor;
    -- words of frames not retired go with the lane clear
    for i: DataIndex do
      if i < data_count[l] & data[l][i].fate = QUEUED then data[l][i].fate := DISCARDED; endif;
    endfor;
    skip[l] := 0;
  endfor;
  config_visible := 0;
  enter_sync();
  core_state := C_LINK_DOWN;
end;

procedure receive_link_req(rank: Rank);
begin
  if flags[LINK_REQ].copy then
    switch core_state
    case C_RUN, C_DRAIN, C_DRAIN_ACKED:
      link_down(rank);
    case C_RESTART:
      -- the core restart clears the link side as well
    else
      error "link_req rises in an unexpected core state";
    endswitch;
  else
    switch core_state
    case C_LINK_ACKED:
      hold := false;
      set_flag(CORE_ACK, false, rank);
      core_state := C_RUN;
    case C_RESTART, C_RUN, C_DRAIN, C_DRAIN_ACKED:
      -- end of a request that a core restart answered
    else
      error "link_req falls in an unexpected core state";
    endswitch;
  endif;
end;

procedure receive_link_ack(rank: Rank);
begin
  if flags[LINK_ACK].copy then
    switch core_state
    case C_RESTART:
      hold := false;
      set_flag(CORE_REQ, false, rank);
      core_state := C_RUN;
    else
      error "link_ack rises in an unexpected core state";
    endswitch;
  else
    -- return to zero, acted on nowhere
  endif;
end;

procedure receive_stop_req(rank: Rank);
begin
  if flags[STOP_REQ].copy then
    switch core_state
    case C_RUN:
      core_state := C_DRAIN;
    case C_RESTART, C_LINK_DOWN, C_LINK_ACKED:
      -- the restart in progress empties the queues as well
    else
      error "stop_req rises in an unexpected core state";
    endswitch;
  else
    switch core_state
    case C_DRAIN_ACKED:
      set_flag(DRAIN_ACK, false, rank);
      core_state := C_RUN;
    case C_DRAIN:
      -- a restart on the link side took the request back
      core_state := C_RUN;
    case C_RESTART, C_LINK_DOWN, C_LINK_ACKED, C_RUN:
    else
      error "stop_req falls in an unexpected core state";
    endswitch;
  endif;
end;

ruleset f: Flag do
  rule "flag crosses"
    in_flight(f) & (toward_core(f) ? !core_rst : !link_rst) &
    forall g: Flag do toward_core(g) != toward_core(f) | !in_flight(g) | flags[g].rank >= flags[f].rank endforall
  ==>
  var rank: Rank;
  begin
    if flags[f].settles then
      if toward_core(f) then settle_link_to_core(); else settle_core_to_link(); endif;
    endif;
    flags[f].copy := flags[f].source;
    compact_ranks(toward_core(f));
    rank := next_rank(!toward_core(f));
    switch f
    case LINK_REQ:  receive_link_req(rank);
    case LINK_ACK:  receive_link_ack(rank);
    case STOP_REQ:  receive_stop_req(rank);
    case CORE_ACK:  receive_core_ack(rank);
    case CORE_REQ:  receive_core_req(rank);
    case DRAIN_ACK: receive_drain_ack(rank);
    endswitch;
    normalize();
  end;
endruleset;

rule "lane clear"
  core_state = C_LINK_DOWN & compactor_idle() & !core_rst
==>
begin
  for l: Link do clear_data(l); endfor;
  set_flag(CORE_ACK, true, next_rank(false));
  core_state := C_LINK_ACKED;
end;

rule "queues drained"
  core_state = C_DRAIN & !core_rst & forall l: Link do queue_empty(l) endforall
==>
begin
  set_flag(DRAIN_ACK, true, next_rank(false));
  enter_sync();
  core_state := C_DRAIN_ACKED;
end;

-- SEQUENCER
function resolved(l: Link): boolean;
begin
  if !enabled(l) then return true; endif;
  if visible(l) then
    if distance(entries[l][read_ptr[l] % DEPTH].crossing) = 0 then return true; endif;
    if distance(entries[l][read_ptr[l] % DEPTH].crossing) >= MODULUS / 2 then return false; endif;
  endif;
  return expired;
end;

function any_head(): boolean;
begin
  return exists l: Link do enabled(l) & visible(l) endexists;
end;

function core_running(): boolean;
begin
  return !core_rst & core_state != C_RESET;
end;

procedure pop(l: Link);
begin
  assert entries[l][read_ptr[l] % DEPTH].live "popped an entry that was not pushed after the last reset";
  entries[l][read_ptr[l] % DEPTH].live := false;
  undefine entries[l][read_ptr[l] % DEPTH].crossing;
  read_ptr[l] := (read_ptr[l] + 1) % POINTERS;
end;

ruleset l: Link do
  rule "discard head"
    core_running() & visible(l) &
    (!enabled(l) | (phase = RUN & distance(entries[l][read_ptr[l] % DEPTH].crossing) >= MODULUS / 2))
  ==>
  begin
    if entries[l][read_ptr[l] % DEPTH].live & entries[l][read_ptr[l] % DEPTH].words then
      mark_data(l, entries[l][read_ptr[l] % DEPTH].crossing, DISCARDED);
      skip[l] := skip[l] + 1;
    endif;
    pop(l);
    normalize();
  end;
endruleset;

rule "load build crossing"
  core_running() & phase = SYNC & any_head()
==>
begin
  for l: Link do
    if phase = SYNC & enabled(l) & visible(l) then
      assert entries[l][read_ptr[l] % DEPTH].live "build crossing taken from a stale entry";
      build := entries[l][read_ptr[l] % DEPTH].crossing;
      phase := RUN;
    endif;
  endfor;
end;

rule "timeout"
  core_running() & phase = RUN & !expired & any_head()
==>
begin
  expired := true;
end;

rule "retire"
  core_running() & phase = RUN & desc_count < SLOTS & any_head() &
  forall l: Link do resolved(l) endforall
==>
var d: Descriptor;
begin
  d.kind := EVENT;
  d.crossing := build;
  d.first := first;
  d.done := false;
  undefine d.value;
  for l: Link do
    d.skip[l] := skip[l];
    d.use[l] := false;
    if !enabled(l) then
      d.status[l] := DISABLED;
    elsif visible(l) & distance(entries[l][read_ptr[l] % DEPTH].crossing) = 0 then
      assert entries[l][read_ptr[l] % DEPTH].live "event takes a stale entry";
      assert entries[l][read_ptr[l] % DEPTH].crossing = build "event takes a frame of another crossing";
      d.status[l] := entries[l][read_ptr[l] % DEPTH].trunc ? TRUNCATED : PRESENT;
      if entries[l][read_ptr[l] % DEPTH].words then
        mark_data(l, entries[l][read_ptr[l] % DEPTH].crossing, USED);
        d.use[l] := true;
      endif;
      pop(l);
    else
      d.status[l] := MISSING;
    endif;
    skip[l] := 0;
  endfor;
  desc[desc_count] := d;
  desc_count := desc_count + 1;
  build := build + 1;
  first := false;
  expired := false;
  normalize();
end;

rule "apply configuration"
  core_running() & !hold & config_visible > 0 & desc_count < SLOTS
==>
var d: Descriptor;
begin
  undefine d;
  d.kind := REPLY;
  d.value := config_entries[0];
  d.done := true;
  enable := config_entries[0];
  desc[desc_count] := d;
  desc_count := desc_count + 1;
  for i: ConfigIndex do
    if i + 1 < config_written then
      config_entries[i] := config_entries[i + 1];
    else
      undefine config_entries[i];
    endif;
  endfor;
  config_written := config_written - 1;
  config_visible := config_visible - 1;
end;

-- COMPACTOR AND OUTPUT
rule "compact event"
  core_running() & !compactor_idle()
==>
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
  assert !data_dead "compactor reads a lane buffer that a core reset left";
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
  normalize();
end;

rule "packet leaves"
  core_running() & desc_count > 0 & desc[0].done
==>
begin
  if desc[0].kind = REPLY then
    out_mask := desc[0].value;
  else
    for l: Link do
      assert (desc[0].status[l] = DISABLED) = (((out_mask >> l) & 1) = 0)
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
  normalize();
end;

-- START
startstate
begin
  for l: Link do
    next_crossing[l] := 0;
    undefine held[l];
    write_ptr[l] := 0;
    read_ptr[l] := 0;
    write_copy[l] := 0;
    read_copy[l] := 0;
    write_copy_settled[l] := true;
    read_copy_settled[l] := true;
    clear_entries(l);
    clear_data(l);
    skip[l] := 0;
  endfor;
  link_rst := false;
  core_rst := false;
  link_dirty := false;
  link_state := L_RUN;
  core_state := C_RUN;
  for f: Flag do
    flags[f].source := false;
    flags[f].copy := false;
    flags[f].rank := 0;
    flags[f].settles := false;
  endfor;
  for i: ConfigIndex do undefine config_entries[i]; endfor;
  config_written := 0;
  config_visible := 0;
  hold := false;
  enter_sync();
  first := true;
  enable := 3;
  data_dead := false;
  for s: Slot do undefine desc[s]; endfor;
  desc_count := 0;
  out_mask := 3;
  undefine out_last;
end;

-- PROPERTIES
invariant "no port accepts a transfer in its own reset"
  (link_rst -> !link_admits()) & (core_rst -> desc_count = 0);

invariant "the core never uses an unsettled write pointer"
  hold | forall l: Link do write_copy_settled[l] endforall;
