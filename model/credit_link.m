-- Credit protocol between one port, its share of the receive pool and a peer.

-- SIZES
-- The model leaves out the core reset, loss of word lock, NOS, a peer that
-- goes offline, frame contents and lengths, and the other three ports
-- beyond one user of the reserve.
const
  OWN_SLOTS: 3;                         -- credit granted to the peer
  RESERVE_SLOTS: 1;                     -- shared with one other port
  PEER_BUFFERS: 2;                      -- credit the peer grants us
  MODULUS: 2;                           -- 2^BB_SC_N with BB_SC_N = 1
  WIRE_DEPTH: 3;
  FIFO_DEPTH: 2;
  COUNT_MOD: 8;
  TRIGGER_BUDGET: 2;                    -- link resets started and lclk resets
  LOSS_BUDGET: 1;                       -- words lost on the line
  POOL_DEPTH: 4;                        -- OWN_SLOTS + RESERVE_SLOTS

-- TYPES
type
  word_t: enum { W_SOF, W_EOF, W_R_RDY, W_BB_SCS, W_BB_SCR, W_LR, W_LRR, W_IDLE, W_OLS };
  wire_t: record
    count: 0..WIRE_DEPTH;
    item: array [0..WIRE_DEPTH-1] of word_t;
  end;

  beat_t: enum { B_SOF, B_EOF };
  fifo_t: record
    count: 0..FIFO_DEPTH;
    item: array [0..FIFO_DEPTH-1] of beat_t;
  end;

  link_t: enum { OFFLINE, LR_TX, LR_RX, LRR_RX, ACTIVE };
  sequence_t: enum { SEQ_NONE, SEQ_IDLE, SEQ_LR, SEQ_LRR, SEQ_OLS };
  flush_t: enum { F_IDLE, F_WANT, F_REQ, F_LOW };
  side_t: enum { FROM_PEER, FROM_PORT };
  modulo_t: 0..MODULUS-1;
  rdy_t: 0..COUNT_MOD-1;

  end_t: record
    state: link_t;
    lrr_sent: boolean;
    tx_seq: sequence_t;                 -- primitive sequence or fill being sent
    rx_seq: sequence_t;                 -- sequence or fill last recognized
    rx_open: boolean;
    tx_body: boolean;
    credit_count: 0..OWN_SLOTS;         -- BB_Credit_CNT
    frames_sent: modulo_t;
    rrdy_received: modulo_t;
    frames_received: modulo_t;
    rrdy_sent: modulo_t;
    bb_scs_due: boolean;
    bb_scr_due: boolean;
    extra: 0..2;                        -- R_RDYs for frames found lost
  end;

  entry_t: record
    complete: boolean;
    reserve: boolean;
    early: boolean;
  end;

-- STATE
-- rdy_count and rdy_seen are counted from the port's count of R_RDYs sent,
-- so that count itself is always zero here.
var
  frames_from: side_t;                  -- fixed by the start state
  port: end_t;
  peer: end_t;
  to_peer: wire_t;
  to_port: wire_t;
  rxq: fifo_t;
  txq: fifo_t;

  rdy_seen: rdy_t;                      -- rdy_count after the synchronizer
  flush: flush_t;
  ack_seen: boolean;

  pool: array [0..POOL_DEPTH-1] of entry_t;
  pool_count: 0..POOL_DEPTH;
  on_axis: boolean;                     -- head frame has started on m_axis
  backing: 0..RESERVE_SLOTS;
  other_reserve: 0..RESERVE_SLOTS;
  pending: 0..POOL_DEPTH;
  rdy_count: rdy_t;
  req_seen: boolean;
  flush_ack: boolean;
  core_tx_open: boolean;                -- SOF beat pushed, EOF beat not yet

  peer_buffers: 0..PEER_BUFFERS;
  peer_owed: 0..PEER_BUFFERS;

  budget: 0..TRIGGER_BUDGET;
  losses: 0..LOSS_BUDGET;
  ols_answered: boolean;                -- peer has answered OLS since the lclk reset

