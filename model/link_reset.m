-- Link reset between two ports of this design over lines of bounded delay.

-- SIZES
-- Each line holds up to four runs, so three changes of a port's word can be
-- on their way at once. A run is what a port sent without a change. The
-- receiver dwells on it as long as it likes, must recognize it if it lasted
-- two cycles or more (and any fill), and may pass a shorter LR or LRR
-- unrecognized. Starting from both ports active, one software link reset,
-- one false word (it can split any run on either line) and one core reset
-- at either port can come at any time.
--
-- The model leaves out frame contents and the credit counts themselves: a
-- ghost records whose ACTIVE period each period's frames and R_RDYs came
-- from. It also leaves out NOS, OLS, OFFLINE and CTRL bit 0, the lclk and
-- rx_clk resets, the flush handshake's phases (the credit link model has
-- them), the elastic store's moves and made-up words beyond one false word,
-- and the cycle timing of the first frame after a link reset, which it takes
-- as always long enough for the receiver to go active on the fill ahead of it.
const
  LINE_DEPTH: 4;
  EPOCHS: 6;                            -- ACTIVE periods counted per port
  EXIT_LIMIT: 3;
  RESTART_LIMIT: 3;

-- TYPES
type
  port_t: 0..1;
  link_t: enum { LR_TX, LR_RX, LRR_RX, ACTIVE };
  kind_t: enum { K_LR, K_LRR, K_FILL };
  seen_t: enum { S_NONE, S_LR, S_LRR, S_FILL };
  epoch_t: 0..EPOCHS;

  run_t: record
    kind: kind_t;
    single: boolean;                    -- one false word, never recognized
    long: boolean;                      -- sent for two cycles or more, so recognized
    epoch: epoch_t;                     -- sender's ACTIVE period, 0 outside ACTIVE
    data: boolean;                      -- past the hold-off, may carry frames and R_RDYs
  end;

  line_t: record
    count: 0..LINE_DEPTH;
    run: array [0..LINE_DEPTH-1] of run_t;
  end;

  end_t: record
    state: link_t;
    flush_due: boolean;
    core_ok: boolean;
    core_seen: boolean;                 -- the core reset has lasted a cycle
    lrr_sent: boolean;
    lr_gap: boolean;
    lrr_gap: boolean;
    seen: seen_t;                       -- recognized run at the head of the incoming line
    stepped: boolean;                   -- a cycle since the last recognition or new run
    data_out: boolean;
    epoch: epoch_t;
    pair: epoch_t;                      -- peer's period whose data this period took
    mixed: boolean;                     -- data of two peer periods in one of ours
    lost: epoch_t;                      -- own period whose words or R_RDYs the peer dropped
    exits: 0..EXIT_LIMIT + 1;           -- exits from ACTIVE since the last fault
    restarts: 0..RESTART_LIMIT + 1;     -- entries to LR_TX since the last fault
  end;

-- STATE
-- line[i] carries port i's words to port 1 - i.
var
  p: array [port_t] of end_t;
  line: array [port_t] of line_t;
  false_words: 0..1;
  core_resets: 0..1;
  software_resets: 0..1;

-- LINES
function same_run(a: run_t; b: run_t): boolean;
begin
  return a.kind = b.kind & a.epoch = b.epoch & a.data = b.data & !a.single & !b.single;
end;

-- The receiver's run goes on into the next one of the same word.
function same_run_kind(a: run_t; b: run_t): boolean;
begin
  return a.kind = b.kind & !a.single & !b.single;
end;

function tail(i: port_t): run_t;
begin
  return line[i].run[line[i].count - 1];
end;

function tail_kind(i: port_t): kind_t;
begin
  return line[i].run[line[i].count - 1].kind;
end;

function needs_push(i: port_t; r: run_t): boolean;
begin
  return !same_run(tail(i), r);
end;

procedure push(i: port_t; r: run_t);
begin
  if needs_push(i, r) then
    assert line[i].count < LINE_DEPTH "line full";
    line[i].run[line[i].count] := r;
    line[i].count := line[i].count + 1;
  endif;
end;

function make_run(k: kind_t; e: epoch_t; d: boolean): run_t;
var r: run_t;
begin
  r.kind := k;
  r.single := false;
  r.long := false;
  r.epoch := e;
  r.data := d;
  return r;
