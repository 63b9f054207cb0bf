-- Credit engine update of one lclk cycle, and the R_RDY count that reaches it.

-- SIZES
-- The framer and the link state machine are left out.
const
  LOGIN: 3;                             -- transmit login credit
  MODULUS: 4;                           -- 2^BB_SC_N with BB_SC_N = 2
  EXTRA_MAX: 6;
  GRAY_MOD: 8;

-- TYPES
type
  word_t: enum { W_FILL, W_R_RDY, W_BB_SCR, W_BB_SCS, W_SOF };
  modulo_t: 0..MODULUS-1;
  gray_t: 0..GRAY_MOD-1;

  engine_t: record
    credit_count: 0..LOGIN;             -- BB_Credit_CNT
    rrdy_received: modulo_t;
    frames_received: modulo_t;
    extra: 0..EXTRA_MAX;                -- R_RDYs to send for frames found lost
  end;

-- STATE
var
  engine: engine_t;                     -- the one-cycle update
  reference: engine_t;                  -- the same words taken one at a time

  owed: gray_t;                         -- R_RDYs owed, binary, core side
  rdy_code: gray_t;                     -- rdy_count on the wire
  last_code: gray_t;                    -- rdy_count before the last core edge
  pending: 0..2;
  fresh: boolean;                       -- rdy_count changed since the last sample
  sent: gray_t;                         -- port's count of R_RDYs sent
  unsent: 0..GRAY_MOD-1;                -- owed minus sent, never wraps

-- GRAY CODE
function to_gray(n: gray_t): gray_t;
begin
  return n ^ (n >> 1);
end;

function from_gray(g: gray_t): gray_t;
var n: gray_t;
begin
  n := g;
  n := n ^ (n >> 1);
  n := n ^ (n >> 2);
  return n;
end;

-- ONE WORD AT A TIME
procedure take_word(var e: engine_t; w: word_t);
begin
  switch w
    case W_R_RDY:
      if e.credit_count > 0 then
        e.credit_count := e.credit_count - 1;
      endif;
      e.rrdy_received := (e.rrdy_received + 1) % MODULUS;
    case W_BB_SCR:
      if e.credit_count > (MODULUS - e.rrdy_received) % MODULUS then
        e.credit_count := e.credit_count - (MODULUS - e.rrdy_received) % MODULUS;
      else
        e.credit_count := 0;
      endif;
      e.rrdy_received := 0;
    case W_SOF:
      e.frames_received := (e.frames_received + 1) % MODULUS;
    case W_BB_SCS:
      e.extra := e.extra + (MODULUS - e.frames_received) % MODULUS;
      e.frames_received := 0;
  endswitch;
end;

-- ONE CYCLE
-- The two words are counted in line order. A count word before BB_SCr or
-- BB_SCs belongs to the interval that it closes, and one after it starts the
-- next interval. The frame start is added after the decrements, so an R_RDY
-- at zero credit is not matched with the frame that starts in its cycle.
procedure take_cycle(var e: engine_t; w0: word_t; w1: word_t; start: boolean);
var
  rrdy_before: 0..2;
  rrdy_after: 0..1;
  sof_before: 0..2;
  sof_after: 0..1;
  adjust: 0..MODULUS-1;
begin
  rrdy_before := (w0 = W_R_RDY ? 1 : 0) + (w1 = W_R_RDY & w0 != W_BB_SCR ? 1 : 0);
  rrdy_after := (w1 = W_R_RDY & w0 = W_BB_SCR ? 1 : 0);
  sof_before := (w0 = W_SOF ? 1 : 0) + (w1 = W_SOF & w0 != W_BB_SCS ? 1 : 0);
  sof_after := (w1 = W_SOF & w0 = W_BB_SCS ? 1 : 0);

  adjust := 0;
  if w0 = W_BB_SCR | w1 = W_BB_SCR then
    adjust := (MODULUS - (e.rrdy_received + rrdy_before) % MODULUS) % MODULUS;
    e.rrdy_received := rrdy_after;
  else
    e.rrdy_received := (e.rrdy_received + rrdy_before) % MODULUS;
  endif;

  if e.credit_count > rrdy_before + rrdy_after + adjust then
    e.credit_count := e.credit_count - rrdy_before - rrdy_after - adjust;
  else
    e.credit_count := 0;
  endif;
  if start then
    e.credit_count := e.credit_count + 1;
  endif;

  if w0 = W_BB_SCS | w1 = W_BB_SCS then
    e.extra := e.extra + (MODULUS - (e.frames_received + sof_before) % MODULUS) % MODULUS;
    e.frames_received := sof_after;
  else
    e.frames_received := (e.frames_received + sof_before) % MODULUS;
  endif;
