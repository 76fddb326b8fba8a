-- Slice log and replay messages

const
  CURSORS : 2;
  LOG : 4;
  SEQ : 8;
  GUARD : 2;
  WAIT : 2;
  INSTRUMENTS : 1;
  STAMP_LIMIT : 1;
  STICKY : true;
  INBOX : 2;
  CONTROL : false;
  WRITES : 8;
  DROP_STALE_START : true;

  WINDOW : LOG - GUARD;

type
  cursor_t : 0..CURSORS - 1;
  seq_t : 0..SEQ - 1;
  entry_t : 0..INSTRUMENTS - 1;
  stamp_t : 0..STAMP_LIMIT;
  mode_t : enum { IDLE, LIVE, BEHIND, STARTING, REPLAY };
  kind_t : enum { DATA, START, ENABLE, DISABLE };

  message_t : record
    kind : kind_t;
    snapshot : boolean;
    instrument : entry_t;
    stamp : stamp_t;
    entry : entry_t;
  end;

  request_t : record
    valid : boolean;
    snapshot : boolean;
    position : seq_t;
    entry : entry_t;
    lost : boolean;
    writes : 0..WAIT;
  end;

  cursor_r : record
    mode : mode_t;
    behind : boolean;
    position : seq_t;
    lost : boolean;
    reading : boolean;
    stale : boolean;
    bound : stamp_t;
    replay_stamp : stamp_t;
    next_entry : entry_t;
    loaded : 0..INSTRUMENTS;
    got : array [entry_t] of stamp_t;
    need : array [entry_t] of stamp_t;
    inbox : array [0..INBOX - 1] of message_t;
    count : 0..INBOX;
    request : request_t;
    replay_start : boolean;
    replay_end : boolean;
    start_owed : boolean;
  end;

var
  written : 0..WRITES;
  head : seq_t;
  newest : stamp_t;
  log : array [0..LOG - 1] of record instrument : entry_t; stamp : stamp_t; end;
  snapshot : array [entry_t] of stamp_t;
  enabled : array [cursor_t] of boolean;
  replaying : array [cursor_t] of boolean;
  earlier : array [cursor_t] of array [cursor_t] of boolean;
  cursor : array [cursor_t] of cursor_r;

function below(position : seq_t; watermark : seq_t) : boolean;
begin
  return (position + SEQ - watermark) % SEQ >= SEQ / 2;
end;

function subscribed(c : cursor_t; entry : entry_t) : boolean;
begin
  return c = 0 | entry % 2 = 0;
end;

-- True when the row of a position has been written again
function overwritten(position : seq_t) : boolean;
begin
  return (head + SEQ - position) % SEQ > LOG;
end;

procedure send(c : cursor_t; m : message_t);
begin
  assert cursor[c].count < INBOX "cursor inbox overflow";
  cursor[c].inbox[cursor[c].count] := m;
  cursor[c].count := cursor[c].count + 1;
end;

procedure pop(c : cursor_t);
begin
  for k : 0..INBOX - 2 do
    if k + 1 < cursor[c].count then
      cursor[c].inbox[k] := cursor[c].inbox[k + 1];
    endif;
  endfor;
  cursor[c].count := cursor[c].count - 1;
  undefine cursor[c].inbox[cursor[c].count];
end;

procedure clear_request(c : cursor_t);
begin
  cursor[c].request.valid := false;
  undefine cursor[c].request.snapshot;
  undefine cursor[c].request.position;
  undefine cursor[c].request.entry;
  undefine cursor[c].request.lost;
  undefine cursor[c].request.writes;
end;

-- Start a pass: record the rejoin point, the newest stamp and what is owed
procedure start_pass(c : cursor_t);
begin
  alias x : cursor[c] do
    x.mode := STARTING;
    x.behind := false;
    x.position := head;
    x.lost := false;
    x.replay_stamp := newest;
    x.replay_start := true;
    for i : entry_t do
      x.need[i] := 0;
      if subscribed(c, i) & snapshot[i] > x.got[i] then
        x.need[i] := snapshot[i];
      endif;
    endfor;
  endalias;
end;

-- Watermark move, checked by the cursor in the cycle it happens
procedure move(c : cursor_t; watermark : seq_t);
begin
  alias x : cursor[c] do
    if x.mode = LIVE then
      if x.request.valid then
        x.behind := below(x.request.position, watermark);
      else
        x.behind := below(x.position, watermark);
      endif;
      if x.behind then
        x.mode := BEHIND;
      endif;
    elsif x.mode = STARTING | x.mode = REPLAY then
      if STICKY then
        x.behind := x.behind | below(x.position, watermark);
      else
        x.behind := below(x.position, watermark);
      endif;
    endif;
  endalias;
