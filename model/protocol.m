const
  NSEQ: 4;
  WINDOW: 3;
  DEPTH: 2;
  SHORT: 1;
  DAMAGE: 2;

type
  seqnum: 0..NSEQ-1;
  count: 0..DEPTH;
  code: 0..7;
  kind: enum { original, replay };
  bug: enum { none, gap, overflow, unasked, wrong_point, out_of_order, left_run, bad_data, bad_poison };
  mode: enum { correct, numbers, faulty };

  flit: record
    kind: kind;
    seq: seqnum;
    data: boolean;
    poison: boolean;
    bad: boolean;
    bug: boolean;
  end;

  control: record
    nak: boolean;
    num: seqnum;
    bad: boolean;
  end;

  flit_link: record
    n: count;
    q: array [0..DEPTH-1] of flit;
  end;

  control_link: record
    n: 0..SHORT;
    q: array [0..SHORT-1] of control;
  end;

  device_link: record
    n: 0..SHORT;
    q: array [0..SHORT-1] of flit;
  end;

const
  MODE: correct;

var
  run_mode: mode;
  erred: boolean;
  fault: bug;
  checked: boolean;
  damage_left: 0..DAMAGE;

  -- host
  host_next: seqnum;
  host_acked: seqnum;
  host_replay: seqnum;
  host_replaying: boolean;
  host_timeouts: 0..2;
  host_data: array [seqnum] of boolean;

  -- links

  west_ds: flit_link;
  east_ds: device_link;
  east_us: control_link;
  west_us: control_link;

  -- device
  dev_next: seqnum;
  dev_waiting: boolean;

  -- tracker
  expected: seqnum;
  acked: seqnum;
  replay_next: seqnum;
  allowed: boolean;
  running: boolean;
  skip: boolean;
  copy_valid: array [seqnum] of boolean;
  copy_data: array [seqnum] of boolean;
  copy_poison: array [seqnum] of boolean;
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

function host_outstanding(): seqnum;
begin
  return dist(plus(host_acked, 1), host_next);
end;

-- links

function quiet(): boolean;
begin
  return west_ds.n = 0 & east_ds.n = 0 & east_us.n = 0 & west_us.n = 0;
end;

procedure push_flit(var l: flit_link; f: flit);
begin
  assert l.n < DEPTH "flit link full";
  l.q[l.n] := f;
  l.n := l.n + 1;
end;

procedure pop_flit(var l: flit_link);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < l.n then
      l.q[i] := l.q[i + 1];
    endif;
  endfor;
  l.n := l.n - 1;
  undefine l.q[l.n];
end;

procedure push_control(var l: control_link; c: control);
begin
  assert l.n < SHORT "control link full";
  l.q[l.n] := c;
  l.n := l.n + 1;
end;

procedure pop_control(var l: control_link);
begin
  for i: 0..SHORT-1 do
    if i + 1 < l.n then
      l.q[i] := l.q[i + 1];
    endif;
  endfor;
  l.n := l.n - 1;
  undefine l.q[l.n];
end;

procedure push_device(var l: device_link; f: flit);
begin
  assert l.n < SHORT "device link full";
  l.q[l.n] := f;
  l.n := l.n + 1;
end;

procedure pop_device(var l: device_link);
begin
  for i: 0..SHORT-1 do
    if i + 1 < l.n then
      l.q[i] := l.q[i + 1];
    endif;
  endfor;
  l.n := l.n - 1;
  undefine l.q[l.n];
end;

-- tracker

procedure clear_events();
begin
  for c: code do
    event[c] := false;
  endfor;
end;

function host_event(): boolean;
begin
  return event[0] | event[1] | event[2] | event[3] | event[4] | event[7];
end;

procedure clear_copies(first: seqnum; last: seqnum);
var s: seqnum;
begin
  s := first;
  while s != last do
    copy_valid[s] := false;
    s := plus(s, 1);
  end;
end;