-- WIRE AND FIFO PROCEDURES
function wire_room(w: wire_t): 0..WIRE_DEPTH;
begin
  return WIRE_DEPTH - w.count;
end;

procedure wire_push(var w: wire_t; x: word_t);
begin
  assert w.count < WIRE_DEPTH "wire overflow";
  w.item[w.count] := x;
  w.count := w.count + 1;
end;

procedure wire_pop(var w: wire_t);
begin
  for j: 0..WIRE_DEPTH-2 do
    if j + 1 < w.count then
      w.item[j] := w.item[j + 1];
    endif;
  endfor;
  w.count := w.count - 1;
  undefine w.item[w.count];
end;

procedure fifo_push(var f: fifo_t; x: beat_t);
begin
  assert f.count < FIFO_DEPTH "fifo overflow";
  f.item[f.count] := x;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for j: 0..FIFO_DEPTH-2 do
    if j + 1 < f.count then
      f.item[j] := f.item[j + 1];
    endif;
  endfor;
  f.count := f.count - 1;
  undefine f.item[f.count];
end;

procedure fifo_clear(var f: fifo_t);
begin
  f.count := 0;
  undefine f.item;
end;

-- A primitive sequence repeats on the line, so only its first word is queued.
procedure send_sequence(var e: end_t; var w: wire_t; s: sequence_t);
begin
  if e.tx_seq != s then
    e.tx_seq := s;
    switch s
      case SEQ_IDLE: wire_push(w, W_IDLE);
      case SEQ_LR: wire_push(w, W_LR);
      case SEQ_LRR: wire_push(w, W_LRR);
      case SEQ_OLS: wire_push(w, W_OLS);
    endswitch;
  endif;
end;

-- POOL PROCEDURES
function own_used(): 0..POOL_DEPTH;
var n: 0..POOL_DEPTH;
begin
  n := 0;
  for i: 0..POOL_DEPTH-1 do
    if i < pool_count then
      if !pool[i].reserve then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function reserve_used(): 0..POOL_DEPTH;
var n: 0..POOL_DEPTH;
begin
  n := 0;
  for i: 0..POOL_DEPTH-1 do
    if i < pool_count then
      if pool[i].reserve then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function early_count(): 0..POOL_DEPTH;
var n: 0..POOL_DEPTH;
begin
  n := 0;
  for i: 0..POOL_DEPTH-1 do
    if i < pool_count then
      if pool[i].early then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function reserve_free(): 0..RESERVE_SLOTS;
begin
  assert reserve_used() + backing + other_reserve <= RESERVE_SLOTS "reserve slot has two owners";
  return RESERVE_SLOTS - reserve_used() - backing - other_reserve;
end;

function writing(): boolean;
begin
  if pool_count = 0 then
    return false;
  endif;
  return !pool[pool_count - 1].complete;
end;

procedure owe_rdy();
begin
  assert pending < POOL_DEPTH "pending R_RDY count overflows";
  pending := pending + 1;
end;

procedure pool_pop();
begin
  for j: 0..POOL_DEPTH-2 do
    if j + 1 < pool_count then
      pool[j] := pool[j + 1];
    endif;
  endfor;
  pool_count := pool_count - 1;
  undefine pool[pool_count];
end;

-- A sequence counts only when it is recognized in the present state, so
-- every change of state clears the word last recognized.
procedure goto_state(var e: end_t; next: link_t);
begin
  e.state := next;
  e.rx_seq := SEQ_NONE;
  e.lrr_sent := false;
end;

-- LINK RESET ENTRY
procedure clear_counts(var e: end_t);
begin
  e.credit_count := 0;
  e.frames_sent := 0;
  e.rrdy_received := 0;
  e.frames_received := 0;
  e.rrdy_sent := 0;
  e.bb_scs_due := false;
  e.bb_scr_due := false;
  e.extra := 0;