end;

procedure deliver(c : cursor_t; instrument : entry_t; stamp : stamp_t);
begin
  alias x : cursor[c] do
    if stamp > x.got[instrument] then
      x.got[instrument] := stamp;
    endif;
    if stamp >= x.need[instrument] then
      x.need[instrument] := 0;
    endif;
  endalias;
end;

startstate "reset"
begin
  written := 0;
  head := 0;
  newest := 0;
  for r : 0..LOG - 1 do
    log[r].instrument := 0;
    log[r].stamp := 0;
  endfor;
  for i : entry_t do
    snapshot[i] := 0;
  endfor;
  for c : cursor_t do
    enabled[c] := true;
    replaying[c] := false;
    for d : cursor_t do
      earlier[c][d] := c < d;
    endfor;
    alias x : cursor[c] do
      x.mode := LIVE;
      x.behind := false;
      x.position := 0;
      x.lost := false;
      x.reading := false;
      x.stale := false;
      x.bound := 0;
      undefine x.replay_stamp;
      undefine x.next_entry;
      undefine x.loaded;
      for i : entry_t do
        x.got[i] := 0;
        x.need[i] := 0;
      endfor;
      for k : 0..INBOX - 1 do
        undefine x.inbox[k];
      endfor;
      x.count := 0;
      clear_request(c);
      x.replay_start := false;
      x.replay_end := false;
      x.start_owed := false;
    endalias;
  endfor;
end;

-- Writer: one tick, the watermark move to every enabled cursor

ruleset instrument : entry_t; kind : 0..2 do
  rule "write"
    written < WRITES &
    (kind != 0 | newest < STAMP_LIMIT) &
    (kind != 2 | newest > 0) &
    (forall c : cursor_t do
       (cursor[c].request.valid & !cursor[c].request.snapshot -> cursor[c].request.writes < WAIT)
     endforall)
  ==>
  var
    stamp : stamp_t;
  begin
    if kind = 0 then
      stamp := newest + 1;
      snapshot[instrument] := stamp;
      newest := stamp;
    elsif kind = 1 then
      stamp := 0;
    else
      stamp := newest;
    endif;
    log[head % LOG].instrument := instrument;
    log[head % LOG].stamp := stamp;
    head := (head + 1) % SEQ;
    written := written + 1;

    for c : cursor_t do
      alias x : cursor[c] do
        if x.mode != IDLE then
          x.lost := x.lost | overwritten(x.position);
        endif;
        if x.request.valid & !x.request.snapshot then
          x.request.lost := x.request.lost | overwritten(x.request.position);
          x.request.writes := x.request.writes + 1;
        endif;
        move(c, (head + SEQ - WINDOW) % SEQ);
      endalias;
    endfor;
  end;
endruleset;

-- Host: enable writes, one value change at a time

ruleset c : cursor_t do
  rule "disable"
    CONTROL & enabled[c] & cursor[c].count < INBOX
  ==>
  var
    m : message_t;
  begin
    enabled[c] := false;
    undefine m;
    m.kind := DISABLE;
    send(c, m);
  end;

  rule "enable"
    CONTROL & !enabled[c] & cursor[c].count < INBOX
  ==>
  var
    m : message_t;
  begin
    enabled[c] := true;
    undefine m;
    m.kind := ENABLE;
    send(c, m);
  end;
endruleset;

-- Cursor: ask for the next log position or snapshot entry

ruleset c : cursor_t do
  rule "read log"
    cursor[c].mode = LIVE & !cursor[c].reading & cursor[c].position != head
  ==>
  begin
    alias x : cursor[c] do
      x.reading := true;
      x.stale := false;
      x.request.valid := true;
      x.request.snapshot := false;
      x.request.position := x.position;
      x.request.lost := x.lost;
      x.request.writes := 0;
      x.position := (x.position + 1) % SEQ;
    endalias;
  end;

  rule "read snapshot"
    cursor[c].mode = REPLAY & !cursor[c].reading
  ==>
  begin
    alias x : cursor[c] do
      x.reading := true;
      x.stale := false;
      x.request.valid := true;
      x.request.snapshot := true;
      x.request.entry := x.next_entry;
    endalias;
  end;

  rule "leave log"
    cursor[c].mode = BEHIND & !cursor[c].reading & !cursor[c].replay_end
  ==>
  begin
    start_pass(c);
  end;
endruleset;

-- Bank: serve one request, the read happens here

