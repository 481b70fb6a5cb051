-- ============================================================================
-- llr_link.m : message model of the retry, credit and init rules
-- ============================================================================

-- ---------------------------------------------------------------- sizes --
-- Scaled from 4096 seqs, 128 credits, units of 4 and a 256-entry replay
-- buffer. The duplicate window stays half the sequence space, the credit
-- count spans twice the credits, and the replay buffer holds twice the
-- credits, so every margin of the full-size link is kept at its ratio.

const
  CREDITS      : 2;
  UNIT         : 2;
  SEQ_MOD      : 2 * CREDITS;
  DUP_WINDOW   : SEQ_MOD / 2;
  COUNT_MOD    : 2 * CREDITS;
  FIELD_MOD    : COUNT_MOD / UNIT;
  RX_DEPTH     : CREDITS;
  REPLAY_DEPTH : 2 * CREDITS;
  CHAN_DEPTH   : 2;

-- ------------------------------------------------------------ disruptions --
-- Each reset, lane failure and link-down timeout spends one event. Further
-- resets of either end, up to MAX_RESETS in all, spend none. Losses and
-- damage on the channels are unbounded. The width change is the one that
-- follows a lane failure, when the report narrows the mask.

  MAX_EVENTS   : 1;
  MAX_RESETS   : 1;

-- one more slot per channel for each reset holds its guard marker
  CHAN_SLOTS   : CHAN_DEPTH + MAX_RESETS;

-- End 0 carries the marked stream and offers data throughout. End 1 offers
-- RETURN_FLITS data flits before the first disruption, so that the receive
-- buffer of end 0 can hold a flit while end 1 restarts. A run in which end
-- 1 sends data is then disrupted by resets of end 1 only, which keeps the
-- state space within the run limits. make model runs the model a second
-- time as llr_link_restart, with RETURN_FLITS 1, MAX_RESETS 2 and
-- CHAN_DEPTH 1.

  RETURN_FLITS : 0;

-- ------------------------------------------------------------ rule options --
-- RESET_GUARD is the reset guard of the specification. After its own reset
-- an end drops every received flit for a guard time longer than the round
-- trip. Set false, it gives the earlier rule and its counterexample
-- (make model-original).
-- The model stands for the timer with two markers that are never lost. The
-- reset end sends RESTART ahead of its first flit after the reset. The far
-- end answers with RESUME in its own stream once it has received an intact
-- flit sent after the RESTART, and is otherwise unaffected. The guard ends
-- when every RESTART has been answered.
-- The 512-cycle timer also runs out when every flit of the new episode is
-- lost, which the rule "guard runs out" stands for. It ends the guard of
-- an end whose restarts the far end has not answered, and loses every flit
-- in flight either way but the markers of the far end's own guard. The far
-- end's flits are lost too, because the model cannot tell those sent before
-- the reset, which the timer would have dropped, from later ones, and the
-- far end sends the same flits again afterwards.
--
-- RESTART_WITHDRAWS_READY: in INIT, an intact init flit with seen = 0 from
-- outside the guard cancels an earlier seen = 1 or non-init flit, because
-- the far end has restarted again. Set false, it gives the earlier rule, in
-- which an end waiting for its receive buffer to drain goes UP on the seen
-- of the far end's previous episode.
--
-- INIT_QUIET_WITHDRAWS_READY: an end in INIT that has received no intact
-- flit for 64 cycles cancels an earlier seen = 1 or non-init flit in the
-- same way. Losses are unbounded, so this can happen at any time, and it
-- has always happened by the time the far end's guard runs out, which
-- takes 512 cycles without an intact flit. Set false, it gives the earlier
-- rule, in which an end can go UP on the seen of the far end's previous
-- episode while every flit of the new one is lost. Once the far end's guard
-- has run out, the two ends go UP on different episodes.

  RESET_GUARD                : true;
  RESTART_WITHDRAWS_READY    : true;
  INIT_QUIET_WITHDRAWS_READY : true;

-- ---------------------------------------------------------------- types --