end;

procedure port_enter_reset(next: link_t);
begin
  if port.tx_body then
    wire_push(to_peer, W_EOF);
    port.tx_body := false;
  endif;
  if port.rx_open then
    fifo_push(rxq, B_EOF);
    port.rx_open := false;
  endif;
  clear_counts(port);
  flush := F_WANT;
  goto_state(port, next);
  send_sequence(port, to_peer, SEQ_LR);
end;

procedure peer_enter_reset(next: link_t);
begin
  peer.rx_open := false;
  clear_counts(peer);
  peer_buffers := 0;
  peer_owed := 0;
  goto_state(peer, next);
  if next = LR_TX then
    send_sequence(peer, to_port, SEQ_LR);
  else
    send_sequence(peer, to_port, SEQ_LRR);
    peer.lrr_sent := true;
  endif;
end;

function port_flushed(): boolean;
begin
  return flush = F_IDLE | flush = F_LOW;
end;

-- A recognized sequence is acted on before the next word is taken from the
-- line. The words behind it are the ones that the other end sends after it.
function reacts(e: end_t): boolean;
begin
  if e.rx_seq = SEQ_OLS then
    return e.state != OFFLINE;
  endif;
  switch e.state
    case OFFLINE: return false;
    case ACTIVE: return e.rx_seq = SEQ_LR | e.rx_seq = SEQ_LRR;
    case LR_TX: return e.rx_seq = SEQ_LR | e.rx_seq = SEQ_LRR;
    case LR_RX: return e.rx_seq = SEQ_IDLE | e.rx_seq = SEQ_LRR;
    case LRR_RX: return e.rx_seq = SEQ_IDLE | e.rx_seq = SEQ_LR;
  endswitch;
  return false;
end;

function is_sequence(w: word_t): boolean;
begin
  return w = W_LR | w = W_LRR | w = W_IDLE | w = W_OLS;
end;

-- START
-- Frames flow one way from each start state. Both ways at once multiply the
-- states far beyond the time limit, and the two directions meet only in the
-- link state machine and on the line.
ruleset side: side_t do
startstate
begin
  frames_from := side;
  port.state := ACTIVE;
  port.lrr_sent := false;
  port.tx_seq := SEQ_IDLE;
  port.rx_seq := SEQ_IDLE;
  port.rx_open := false;
  port.tx_body := false;
  clear_counts(port);
  peer := port;

  to_peer.count := 0;
  undefine to_peer.item;
  to_port.count := 0;
  undefine to_port.item;
  fifo_clear(rxq);
  fifo_clear(txq);

  rdy_seen := 0;
  flush := F_IDLE;
  ack_seen := false;

  undefine pool;
  pool_count := 0;
  on_axis := false;
  backing := 0;
  other_reserve := 0;
  pending := 0;
  rdy_count := 0;
  req_seen := false;
  flush_ack := false;
  core_tx_open := false;

  peer_buffers := 0;
  peer_owed := 0;
  budget := TRIGGER_BUDGET;
  losses := LOSS_BUDGET;
  ols_answered := false;
end;
endruleset;

-- PORT TRANSMIT
rule "port sends SOF"
  port.state = ACTIVE & !port.tx_body & !port.bb_scs_due & port.credit_count < PEER_BUFFERS
  & txq.count > 0 & wire_room(to_peer) > 0 & txq.item[0] = B_SOF
==>
begin
  fifo_pop(txq);
  wire_push(to_peer, W_SOF);
  port.credit_count := port.credit_count + 1;
  port.tx_body := true;
end;

rule "port sends EOF"
  port.tx_body & txq.count > 0 & wire_room(to_peer) > 0