procedure track_original(f: flit);
var d: seqnum;
var o: seqnum;
var left: boolean;
begin
  left := running & replay_next != expected & !skip;
  d := dist(acked, f.seq);
  o := outstanding();

  copy_valid[f.seq] := true;
  copy_data[f.seq] := f.data;
  copy_poison[f.seq] := f.poison;

  if o = NSEQ - 1 then
    event[7] := true;
  elsif d <= o then
    event[4] := true;
  else
    if f.seq != expected & !skip then
      event[4] := true;
    endif;
    clear_copies(expected, f.seq);
    expected := plus(f.seq, 1);
  endif;

  if left then
    event[3] := true;
  endif;
  running := false;
  skip := false;
end;

procedure track_replay(f: flit);
var inside: boolean;
var head: boolean;
var ordered: boolean;
begin
  inside := in_window(f.seq);
  head := f.seq = expected & skip;
  ordered := true;

  if !inside & !head then
    ordered := false;
  elsif !allowed then
    event[2] := true;
    ordered := false;
  elsif running & f.seq = replay_next | f.seq = plus(acked, 1) | skip then
  else
    event[3] := true;
    ordered := false;
  endif;

  if inside & copy_valid[f.seq] then
    if copy_data[f.seq] != f.data then
      event[0] := true;
    endif;
    if copy_poison[f.seq] != f.poison then
      event[1] := true;
    endif;
  elsif !copy_valid[f.seq] then
    copy_valid[f.seq] := true;
    copy_data[f.seq] := f.data;
    copy_poison[f.seq] := f.poison;
  endif;

  -- the copy may be left from an earlier lap
  if head then
    expected := plus(f.seq, 1);
    copy_valid[f.seq] := false;
  endif;

  if ordered then
    replay_next := plus(f.seq, 1);
    running := replay_next != expected | skip;
  endif;
end;

procedure track_control(c: control);
begin
  if !in_window(c.num) & c.num != acked then
    event[5] := true;
    return;
  endif;
  acked := c.num;
  if dist(acked, replay_next) = 0 | dist(acked, replay_next) > outstanding() + 1 then
    replay_next := plus(acked, 1);
    running := running & (replay_next != expected | skip);
  endif;
  if c.nak then
    allowed := true;
  endif;
end;

-- numbers are kept relative to the last acknowledged one, so that states that
-- differ by a rotation of the sequence space are stored once

function turn(v: seqnum; k: seqnum): seqnum;
begin
  return (v + NSEQ - k) % NSEQ;
end;

procedure rotate();
var k: seqnum;
var hd: array [seqnum] of boolean;
var cv: array [seqnum] of boolean;
var cd: array [seqnum] of boolean;
var cp: array [seqnum] of boolean;
begin
  k := plus(acked, 1);
  if k = 0 then
    return;
  endif;

  for s: seqnum do
    hd[s] := host_data[s];
    cv[s] := copy_valid[s];
    if isundefined(copy_data[s]) then
      undefine cd[s];
      undefine cp[s];
    else
      cd[s] := copy_data[s];
      cp[s] := copy_poison[s];
    endif;
  endfor;
  for s: seqnum do
    host_data[s] := hd[plus(s, k)];
    copy_valid[s] := cv[plus(s, k)];
    if isundefined(cd[plus(s, k)]) then
      undefine copy_data[s];
      undefine copy_poison[s];
    else
      copy_data[s] := cd[plus(s, k)];
      copy_poison[s] := cp[plus(s, k)];
    endif;
  endfor;

  host_next := turn(host_next, k);
  host_acked := turn(host_acked, k);
  if !isundefined(host_replay) then
    host_replay := turn(host_replay, k);
  endif;
  dev_next := turn(dev_next, k);
  expected := turn(expected, k);
  acked := turn(acked, k);
  replay_next := turn(replay_next, k);
  for i: 0..DEPTH-1 do
    if i < west_ds.n then
      west_ds.q[i].seq := turn(west_ds.q[i].seq, k);
    endif;
  endfor;
  for i: 0..SHORT-1 do
    if i < east_ds.n then
      east_ds.q[i].seq := turn(east_ds.q[i].seq, k);
    endif;
    if i < east_us.n then
      east_us.q[i].num := turn(east_us.q[i].num, k);
    endif;
    if i < west_us.n then
      west_us.q[i].num := turn(west_us.q[i].num, k);
    endif;
  endfor;