end;

-- Unused places hold one fixed value, so that they add no states.
procedure pop(i: port_t);
begin
  for k: 0..LINE_DEPTH-2 do
    line[i].run[k] := line[i].run[k + 1];
  endfor;
  line[i].run[LINE_DEPTH - 1] := make_run(K_FILL, 0, false);
  line[i].count := line[i].count - 1;
end;

-- PORT
function flushed(e: end_t): boolean;
begin
  return !e.flush_due & e.core_ok;
end;

function sending(i: port_t): run_t;
begin
  switch p[i].state
    case LR_TX: return make_run(K_LR, 0, false);
    case LR_RX: return make_run(K_LRR, 0, false);
    case LRR_RX:
      if flushed(p[i]) then
        return make_run(K_FILL, 0, false);
      endif;
      return make_run(K_LRR, 0, false);
    case ACTIVE: return make_run(K_FILL, p[i].epoch, p[i].data_out);
  endswitch;
end;

-- One lclk cycle of the link state machine, as link_ctrl has it.
function next_state(i: port_t): link_t;
var
  e: end_t;
  rx_lr: boolean;
  rx_lrr: boolean;
  rx_idle: boolean;
begin
  e := p[i];
  rx_lr := e.seen = S_LR;
  rx_lrr := e.seen = S_LRR;
  rx_idle := e.seen = S_FILL;
  switch e.state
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
      if (rx_lr & e.lr_gap) | (!e.core_ok & tail_kind(i) = K_FILL) then
        return LR_TX;
      elsif rx_idle & flushed(e) then
        return ACTIVE;
      endif;
    case ACTIVE:
      if rx_lr | rx_lrr | !e.core_ok then
        return rx_lr | rx_lrr ? LR_RX : LR_TX;
      endif;
  endswitch;
  return e.state;
end;

-- The word sent after the next cycle
function next_send(i: port_t): run_t;
var
  next: link_t;
  due: boolean;
begin
  next := next_state(i);
  due := p[i].flush_due | (p[i].state = ACTIVE & next != ACTIVE);
  switch next
    case LR_TX: return make_run(K_LR, 0, false);
    case LR_RX: return make_run(K_LRR, 0, false);
    case LRR_RX:
      if !due & p[i].core_ok then
        return make_run(K_FILL, 0, false);
      endif;
      return make_run(K_LRR, 0, false);
    case ACTIVE:
      if p[i].state = ACTIVE then
        return make_run(K_FILL, p[i].epoch, p[i].data_out);
      endif;
      return make_run(K_FILL, p[i].epoch < EPOCHS ? p[i].epoch + 1 : EPOCHS, false);
  endswitch;
end;

-- Whose data the port takes in this cycle
procedure take_data(i: port_t);
var h: run_t;
begin
  h := line[1 - i].run[0];
  if h.data then
    if p[i].state = ACTIVE then
      if p[i].pair = 0 then
        p[i].pair := h.epoch;
      elsif p[i].pair != h.epoch then
        p[i].mixed := true;
      endif;
    else
      p[1 - i].lost := h.epoch;
    endif;
  endif;
end;

procedure step(i: port_t);
var
  next: link_t;
  rx_lr: boolean;
  rx_lrr: boolean;
begin
  take_data(i);
  p[i].core_seen := !p[i].core_ok;
  next := next_state(i);
  rx_lr := p[i].seen = S_LR;
  rx_lrr := p[i].seen = S_LRR;
  if p[i].state = ACTIVE & next != ACTIVE then
    p[i].flush_due := true;
    if p[i].pair != 0 then
      p[1 - i].lost := p[i].pair;
    endif;
    if p[i].exits <= EXIT_LIMIT then
      p[i].exits := p[i].exits + 1;
    endif;
  endif;
  if next = LR_TX & p[i].state != LR_TX & p[i].restarts <= RESTART_LIMIT then
    p[i].restarts := p[i].restarts + 1;
  endif;
  if next = ACTIVE & p[i].state != ACTIVE then
    if p[i].epoch < EPOCHS then
      p[i].epoch := p[i].epoch + 1;
    endif;
    p[i].pair := 0;
    p[i].mixed := false;
    p[i].data_out := false;
  endif;
  p[i].lrr_sent := next = LR_RX & p[i].state = LR_RX;
  -- Only another recognized run breaks a run of LR or LRR. A run that starts
  -- after ACTIVE is new.
  p[i].lr_gap := (p[i].lr_gap & next = p[i].state) | p[i].seen = S_LRR | p[i].seen = S_FILL
                 | (p[i].state = ACTIVE & !rx_lr);
  p[i].lrr_gap := (p[i].lrr_gap & next = p[i].state) | p[i].seen = S_LR | p[i].seen = S_FILL
                  | (p[i].state = ACTIVE & !rx_lrr);
  p[i].state := next;
  p[i].stepped := true;
  -- A word sent for a second cycle makes its run at least three words long.
  if needs_push(i, sending(i)) then
    push(i, sending(i));
  else
    line[i].run[line[i].count - 1].long := true;
  endif;