ruleset c : cursor_t do
  rule "grant"
    cursor[c].request.valid & cursor[c].count < INBOX
  ==>
  var
    m : message_t;
  begin
    alias r : cursor[c].request do
      undefine m;
      m.kind := DATA;
      m.snapshot := r.snapshot;
      if r.snapshot then
        m.entry := r.entry;
        m.instrument := r.entry;
        m.stamp := snapshot[r.entry];
      else
        assert !r.lost "overwritten log row read";
        m.instrument := log[r.position % LOG].instrument;
        m.stamp := log[r.position % LOG].stamp;
      endif;
      send(c, m);
      clear_request(c);
    endalias;
  end;
endruleset;

-- Snapshot arbiter: passes start and end

ruleset c : cursor_t do
  rule "pass start"
    cursor[c].replay_start & !cursor[c].replay_end & cursor[c].count < INBOX
  ==>
  var
    m : message_t;
    entry : entry_t;
  begin
    entry := 0;
    for d : cursor_t do
      if d != c & replaying[d] & cursor[d].mode = REPLAY then
        if forall e : cursor_t do (e = c | e = d | !replaying[e] | cursor[e].mode != REPLAY | earlier[d][e]) endforall then
          entry := cursor[d].next_entry;
        endif;
      endif;
    endfor;
    replaying[c] := true;
    for d : cursor_t do
      if d != c then
        earlier[d][c] := true;
        earlier[c][d] := false;
      endif;
    endfor;
    cursor[c].replay_start := false;
    undefine m;
    m.kind := START;
    m.entry := entry;
    send(c, m);
  end;

  rule "pass end"
    cursor[c].replay_end
  ==>
  begin
    assert replaying[c] "pass end without a pass";
    replaying[c] := false;
    cursor[c].replay_end := false;
  end;
endruleset;

-- Cursor: take one message

ruleset c : cursor_t do
  rule "receive"
    cursor[c].count > 0
  ==>
  begin
    alias x : cursor[c]; m : cursor[c].inbox[0] do
      switch m.kind
      case DATA:
        assert x.reading & !x.request.valid "data not expected";
        x.reading := false;
        if m.snapshot then
          if x.mode = REPLAY & !x.stale then
            if subscribed(c, m.instrument) & m.stamp > x.bound then
              deliver(c, m.instrument, m.stamp);
            endif;
            x.loaded := x.loaded + 1;
            x.next_entry := (m.entry + 1) % INSTRUMENTS;
            if x.loaded = INSTRUMENTS then
              if x.replay_stamp > x.bound then
                x.bound := x.replay_stamp;
              endif;
              x.replay_end := true;
              if x.behind then
                start_pass(c);
              else
                for i : entry_t do
                  assert x.need[i] = 0 "in-order update lost by a replay";
                endfor;
                x.mode := LIVE;
                undefine x.next_entry;
                undefine x.loaded;
                undefine x.replay_stamp;
              endif;
            endif;
          else
            assert x.stale "snapshot data not expected";
          endif;
        else
          assert x.mode != REPLAY & x.mode != STARTING | x.stale "log data not expected";
          if subscribed(c, m.instrument) then
            deliver(c, m.instrument, m.stamp);
          endif;
          if m.stamp > x.bound then
            x.bound := m.stamp;
          endif;
        endif;
        x.stale := false;

      case START:
        if x.start_owed then
          x.start_owed := false;
        elsif x.mode = STARTING then
          x.mode := REPLAY;
          x.next_entry := m.entry;
          x.loaded := 0;
        else
          error "start not expected";
        endif;

      case DISABLE:
        assert x.mode != IDLE "disable not expected";
        if x.mode = STARTING | x.mode = REPLAY then
          x.replay_end := !x.replay_start;
          x.start_owed := DROP_STALE_START & x.mode = STARTING & !x.replay_start;
          x.replay_start := false;
        endif;
        if x.request.valid then
          x.reading := false;
          clear_request(c);
        elsif x.reading then
          x.stale := x.mode = REPLAY | x.mode = STARTING;
        endif;
        x.mode := IDLE;
        x.behind := false;
        undefine x.position;
        undefine x.lost;
        undefine x.next_entry;
        undefine x.loaded;
        undefine x.replay_stamp;

      case ENABLE:
        assert x.mode = IDLE "enable not expected";
        x.mode := LIVE;
        x.position := head;
        x.lost := false;
        x.bound := newest;
        x.stale := x.reading;
          for i : entry_t do
          x.got[i] := snapshot[i];
          x.need[i] := 0;
        endfor;
      endswitch;
    endalias;
    pop(c);
  end;
endruleset;

invariant "one request at a time"
  forall c : cursor_t do
    cursor[c].request.valid -> cursor[c].reading
  endforall;

liveness "every cursor drains"
  forall c : cursor_t do
    cursor[c].mode = IDLE | (cursor[c].mode = LIVE & !cursor[c].reading & cursor[c].count = 0)
  endforall;
