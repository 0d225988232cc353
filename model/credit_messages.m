const
  XP_DEPTH: 3;
  WORDS: 6;
  LOST_MAX: XP_DEPTH;
  SPURIOUS_MAX: 1;
  BAD_MAX: 1;
  CREDIT_SLOTS: XP_DEPTH + SPURIOUS_MAX + 1;

type
  seq_t: 0..WORDS - 1;
  count_t: 0..XP_DEPTH;
  credit_t: -WORDS..XP_DEPTH;
  wide_t: -16..16;
  kind_t: enum { PULSE, REPORT };
  entry_t: record
    seq: seq_t;
    forced: boolean;
  end;
  message_t: record
    kind: kind_t;
    fake: boolean;
    free: count_t;
    unreflected: 0..WORDS;
    disturbed: boolean;
  end;

var
  -- packet structure of the words in the queue
  ends: array [seq_t] of boolean;

  -- scheduler
  next_grant: 0..WORDS;
  credit: credit_t;

  -- word path, in order
  words: array [0..WORDS - 1] of seq_t;
  word_count: 0..WORDS;

  -- crosspoint
  xp: array [1..XP_DEPTH] of entry_t;
  xp_count: count_t;
  dropping: boolean;

  -- credit path, in order
  messages: array [1..CREDIT_SLOTS] of message_t;
  message_count: 0..CREDIT_SLOTS;

  -- output
  last_out: -1..WORDS - 1;
  inside: boolean;

  -- fault budget and checker state
  lost_left: 0..LOST_MAX;
  spurious_left: 0..SPURIOUS_MAX;
  bad_left: 0..BAD_MAX;
  faulted: boolean;
  synced: boolean;
  delivered: 0..WORDS;
  dropped: 0..WORDS;

function true_credit(): wide_t;
var
  n: wide_t;
begin
  n := XP_DEPTH - xp_count - word_count;
  for k := 1 to CREDIT_SLOTS do
    if k <= message_count then
      if messages[k].kind = PULSE & !messages[k].fake then
        n := n - 1;
      end;
    end;
  end;
  return n;
end;

function report_pending(): boolean;
begin
  for k := 1 to CREDIT_SLOTS do
    if k <= message_count then
      if messages[k].kind = REPORT then
        return true;
      end;
    end;
  end;
  return false;
end;

function want(): boolean;
begin
  return next_grant < WORDS & credit <= 0;
end;

function header(seq: seq_t): boolean;
begin
  return seq = 0 | ends[seq - 1];
end;

procedure send(kind: kind_t; fake: boolean);
begin
  assert message_count < CREDIT_SLOTS "credit path full";
  message_count := message_count + 1;
  messages[message_count].kind := kind;
  messages[message_count].fake := fake;
  if kind = REPORT then
    messages[message_count].free := XP_DEPTH - xp_count;
    messages[message_count].unreflected := word_count;
    messages[message_count].disturbed := false;
  else
    undefine messages[message_count].free;
    undefine messages[message_count].unreflected;
    undefine messages[message_count].disturbed;
  end;
end;

procedure remove_message(position: 1..CREDIT_SLOTS);
begin
  for k := 1 to CREDIT_SLOTS - 1 do
    if k >= position & k < message_count then
      messages[k] := messages[k + 1];
    end;
  end;
  undefine messages[message_count];
  message_count := message_count - 1;
end;

-- a word that leaves the word path without an entry and without a pulse
procedure lose_word();
begin
  dropped := dropped + 1;
  synced := false;
  for k := 1 to CREDIT_SLOTS do
    if k <= message_count then
      if messages[k].kind = REPORT then
        messages[k].disturbed := true;
      end;
    end;
  end;
end;

ruleset pattern: 0..(1 << (WORDS - 1)) - 1 do
  startstate
  begin
    for s := 0 to WORDS - 1 do
      ends[s] := s = WORDS - 1 | ((pattern >> s) & 1) = 1;
    end;
    next_grant := 0;
    credit := XP_DEPTH;
    undefine words;
    word_count := 0;
    undefine xp;
    xp_count := 0;
    dropping := false;
    undefine messages;
    message_count := 0;
    last_out := -1;
    inside := false;
    lost_left := LOST_MAX;
    spurious_left := SPURIOUS_MAX;
    bad_left := BAD_MAX;
    faulted := false;
    synced := true;
    delivered := 0;
    dropped := 0;
  end;
end;

-- scheduler

rule "grant"
  next_grant < WORDS & credit > 0