end;

procedure fault_seen();
begin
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
    p[i].flush_due := false;
    p[i].core_ok := true;
    p[i].core_seen := false;
    p[i].lrr_sent := false;
    p[i].lr_gap := true;
    p[i].lrr_gap := true;
    p[i].seen := S_FILL;
    p[i].stepped := true;
    p[i].data_out := true;
    p[i].epoch := 1;
    p[i].pair := 1;
    p[i].mixed := false;
    p[i].lost := 0;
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
end;

ruleset i: port_t do

  rule "cycle"
    !needs_push(i, next_send(i)) | line[i].count < LINE_DEPTH
  ==>
  begin
    step(i);
  end;

  rule "run recognized"
    p[1 - i].seen = S_NONE & p[1 - i].stepped & !line[i].run[0].single
    & (line[i].run[0].kind = K_FILL | line[i].run[0].long)
  ==>
  begin
    switch line[i].run[0].kind
      case K_LR: p[1 - i].seen := S_LR;
      case K_LRR: p[1 - i].seen := S_LRR;
      case K_FILL: p[1 - i].seen := S_FILL;
    endswitch;
    p[1 - i].stepped := false;
  end;

  -- A long run is recognized before it passes, and a short one may pass unseen.
  rule "run passes"
    line[i].count >= 2 & p[1 - i].stepped
    & (p[1 - i].seen != S_NONE | line[i].run[0].single
       | (line[i].run[0].kind != K_FILL & !line[i].run[0].long))
  ==>
  begin
    if !same_run_kind(line[i].run[0], line[i].run[1]) then
      p[1 - i].seen := S_NONE;
    endif;
    pop(i);
    p[1 - i].stepped := false;
  end;

  rule "hold-off ends"
    p[i].state = ACTIVE & !p[i].data_out & line[i].count < LINE_DEPTH
  ==>
  begin
    p[i].data_out := true;
    push(i, sending(i));
  end;

  rule "flush ends"
    p[i].flush_due & p[i].core_ok
  ==>
  begin
    p[i].flush_due := false;
  end;

  rule "software link reset"
    software_resets > 0 & p[i].state = ACTIVE & line[i].count < LINE_DEPTH
  ==>
  begin
    software_resets := 0;
    fault_seen();
    p[i].state := LR_TX;
    p[i].flush_due := true;
    if p[i].pair != 0 then
      p[1 - i].lost := p[i].pair;
    endif;
    p[i].exits := 1;
    p[i].restarts := 1;
    p[i].lr_gap := true;
    p[i].lrr_gap := true;
    push(i, sending(i));
  end;

  rule "core reset"
    core_resets > 0 & p[i].core_ok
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

  -- One word on the line becomes another link-reset word or fill.
  ruleset k: 0..LINE_DEPTH-1; false_kind: kind_t; first_long: boolean; rest_long: boolean do
    rule "false word"
      false_words > 0 & k < line[i].count & line[i].run[k].kind != false_kind
      & line[i].count + 2 <= LINE_DEPTH & !line[i].run[k].single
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
    if p[i].state != ACTIVE | !p[i].core_ok then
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
    !p[i].mixed & p[i].lost != p[i].epoch & (p[i].pair = 0 | p[i].pair = p[1 - i].epoch)
  endforall;

liveness "both ports come back to ACTIVE"
  quiet();
