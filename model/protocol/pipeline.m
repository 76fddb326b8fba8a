-- Slice pipeline, cycle by cycle

const
  CURSORS : 1;
  LOG_BANKS : 2;
  LOG_ROWS : 2;
  SEQ : 8;
  GUARD : 2;
  DEPTH : 2;
  INSTRUMENTS : 2;
  STAMP_LIMIT : 2;
  PAYLOAD : false;
  STICKY : true;
  CANCEL_BEHIND : true;
  SHARED_SWEEP : true;
  AGE_PRIORITY : true;
  WRITE_GAP : 1;
  WRITE_FORCED : false;
  EVEN_ONLY : true;
  SWEEP_ONLY : false;
  STALLERS : 1;
  FILTERED : 1;
  MARGIN : 15;
  OTHERS : 1;
  OTHER_SPAN : 5;
  OOO_SNAPSHOT : false;

  LOG : LOG_BANKS * LOG_ROWS;
  WINDOW : LOG - GUARD;
  LOST : LOG + 1;
  TICKS : 3 * INSTRUMENTS + 1;
  READY_CHOICES : 1 << STALLERS;
  KEEP_CHOICES : 1 << FILTERED;
  OPS : 2 * CURSORS + 1;
  PARTIES : CURSORS + OTHERS;
  OTHER_CHOICES : OTHER_SPAN;

type
  cursor_t : 0..CURSORS - 1;
  party_t : 0..PARTIES - 1;
  other_t : 0..OTHERS - 1;
  seq_t : 0..SEQ - 1;
  bank_t : 0..5;
  entry_t : 0..INSTRUMENTS - 1;
  count_t : 0..INSTRUMENTS;
  stamp_t : 0..STAMP_LIMIT;
  lag_t : 0..LOST;
  slots_t : 0..DEPTH;
  pass_t : 0..MARGIN + 1;
  mode_t : enum { IDLE, LIVE, REPLAY };

  row_t : record
    instrument : entry_t;
    stamp : stamp_t;
  end;

  request_t : record
    valid : boolean;
    snapshot : boolean;
    position : seq_t;
    entry : entry_t;
    last : boolean;
    restart : boolean;
    lag : lag_t;
    pass_stamp : stamp_t;
    rejoin : boolean;
  end;

  read_t : record
    valid : boolean;
    snapshot : boolean;
    last : boolean;
    restart : boolean;
    tag : seq_t;
    instrument : entry_t;
    stamp : stamp_t;
    pass_stamp : stamp_t;
    rejoin : boolean;
  end;

  cursor_r : record
    mode : mode_t;
    behind : boolean;
    position : seq_t;
    lag : lag_t;
    request : request_t;
    read : read_t;
    reserved : slots_t;
    stored : slots_t;
    phase : boolean;
    tvalid : boolean;
    tlast : boolean;
    bound : stamp_t;
    replay_stamp : stamp_t;
    fresh : boolean;
    next_entry : entry_t;
    loaded : count_t;
    restart : boolean;
    last_tag : seq_t;
    pass_writes : pass_t;
    done : boolean;
    got : array [entry_t] of stamp_t;
    need : array [entry_t] of stamp_t;
  end;

  other_r : record
    valid : boolean;
    position : 0..LOG - 1;
  end;

  slice_t : record
    head : seq_t;
    newest : stamp_t;
    gap : 0..WRITE_GAP;
    log : array [0..LOG - 1] of row_t;
    snapshot : array [entry_t] of stamp_t;
    reference : array [entry_t] of stamp_t;
    pointer : array [bank_t] of party_t;
    other : array [other_t] of other_r;
    earlier : array [cursor_t] of array [cursor_t] of boolean;
    cursor : array [cursor_t] of cursor_r;
  end;

var
  s : slice_t;

-- Small helpers

function bit(value : 0..255; index : 0..7) : boolean;
begin
  return (value >> index) % 2 = 1;
end;

function channel(entry : entry_t) : 0..1;
begin
  return entry % 2;
end;