==>
begin
  if txq.item[0] != B_EOF then
    error "port: txq starts a frame inside a frame";
  endif;
  fifo_pop(txq);
  wire_push(to_peer, W_EOF);
  port.tx_body := false;
  port.frames_sent := (port.frames_sent + 1) % MODULUS;
  if port.frames_sent = 0 then
    port.bb_scs_due := true;
  endif;
end;

-- Beats of a frame cut by a link reset can still arrive after the flush.
rule "port drops beat outside a frame"
  !port.tx_body & txq.count > 0 & txq.item[0] = B_EOF
==>
begin
  fifo_pop(txq);
end;

rule "port sends BB_SCs"
  port.state = ACTIVE & !port.tx_body & port.bb_scs_due & wire_room(to_peer) > 0
==>
begin
  wire_push(to_peer, W_BB_SCS);
  port.bb_scs_due := false;
end;

rule "port sends R_RDY"
  port.state = ACTIVE & !port.tx_body & !port.bb_scr_due & wire_room(to_peer) > 0
  & (port.extra > 0 | rdy_seen != 0)
==>
begin
  if port.extra > 0 then
    port.extra := port.extra - 1;
  else
    rdy_count := (rdy_count + COUNT_MOD - 1) % COUNT_MOD;
    rdy_seen := rdy_seen - 1;
  endif;
  wire_push(to_peer, W_R_RDY);
  port.rrdy_sent := (port.rrdy_sent + 1) % MODULUS;
  if port.rrdy_sent = 0 then
    port.bb_scr_due := true;
  endif;
end;

rule "port sends BB_SCr"
  port.state = ACTIVE & !port.tx_body & port.bb_scr_due & wire_room(to_peer) > 0
==>
begin
  wire_push(to_peer, W_BB_SCR);
  port.bb_scr_due := false;
end;

-- PORT RECEIVE
rule "port receives"
  to_port.count > 0 & rxq.count + 2 <= FIFO_DEPTH
  & !reacts(port)
==>
var w: word_t;
begin
  w := to_port.item[0];
  wire_pop(to_port);

  -- any ordered set but EOF closes an open frame
  if port.rx_open & w != W_EOF then
    fifo_push(rxq, B_EOF);
    port.rx_open := false;
  endif;

  switch w
    case W_LR:
      port.rx_seq := SEQ_LR;
    case W_LRR:
      port.rx_seq := SEQ_LRR;
    case W_IDLE:
      port.rx_seq := SEQ_IDLE;
    case W_OLS:
      port.rx_seq := SEQ_OLS;
  endswitch;

  if port.state = ACTIVE then
    switch w
      case W_SOF:
        fifo_push(rxq, B_SOF);
        port.rx_open := true;
        port.frames_received := (port.frames_received + 1) % MODULUS;
      case W_EOF:
        -- an EOF whose SOF was lost is dropped
        if port.rx_open then
          fifo_push(rxq, B_EOF);
          port.rx_open := false;
        endif;
      case W_R_RDY:
        if port.credit_count > 0 then
          port.credit_count := port.credit_count - 1;
        endif;
        port.rrdy_received := (port.rrdy_received + 1) % MODULUS;
      case W_BB_SCS:
        port.extra := port.extra + (MODULUS - port.frames_received) % MODULUS;
        port.frames_received := 0;
      case W_BB_SCR:
        if port.credit_count > (MODULUS - port.rrdy_received) % MODULUS then
          port.credit_count := port.credit_count - (MODULUS - port.rrdy_received) % MODULUS;
        else
          port.credit_count := 0;
        endif;
        port.rrdy_received := 0;
    endswitch;
  endif;
end;

-- PORT LINK RESET
-- A software request, an rx_clk reset, NOS and OLS all start a link reset
-- in the same way.
rule "port starts a link reset"
  budget > 0 & port.state = ACTIVE & wire_room(to_peer) >= 2 & rxq.count < FIFO_DEPTH
==>
begin
  budget := budget - 1;
  port_enter_reset(LR_TX);
