const
  NSEQ: 4;
  ACK_DELAY: 3;
  BYPASS: true;
  WATCH: 0;

type
  seqnum: 0..NSEQ-1;
  code: 0..7;
  stage: record
    valid: boolean;
    bad: boolean;
    replay: boolean;
    seq: seqnum;
    data: boolean;
    flag: boolean;
    read: boolean;
  end;
  ack: record
    valid: boolean;
    nak: boolean;
    num: seqnum;
  end;

var
  -- tracker
  expected: seqnum;
  acked: seqnum;
  skip: boolean;

  -- replay memory and copy flags
  -- Data is kept for one number only, since no step depends on the data of another.
  memory: boolean;
  copy_valid: array [seqnum] of boolean;

  -- gap clear decided in the last tracker cycle
  clear_first: seqnum;
  clear_last: seqnum;
  clear_on: boolean;

  -- pipeline
  s1: stage;
  track: stage;
  acks: array [1..ACK_DELAY] of ack;

  -- reference copies, updated in the tracker cycle
  ref_valid: array [seqnum] of boolean;
  ref_data: boolean;

  event: array [code] of boolean;

function plus(a: seqnum; b: 0..NSEQ): seqnum;
begin
  return (a + b) % NSEQ;
end;

function dist(a: seqnum; b: seqnum): seqnum;
begin
  return (b + NSEQ - a) % NSEQ;
end;

function outstanding(): seqnum;
begin
  return dist(plus(acked, 1), expected);
end;

function in_window(s: seqnum): boolean;
begin
  return dist(acked, s) >= 1 & dist(acked, s) <= outstanding();
end;

function in_range(s: seqnum; first: seqnum; last: seqnum): boolean;
begin
  return dist(first, s) < dist(first, last);
end;

procedure clear_reference(first: seqnum; last: seqnum);
var s: seqnum;
begin
  s := first;
  while s != last do
    ref_valid[s] := false;
    s := plus(s, 1);
  end;
end;

-- tracker cycle of a downstream flit

procedure track_original(f: stage);
var d: seqnum;
var o: seqnum;
var live: boolean;
begin
  d := dist(acked, f.seq);
  o := outstanding();

  live := in_window(f.seq);
  ref_valid[f.seq] := true;
  if f.seq = WATCH then
    ref_data := f.data;
  endif;

  if o = NSEQ - 1 then
    event[7] := true;
  elsif d <= o then
    event[4] := true;
  else
    if f.seq != expected & !skip then
      event[4] := true;
    endif;
    if f.seq != expected then
      clear_first := expected;
      clear_last := f.seq;
      clear_on := true;
      clear_reference(expected, f.seq);
    endif;
    expected := plus(f.seq, 1);
  endif;

  if live then
    assert event[4] | event[7] "live copy overwritten without an event";
  endif;
  skip := false;
end;

procedure track_replay(f: stage);
var inside: boolean;
var head: boolean;
begin
  inside := in_window(f.seq);
  head := f.seq = expected & skip;

  assert f.flag = ref_valid[f.seq] "copy flag differs from the tracker's";
  if f.flag & f.seq = WATCH then
    assert f.read = ref_data "replay compared against another flit";
  endif;

  if inside & f.flag & f.seq = WATCH then
    if f.read != f.data then
      event[0] := true;
    endif;
  elsif !f.flag then
    ref_valid[f.seq] := true;
    if f.seq = WATCH then
      ref_data := f.data;
    endif;
  endif;

  -- the flag read in s1 may be left from an earlier lap
  if head then
    expected := plus(f.seq, 1);
    clear_first := f.seq;
    clear_last := plus(f.seq, 1);
    clear_on := true;
    ref_valid[f.seq] := false;
  endif;
end;

-- tracker cycle of an ack or nak

procedure track_control(c: ack);
begin
  if !in_window(c.num) & c.num != acked then
    event[5] := true;
    return;
  endif;
  acked := c.num;
end;

-- one link cycle

procedure cycle(input: stage; reply: ack);
var clearing: boolean;
var first: seqnum;
var last: seqnum;
var next: stage;
begin
  for c: code do
    event[c] := false;
  endfor;

  -- tracker cycle
  clear_on := false;
  if track.valid then
    if track.bad then
      skip := true;
    elsif track.replay then
      track_replay(track);
    else
      track_original(track);
    endif;
  endif;
  if acks[ACK_DELAY].valid then
    track_control(acks[ACK_DELAY]);
  endif;
  clearing := clear_on;
  if clear_on then
    first := clear_first;
    last := clear_last;
  endif;
  undefine clear_first;
  undefine clear_last;
  clear_on := false;

  -- s1 flag read, bypassing this cycle's clear
  next := s1;
  if s1.valid & !s1.bad then
    next.flag := copy_valid[s1.seq];
    if BYPASS & clearing then
      if in_range(s1.seq, first, last) then
        next.flag := false;
      endif;
    endif;
    if s1.replay & next.flag & s1.seq = WATCH then
      next.read := memory;
    endif;
  endif;

  -- flag clear, then the s1 write, which wins
  if clearing then
    for s: seqnum do
      if in_range(s, first, last) then
        copy_valid[s] := false;
      endif;
    endfor;
  endif;
  if s1.valid & !s1.bad & (!s1.replay | !next.flag) then
    if s1.seq = WATCH then
      memory := s1.data;
    endif;
    copy_valid[s1.seq] := true;
  endif;

  -- registers
  if next.valid & (next.bad | !next.replay | !next.flag | next.seq != WATCH) then
    undefine next.read;
  endif;
  if next.valid & !next.bad & next.seq != WATCH then
    undefine next.data;
  endif;
  if next.valid & next.bad then
    undefine next.flag;
  endif;
  track := next;
  if !track.valid then
    undefine track;
    track.valid := false;
  endif;
  s1 := input;
  for i := ACK_DELAY to 2 by -1 do
    acks[i] := acks[i - 1];
  endfor;
  acks[1] := reply;
end;

-- one flit and one ack or nak a cycle

ruleset kind: 0..3; s: seqnum; d: boolean; r: 0..2; n: seqnum do
  rule "cycle"
    (kind >= 2 & s = WATCH | !d) & (kind >= 2 | s = 0) & (r > 0 | n = 0) &
    (r = 0 | forall i: 1..ACK_DELAY do !acks[i].valid end)
  ==>
  var f: stage;
  var c: ack;
  begin
    undefine f;
    f.valid := kind > 0;
    if kind = 1 then
      f.bad := true;
      f.replay := false;
      f.seq := 0;
      f.data := false;
    elsif kind >= 2 then
      f.bad := false;
      f.replay := kind = 3;
      f.seq := s;
      f.data := d;
    endif;
    undefine c;
    c.valid := r > 0;
    if r > 0 then
      c.nak := r = 2;
      c.num := n;
    endif;
    cycle(f, c);
  end;
end;

startstate
begin
  expected := 0;
  acked := NSEQ - 1;
  skip := false;
  undefine memory;
  undefine ref_data;
  for s: seqnum do
    copy_valid[s] := false;
    ref_valid[s] := false;
  endfor;
  undefine clear_first;
  undefine clear_last;
  clear_on := false;
  undefine s1;
  s1.valid := false;
  undefine track;
  track.valid := false;
  for i: 1..ACK_DELAY do
    undefine acks[i];
    acks[i].valid := false;
  endfor;
  for c: code do
    event[c] := false;
  endfor;
end;

invariant "memory holds every tracked copy"
  ref_valid[WATCH] -> !isundefined(memory);