function subscribed(c : cursor_t; entry : entry_t) : boolean;
begin
  if c % 4 = 0 | c % 4 = 3 then
    return true;
  elsif c % 4 = 1 then
    return channel(entry) = 0;
  else
    return channel(entry) = 1;
  endif;
end;

function may_stall(c : cursor_t) : boolean;
begin
  return c < STALLERS;
end;

-- Sequence numbers compare by their difference modulo SEQ
function below(position : seq_t; watermark : seq_t) : boolean;
begin
  return (position - watermark + SEQ) % SEQ >= SEQ / 2;
end;

function watermark(head : seq_t) : seq_t;
begin
  return (head - WINDOW + 2 * SEQ) % SEQ;
end;

function request_bank(r : request_t) : bank_t;
begin
  if r.snapshot then
    return 4 + r.entry % 2;
  else
    return r.position % LOG_BANKS;
  endif;
end;

function request_row(r : request_t) : 0..255;
begin
  if r.snapshot then
    return r.entry / 2;
  else
    return (r.position / LOG_BANKS) % LOG_ROWS;
  endif;
end;

function grow(lag : lag_t) : lag_t;
begin
  if lag >= LOG then
    return LOST;
  else
    return lag + 1;
  endif;
end;

function power(base : 0..16; exponent : 0..4) : 0..4096;
var
  result : 0..4096;
begin
  result := 1;
  for k : 1..4 do
    if k <= exponent then
      result := result * base;
    endif;
  endfor;
  return result;
end;

-- Bank and row asked for by a cursor, real or other
function asks(p : party_t; b : bank_t) : boolean;
begin
  if p < CURSORS then
    return s.cursor[p].request.valid & request_bank(s.cursor[p].request) = b;
  else
    return s.other[p - CURSORS].valid & s.other[p - CURSORS].position % LOG_BANKS = b;
  endif;
end;

function row_of(p : party_t) : 0..255;
begin
  if p < CURSORS then
    return request_row(s.cursor[p].request);
  else
    return (s.other[p - CURSORS].position / LOG_BANKS) % LOG_ROWS;
  endif;
end;

-- Current entry of a replaying cursor, for a pass that joins it
function current_entry(c : cursor_r; granted : boolean) : entry_t;
begin
  if c.request.valid & c.request.snapshot & !granted then
    return c.request.entry;
  else
    return c.next_entry;
  endif;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.snapshot;
  undefine r.position;
  undefine r.entry;
  undefine r.last;
  undefine r.restart;
  undefine r.lag;
  undefine r.pass_stamp;
  undefine r.rejoin;
end;

procedure clear_read(var r : read_t);
begin
  r.valid := false;
  undefine r.snapshot;
  undefine r.last;
  undefine r.restart;
  undefine r.tag;
  undefine r.instrument;
  undefine r.stamp;
  undefine r.pass_stamp;
  undefine r.rejoin;
end;

-- One clock cycle

procedure step(tick : 0..TICKS - 1; ready : 0..255; op : 0..OPS - 1; keep : 0..255; others : 0..OTHER_CHOICES - 1);
var
  n : slice_t;
  write : boolean;
  write_bank : bank_t;
  snap_bank : bank_t;
  in_order : boolean;
  stamp : stamp_t;
  instrument : entry_t;
  granted : array [cursor_t] of boolean;
  winner : array [bank_t] of 0..PARTIES;
  won : array [party_t] of boolean;
  choice : 0..LOG;
  pass_start : array [cursor_t] of boolean;
  settled : array [cursor_t] of boolean;
  candidate : 0..PARTIES;
  start_entry : entry_t;
  enable_clear : boolean;
  enable_set : boolean;
  check : seq_t;
  behind_now : boolean;
  cancel : boolean;
  open : boolean;
  want_log : boolean;
  want_snapshot : boolean;
  last_load : boolean;
  entry : entry_t;
  kept : boolean;
  pop : boolean;
  first : 0..PARTIES;