end;

rule "port answers LR"
  port.state = ACTIVE & port.rx_seq = SEQ_LR & wire_room(to_peer) >= 2 & rxq.count < FIFO_DEPTH
==>
begin
  port_enter_reset(LR_RX);
end;

rule "port sees LRR while active"
  port.state = ACTIVE & port.rx_seq = SEQ_LRR
==>
begin
  error "port: LRR while active";
end;

-- LR_RX sends LR until the flush is done. IDLE there would let a peer that
-- has sent LRR go active while our pool still holds old frames.
rule "port LR_TX sees LR"
  port.state = LR_TX & port.rx_seq = SEQ_LR
==>
begin
  goto_state(port, LR_RX);
end;

rule "port LR_TX sees LRR"
  port.state = LR_TX & port.rx_seq = SEQ_LRR & port_flushed() & wire_room(to_peer) > 0
==>
begin
  goto_state(port, LRR_RX);
  send_sequence(port, to_peer, SEQ_IDLE);
end;

rule "port sends LRR"
  port.state = LR_RX & !port.lrr_sent & port_flushed() & wire_room(to_peer) > 0
==>
begin
  send_sequence(port, to_peer, SEQ_LRR);
  port.lrr_sent := true;
end;

rule "port LR_RX sees LRR"
  port.state = LR_RX & port.rx_seq = SEQ_LRR & port_flushed() & wire_room(to_peer) > 0
==>
begin
  goto_state(port, LRR_RX);
  send_sequence(port, to_peer, SEQ_IDLE);
end;

rule "port LR_RX sees IDLE"
  port.state = LR_RX & port.lrr_sent & port.rx_seq = SEQ_IDLE & wire_room(to_peer) > 0
==>
begin
  goto_state(port, ACTIVE);
  send_sequence(port, to_peer, SEQ_IDLE);
end;

rule "port LRR_RX sees IDLE"
  port.state = LRR_RX & port.rx_seq = SEQ_IDLE
==>
begin
  goto_state(port, ACTIVE);
end;

rule "port LRR_RX sees LR"
  port.state = LRR_RX & port.rx_seq = SEQ_LR
==>
begin
  goto_state(port, LR_RX);
end;

-- The lclk reset clears the port's sent count. Its old value does not
-- matter, because the flush sets it from rdy_count before the port can send
-- again. The port is disabled and sends OLS until software enables it.
rule "port lclk reset"
  budget > 0 & wire_room(to_peer) > 0
==>
begin
  budget := budget - 1;
  port.rx_open := false;
  port.tx_body := false;
  clear_counts(port);
  rdy_seen := rdy_count;
  fifo_clear(rxq);
  fifo_clear(txq);

  -- the core side sees the lclk reset and drops its half of the handshake
  flush_ack := false;
  req_seen := false;
  ack_seen := false;
  flush := F_IDLE;

  goto_state(port, OFFLINE);
  send_sequence(port, to_peer, SEQ_OLS);
  ols_answered := false;
end;

-- Software enables the port only after the peer has answered OLS and both
-- directions of the line have drained, so no word from before the reset is
-- left to be taken for an answer.
rule "port is enabled"
  port.state = OFFLINE & ols_answered & to_port.count = 0 & to_peer.count = 0
==>
begin
  port_enter_reset(LR_TX);
end;

-- FLUSH HANDSHAKE, PORT SIDE
-- flush_req waits until rxq is empty, so that no beat written before the
-- link reset reaches the pool after the flush. It also waits for flush_ack
-- of the last handshake to fall, or the core could miss the request.
rule "port raises flush_req"
  flush = F_WANT & rxq.count = 0 & !ack_seen
==>
begin
  flush := F_REQ;
end;

-- The sent count is taken from rdy_count one lclk cycle after flush_ack is
-- seen. rdy_count no longer changes then, and its synchronizer has caught
-- up even if its last step and flush_ack rose in one core cycle.
rule "port sees flush_ack"
  flush = F_REQ & ack_seen