end;

-- checks made as each flit is tracked

procedure check_flit(f: flit; full: boolean; asked: boolean; lost: boolean; compared: boolean; open: boolean);
begin
  if !f.bug & !erred then
    assert !host_event() "event from a correct host";
  endif;
  if !f.bug then
    return;
  endif;
  switch fault
  case gap:
    assert event[4] | lost "gap not reported";
  case overflow:
    assert event[7] | !full "overflow not reported";
  case unasked:
    assert event[2] | asked "replay with no request not reported";
  case wrong_point, out_of_order:
    assert event[2] | event[3] | lost "replay order not reported";
  case left_run:
    assert event[3] | lost | !open "original inside a replay not reported";
  case bad_data:
    assert event[0] | !compared "data mismatch not reported";
  case bad_poison:
    assert event[1] | !compared "poison mismatch not reported";
  endswitch;
  checked := true;
end;

-- host

function replay_sent(): boolean;
begin
  return host_replaying | exists i: 0..DEPTH-1 do i < west_ds.n & west_ds.q[i].kind = replay end;
end;

procedure host_send(k: kind; s: seqnum; b: bug);
var f: flit;
begin
  f.kind := k;
  f.seq := s;
  f.data := host_data[s];
  f.poison := false;
  f.bad := false;
  f.bug := b != none;
  if b = bad_data then
    f.data := !f.data;
  endif;
  if b = bad_poison then
    f.poison := true;
  endif;
  if b != none then
    erred := true;
    fault := b;
  endif;
  push_flit(west_ds, f);
end;

rule "host sends an original"
  !host_replaying & host_outstanding() < WINDOW & west_ds.n < DEPTH & !checked
==>
begin
  host_data[host_next] := !host_data[host_next];
  host_send(original, host_next, none);
  host_next := plus(host_next, 1);
end;

rule "host replays"
  host_replaying & west_ds.n < DEPTH & !checked
==>
begin
  host_send(replay, host_replay, none);
  host_replay := plus(host_replay, 1);
  host_replaying := host_replay != host_next;
end;

rule "host retry timer expires"
  (host_timeouts > 0 | outstanding() = 0 & !skip & west_ds.n = 0) & host_outstanding() > 0 & !checked
==>
begin
  if host_timeouts > 0 then
    host_timeouts := host_timeouts - 1;
  endif;
  host_replay := plus(host_acked, 1);
  host_replaying := true;
end;

rule "host takes an ack or nak"
  west_us.n > 0 & !checked
==>
var c: control;
var d: seqnum;
begin
  c := west_us.q[0];
  pop_control(west_us);
  d := dist(host_acked, c.num);
  if !c.bad & d <= host_outstanding() then
    host_acked := c.num;
    host_timeouts := 0;
    if c.nak then
      host_replay := plus(c.num, 1);
      host_replaying := host_replay != host_next;
    elsif host_replaying & (dist(host_acked, host_replay) = 0 | dist(host_acked, host_replay) > host_outstanding() + 1) then
      host_replay := plus(c.num, 1);
      host_replaying := host_replay != host_next;
    endif;
  endif;
end;

-- host errors, one a run

rule "host skips a number"
  run_mode = faulty & !erred & !host_replaying & host_outstanding() < WINDOW - 1 & west_ds.n < DEPTH
==>
begin
  host_next := plus(host_next, 1);
  host_data[host_next] := !host_data[host_next];
  host_send(original, host_next, gap);
  host_next := plus(host_next, 1);
end;

rule "host sends past its window"
  run_mode = faulty & !erred & !host_replaying & host_outstanding() = WINDOW & west_ds.n < DEPTH
==>
begin
  host_send(original, host_next, overflow);
  host_next := plus(host_next, 1);
end;