begin
  n := s;

  -- Decode the write of this cycle
  write := tick != 0;
  in_order := false;
  stamp := 0;
  instrument := 0;
  if write & PAYLOAD then
    instrument := (tick - 1) % INSTRUMENTS;
    if tick <= INSTRUMENTS then
      in_order := true;
      stamp := s.newest + 1;
    elsif tick <= 2 * INSTRUMENTS then
      stamp := 0;
    else
      stamp := s.newest;
    endif;
  endif;
  write_bank := s.head % LOG_BANKS;
  if PAYLOAD then
    snap_bank := 4 + instrument % 2;
  else
    snap_bank := 3 + tick;
  endif;

  -- Arbitrate every bank, the write first
  for p : party_t do
    won[p] := false;
  endfor;
  for b : bank_t do
    winner[b] := PARTIES;
    if !(write & (b = write_bank | b = snap_bank)) then
      for k : party_t do
        if b < 4 | !AGE_PRIORITY then
          candidate := (s.pointer[b] + k) % PARTIES;
        else
          candidate := k;
        endif;
        if winner[b] = PARTIES & asks(candidate, b) then
          if b < 4 | !AGE_PRIORITY | candidate >= CURSORS then
            winner[b] := candidate;
          else
            -- Oldest pass first
            first := candidate;
            for d : cursor_t do
              if d != candidate & asks(d, b) & s.earlier[d][candidate] then
                first := PARTIES;
              endif;
            endfor;
            if first != PARTIES then
              winner[b] := candidate;
            endif;
          endif;
        endif;
      endfor;
    endif;
    if winner[b] != PARTIES then
      for p : party_t do
        if asks(p, b) & row_of(p) = row_of(winner[b]) then
          won[p] := true;
        endif;
      endfor;
      if b < 4 | !AGE_PRIORITY then
        n.pointer[b] := (winner[b] + 1) % PARTIES;
      endif;
    endif;
  endfor;
  for c : cursor_t do
    granted[c] := won[c];
  endfor;

  -- Load the requests of the other cursors
  for o : other_t do
    choice := (others / power(LOG + 1, o)) % (LOG + 1);
    if !s.other[o].valid | won[CURSORS + o] then
      if choice = 0 then
        n.other[o].valid := false;
        undefine n.other[o].position;
      else
        n.other[o].valid := true;
        n.other[o].position := choice - 1;
      endif;
    endif;
  endfor;

  -- Read the granted rows into the read registers
  for c : cursor_t do
    alias r : s.cursor[c].request; q : n.cursor[c].read do
      if granted[c] then
        q.valid := true;
        q.snapshot := r.snapshot;
        q.last := r.last;
        q.restart := r.restart;
        if r.snapshot & r.last then
          q.pass_stamp := r.pass_stamp;
          q.rejoin := r.rejoin;
        else
          undefine q.pass_stamp;
          undefine q.rejoin;
        endif;
        if r.snapshot then
          undefine q.tag;
          q.instrument := r.entry;
          if PAYLOAD then
            q.stamp := s.snapshot[r.entry];
          else
            q.stamp := 0;
          endif;
        else
          assert r.lag <= LOG "overwritten log row read";
          q.tag := r.position;
          if PAYLOAD then
            q.instrument := s.log[r.position % LOG].instrument;
            q.stamp := s.log[r.position % LOG].stamp;
          else
            q.instrument := 0;
            q.stamp := 0;
          endif;
        endif;
      else
        clear_read(q);
      endif;
    endalias;
  endfor;

  -- Filter, prefetch buffer and egress
  for c : cursor_t do
    alias x : s.cursor[c]; y : n.cursor[c]; q : s.cursor[c].read do
      kept := false;
      if q.valid then
        if PAYLOAD then
          if q.snapshot then
            kept := subscribed(c, q.instrument) & q.stamp > x.bound;
          else
            kept := subscribed(c, q.instrument);
            if q.stamp > x.bound then
              y.bound := q.stamp;
            endif;
            if !q.restart & !isundefined(x.last_tag) then
              assert q.tag = (x.last_tag + 1) % SEQ "log entries out of order";
            endif;
            y.last_tag := q.tag;
          endif;
          if q.snapshot then
            undefine y.last_tag;
          endif;
          if kept then
            if q.stamp > x.got[q.instrument] then
              y.got[q.instrument] := q.stamp;
            endif;
            if q.stamp >= x.need[q.instrument] then
              y.need[q.instrument] := 0;
            endif;
          endif;
          if q.snapshot & q.last then
            if q.pass_stamp > y.bound then
              y.bound := q.pass_stamp;
            endif;
            if q.rejoin & x.mode = LIVE then
              for i : entry_t do
                assert y.need[i] = 0 "in-order update lost by a replay";
              endfor;
            endif;
          endif;
        else
          if SWEEP_ONLY then
            kept := subscribed(c, q.instrument);
          else
            kept := c >= FILTERED | bit(keep, c);
          endif;
          if !q.snapshot then
            if !q.restart & !isundefined(x.last_tag) then
              assert q.tag = (x.last_tag + 1) % SEQ "log entries out of order";
            endif;
            y.last_tag := q.tag;
          else
            undefine y.last_tag;
          endif;
        endif;
      endif;

      pop := false;
      if !x.tvalid | !may_stall(c) | bit(ready, c) then
        if x.stored > 0 then
          y.tvalid := true;
          y.tlast := x.phase;
          y.phase := !x.phase;
          pop := x.phase;
        else
          y.tvalid := false;
          y.tlast := false;
        endif;
      endif;

      y.stored := x.stored + (kept ? 1 : 0) - (pop ? 1 : 0);
      y.reserved := x.reserved - ((q.valid & !kept) ? 1 : 0) - (pop ? 1 : 0);
    endalias;
  endfor;

  -- Decide the pass boundaries
  for c : cursor_t do
    pass_start[c] := false;
    settled[c] := s.cursor[c].mode = REPLAY & !s.cursor[c].fresh;
  endfor;

  for c : cursor_t do
    alias x : s.cursor[c]; y : n.cursor[c] do
      enable_clear := op = c + 1 & x.mode != IDLE & !SWEEP_ONLY;
      enable_set := op = CURSORS + c + 1 & x.mode = IDLE & !SWEEP_ONLY;

      -- Compare the oldest unread position with the watermark
      behind_now := false;
      if x.mode != IDLE & !SWEEP_ONLY then
        if x.mode = LIVE & x.request.valid & !x.request.snapshot then
          check := x.request.position;
        else
          check := x.position;
        endif;
        behind_now := below(check, watermark(s.head));
      endif;
      if SWEEP_ONLY & op = c + 1 & x.mode = LIVE & !x.done then
        behind_now := true;
      endif;

      cancel := x.request.valid & !granted[c] & (enable_clear | (CANCEL_BEHIND & !x.request.snapshot & x.behind));
      open := !x.request.valid | granted[c] | cancel;
      want_log := false;
      if x.mode = LIVE & !x.behind & !enable_clear & !SWEEP_ONLY then
        want_log := x.position != s.head;
      endif;
      want_snapshot := x.mode = REPLAY & !enable_clear;
      last_load := false;

      if x.reserved < DEPTH & open & (want_log | want_snapshot) then
        y.reserved := y.reserved + 1;
        y.request.valid := true;
        y.request.restart := false;
        undefine y.request.pass_stamp;
        undefine y.request.rejoin;
        if want_log then
          y.request.snapshot := false;
          y.request.position := x.position;
          undefine y.request.entry;
          y.request.last := false;
          y.request.restart := x.restart;
          y.request.lag := x.lag;
          y.restart := false;
          y.position := (x.position + 1) % SEQ;
          if x.lag > 0 then
            y.lag := x.lag - 1;
          endif;
        else
          if x.fresh then
            -- Join the oldest settled pass at its current entry
            start_entry := 0;
            if SHARED_SWEEP then
              for d : cursor_t do
                if d != c & settled[d] then
                  first := d;
                  for e : cursor_t do
                    if e != c & e != d & settled[e] & s.earlier[e][d] then
                      first := CURSORS;
                    endif;
                  endfor;
                  if first != CURSORS then
                    start_entry := current_entry(s.cursor[d], granted[d]);
                  endif;
                endif;
              endfor;
            endif;
            entry := start_entry;
            y.loaded := 1;
            y.fresh := false;
          else
            entry := x.next_entry;
            last_load := x.loaded = INSTRUMENTS - 1;
            y.loaded := x.loaded + 1;
          endif;
          y.request.snapshot := true;
          undefine y.request.position;
          undefine y.request.lag;
          y.request.entry := entry;
          y.request.last := last_load;
          y.next_entry := (entry + 1) % INSTRUMENTS;
          if last_load then
            y.request.pass_stamp := x.replay_stamp;
            y.request.rejoin := !x.behind;
          endif;
        endif;
      elsif granted[c] | cancel then
        y.reserved := y.reserved - (cancel ? 1 : 0);
        clear_request(y.request);
      endif;

      -- A cancelled log request gives its position back
      if cancel & !x.request.snapshot then
        y.position := x.request.position;
        y.lag := x.request.lag;
      endif;

      if STICKY then
        y.behind := x.behind | behind_now;
      else
        y.behind := behind_now;
      endif;

      if enable_clear then
        y.mode := IDLE;
        y.fresh := false;
        y.behind := false;
      elsif enable_set then
        y.mode := LIVE;
        y.position := s.head;
        y.lag := 0;
        y.bound := s.newest;
        y.behind := false;
        y.restart := true;
        undefine y.last_tag;
        for i : entry_t do
          if PAYLOAD then
            y.got[i] := s.reference[i];
          endif;
          y.need[i] := 0;
        endfor;
      elsif (x.mode = LIVE & x.behind) | (last_load & x.behind) then
        -- Leave the log, or repeat a pass that ended behind
        pass_start[c] := true;
        y.mode := REPLAY;
        y.behind := false;
        y.position := s.head;
        y.lag := 0;
        y.replay_stamp := s.newest;
        y.fresh := true;
        if SWEEP_ONLY then
          y.pass_writes := 0;
        endif;
        for i : entry_t do
          y.need[i] := 0;
          if PAYLOAD then
            if subscribed(c, i) & s.reference[i] > y.got[i] then
              y.need[i] := s.reference[i];
            endif;
          endif;
        endfor;
      elsif last_load then
        y.mode := LIVE;
        y.restart := true;
        y.done := SWEEP_ONLY;
      endif;

      -- Measure the pass against the log margin
      if SWEEP_ONLY & last_load & !may_stall(c) then
        assert x.pass_writes <= MARGIN "replay pass ended beyond the log margin";
      endif;
      if y.mode != REPLAY | !SWEEP_ONLY then
        undefine y.pass_writes;
      endif;
      if y.mode != REPLAY then
        undefine y.next_entry;
        undefine y.loaded;
        undefine y.replay_stamp;
      endif;
      if y.mode = IDLE | SWEEP_ONLY then
        undefine y.position;
        undefine y.lag;
      endif;
      if y.mode = IDLE & !y.read.valid & !y.request.valid then
        undefine y.last_tag;
      endif;
    endalias;
  endfor;

  -- Order the passes by their start, lower cursor first on a tie
  for c : cursor_t do
    for d : cursor_t do
      if c < d then
        if pass_start[d] then
          n.earlier[c][d] := true;
          n.earlier[d][c] := false;
        elsif pass_start[c] then
          n.earlier[c][d] := false;
          n.earlier[d][c] := true;
        endif;
      endif;
    endfor;
  endfor;

  -- Write the log and snapshot, move the head
  if write then
    if WRITE_GAP > 1 then
      n.gap := 1;
    endif;
    if !SWEEP_ONLY then
      n.head := (s.head + 1) % SEQ;
      if PAYLOAD then
        n.log[s.head % LOG].instrument := instrument;
        n.log[s.head % LOG].stamp := stamp;
        if in_order | OOO_SNAPSHOT then
          n.snapshot[instrument] := stamp;
        endif;
        if in_order then
          n.reference[instrument] := stamp;
          n.newest := stamp;
        endif;
      endif;
    endif;
    for c : cursor_t do
      alias y : n.cursor[c] do
        if y.mode != IDLE & !SWEEP_ONLY then
          y.lag := grow(y.lag);
        endif;
        if y.request.valid & !y.request.snapshot then
          y.request.lag := grow(y.request.lag);
        endif;
        if SWEEP_ONLY & y.mode = REPLAY & y.pass_writes <= MARGIN then
          y.pass_writes := y.pass_writes + 1;
        endif;
      endalias;
    endfor;
  elsif WRITE_GAP > 1 & s.gap < WRITE_GAP then
    n.gap := s.gap + 1;
  endif;

  s := n;