==>
begin
  rdy_count := 0;
  rdy_seen := 0;
  flush := F_LOW;
end;

rule "port sees flush_ack low"
  flush = F_LOW & !ack_seen
==>
begin
  flush := F_IDLE;
end;

-- SYNCHRONIZERS
rule "sync rdy_count"
  rdy_seen != rdy_count
==>
begin
  rdy_seen := rdy_count;
end;

rule "sync flush_ack"
  ack_seen != flush_ack
==>
begin
  ack_seen := flush_ack;
end;

rule "sync flush_req"
  req_seen != (flush = F_REQ)
==>
begin
  req_seen := (flush = F_REQ);
end;

-- CORE SIDE: TRANSMIT BUFFER
rule "core pushes SOF beat"
  frames_from = FROM_PORT & !core_tx_open & txq.count < FIFO_DEPTH
==>
begin
  fifo_push(txq, B_SOF);
  core_tx_open := true;
end;

rule "core pushes EOF beat"
  core_tx_open & txq.count < FIFO_DEPTH
==>
begin
  fifo_push(txq, B_EOF);
  core_tx_open := false;
end;

-- CORE SIDE: RECEIVE POOL
rule "pool takes rxq beat"
  rxq.count > 0
==>
begin
  if rxq.item[0] = B_SOF then
    if writing() then
      error "pool: SOF while a frame is being written";
    endif;
    if own_used() < OWN_SLOTS then
      pool[pool_count].reserve := false;
    elsif backing > 0 then
      -- the frame takes the reserve slot that backs an early R_RDY
      pool[pool_count].reserve := true;
      backing := backing - 1;
    elsif reserve_free() > 0 then
      pool[pool_count].reserve := true;
    else
      error "pool: frame finds no slot";
    endif;
    pool[pool_count].complete := false;
    pool[pool_count].early := false;
    pool_count := pool_count + 1;
  else
    if !writing() then
      error "pool: end of frame without a frame";
    endif;
    pool[pool_count - 1].complete := true;
    if reserve_free() > 0 then
      pool[pool_count - 1].early := true;
      backing := backing + 1;
      owe_rdy();
    endif;
  endif;
  fifo_pop(rxq);
end;

rule "m_axis starts frame"
  !on_axis & pool_count > 0 & pool[0].complete
==>
begin
  on_axis := true;
end;

rule "m_axis ends frame"
  on_axis
==>
begin
  if !pool[0].early then
    owe_rdy();
  endif;
  pool_pop();
  if backing > early_count() then
    backing := early_count();
  endif;
  on_axis := false;
end;

rule "pool steps rdy_count"
  pending > 0
==>
begin
  pending := pending - 1;
  rdy_count := (rdy_count + 1) % COUNT_MOD;
end;

rule "other port takes reserve slot"
  reserve_free() > 0
==>
begin
  other_reserve := other_reserve + 1;
end;

rule "other port frees reserve slot"
  other_reserve > 0
==>
begin
  other_reserve := other_reserve - 1;
end;

-- FLUSH HANDSHAKE, CORE SIDE
-- The flush waits for a frame on m_axis to end. Its slot would otherwise
-- stay taken after the peer's credit is restored.
rule "core flushes port"
  req_seen & !flush_ack & pending = 0 & !on_axis
==>
begin
  pool_count := 0;
  undefine pool;
  backing := 0;
  flush_ack := true;
end;

rule "core lowers flush_ack"
  !req_seen & flush_ack
==>
begin
  flush_ack := false;
end;

-- PEER
-- The peer is a plain port with its own buffers and no pool. It sends a
-- frame as SOF and EOF together.
rule "peer sends frame"
  frames_from = FROM_PEER & peer.state = ACTIVE & !peer.bb_scs_due & peer.credit_count < OWN_SLOTS
  & wire_room(to_port) >= 2