type
  end_t     : 0..1;
  seq_t     : 0..SEQ_MOD-1;
  slot_t    : 0..REPLAY_DEPTH-1;
  field_t   : 0..FIELD_MOD-1;
  count_t   : 0..COUNT_MOD-1;
  credit_t  : 0..CREDITS;
  fill_t    : 0..RX_DEPTH;
  chan_n_t  : 0..CHAN_SLOTS;

  state_t   : enum { INIT, UP, DOWN };
  kind_t    : enum { IDLE, DATA, NAK, CONTROL, RESTART, RESUME };
  colour_t  : enum { WHITE, RED, BLUE };

  flit_t : record
    garbled : boolean;
    kind    : kind_t;
    seq     : seq_t;
    ack     : seq_t;
    credit  : field_t;
    colour  : colour_t;
    init    : boolean;
    seen    : boolean;
    rx_bad  : boolean;
  end;

  channel_t : record
    count : chan_n_t;
    slot  : array [0..CHAN_SLOTS-1] of flit_t;
  end;

  end_state_t : record
    state        : state_t;
    next_seq     : seq_t;
    oldest       : seq_t;
    replaying    : boolean;
    replay_ptr   : seq_t;
    replay       : array [slot_t] of colour_t;
    far_credits  : credit_t;
    last_credit  : field_t;
    expected     : seq_t;
    freed        : count_t;
    nak_allowed  : boolean;
    nak_request  : boolean;
    got_init     : boolean;
    got_far_seen : boolean;
    rx_count     : fill_t;
    rx_buffer    : array [0..RX_DEPTH-1] of colour_t;
    rx_bad       : boolean;
    far_bad      : boolean;
    guard        : 0..MAX_RESETS;
    answers_due  : 0..MAX_RESETS;
  end;

  -- Red and blue payloads of the stream sent by end 0. Blue is the next new
  -- flit after red, which still shows any loss, repeat or reordering of
  -- the pair.
  stream_t : record
    marks     : 0..2;
    red_gone  : boolean;
    blue_gone : boolean;
    got_red   : boolean;
    got_blue  : boolean;
  end;

var
  node        : array [end_t] of end_state_t;
  chan        : array [end_t] of channel_t;
  stream      : stream_t;
  lane_failed : boolean;
  events_left : 0..MAX_EVENTS;
  resets_left : 0..MAX_RESETS;
  return_left : 0..RETURN_FLITS;

-- ------------------------------------------------------------ arithmetic --

function other(e: end_t): end_t;
begin
  return 1 - e;
end;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function ack_of(e: end_t): seq_t;
begin
  return seq_add(node[e].expected, SEQ_MOD - 1);
end;

function own_seen(e: end_t): boolean;
begin
  return node[e].got_init & node[e].rx_count = 0;
end;

-- a health report stays pending until the far end has taken it
function pending(e: end_t): boolean;
begin
  return node[e].rx_bad & !node[other(e)].far_bad;
end;

-- ------------------------------------------------------ replay ownership --
-- An entry is owned from its write until it is acknowledged, and kept
-- while a replay can still read it. Other entries are undefined, so that a
-- read of a freed entry is an error and equivalent states merge.

function kept(e: end_t; s: seq_t): boolean;
var first: seq_t;
begin
  first := node[e].oldest;
  if node[e].replaying
  & seq_diff(node[e].next_seq, node[e].replay_ptr)
    > seq_diff(node[e].next_seq, first) then
    first := node[e].replay_ptr;
  end;
  return seq_diff(s, first) < seq_diff(node[e].next_seq, first);
end;

procedure tidy_replay(e: end_t);
var needed: boolean;
begin
  for i: slot_t do
    needed := false;
    for s: seq_t do
      if s % REPLAY_DEPTH = i & kept(e, s) then
        needed := true;
      end;
    end;
    if !needed then
      undefine node[e].replay[i];
    end;
  end;
end;

-- ------------------------------------------------------------ the stream --

function return_sent(): boolean;
begin
  return return_left < RETURN_FLITS;
end;

procedure lose_colour(e: end_t; c: colour_t);
begin
  if e = 0 then
    if c = RED then
      stream.red_gone := true;
    elsif c = BLUE then
      stream.blue_gone := true;
    end;
  end;
end;

procedure deliver(e: end_t; c: colour_t);
begin
  if e = 0 then
    if c = RED then
      assert !stream.got_red "red payload delivered twice";
      assert !stream.got_blue "red payload delivered after blue";
      stream.got_red := true;
    elsif c = BLUE then
      assert !stream.got_blue "blue payload delivered twice";
      assert stream.got_red | stream.red_gone
        "blue payload delivered but red lost without a discard";
      stream.got_blue := true;
    end;
  end;
end;