rule "host replays unasked"
  run_mode = faulty & !erred & quiet() & host_acked = acked & !host_replaying & host_outstanding() > 0 & west_ds.n < DEPTH
==>
begin
  host_send(replay, plus(host_acked, 1), unasked);
end;

rule "host replays from the wrong point"
  run_mode = faulty & !erred & quiet() & host_acked = acked & !running & host_replaying & host_replay = plus(host_acked, 1) & plus(host_replay, 1) != host_next & west_ds.n < DEPTH
==>
begin
  host_send(replay, plus(host_replay, 1), wrong_point);
end;

rule "host replays out of order"
  run_mode = faulty & !erred & quiet() & host_acked = acked & running & replay_next = host_replay & host_replaying & host_replay != plus(host_acked, 1) & plus(host_replay, 1) != host_next & west_ds.n < DEPTH
==>
begin
  host_send(replay, plus(host_replay, 1), out_of_order);
end;

rule "host leaves its replay"
  run_mode = faulty & !erred & host_replaying & host_replay != plus(host_acked, 1) & host_outstanding() < WINDOW & west_ds.n < DEPTH
==>
begin
  host_data[host_next] := !host_data[host_next];
  host_send(original, host_next, left_run);
  host_next := plus(host_next, 1);
end;

rule "host replays other data"
  run_mode = faulty & !erred & host_replaying & west_ds.n < DEPTH
==>
begin
  host_send(replay, host_replay, bad_data);
end;

rule "host replays other poison"
  run_mode = faulty & !erred & host_replaying & west_ds.n < DEPTH
==>
begin
  host_send(replay, host_replay, bad_poison);
end;

-- block: downstream

rule "block forwards downstream"
  west_ds.n > 0 & east_ds.n < SHORT & !checked
==>
var f: flit;
var full: boolean;
var asked: boolean;
var lost: boolean;
var compared: boolean;
var open: boolean;
begin
  f := west_ds.q[0];
  pop_flit(west_ds);
  clear_events();
  full := outstanding() = NSEQ - 1;
  asked := allowed;
  lost := skip;
  compared := in_window(f.seq) & copy_valid[f.seq];
  open := running & replay_next != expected;
  if f.bad then
    skip := true;
  elsif f.kind = original then
    track_original(f);
    check_flit(f, full, asked, lost, compared, open);
  else
    track_replay(f);
    check_flit(f, full, asked, lost, compared, open);
  endif;
  push_device(east_ds, f);
end;

rule "injector corrupts a data flit"
  east_ds.n > 0 & !east_ds.q[east_ds.n - 1].bad & damage_left > 0 & !checked
==>
begin
  damage_left := damage_left - 1;
  east_ds.q[east_ds.n - 1].bad := true;
end;

-- block: upstream

procedure forward_upstream(c: control);
begin
  clear_events();
  if !c.bad then
    track_control(c);
    if !erred & run_mode != numbers then
      assert !event[5] "ack or nak outside the window";
    endif;
    if event[5] then
      erred := true;
    endif;
  endif;
  push_control(west_us, c);
  rotate();
end;

rule "block forwards upstream"
  east_us.n > 0 & west_us.n < SHORT & !checked
==>
var c: control;
begin
  c := east_us.q[0];
  pop_control(east_us);
  forward_upstream(c);
end;

rule "injector breaks the crc of an ack or nak"
  east_us.n > 0 & west_us.n < SHORT & damage_left > 0 & !checked
==>
var c: control;
begin
  damage_left := damage_left - 1;
  c := east_us.q[0];
  pop_control(east_us);
  c.bad := true;
  forward_upstream(c);
end;

ruleset n: seqnum do
  rule "injector changes the number of an ack or nak, with crc fix-up"
    run_mode = numbers & east_us.n > 0 & west_us.n < SHORT & !east_us.q[0].bad & east_us.q[0].num != n & damage_left > 0 & !checked
  ==>
  var c: control;
  begin
    damage_left := damage_left - 1;
    c := east_us.q[0];
    pop_control(east_us);
    c.num := n;
    forward_upstream(c);
  end;