end;

-- START
startstate
begin
  engine.credit_count := 0;
  engine.rrdy_received := 0;
  engine.frames_received := 0;
  engine.extra := 0;
  reference := engine;

  owed := 0;
  rdy_code := 0;
  last_code := 0;
  pending := 0;
  fresh := false;
  sent := 0;
  unsent := 0;
end;

-- CREDIT ENGINE
-- A SOF in word 0 is followed by a header word. Two BB_SCs or two BB_SCr
-- never arrive in one cycle, since each follows 2^BB_SC_N frames or R_RDYs.
ruleset w0: word_t; w1: word_t; start: boolean do
  rule "lclk cycle"
    !(w0 = W_SOF & w1 != W_FILL)
    & !(w0 = W_BB_SCS & w1 = W_BB_SCS)
    & !(w0 = W_BB_SCR & w1 = W_BB_SCR)
    & (!start | engine.credit_count < LOGIN)
    & engine.extra + 2 * (MODULUS - 1) <= EXTRA_MAX
  ==>
  begin
    if start & reference.credit_count >= LOGIN then
      error "engine starts a frame without credit";
    endif;
    take_cycle(engine, w0, w1, start);
    take_word(reference, w0);
    take_word(reference, w1);
    if start then
      reference.credit_count := reference.credit_count + 1;
    endif;
  end;
endruleset;

rule "framer sends an extra R_RDY"
  engine.extra > 0 & reference.extra > 0
==>
begin
  engine.extra := engine.extra - 1;
  reference.extra := reference.extra - 1;
end;

-- R_RDY COUNT ACROSS THE CLOCKS
-- Slots can free on every core cycle, two at once at most.
ruleset freed: 1..2 do
  rule "slots freed"
    pending + freed <= 2 & unsent + pending + freed < GRAY_MOD - 1
  ==>
  begin
    pending := pending + freed;
  end;
endruleset;

-- rdy_count steps once a core cycle while R_RDYs are pending.
rule "core edge"
  pending > 0
==>
begin
  last_code := rdy_code;
  pending := pending - 1;
  owed := (owed + 1) % GRAY_MOD;
  unsent := unsent + 1;
  rdy_code := to_gray(owed);
  fresh := true;
end;

-- A bit that changed at the last core edge can resolve either way in the
-- first sample after it. The port then sends R_RDYs up to the count that it
-- sampled.
ruleset keep_old: 0..GRAY_MOD-1 do
  rule "lclk samples rdy_count"
    (fresh | keep_old = 0) & (from_gray(rdy_code) != sent | fresh)
  ==>
  var
    sample: gray_t;
    ahead: gray_t;
  begin
    sample := rdy_code ^ ((rdy_code ^ last_code) & keep_old);
    ahead := (from_gray(sample) + GRAY_MOD - sent) % GRAY_MOD;
    if ahead > unsent then
      error "port sends an R_RDY that is not owed";
    endif;
    sent := (sent + ahead) % GRAY_MOD;
    unsent := unsent - ahead;
    fresh := false;
  end;
endruleset;

-- PROPERTIES
invariant "one-cycle update takes the words in line order"
  engine = reference;

invariant "sent count never passes rdy_count"
  (owed + GRAY_MOD - sent) % GRAY_MOD = unsent;

liveness "every owed R_RDY is sent"
  unsent = 0 & pending = 0;