-- --------------------------------------------------------------- channels --

procedure push(e: end_t; f: flit_t);
begin
  assert chan[e].count < CHAN_SLOTS "channel overrun";
  chan[e].slot[chan[e].count] := f;
  chan[e].count := chan[e].count + 1;
end;

procedure push_marker(e: end_t; k: kind_t);
var f: flit_t;
begin
  undefine f;
  f.garbled := false;
  f.kind    := k;
  push(e, f);
end;

procedure pop(e: end_t);
begin
  for i: 0..CHAN_SLOTS-2 do
    if i + 1 < chan[e].count then
      chan[e].slot[i] := chan[e].slot[i + 1];
    end;
  end;
  chan[e].count := chan[e].count - 1;
  undefine chan[e].slot[chan[e].count];
end;

function is_marker(f: flit_t; k: kind_t): boolean;
begin
  return !f.garbled & f.kind = k;
end;

-- The guard markers are never lost.
function droppable(e: end_t): boolean;
begin
  return chan[e].count > 0
       & !is_marker(chan[e].slot[0], RESTART)
       & !is_marker(chan[e].slot[0], RESUME);
end;

function holds_marker(e: end_t; k: kind_t): boolean;
begin
  for i: 0..CHAN_SLOTS-1 do
    if i < chan[e].count & is_marker(chan[e].slot[i], k) then
      return true;
    end;
  end;
  return false;
end;

-- drop every flit in the channel but the markers of kind k
procedure keep_markers(e: end_t; k: kind_t);
var kept_count: chan_n_t;
begin
  kept_count := 0;
  for i: 0..CHAN_SLOTS-1 do
    if i < chan[e].count & is_marker(chan[e].slot[i], k) then
      chan[e].slot[kept_count] := chan[e].slot[i];
      kept_count := kept_count + 1;
    end;
  end;
  for i: 0..CHAN_SLOTS-1 do
    if i >= kept_count then
      undefine chan[e].slot[i];
    end;
  end;
  chan[e].count := kept_count;
end;

-- -------------------------------------------------------------- transmit --

procedure rewind(e: end_t);
begin
  if node[e].oldest != node[e].next_seq then
    node[e].replaying := true;
    node[e].replay_ptr := node[e].oldest;
  end;
  tidy_replay(e);
end;

-- An ordinary flit crosses the failed lane until the far end's report has
-- narrowed the mask, and the far receiver then finds it malformed.
procedure send_ordinary(e: end_t; f: flit_t);
var g: flit_t;
begin
  if lane_failed & !node[e].far_bad then
    undefine g;
    g.garbled := true;
    push(e, g);
  else
    push(e, f);
  end;
end;

procedure stamp(e: end_t; var f: flit_t; k: kind_t);
begin
  undefine f;
  f.garbled := false;
  f.kind    := k;
  f.ack     := ack_of(e);
  f.credit  := node[e].freed / UNIT;
  f.init    := false;
  cover "a freed entry waits for the next credit unit"
    node[e].freed % UNIT != 0;
end;

-- ---------------------------------------------------------- state changes --

procedure clear_sequence(e: end_t);
begin
  for s: seq_t do
    if seq_diff(s, node[e].oldest) < seq_diff(node[e].next_seq, node[e].oldest) then
      lose_colour(e, node[e].replay[s % REPLAY_DEPTH]);
    end;
  end;
  undefine node[e].replay;
  node[e].next_seq    := 0;
  node[e].oldest      := 0;
  node[e].replaying   := false;
  undefine node[e].replay_ptr;
  node[e].far_credits := CREDITS;
  node[e].last_credit := 0;
  node[e].expected    := 0;
  node[e].freed       := 0;
  node[e].nak_allowed := true;
  node[e].nak_request := false;
end;

procedure enter_init(e: end_t);
begin
  cover "an end restarts with its receive buffer full"
    node[e].rx_count = RX_DEPTH;
  clear_sequence(e);
  node[e].state        := INIT;
  node[e].got_init     := false;
  node[e].got_far_seen := false;
end;

procedure try_leave_init(e: end_t);
begin
  if node[e].state = INIT & own_seen(e) & node[e].got_far_seen then
    node[e].state := UP;
    undefine node[e].got_init;
    undefine node[e].got_far_seen;
  end;
end;