end;

-- Reset

startstate "reset"
begin
  s.head := 0;
  s.newest := 0;
  s.gap := WRITE_GAP;
  for r : 0..LOG - 1 do
    if PAYLOAD then
      s.log[r].instrument := 0;
      s.log[r].stamp := 0;
    else
      undefine s.log[r];
    endif;
  endfor;
  for i : entry_t do
    s.snapshot[i] := 0;
    s.reference[i] := 0;
  endfor;
  for b : bank_t do
    s.pointer[b] := 0;
  endfor;
  for o : other_t do
    s.other[o].valid := false;
    undefine s.other[o].position;
  endfor;
  for c : cursor_t do
    for d : cursor_t do
      s.earlier[c][d] := c < d;
    endfor;
    alias x : s.cursor[c] do
      x.mode := LIVE;
      x.behind := false;
      x.position := 0;
      x.lag := 0;
      clear_request(x.request);
      clear_read(x.read);
      x.reserved := 0;
      x.stored := 0;
      x.phase := false;
      x.tvalid := false;
      x.tlast := false;
      x.bound := 0;
      undefine x.replay_stamp;
      x.fresh := false;
      undefine x.next_entry;
      undefine x.loaded;
      x.restart := true;
      x.done := false;
      undefine x.last_tag;
      undefine x.pass_writes;
      for i : entry_t do
        x.got[i] := 0;
        x.need[i] := 0;
      endfor;
    endalias;
  endfor;