==>
begin
  wire_push(to_port, W_SOF);
  wire_push(to_port, W_EOF);
  peer.credit_count := peer.credit_count + 1;
  peer.frames_sent := (peer.frames_sent + 1) % MODULUS;
  if peer.frames_sent = 0 then
    peer.bb_scs_due := true;
  endif;
end;

rule "peer sends BB_SCs"
  peer.state = ACTIVE & peer.bb_scs_due & wire_room(to_port) > 0
==>
begin
  wire_push(to_port, W_BB_SCS);
  peer.bb_scs_due := false;
end;

rule "peer frees buffer"
  peer_buffers > (peer.rx_open ? 1 : 0)
==>
begin
  peer_buffers := peer_buffers - 1;
  peer_owed := peer_owed + 1;
end;

rule "peer sends R_RDY"
  peer.state = ACTIVE & !peer.bb_scr_due & (peer_owed > 0 | peer.extra > 0)
  & wire_room(to_port) > 0
==>
begin
  if peer.extra > 0 then
    peer.extra := peer.extra - 1;
  else
    peer_owed := peer_owed - 1;
  endif;
  wire_push(to_port, W_R_RDY);
  peer.rrdy_sent := (peer.rrdy_sent + 1) % MODULUS;
  if peer.rrdy_sent = 0 then
    peer.bb_scr_due := true;
  endif;
end;

rule "peer sends BB_SCr"
  peer.state = ACTIVE & peer.bb_scr_due & wire_room(to_port) > 0
==>
begin
  wire_push(to_port, W_BB_SCR);
  peer.bb_scr_due := false;
end;

rule "peer receives"
  to_peer.count > 0 & !reacts(peer)
==>
var w: word_t;
begin
  w := to_peer.item[0];
  wire_pop(to_peer);

  if peer.rx_open & w != W_EOF then
    peer.rx_open := false;
  endif;

  switch w
    case W_LR:
      peer.rx_seq := SEQ_LR;
    case W_LRR:
      peer.rx_seq := SEQ_LRR;
    case W_IDLE:
      peer.rx_seq := SEQ_IDLE;
    case W_OLS:
      peer.rx_seq := SEQ_OLS;
  endswitch;

  if peer.state = ACTIVE then
    switch w
      case W_SOF:
        if peer_buffers = PEER_BUFFERS then
          error "peer: frame overruns its buffers";
        endif;
        peer_buffers := peer_buffers + 1;
        peer.rx_open := true;
        peer.frames_received := (peer.frames_received + 1) % MODULUS;
      case W_EOF:
        peer.rx_open := false;
      case W_R_RDY:
        if peer.credit_count > 0 then
          peer.credit_count := peer.credit_count - 1;
        endif;
        peer.rrdy_received := (peer.rrdy_received + 1) % MODULUS;
      case W_BB_SCS:
        peer.extra := peer.extra + (MODULUS - peer.frames_received) % MODULUS;
        peer.frames_received := 0;
      case W_BB_SCR:
        if peer.credit_count > (MODULUS - peer.rrdy_received) % MODULUS then
          peer.credit_count := peer.credit_count - (MODULUS - peer.rrdy_received) % MODULUS;
        else
          peer.credit_count := 0;
        endif;
        peer.rrdy_received := 0;
    endswitch;
  endif;
end;

rule "peer starts a link reset"
  budget > 0 & peer.state = ACTIVE & wire_room(to_port) > 0
==>
begin
  budget := budget - 1;
  peer_enter_reset(LR_TX);
end;

rule "peer answers LR"
  peer.state = ACTIVE & peer.rx_seq = SEQ_LR & wire_room(to_port) > 0
==>
begin
  peer_enter_reset(LR_RX);
end;

rule "peer sees LRR while active"
  peer.state = ACTIVE & peer.rx_seq = SEQ_LRR