procedure reset_end(e: end_t);
begin
  for i: 0..RX_DEPTH-1 do
    if i < node[e].rx_count then
      lose_colour(other(e), node[e].rx_buffer[i]);
    end;
    undefine node[e].rx_buffer[i];
  end;
  node[e].rx_count := 0;
  enter_init(e);
  node[e].far_bad  := false;
  node[e].rx_bad   := lane_failed;
end;

-- ---------------------------------------------------------- receive side --

procedure use_ack_and_credit(e: end_t; f: flit_t);
var gain: 0..COUNT_MOD;
begin
  assert seq_diff(f.ack, seq_add(node[e].oldest, SEQ_MOD - 1))
         <= seq_diff(node[e].next_seq, node[e].oldest)
    "ack outside the window";
  node[e].oldest := seq_add(f.ack, 1);
  tidy_replay(e);
  gain := UNIT * ((f.credit + FIELD_MOD - node[e].last_credit) % FIELD_MOD);
  assert node[e].far_credits + gain <= CREDITS "credits created";
  node[e].far_credits := node[e].far_credits + gain;
  node[e].last_credit := f.credit;
end;

procedure request_nak(e: end_t);
begin
  if node[e].nak_allowed then
    node[e].nak_allowed := false;
    node[e].nak_request := true;
  end;
end;

procedure take_data(e: end_t; f: flit_t);
var behind: seq_t;
begin
  behind := seq_diff(node[e].expected, f.seq);
  if behind = 0 then
    assert node[e].rx_count < RX_DEPTH "data flit with the receive buffer full";
    node[e].rx_buffer[node[e].rx_count] := f.colour;
    node[e].rx_count := node[e].rx_count + 1;
    node[e].expected := seq_add(node[e].expected, 1);
    -- an accept counts for the NAK rule only once the NAK has gone out
    if !node[e].nak_request then
      node[e].nak_allowed := true;
    end;
  elsif behind > DUP_WINDOW then
    request_nak(e);
  end;
end;

-- A new far rx_ok changes the transmit mask, which rewinds, and the far
-- receiver then sees a new width. Like an accept, the new width allows it
-- another NAK only once its last NAK has gone out.
procedure take_health(e: end_t; f: flit_t);
begin
  if f.rx_bad != node[e].far_bad then
    cover "a running end narrows its mask after a lane failure"
      node[e].state = UP;
    node[e].far_bad := f.rx_bad;
    if node[e].state != INIT then
      rewind(e);
    end;
    cover "the width changes while a NAK waits to be sent"
      node[other(e)].nak_request;
    if !node[other(e)].nak_request then
      node[other(e)].nak_allowed := true;
    end;
  end;
end;

procedure take_marker(e: end_t; f: flit_t);
begin
  if f.kind = RESTART then
    node[e].answers_due := node[e].answers_due + 1;
  else
    node[e].guard := node[e].guard - 1;
  end;
end;

procedure answer_restarts(e: end_t);
begin
  while node[e].answers_due > 0 do
    push_marker(e, RESUME);
    node[e].answers_due := node[e].answers_due - 1;
  end;
end;

procedure receive_intact(e: end_t; f: flit_t);
begin
  if f.kind = RESTART | f.kind = RESUME then
    take_marker(e, f);
    return;
  end;

  answer_restarts(e);

  if node[e].guard > 0 then
    -- dropped during the reset guard

  elsif node[e].state = INIT then
    if f.init then
      take_health(e, f);
      node[e].got_init := true;
      if f.seen then
        node[e].got_far_seen := true;
      elsif RESTART_WITHDRAWS_READY then
        node[e].got_far_seen := false;
      end;
    elsif node[e].got_init then
      cover "INIT completed by a flit that is not an init flit" own_seen(e);
      node[e].got_far_seen := true;
    end;
    try_leave_init(e);

  elsif f.init then
    if !f.seen then
      enter_init(e);
      node[e].got_init := true;
    else
      cover "a late init flit with seen = 1 reaches a running end" true;
    end;
    take_health(e, f);

  else
    use_ack_and_credit(e, f);
    switch f.kind
    case DATA:
      take_data(e, f);
    case NAK:
      cover "a NAK names ack 4095 after the first data flit was lost"
        f.ack = SEQ_MOD - 1 & node[e].next_seq != 0;
      rewind(e);
    case CONTROL:
      take_health(e, f);
    else
    end;
    if node[e].state = DOWN then
      cover "a DOWN end comes back UP with flits to replay"
        node[e].oldest != node[e].next_seq;
      node[e].state := UP;
      rewind(e);
    end;
  end;
