-- Link reset between two ports of this design over lines of bounded delay.

-- SIZES
-- Each line holds up to four runs, so three changes of a port's word can be
-- on their way at once. A run is what a port sent without a change. The
-- receiver dwells on it as long as it likes, must recognize it if it lasted
-- two cycles or more, and may pass a shorter one unrecognized: LR and LRR
-- need three words in a row, and the elastic store can delete one of two
-- fill words. OLS counts on a single word, so every run of it is recognized.
-- Starting from both ports active, one software link reset, one false word
-- (it can split any run on either line), one core reset and one spell with
-- CTRL bit 0 clear can come at any time, each at either port, and at most
-- three of them in one run.
--
-- The spell with CTRL bit 0 clear also stands for link_rst_n, which leaves
-- the port disabled in OFFLINE. Software sets the bit again only once the
-- peer's answer to OLS arrives, so no run of the old exchange is left on the
-- line. The model leaves out the rest of the lclk reset (the flush handshake
-- cut short, and the gap flags, which OFFLINE sets again in its first cycle),
-- NOS, a false OLS word (in ACTIVE it starts a link reset, as software can),
-- the rx_clk reset, frame contents and the credit counts themselves (a ghost
-- records whose ACTIVE period each period's frames and R_RDYs came from), the
-- flush handshake's phases (the credit link model has them), made-up words
-- beyond one false word, and the cycle timing of the first frame after a link
-- reset, which it takes as always long enough for the receiver to go active
-- on the fill ahead of it.
--
-- The LR_TX count of 4,096 cycles is one event that sets both gap flags. It
-- may come once the round trip has passed, that is once the run arriving at
-- the port was sent after the peer had recognized the port's LR of this stay
-- in LR_TX and acted on it. The count is far longer than a round trip of the
-- line, so the real count never ends before that. The model lets it end at
-- any time after, whatever else follows on the line.
const
  LINE_DEPTH: 4;
  EPOCHS: 6;                            -- ACTIVE periods of a port still referred to
  EXIT_LIMIT: 3;
  RESTART_LIMIT: 3;
  OFFLINE_SPELLS: 1;                    -- with CTRL bit 0 clear
  FAULTS: 3;                            -- of the four kinds in one run
  EXPIRY: true;                         -- LR_TX count in the rules

-- TYPES
type
  port_t: scalarset(2);
  link_t: enum { OFFLINE, LR_TX, LR_RX, LRR_RX, ACTIVE };
  kind_t: enum { K_LR, K_LRR, K_FILL, K_OLS };
  seen_t: enum { S_NONE, S_LR, S_LRR, S_FILL, S_OLS };
  epoch_t: 0..EPOCHS;

  -- Marks and answers are ghosts. They are kept only while a port waits on
  -- them, and a run that differs from the last in them alone is the same
  -- word on the line.
  run_t: record
    kind: kind_t;
    single: boolean;                    -- one false word, never recognized
    long: boolean;                      -- sent for two cycles or more, so recognized
    epoch: epoch_t;                     -- sender's ACTIVE period, 0 outside ACTIVE
    data: boolean;                      -- past the hold-off, may carry frames and R_RDYs
    mark: boolean;                      -- sent in the present stay of a waiting sender
    answer: boolean;                    -- sent after acting on the peer's marked run
  end;

  line_t: record
    count: 0..LINE_DEPTH;
    run: array [0..LINE_DEPTH-1] of run_t;
  end;

  end_t: record
    state: link_t;
    enabled: boolean;                   -- CTRL bit 0
    flush_due: boolean;
    core_ok: boolean;
    core_seen: boolean;                 -- the core reset has lasted a cycle
    lrr_sent: boolean;
    lr_gap: boolean;
    lrr_gap: boolean;
    seen: seen_t;                       -- recognized run at the head of the incoming line
    stepped: boolean;                   -- a cycle since the last recognition or new run
    heard: boolean;                     -- acted on the peer's marked run
    data_out: boolean;
    epoch: epoch_t;
    pair: epoch_t;                      -- peer's period whose data this period took
    mixed: boolean;                     -- data of two peer periods in one of ours
    lost: boolean;                      -- the peer dropped words or R_RDYs of this period
    exits: 0..EXIT_LIMIT + 1;           -- exits from ACTIVE since the last fault
    restarts: 0..RESTART_LIMIT + 1;     -- entries to LR_TX since the last fault
  end;

-- STATE
-- line[i] carries port i's words to its peer.
var
  p: array [port_t] of end_t;
  line: array [port_t] of line_t;
  false_words: 0..1;
  core_resets: 0..1;
  software_resets: 0..1;
  offline_spells: 0..OFFLINE_SPELLS;
  faults: 0..FAULTS;

function peer(i: port_t): port_t;
begin
  for j: port_t do
    if j != i then
      return j;
    endif;
  endfor;
  return i;
end;

-- LINES
function make_run(k: kind_t; e: epoch_t; d: boolean): run_t;
var r: run_t;
begin
  r.kind := k;
  r.single := false;
  r.long := false;
  r.epoch := e;
  r.data := d;
  r.mark := false;
  r.answer := false;
  return r;
end;

function same_word(a: run_t; b: run_t): boolean;
begin
  return a.kind = b.kind & a.epoch = b.epoch & a.data = b.data & !a.single & !b.single;
end;

function same_run(a: run_t; b: run_t): boolean;
begin
  return same_word(a, b) & a.mark = b.mark & a.answer = b.answer;
end;

-- The receiver's run goes on into the next one of the same word.
function same_run_kind(a: run_t; b: run_t): boolean;
begin
  return a.kind = b.kind & !a.single & !b.single;
end;

function tail(l: line_t): run_t;
begin
  return l.run[l.count - 1];
end;

-- Unused places hold one fixed value, so that they add no states.
function removed(l: line_t; k: 0..LINE_DEPTH-1): line_t;
var m: line_t;
begin
  m := l;
  for n: 0..LINE_DEPTH-2 do
    if n >= k then
      m.run[n] := l.run[n + 1];
    endif;
  endfor;
  m.run[LINE_DEPTH - 1] := make_run(K_FILL, 0, false);
  m.count := l.count - 1;
  return m;
end;

-- Runs split only by a ghost that is gone become one run again.
function joined(l: line_t): line_t;
var
  m: line_t;
  k: 0..LINE_DEPTH;
begin
  m := l;
  k := 1;
  while k < m.count do
    if same_run(m.run[k - 1], m.run[k]) then
      m.run[k - 1].long := m.run[k - 1].long | m.run[k].long;
      m := removed(m, k);
    else
      k := k + 1;
    endif;
  endwhile;
  return m;
end;

function unmarked(l: line_t): line_t;
var m: line_t;
begin
  m := l;
  for k: 0..LINE_DEPTH-1 do
    m.run[k].mark := false;
  endfor;
  return joined(m);
end;

function unanswered(l: line_t): line_t;
var m: line_t;
begin
  m := l;
  for k: 0..LINE_DEPTH-1 do
    m.run[k].answer := false;
  endfor;
  return joined(m);
end;

-- A run split off by a ghost in a later cycle makes the word's run at least
-- two cycles long, so the receiver must recognize the second part.
function pushed(l: line_t; r: run_t): line_t;
var
  m: line_t;
  q: run_t;
begin
  m := l;
  if same_run(tail(l), r) then
    m.run[m.count - 1].long := true;
  else
    assert m.count < LINE_DEPTH "line full";
    q := r;
    q.long := same_word(tail(l), r);
    m.run[m.count] := q;
    m.count := m.count + 1;
  endif;
  return m;
end;

-- PORT
function flushed(e: end_t): boolean;
begin
  return !e.flush_due & e.core_ok;
end;

-- The port waits on the peer's answer: in LR_TX for its count, and in
-- OFFLINE for software to set CTRL bit 0 again.
function waiting(e: end_t): boolean;
begin
  return (e.state = LR_TX & EXPIRY & !(e.lr_gap & e.lrr_gap)) | (e.state = OFFLINE & !e.enabled);
end;

function word(e: end_t): run_t;
var r: run_t;
begin
  switch e.state
    case OFFLINE: r := make_run(K_OLS, 0, false);
    case LR_TX: r := make_run(K_LR, 0, false);
    case LR_RX: r := make_run(K_LRR, 0, false);
    case LRR_RX:
      if flushed(e) then
        r := make_run(K_FILL, 0, false);
      else
        r := make_run(K_LRR, 0, false);
      endif;
    case ACTIVE: r := make_run(K_FILL, e.epoch, e.data_out);
  endswitch;
  r.mark := waiting(e);
  r.answer := e.heard;
  return r;
end;

-- The port recognizes the peer's marked run in this cycle and acts on it.
function hears(i: port_t): boolean;
begin
  return p[i].seen != S_NONE & line[peer(i)].run[0].mark;
end;

-- One lclk cycle of the link state machine, as link_ctrl has it.
function next_state(i: port_t): link_t;
var
  e: end_t;
  rx_lr: boolean;
  rx_lrr: boolean;
  rx_idle: boolean;
  rx_ols: boolean;
begin
  e := p[i];
  rx_lr := e.seen = S_LR;
  rx_lrr := e.seen = S_LRR;
  rx_idle := e.seen = S_FILL;
  rx_ols := e.seen = S_OLS;
  if !e.enabled then
    return OFFLINE;
  endif;
  switch e.state
    case OFFLINE:
      return LR_TX;
    case LR_TX:
      if rx_lr & e.lr_gap then
        return LR_RX;
      elsif rx_lrr & e.lrr_gap & flushed(e) then
        return LRR_RX;
      endif;
    case LR_RX:
      if rx_lr & e.lr_gap then
        return LR_TX;
      elsif rx_lrr & e.lrr_sent then
        return LRR_RX;
      elsif rx_idle & e.lrr_sent & flushed(e) then
        return ACTIVE;
      endif;
    case LRR_RX:
      if (rx_lr & e.lr_gap) | (!e.core_ok & line[i].run[line[i].count - 1].kind = K_FILL) then
        return LR_TX;
      elsif rx_idle & flushed(e) then
        return ACTIVE;
      endif;
    case ACTIVE:
      if rx_lr | rx_lrr then
        return LR_RX;
      elsif rx_ols | !e.core_ok then
        return LR_TX;
      endif;
  endswitch;
  return e.state;
end;

-- The port's own registers after one cycle
function advanced(i: port_t): end_t;
var
  e: end_t;
  next: link_t;
  idle: boolean;
  h: run_t;
begin
  e := p[i];
  next := next_state(i);
  idle := e.state = ACTIVE | e.state = OFFLINE;
  h := line[peer(i)].run[0];

  if h.data & e.state = ACTIVE then
    if e.pair = 0 then
      e.pair := h.epoch;
    elsif e.pair != h.epoch then
      e.mixed := true;
    endif;
  endif;
  e.core_seen := !e.core_ok;
  e.heard := e.heard | hears(i);

  if idle & (next = LR_TX | next = LR_RX) then
    e.flush_due := true;
  endif;
  if e.state = ACTIVE & next != ACTIVE & e.exits <= EXIT_LIMIT then
    e.exits := e.exits + 1;
  endif;
  if next = LR_TX & e.state != LR_TX & e.restarts <= RESTART_LIMIT then
    e.restarts := e.restarts + 1;
  endif;
  if next = ACTIVE & e.state != ACTIVE then
    assert e.epoch < EPOCHS "too many periods";
    e.epoch := e.epoch + 1;
    e.pair := 0;
    e.mixed := false;
    e.lost := false;
    e.data_out := false;
  endif;
  e.lrr_sent := next = LR_RX & e.state = LR_RX;

  -- Only another recognized run breaks a run of LR or LRR, and OLS breaks
  -- none. A run that starts after ACTIVE or OFFLINE is new.
  e.lr_gap := (e.lr_gap & next = e.state) | e.seen = S_LRR | e.seen = S_FILL | (idle & !(e.seen = S_LR));
  e.lrr_gap := (e.lrr_gap & next = e.state) | e.seen = S_LR | e.seen = S_FILL | (idle & !(e.seen = S_LRR));
  e.state := next;
  e.stepped := true;
  return e;
end;

-- Port i stops waiting, so the ghosts of its wait go.
procedure wait_ends(i: port_t);
begin
  line[i] := unmarked(line[i]);
  line[peer(i)] := unanswered(line[peer(i)]);
  p[peer(i)].heard := false;
end;

function wait_ended(old: end_t; new: end_t): boolean;
begin
  return waiting(old) & (new.state != old.state | !waiting(new));
end;

function room(i: port_t): boolean;
var
  e: end_t;
  l: line_t;
begin
  if line[i].count < LINE_DEPTH then
    return true;
  endif;
  e := advanced(i);
  l := line[i];
  if wait_ended(p[i], e) then
    l := unmarked(l);
  endif;
  return same_run(tail(l), word(e)) | l.count < LINE_DEPTH;
end;

-- Periods are compared only for equality and a new one is always the
-- latest, so each port's periods still referred to are renumbered from 1
-- in order. The count then stays bounded.
procedure renumber();
var
  used: array [epoch_t] of boolean;
  map: array [epoch_t] of epoch_t;
  n: epoch_t;
begin
  for a: port_t do
    for v: epoch_t do
      used[v] := false;
    endfor;
    used[p[a].epoch] := true;
    used[p[peer(a)].pair] := true;
    for k: 0..LINE_DEPTH-1 do
      used[line[a].run[k].epoch] := true;
    endfor;
    n := 0;
    map[0] := 0;
    for v: 1..EPOCHS do
      if used[v] then
        n := n + 1;
        map[v] := n;
      else
        map[v] := 0;
      endif;
    endfor;
    p[a].epoch := map[p[a].epoch];
    p[peer(a)].pair := map[p[peer(a)].pair];
    for k: 0..LINE_DEPTH-1 do
      line[a].run[k].epoch := map[line[a].run[k].epoch];
    endfor;
  endfor;
end;

-- Registers that the port's state makes unused are given one value, so that
-- they add no states.
function tidied(e: end_t): end_t;
var f: end_t;
begin
  f := e;
  if f.state = ACTIVE | f.state = OFFLINE then
    f.lr_gap := true;
    f.lrr_gap := true;
  endif;
  if f.state != ACTIVE then
    f.pair := 0;
    f.mixed := false;
    f.lost := false;
    f.data_out := false;
  endif;
  return f;
end;

-- Only a loss from the peer's present ACTIVE period counts.
procedure drops(i: port_t; epoch: epoch_t);
begin
  if p[peer(i)].state = ACTIVE & epoch = p[peer(i)].epoch then
    p[peer(i)].lost := true;
  endif;
end;

procedure step(i: port_t);
var
  e: end_t;
  h: run_t;
begin
  e := advanced(i);
  h := line[peer(i)].run[0];
  if h.data & p[i].state != ACTIVE then
    drops(i, h.epoch);
  endif;
  if p[i].state = ACTIVE & e.state != ACTIVE then
    drops(i, e.pair);
  endif;
  if wait_ended(p[i], e) then
    wait_ends(i);
  endif;
  p[i] := tidied(e);
  line[i] := pushed(line[i], word(e));
end;

procedure fault_seen();
begin
  faults := faults - 1;
  if faults = 0 then
    false_words := 0;
    core_resets := 0;
    software_resets := 0;
    offline_spells := 0;
  endif;
  for i: port_t do
    p[i].exits := 0;
    p[i].restarts := 0;
  endfor;
end;

-- START
-- Both ports active and idle, each line holding the other's fill.
startstate
begin
  for i: port_t do
    p[i].state := ACTIVE;
    p[i].enabled := true;
    p[i].flush_due := false;
    p[i].core_ok := true;
    p[i].core_seen := false;
    p[i].lrr_sent := false;
    p[i].lr_gap := true;
    p[i].lrr_gap := true;
    p[i].seen := S_FILL;
    p[i].stepped := true;
    p[i].heard := false;
    p[i].data_out := true;
    p[i].epoch := 1;
    p[i].pair := 1;
    p[i].mixed := false;
    p[i].lost := false;
    p[i].exits := 0;
    p[i].restarts := 0;
    line[i].count := 1;
    for k: 0..LINE_DEPTH-1 do
      line[i].run[k] := make_run(K_FILL, 0, false);
    endfor;
    line[i].run[0] := make_run(K_FILL, 1, true);
    line[i].run[0].long := true;
  endfor;
  false_words := 1;
  core_resets := 1;
  software_resets := 1;
  offline_spells := OFFLINE_SPELLS;
  faults := FAULTS;
end;

ruleset i: port_t do

  rule "cycle"
    room(i)
  ==>
  begin
    step(i);
    renumber();
  end;

  rule "run recognized"
    p[peer(i)].seen = S_NONE & p[peer(i)].stepped & !line[i].run[0].single
    & (line[i].run[0].kind = K_FILL | line[i].run[0].kind = K_OLS | line[i].run[0].long)
  ==>
  begin
    switch line[i].run[0].kind
      case K_LR: p[peer(i)].seen := S_LR;
      case K_LRR: p[peer(i)].seen := S_LRR;
      case K_FILL: p[peer(i)].seen := S_FILL;
      case K_OLS: p[peer(i)].seen := S_OLS;
    endswitch;
    p[peer(i)].stepped := false;
  end;

  -- A long run is recognized before it passes, and a short one may pass unseen.
  rule "run passes"
    line[i].count >= 2 & p[peer(i)].stepped
    & (p[peer(i)].seen != S_NONE | line[i].run[0].single
       | (line[i].run[0].kind != K_OLS & !line[i].run[0].long))
  ==>
  begin
    if !same_run_kind(line[i].run[0], line[i].run[1]) then
      p[peer(i)].seen := S_NONE;
    endif;
    line[i] := removed(line[i], 0);
    p[peer(i)].stepped := false;
    renumber();
  end;

  -- The first fill after the entry to ACTIVE lasts six cycles.
  rule "hold-off ends"
    p[i].state = ACTIVE & !p[i].data_out & line[i].run[line[i].count - 1].long & line[i].count < LINE_DEPTH
  ==>
  begin
    p[i].data_out := true;
    line[i] := pushed(line[i], word(p[i]));
  end;

  rule "flush ends"
    p[i].flush_due & p[i].core_ok
  ==>
  begin
    p[i].flush_due := false;
  end;

  rule "software link reset"
    software_resets > 0 & faults > 0 & p[i].state = ACTIVE & p[i].enabled & line[i].count < LINE_DEPTH
  ==>
  begin
    software_resets := 0;
    fault_seen();
    drops(i, p[i].pair);
    p[i].state := LR_TX;
    p[i].flush_due := true;
    p[i].exits := 1;
    p[i].restarts := 1;
    p[i].lr_gap := true;
    p[i].lrr_gap := true;
    p[i] := tidied(p[i]);
    line[i] := pushed(line[i], word(p[i]));
  end;

  rule "core reset"
    core_resets > 0 & faults > 0 & p[i].core_ok
  ==>
  begin
    core_resets := 0;
    fault_seen();
    p[i].core_ok := false;
    p[i].flush_due := true;
  end;

  -- A core reset lasts many lclk cycles.
  rule "core reset ends"
    !p[i].core_ok & p[i].core_seen
  ==>
  begin
    p[i].core_ok := true;
    p[i].core_seen := false;
  end;

  -- CTRL bit 0 cleared, or link_rst_n asserted
  rule "port disabled"
    offline_spells > 0 & faults > 0 & p[i].enabled
  ==>
  begin
    offline_spells := 0;
    fault_seen();
    p[i].enabled := false;
  end;

  rule "port enabled"
    !p[i].enabled & p[i].state = OFFLINE & line[peer(i)].run[0].answer
  ==>
  begin
    wait_ends(i);
    p[i].enabled := true;
  end;

  rule "LR_TX count ends"
    waiting(p[i]) & p[i].state = LR_TX & line[peer(i)].run[0].answer
  ==>
  begin
    wait_ends(i);
    p[i].lr_gap := true;
    p[i].lrr_gap := true;
  end;

  -- One word on the line becomes another link-reset word or fill, and the
  -- run it falls in is split in two. A short run gives two short parts, and
  -- a long run of fill keeps a part of two fill words or more.
  ruleset k: 0..LINE_DEPTH-3; false_kind: kind_t; first_long: boolean; rest_long: boolean do
    rule "false word"
      false_words > 0 & faults > 0 & k < line[i].count & line[i].run[k].kind != false_kind
      & false_kind != K_OLS & line[i].count + 2 <= LINE_DEPTH & !line[i].run[k].single
      & (line[i].run[k].long | (!first_long & !rest_long))
      & (line[i].run[k].kind != K_FILL | !line[i].run[k].long | first_long | rest_long)
    ==>
    var
      f: run_t;
      rest: run_t;
    begin
      false_words := 0;
      fault_seen();
      f := make_run(false_kind, 0, false);
      f.single := true;
      rest := line[i].run[k];
      rest.long := rest_long;
      line[i].run[k].long := first_long;
      for m := LINE_DEPTH-1 to 0 by -1 do
        if m > k + 2 & m - 2 < line[i].count then
          line[i].run[m] := line[i].run[m - 2];
        endif;
      endfor;
      line[i].run[k + 1] := f;
      line[i].run[k + 2] := rest;
      line[i].count := line[i].count + 2;
    end;
  endruleset;

endruleset;

-- PROPERTIES
function quiet(): boolean;
begin
  for i: port_t do
    if p[i].state != ACTIVE | !p[i].core_ok | !p[i].enabled then
      return false;
    endif;
    for k: 0..LINE_DEPTH-1 do
      if k < line[i].count then
        if line[i].run[k].kind != K_FILL | line[i].run[k].epoch != p[i].epoch | line[i].run[k].single then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "one link reset after the last fault"
  forall i: port_t do p[i].exits <= 1 endforall;

invariant "no endless restart"
  forall i: port_t do p[i].restarts <= RESTART_LIMIT endforall;

invariant "credit agrees once both ports are active and the lines quiet"
  quiet() -> forall i: port_t do
    !p[i].mixed & !p[i].lost & (p[i].pair = 0 | p[i].pair = p[peer(i)].epoch)
  endforall;

liveness "both ports come back to ACTIVE"
  quiet();