==>
begin
  error "peer: LRR while active";
end;

-- The peer answers OLS as a link reset initiator.
rule "peer sees OLS"
  peer.rx_seq = SEQ_OLS & wire_room(to_port) > 0
==>
begin
  peer_enter_reset(LR_TX);
  if to_peer.count = 0 then
    ols_answered := true;
  endif;
end;

rule "peer LR_TX sees LR"
  peer.state = LR_TX & peer.rx_seq = SEQ_LR & wire_room(to_port) > 0
==>
begin
  goto_state(peer, LR_RX);
  send_sequence(peer, to_port, SEQ_LRR);
  peer.lrr_sent := true;
end;

rule "peer LR_TX sees LRR"
  peer.state = LR_TX & peer.rx_seq = SEQ_LRR & wire_room(to_port) > 0
==>
begin
  goto_state(peer, LRR_RX);
  send_sequence(peer, to_port, SEQ_IDLE);
end;

rule "peer LR_RX sees IDLE"
  peer.state = LR_RX & peer.rx_seq = SEQ_IDLE & wire_room(to_port) > 0
==>
begin
  goto_state(peer, ACTIVE);
  send_sequence(peer, to_port, SEQ_IDLE);
end;

rule "peer LR_RX sees LRR"
  peer.state = LR_RX & peer.rx_seq = SEQ_LRR & wire_room(to_port) > 0
==>
begin
  goto_state(peer, LRR_RX);
  send_sequence(peer, to_port, SEQ_IDLE);
end;

rule "peer LRR_RX sees IDLE"
  peer.state = LRR_RX & peer.rx_seq = SEQ_IDLE
==>
begin
  goto_state(peer, ACTIVE);
end;

rule "peer LRR_RX sees LR"
  peer.state = LRR_RX & peer.rx_seq = SEQ_LR & wire_room(to_port) > 0
==>
begin
  goto_state(peer, LR_RX);
  send_sequence(peer, to_port, SEQ_LRR);
  peer.lrr_sent := true;
end;

-- RECOGNITION
-- Once the line is empty, the word that the other end keeps sending is
-- recognized again.
rule "port recognizes the line again"
  port.rx_seq = SEQ_NONE & to_port.count = 0
==>
begin
  port.rx_seq := peer.tx_seq;
end;

rule "peer recognizes the line again"
  peer.rx_seq = SEQ_NONE & to_peer.count = 0
==>
begin
  peer.rx_seq := port.tx_seq;
end;

-- LOSSES
-- A word is lost as it arrives. A lost EOF is followed by fill words, which
-- close the frame. Primitive sequences repeat, so they are not lost. Two
-- frames lost in one interval of 2^BB_SC_N frames can't be seen by credit
-- recovery at all, so the run loses one word.
rule "word lost toward peer"
  losses > 0 & to_peer.count > 0 & !is_sequence(to_peer.item[0])
==>
begin
  losses := losses - 1;
  if to_peer.item[0] = W_EOF then
    to_peer.item[0] := W_IDLE;
  else
    wire_pop(to_peer);
  endif;
end;

rule "word lost toward port"
  losses > 0 & to_port.count > 0 & !is_sequence(to_port.item[0])
==>
begin
  losses := losses - 1;
  if to_port.item[0] = W_EOF then
    to_port.item[0] := W_IDLE;
  else
    wire_pop(to_port);
  endif;
end;

-- PROPERTIES
invariant "own slots hold one frame each"
  own_used() <= OWN_SLOTS;

invariant "backing only for early frames"
  backing <= early_count();

invariant "owed R_RDYs fit the count"
  port.state = ACTIVE -> rdy_count <= POOL_DEPTH + 1;

liveness "link can pass frames both ways"
  port.state = ACTIVE & peer.state = ACTIVE & flush = F_IDLE
  & port.credit_count < PEER_BUFFERS & peer.credit_count < OWN_SLOTS;