end;

-- ---------------------------------------------------------------- start --

startstate "both ends leave reset"
  undefine node;
  undefine chan;
  lane_failed := false;
  events_left := MAX_EVENTS;
  resets_left := MAX_RESETS;
  return_left := RETURN_FLITS;
  for e: end_t do
    chan[e].count       := 0;
    node[e].rx_count    := 0;
    node[e].next_seq    := 0;
    node[e].oldest      := 0;
    node[e].guard       := 0;
    node[e].answers_due := 0;
    reset_end(e);
  end;
  stream.marks     := 0;
  stream.red_gone  := false;
  stream.blue_gone := false;
  stream.got_red   := false;
  stream.got_blue  := false;
end;

-- ------------------------------------------------------- transmit rules --
-- Idle flits and health reports are sent only into an empty channel,
-- because they repeat fields that the next flit carries anyway.

ruleset e: end_t do

  rule "send init flit"
    node[e].state = INIT & chan[e].count < CHAN_DEPTH
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.garbled := false;
    f.kind    := CONTROL;
    f.init    := true;
    f.seen    := own_seen(e);
    f.rx_bad  := node[e].rx_bad;
    push(e, f);
  end;

  rule "send health report while down"
    node[e].state = DOWN & chan[e].count = 0
  ==>
  var f: flit_t;
  begin
    stamp(e, f, CONTROL);
    f.rx_bad := node[e].rx_bad;
    push(e, f);
  end;

  rule "send pending report on the rotation"
    node[e].state = UP & pending(e) & chan[e].count = 0
  ==>
  var f: flit_t;
  begin
    stamp(e, f, CONTROL);
    f.rx_bad := node[e].rx_bad;
    push(e, f);
  end;

  rule "send NAK"
    node[e].state = UP & node[e].nak_request & chan[e].count < CHAN_DEPTH
  ==>
  var f: flit_t;
  begin
    stamp(e, f, NAK);
    node[e].nak_request := false;
    send_ordinary(e, f);
  end;

  rule "send replayed flit"
    node[e].state = UP & !node[e].nak_request & node[e].replaying
    & chan[e].count < CHAN_DEPTH
  ==>
  var f: flit_t;
  begin
    stamp(e, f, DATA);
    f.seq    := node[e].replay_ptr;
    f.colour := node[e].replay[node[e].replay_ptr % REPLAY_DEPTH];
    node[e].replay_ptr := seq_add(node[e].replay_ptr, 1);
    if node[e].replay_ptr = node[e].next_seq then
      node[e].replaying := false;
      undefine node[e].replay_ptr;
    end;
    tidy_replay(e);
    send_ordinary(e, f);
  end;

  ruleset c: colour_t do
    rule "send new data flit"
      node[e].state = UP & !node[e].nak_request & !node[e].replaying
      & node[e].far_credits > 0 & chan[e].count < CHAN_DEPTH
      & (e = 0 | (return_left > 0 & events_left = MAX_EVENTS))
      & ((c = WHITE & (e = 1 | stream.marks != 1))
         | (e = 0 & c = RED & stream.marks = 0)
         | (e = 0 & c = BLUE & stream.marks = 1))
    ==>
    var f: flit_t;
    begin
      assert isundefined(node[e].replay[node[e].next_seq % REPLAY_DEPTH])
        "replay entry overwritten while unacknowledged";
      stamp(e, f, DATA);
      f.seq    := node[e].next_seq;
      f.colour := c;
      node[e].replay[node[e].next_seq % REPLAY_DEPTH] := c;
      node[e].next_seq := seq_add(node[e].next_seq, 1);
      node[e].far_credits := node[e].far_credits - 1;
      if c != WHITE then
        stream.marks := stream.marks + 1;
      end;
      if e = 1 then
        return_left := return_left - 1;
      end;
      send_ordinary(e, f);
    end;
  end;

  rule "send idle flit"
    node[e].state = UP & !node[e].nak_request & !node[e].replaying
    & chan[e].count = 0
  ==>
  var f: flit_t;
  begin
    stamp(e, f, IDLE);
    send_ordinary(e, f);
  end;