end;

-- link damage

rule "host link damages a flit"
  west_ds.n > 0 & !west_ds.q[west_ds.n - 1].bad & damage_left > 0 & !checked
==>
begin
  damage_left := damage_left - 1;
  west_ds.q[west_ds.n - 1].bad := true;
end;

rule "host link damages an ack or nak"
  west_us.n > 0 & !west_us.q[west_us.n - 1].bad & damage_left > 0 & !checked
==>
begin
  damage_left := damage_left - 1;
  west_us.q[west_us.n - 1].bad := true;
end;

-- device

procedure device_send(nak: boolean);
var c: control;
begin
  if east_us.n < SHORT then
    c.nak := nak;
    c.num := plus(dev_next, NSEQ - 1);
    c.bad := false;
    push_control(east_us, c);
  endif;
end;

rule "device takes a flit"
  east_ds.n > 0 & !checked
==>
var f: flit;
begin
  f := east_ds.q[0];
  pop_device(east_ds);
  if f.bad then
    if !dev_waiting then
      dev_waiting := true;
      device_send(true);
    endif;
  elsif f.seq = dev_next then
    dev_next := plus(dev_next, 1);
    dev_waiting := false;
    device_send(false);
  elsif f.kind = original & !dev_waiting then
    dev_waiting := true;
    device_send(true);
  else
    device_send(false);
  endif;
end;

-- tracker retry timer

rule "tracker retry timer expires"
  (outstanding() > 0 | skip) & host_timeouts = 0 & !replay_sent() & !checked
==>
begin
  clear_events();
  event[6] := true;
  allowed := true;
  if host_timeouts < 2 then
    host_timeouts := host_timeouts + 1;
  endif;
end;

rule "tracker timer runs out with nothing outstanding"
  outstanding() = 0 & !skip & allowed & west_ds.n = 0 & west_us.n = 0 & !host_replaying & host_timeouts = 0 & !checked
==>
begin
  clear_events();
  allowed := false;
  running := false;
end;

rule "finished"
  erred
==>
begin
end;

startstate
begin
  run_mode := MODE;
  erred := false;
  fault := none;
  checked := false;
  damage_left := DAMAGE;
  host_next := 0;
  host_acked := NSEQ - 1;
  undefine host_replay;
  host_replaying := false;
  host_timeouts := 0;
  for s: seqnum do
    host_data[s] := false;
    copy_valid[s] := false;
    undefine copy_data[s];
    undefine copy_poison[s];
  endfor;
  west_ds.n := 0;
  undefine west_ds.q;
  east_ds.n := 0;
  undefine east_ds.q;
  east_us.n := 0;
  undefine east_us.q;
  west_us.n := 0;
  undefine west_us.q;
  dev_next := 0;
  dev_waiting := false;
  expected := 0;
  acked := NSEQ - 1;
  replay_next := 0;
  allowed := false;
  running := false;
  skip := false;
  clear_events();
end;

invariant "live copies hold the data first sent"
  run_mode = numbers | erred |
  forall s: seqnum do
    in_window(s) & copy_valid[s] -> copy_data[s] = host_data[s] & !copy_poison[s]
  end;

liveness "link drains"
  checked | erred | run_mode = numbers |
  (quiet() & host_outstanding() = 0)

-- every host error is reached and checked in its run
cover "gap checked" MODE != faulty | checked & fault = gap;
cover "overflow checked" MODE != faulty | checked & fault = overflow;
cover "unasked replay checked" MODE != faulty | checked & fault = unasked;
cover "wrong point checked" MODE != faulty | checked & fault = wrong_point;
cover "out of order checked" MODE != faulty | checked & fault = out_of_order;
cover "left run checked" MODE != faulty | checked & fault = left_run;
cover "data checked" MODE != faulty | checked & fault = bad_data;
cover "poison checked" MODE != faulty | checked & fault = bad_poison;

cover "retry timer expiry"
  event[6];

cover "ack or nak number outside the window"
  MODE != numbers | event[5];