==>
begin
  credit := credit - 1;
  words[word_count] := next_grant;
  word_count := word_count + 1;
  next_grant := next_grant + 1;
  for k := 1 to CREDIT_SLOTS do
    if k <= message_count then
      if messages[k].kind = REPORT then
        messages[k].unreflected := messages[k].unreflected + 1;
      end;
    end;
  end;
end;

rule "credit message arrives"
  message_count > 0
==>
var
  message: message_t;
  loaded: wide_t;
begin
  message := messages[1];
  remove_message(1);
  if message.kind = PULSE then
    assert faulted | credit < XP_DEPTH "credit pulse while every credit is home";
    if message.fake then
      synced := false;
    end;
    if credit < XP_DEPTH then
      credit := credit + 1;
    end;
  else
    loaded := message.free - message.unreflected;
    assert faulted | loaded = credit "resynchronization without a fault";
    credit := loaded;
    if !message.disturbed then
      assert credit = true_credit() "report does not restore the count";
      synced := true;
    end;
  end;
end;

-- crosspoint

rule "word arrives"
  word_count > 0
==>
var
  seq: seq_t;
begin
  seq := words[0];
  for k := 0 to WORDS - 2 do
    if k + 1 < word_count then
      words[k] := words[k + 1];
    end;
  end;
  undefine words[word_count - 1];
  word_count := word_count - 1;

  if dropping then
    lose_word();
    dropping := !ends[seq];
  elsif xp_count = XP_DEPTH then
    -- never overwrite: drop it and end the stored part of its packet
    assert spurious_left < SPURIOUS_MAX "word arrives at a full crosspoint";
    lose_word();
    if !header(seq) then
      assert xp[XP_DEPTH].seq = seq - 1 "stored tail is not the previous word";
      xp[XP_DEPTH].forced := true;
    end;
    dropping := !ends[seq];
  else
    xp_count := xp_count + 1;
    xp[xp_count].seq := seq;
    xp[xp_count].forced := false;
  end;
end;

-- one report in flight at a time, because the report period far exceeds the credit path
rule "report sampled"
  (xp_count > 0 | word_count > 0 | want()) & !report_pending() & message_count < CREDIT_SLOTS
==>
begin
  send(REPORT, false);
end;

-- output

rule "output takes the head word"
  xp_count > 0
==>
var
  head: entry_t;
begin
  head := xp[1];
  for k := 1 to XP_DEPTH - 1 do
    if k < xp_count then
      xp[k] := xp[k + 1];
    end;
  end;
  undefine xp[xp_count];
  xp_count := xp_count - 1;
  send(PULSE, false);

  assert head.seq > last_out "word repeated or out of order";
  if inside then
    assert head.seq = last_out + 1 "word missing inside a packet";
  else
    assert header(head.seq) "packet starts without its header";
  end;
  inside := !(ends[head.seq] | head.forced);
  last_out := head.seq;
  delivered := delivered + 1;
end;

-- the traffic has ended; keeps the final state from counting as a deadlock
rule "idle"
  next_grant = WORDS & word_count = 0 & xp_count = 0 & message_count = 0
==>
begin
end;

-- upsets

ruleset position: 1..CREDIT_SLOTS do
  rule "credit pulse lost"
    lost_left > 0 & position <= message_count
    & messages[position].kind = PULSE & !messages[position].fake
  ==>
  begin
    for k := 1 to CREDIT_SLOTS do
      if k < position then
        if messages[k].kind = REPORT then
          messages[k].disturbed := true;
        end;
      end;
    end;
    remove_message(position);
    lost_left := lost_left - 1;
    faulted := true;
    synced := false;
  end;
end;

rule "spurious credit pulse"
  spurious_left > 0 & message_count < CREDIT_SLOTS
==>
begin
  send(PULSE, true);
  spurious_left := spurious_left - 1;
  faulted := true;
end;

rule "report fails parity"
  bad_left > 0 & message_count > 0 & messages[1].kind = REPORT
==>
begin
  remove_message(1);
  bad_left := bad_left - 1;
  faulted := true;
end;

invariant "count exact in normal operation"
  faulted | credit = true_credit();

invariant "count exact after a report"
  !synced | credit = true_credit();

invariant "every word accounted for"
  next_grant = delivered + dropped + word_count + xp_count;

invariant "no word lost without a spurious credit"
  dropped = 0 | spurious_left < SPURIOUS_MAX;

invariant "counter never above depth"
  credit <= XP_DEPTH;

liveness "every word leaves"
  next_grant = WORDS & word_count = 0 & xp_count = 0;

liveness "count repaired while traffic remains"
  synced | (next_grant = WORDS & word_count = 0 & xp_count = 0);