-- -------------------------------------------------------- receive rules --

  rule "receive flit intact"
    chan[other(e)].count > 0 & !chan[other(e)].slot[0].garbled
  ==>
  var f: flit_t;
  begin
    f := chan[other(e)].slot[0];
    pop(other(e));
    receive_intact(e, f);
  end;

  -- outside UP a damaged flit has the same effect as a lost one
  rule "receive flit damaged"
    droppable(other(e)) & node[e].state = UP & node[e].guard = 0
  ==>
  begin
    pop(other(e));
    request_nak(e);
  end;

  rule "lose flit"
    droppable(other(e))
  ==>
  begin
    pop(other(e));
  end;

  rule "switch drains receive buffer"
    node[e].rx_count > 0
  ==>
  begin
    deliver(other(e), node[e].rx_buffer[0]);
    for i: 0..RX_DEPTH-2 do
      if i + 1 < node[e].rx_count then
        node[e].rx_buffer[i] := node[e].rx_buffer[i + 1];
      end;
    end;
    node[e].rx_count := node[e].rx_count - 1;
    undefine node[e].rx_buffer[node[e].rx_count];
    if node[e].state != INIT then
      node[e].freed := (node[e].freed + 1) % COUNT_MOD;
    end;
    cover "INIT waits for the receive buffer to drain"
      node[e].state = INIT & node[e].got_init & node[e].got_far_seen
      & node[e].rx_count = 0;
    try_leave_init(e);
  end;

-- ----------------------------------------------------------------- events --

  rule "replay timer expires"
    node[e].state = UP & node[e].oldest != node[e].next_seq
  ==>
  begin
    rewind(e);
  end;

  rule "no intact flit for 4096 cycles"
    node[e].state = UP & events_left > 0 & !return_sent()
  ==>
  begin
    events_left := events_left - 1;
    node[e].state := DOWN;
  end;

  rule "reset"
    resets_left > 0 & (resets_left < MAX_RESETS | events_left > 0)
    & (e = 1 | !return_sent())
  ==>
  begin
    if resets_left = MAX_RESETS then
      events_left := events_left - 1;
    end;
    resets_left := resets_left - 1;
    reset_end(e);
    if RESET_GUARD then
      push_marker(e, RESTART);
      node[e].guard := node[e].guard + 1;
    end;
  end;

  rule "guard runs out"
    node[e].guard > 0 & !holds_marker(other(e), RESUME)
  ==>
  begin
    keep_markers(e, RESUME);
    keep_markers(other(e), RESTART);
    node[e].guard := 0;
    node[other(e)].answers_due := 0;
    if INIT_QUIET_WITHDRAWS_READY & node[other(e)].state = INIT then
      node[other(e)].got_far_seen := false;
    end;
  end;

  rule "no intact flit for 64 cycles in INIT"
    INIT_QUIET_WITHDRAWS_READY
    & node[e].state = INIT & node[e].got_far_seen
  ==>
  begin
    node[e].got_far_seen := false;
  end;

end;

rule "lane fails in both directions"
  !lane_failed & events_left > 0 & !return_sent()
==>
begin
  events_left := events_left - 1;
  lane_failed := true;
  for e: end_t do
    node[e].rx_bad := true;
  end;
end;

-- ------------------------------------------------------------- invariants --

function both_running(): boolean;
begin
  return node[0].state != INIT & node[1].state != INIT;
end;

-- far credits, unaccepted flits, buffered entries and unreported frees
function credits_held(e: end_t): 0..4 * COUNT_MOD;
var f: end_t;
begin
  f := other(e);
  return node[e].far_credits
       + seq_diff(node[e].next_seq, node[f].expected)
       + node[f].rx_count
       + (node[f].freed + COUNT_MOD - UNIT * node[e].last_credit) % COUNT_MOD;
end;

invariant "credits are conserved between two running ends"
  both_running() -> (credits_held(0) = CREDITS & credits_held(1) = CREDITS);

invariant "no more unacknowledged flits than credits"
  forall e: end_t do
    seq_diff(node[e].next_seq, node[e].oldest) <= CREDITS
  end;

function stream_settled(): boolean;
begin
  return (stream.marks >= 1 -> (stream.got_red | stream.red_gone))
       & (stream.marks = 2 -> (stream.got_blue | stream.blue_gone));
end;

liveness "both ends reach UP with every flit acknowledged and every mark settled"
  node[0].state = UP & node[1].state = UP
  & node[0].oldest = node[0].next_seq & node[1].oldest = node[1].next_seq
  & stream_settled();