end;

-- Inputs of one cycle

ruleset tick : 0..TICKS - 1; ready : 0..READY_CHOICES - 1; op : 0..OPS - 1; keep : 0..KEEP_CHOICES - 1; others : 0..OTHER_CHOICES - 1 do
  rule "cycle"
    (tick = 0 | s.gap >= WRITE_GAP) &
    (tick != 0 | !WRITE_FORCED | s.gap < WRITE_GAP) &
    (PAYLOAD | tick <= 2) &
    (!PAYLOAD | tick = 0 | tick > INSTRUMENTS | s.newest < STAMP_LIMIT) &
    (!PAYLOAD | tick <= 2 * INSTRUMENTS | s.newest > 0) &
    (!PAYLOAD | tick <= INSTRUMENTS + 1 | tick = 2 * INSTRUMENTS + 1) &
    (!EVEN_ONLY | tick = 0 | (PAYLOAD & (tick - 1) % 2 = 0) | (!PAYLOAD & tick = 1)) &
    (PAYLOAD | forall c : cursor_t do (c < FILTERED & bit(keep, c)) -> s.cursor[c].read.valid endforall) &
    (!PAYLOAD | keep = 0) &
    (forall c : cursor_t do (may_stall(c) & bit(ready, c)) -> s.cursor[c].tvalid endforall) &
    (op = 0 | (op <= CURSORS & (SWEEP_ONLY -> s.cursor[op - 1].mode = LIVE & !s.cursor[op - 1].done) & s.cursor[op - 1].mode != IDLE) |
     (op > CURSORS & !SWEEP_ONLY & s.cursor[op - CURSORS - 1].mode = IDLE)) &
    (others = 0 | !s.other[0].valid | OTHERS > 1 | asks(CURSORS, 0) | asks(CURSORS, 1) | asks(CURSORS, 2) | asks(CURSORS, 3))
  ==>
  begin
    step(tick, ready, op, keep, others);
  end;
endruleset;

-- Properties

invariant "slots accounted"
  forall c : cursor_t do
    s.cursor[c].reserved = (s.cursor[c].request.valid ? 1 : 0) + (s.cursor[c].read.valid ? 1 : 0) + s.cursor[c].stored
  endforall;

invariant "beat held until taken"
  forall c : cursor_t do
    s.cursor[c].tlast -> s.cursor[c].tvalid
  endforall;

