-- ============================================================================
-- messages.m : retry and initialization protocol of one sublink
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SEQ_COUNT     : 4;   -- sequence numbers modulo 4, ahead is distance 1
  WINDOW        : 2;   -- half of the sequence space
  EPOCH_COUNT   : 2;
  LIMIT_COUNT   : 4;   -- credit limits modulo 4, ahead is distance 1
  LIMIT_AHEAD   : 1;
  RX_BUFFERS    : 1;
  CHANNEL_SIZE  : 2;
  TOKEN_COUNT   : 8;   -- ghost payload values
  TAG_COUNT     : 8;
  FAULT_COUNT   : 2;   -- corruptions, losses and resets in one run
  RESET_COUNT   : 2;   -- resets among them
  LINK_COUNT    : 0;   -- corruptions and losses among them

type
  end_t     : 0 .. 1;
  seq_t     : 0 .. SEQ_COUNT - 1;
  epoch_t   : 0 .. EPOCH_COUNT - 1;
  limit_t   : 0 .. LIMIT_COUNT - 1;
  balance_t : 0 .. LIMIT_COUNT;
  token_t   : 0 .. TOKEN_COUNT - 1;
  tag_t     : 0 .. TAG_COUNT - 1;
  pending_t : 0 .. TOKEN_COUNT;
  occupy_t  : 0 .. RX_BUFFERS + 1;   -- room to record an overflow
  slot_t    : 0 .. CHANNEL_SIZE - 1;
  fill_t    : 0 .. CHANNEL_SIZE;

  kind_t  : enum { DATA, CONTROL, INIT, INIT_ACK, CORRUPT };
  state_t : enum { S_INIT, S_ACKED, S_RUN };

  -- Fields that a kind does not carry are undefined.
  flit_t : record
    kind  : kind_t;
    seq   : seq_t;
    token : token_t;
    ack   : seq_t;
    nack  : boolean;
    epoch : epoch_t;
    limit : limit_t;
    tag   : tag_t;     -- init, init acknowledge and control
    echo  : tag_t;     -- init acknowledge and control
    stale : boolean;   -- ghost: sent before its transmitter restarted
  end;

  channel_t : record
    fill : fill_t;
    slot : array [slot_t] of flit_t;
  end;

  node_t : record
    state        : state_t;
    init_seen    : boolean;
    tag          : tag_t;
    peer_tag     : tag_t;
    written_echo : tag_t;      -- echo of the last init ack or control written
    repeat_limit : limit_t;    -- credit limit that a repeated control carries
    next_seq     : seq_t;
    oldest       : seq_t;
    send_seq     : seq_t;
    served       : epoch_t;
    replay       : array [seq_t] of token_t;
    expected     : seq_t;
    drop         : boolean;
    epoch        : epoch_t;
    vc_balance   : balance_t;
    stored_limit : limit_t;
    return_count : limit_t;
    occupancy    : occupy_t;
  end;

  -- Ghost record of one direction: tokens accepted and not yet delivered
  -- start at expect_token. The first lossy ones were outstanding when the
  -- transmitter last restarted and may be lost.
  ghost_t : record
    expect_token : token_t;
    pending      : pending_t;
    lossy        : pending_t;
  end;

var
  node    : array [end_t] of node_t;
  channel : array [end_t] of channel_t;   -- channel[e] carries flits from e
  ghost   : array [end_t] of ghost_t;     -- ghost[e] follows data sent by e
  faults  : 0 .. FAULT_COUNT;             -- faults still allowed
  resets  : 0 .. RESET_COUNT;             -- resets still allowed
  links   : 0 .. LINK_COUNT;              -- link faults still allowed
  calm    : boolean;                      -- no more corruption, loss or reset

-- ============================================================================
-- Arithmetic
-- ============================================================================

function seq_distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (b + SEQ_COUNT - a) % SEQ_COUNT;
end;

function limit_distance(a : limit_t; b : limit_t) : limit_t;
begin
  return (b + LIMIT_COUNT - a) % LIMIT_COUNT;
end;

function token_distance(a : token_t; b : token_t) : token_t;
begin
  return (b + TOKEN_COUNT - a) % TOKEN_COUNT;
end;

function seq_ahead(expected : seq_t; q : seq_t) : boolean;
begin
  return seq_distance(expected, q) >= 1 & seq_distance(expected, q) < SEQ_COUNT / 2;
end;

-- ============================================================================
-- Channels
-- ============================================================================

procedure channel_push(var c : channel_t; f : flit_t);
begin
  assert c.fill < CHANNEL_SIZE "push into a full channel";
  c.slot[c.fill] := f;
  c.fill := c.fill + 1;
end;

procedure channel_remove(var c : channel_t; i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < c.fill then
      c.slot[j] := c.slot[j + 1];
    end;
  end;
  c.fill := c.fill - 1;
  undefine c.slot[c.fill];
end;

procedure channel_clear(var c : channel_t);
begin
  c.fill := 0;
  undefine c.slot;
end;

-- ============================================================================
-- Ghost bookkeeping
-- ============================================================================

-- Lossy tokens that no flit in the channel carries any more are lost.
procedure ghost_collect(e : end_t);
var
  carried : boolean;
begin
  carried := false;
  for i : slot_t do
    if i < channel[e].fill then
      if channel[e].slot[i].kind = DATA then
        if channel[e].slot[i].stale then
          carried := true;
        end;
      end;
    end;
  end;

  if !carried & ghost[e].lossy > 0 then
    ghost[e].expect_token := (ghost[e].expect_token + ghost[e].lossy) % TOKEN_COUNT;
    ghost[e].pending := ghost[e].pending - ghost[e].lossy;
    ghost[e].lossy := 0;
  end;
end;

-- Everything the transmitter of e held is lost from here on.
procedure ghost_restart(e : end_t);
begin
  for i : slot_t do
    if i < channel[e].fill then
      if channel[e].slot[i].kind = DATA then
        channel[e].slot[i].stale := true;
      end;
    end;
  end;
  ghost[e].lossy := ghost[e].pending;
  ghost_collect(e);
end;

-- Data sent by e reaches the switch at the other end.
procedure ghost_deliver(e : end_t; t : token_t);
var
  skip : token_t;
begin
  skip := token_distance(ghost[e].expect_token, t);
  assert skip < ghost[e].pending "ownership: token delivered twice or never sent";
  assert skip = 0 | skip <= ghost[e].lossy "order: tokens skipped without a restart";

  ghost[e].expect_token := (t + 1) % TOKEN_COUNT;
  ghost[e].pending := ghost[e].pending - skip - 1;
  if ghost[e].lossy > skip then
    ghost[e].lossy := ghost[e].lossy - skip - 1;
  else
    ghost[e].lossy := 0;
  end;
end;

-- Only equality of tags matters, so they are renamed in order of first
-- appearance after every step that can change their pattern. This keeps one
-- state per pattern of equal tags.
procedure rename_tag(var map : array [tag_t] of tag_t; var used : array [tag_t] of boolean;
                     var next : 0 .. TAG_COUNT; var t : tag_t);
begin
  if !used[t] then
    used[t] := true;
    map[t] := next;
    next := next + 1;
  end;
  t := map[t];
end;

procedure canonical_tags();
var
  map  : array [tag_t] of tag_t;
  used : array [tag_t] of boolean;
  next : 0 .. TAG_COUNT;
begin
  for t : tag_t do
    used[t] := false;
    map[t] := 0;
  end;
  next := 0;
  for e : end_t do
    if !isundefined(node[e].tag) then
      rename_tag(map, used, next, node[e].tag);
    end;
    if !isundefined(node[e].peer_tag) then
      rename_tag(map, used, next, node[e].peer_tag);
    end;
    if !isundefined(node[e].written_echo) then
      rename_tag(map, used, next, node[e].written_echo);
    end;
  end;
  for e : end_t do
    for i : slot_t do
      if i < channel[e].fill then
        if !isundefined(channel[e].slot[i].tag) then
          rename_tag(map, used, next, channel[e].slot[i].tag);
        end;
        if !isundefined(channel[e].slot[i].echo) then
          rename_tag(map, used, next, channel[e].slot[i].echo);
        end;
      end;
    end;
  end;
end;

-- Tokens only matter relative to the next one expected, so they are rebased
-- to it after every step that can move it.
procedure rebase_tokens();
var
  base : token_t;
begin
  for e : end_t do
    base := ghost[e].expect_token;
    ghost[e].expect_token := 0;
    for q : seq_t do
      if !isundefined(node[e].replay[q]) then
        node[e].replay[q] := (node[e].replay[q] + TOKEN_COUNT - base) % TOKEN_COUNT;
      end;
    end;
    for i : slot_t do
      if i < channel[e].fill then
        if channel[e].slot[i].kind = DATA then
          channel[e].slot[i].token := (channel[e].slot[i].token + TOKEN_COUNT - base) % TOKEN_COUNT;
        end;
      end;
    end;
  end;
end;

procedure end_step();
begin
  canonical_tags();
  rebase_tokens();
end;

-- ============================================================================
-- Sublink records
-- ============================================================================

-- A tag names one life of an end. The next one is any value that no flit and
-- no record still holds, which stands for a tag counter wide enough that it
-- never wraps within the life of a flit.
function tag_in_use(e : end_t; t : tag_t) : boolean;
begin
  if !isundefined(node[e].tag) then
    if node[e].tag = t then
      return true;
    end;
  end;
  if !isundefined(node[1 - e].peer_tag) then
    if node[1 - e].peer_tag = t then
      return true;
    end;
  end;
  if !isundefined(node[1 - e].written_echo) then
    if node[1 - e].written_echo = t then
      return true;
    end;
  end;
  for i : slot_t do
    if i < channel[e].fill then
      if channel[e].slot[i].kind = INIT
         | channel[e].slot[i].kind = INIT_ACK
         | channel[e].slot[i].kind = CONTROL then
        if channel[e].slot[i].tag = t then
          return true;
        end;
      end;
    end;
    if i < channel[1 - e].fill then
      if channel[1 - e].slot[i].kind = INIT_ACK
         | channel[1 - e].slot[i].kind = CONTROL then
        if channel[1 - e].slot[i].echo = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure advance_tag(e : end_t);
var
  found : boolean;
begin
  found := false;
  for t : tag_t do
    if !found & !tag_in_use(e, t) then
      node[e].tag := t;
      found := true;
    end;
  end;
  assert found "model bound: no free tag";
end;

procedure restart(e : end_t);
begin
  advance_tag(e);
  alias n : node[e] do
    n.next_seq := 0;
    n.oldest := 0;
    n.send_seq := 0;
    n.served := 0;
    undefine n.replay;
    n.expected := 0;
    n.drop := false;
    n.epoch := 0;
    n.vc_balance := 0;
    n.stored_limit := 0;
  end;
  ghost_restart(e);
end;

-- The core side writes an init, init acknowledge or control flit, which the
-- link side then repeats in every idle slot. A repeated control flit takes
-- the credit fields of the last flit sent, data flits included.
procedure write_flit(e : end_t);
begin
  alias n : node[e] do
    undefine n.written_echo;
    undefine n.repeat_limit;
    if n.state != S_INIT then
      n.written_echo := n.peer_tag;
    end;
    if n.state = S_RUN then
      n.repeat_limit := n.return_count;
    end;
  end;
end;

-- ACKED takes a new peer tag from an init, or from an init acknowledge of a
-- peer that restarted after the init that this end took. The init
-- acknowledge is written again so that its echo names the new tag.
procedure take_new_tag(e : end_t; t : tag_t);
begin
  node[e].peer_tag := t;
  write_flit(e);   -- echo the new tag
end;

procedure enter_acked(e : end_t);
begin
  node[e].state := S_ACKED;
  node[e].init_seen := false;
  node[e].return_count := RX_BUFFERS;
  write_flit(e);
end;

-- A restart from RUN enters INIT with the peer's tag taken and remembered,
-- and waits there until the switch has freed the old life's buffers.
procedure restart_from_run(e : end_t; t : tag_t);
begin
  restart(e);
  node[e].peer_tag := t;
  node[e].state := S_INIT;
  undefine node[e].return_count;
  write_flit(e);
  if node[e].occupancy = 0 then
    enter_acked(e);
  else
    node[e].init_seen := true;
  end;
end;

-- ============================================================================
-- Receive
-- ============================================================================

-- Rule 5 of the receiver: ACK, NACK and credit limit of a data or control flit.
procedure take_header(e : end_t; f : flit_t);
var
  d : limit_t;
begin
  alias n : node[e] do
    if seq_distance(n.oldest, f.ack) <= seq_distance(n.oldest, n.next_seq) then
      for q : seq_t do
        if seq_distance(n.oldest, q) < seq_distance(n.oldest, f.ack) then
          undefine n.replay[q];
        end;
      end;
      if seq_distance(n.oldest, n.send_seq) < seq_distance(n.oldest, f.ack) then
        n.send_seq := f.ack;
      end;
      n.oldest := f.ack;
    end;

    if f.nack then
      if f.epoch != n.served then
        n.send_seq := n.oldest;
        n.served := f.epoch;
      end;
    end;

    d := limit_distance(n.stored_limit, f.limit);
    if d >= 1 & d <= LIMIT_AHEAD then
      n.stored_limit := f.limit;
      n.vc_balance := n.vc_balance + d;
    end;
  end;
end;

procedure receive_data(e : end_t; f : flit_t);
begin
  alias n : node[e] do
    if f.seq = n.expected then
      n.occupancy := n.occupancy + 1;
      ghost_deliver(1 - e, f.token);
      n.expected := (n.expected + 1) % SEQ_COUNT;
      n.drop := false;
    elsif seq_ahead(n.expected, f.seq) then
      if !n.drop then
        n.drop := true;
        n.epoch := (n.epoch + 1) % EPOCH_COUNT;
      end;
    end;
  end;
end;

-- Tags: a flit moves the state machine forward only when its echo shows that
-- the peer has seen this end's current tag, and a new tag from the peer in RUN
-- means that the peer has restarted.
procedure receive(e : end_t; f : flit_t);
begin
  alias n : node[e] do
    switch n.state
    case S_INIT:
      switch f.kind
      case INIT:
        n.peer_tag := f.tag;
        if n.occupancy = 0 then
          enter_acked(e);
        else
          n.init_seen := true;
        end;
      case INIT_ACK:
        if f.echo = n.tag then
          n.peer_tag := f.tag;
          if n.occupancy = 0 then
            enter_acked(e);
          else
            n.init_seen := true;
          end;
        end;
      case DATA, CONTROL, CORRUPT:
      else
        error "unexpected flit in INIT";
      end;

    case S_ACKED:
      switch f.kind
      case INIT:
        take_new_tag(e, f.tag);
      case INIT_ACK, CONTROL:
        if f.echo = n.tag then
          n.peer_tag := f.tag;
          n.state := S_RUN;
          write_flit(e);
        elsif f.kind = INIT_ACK & f.tag != n.peer_tag then
          take_new_tag(e, f.tag);
        end;
      case DATA, CORRUPT:
      else
        error "unexpected flit in ACKED";
      end;

    case S_RUN:
      switch f.kind
      case CORRUPT:
        n.drop := true;
        n.epoch := (n.epoch + 1) % EPOCH_COUNT;
      case INIT:
        restart_from_run(e, f.tag);
      case INIT_ACK, CONTROL:
        if f.tag != n.peer_tag then
          restart_from_run(e, f.tag);
        elsif f.kind = CONTROL then
          assert f.echo = n.tag "control in RUN without this end's tag";
          take_header(e, f);
        end;
      case DATA:
        take_header(e, f);
        receive_data(e, f);
      else
        error "unexpected flit in RUN";
      end;

    else
      error "unknown sublink state";
    end;
  end;
end;

-- ============================================================================
-- Send
-- ============================================================================

procedure fill_header(e : end_t; var f : flit_t);
begin
  f.ack := node[e].expected;
  f.nack := node[e].drop;
  if node[e].drop then
    f.epoch := node[e].epoch;
  end;
  f.limit := node[e].return_count;
end;

-- ============================================================================
-- Initial state
-- ============================================================================

startstate "both ends in INIT"
  for e : end_t do
    undefine node[e];
    node[e].state := S_INIT;
    node[e].init_seen := false;
    undefine node[e].tag;
    node[e].occupancy := 0;
    undefine node[e].return_count;
    channel_clear(channel[e]);
    ghost[e].expect_token := 0;
    ghost[e].pending := 0;
    ghost[e].lossy := 0;
  end;
  for e : end_t do
    restart(e);
    write_flit(e);
  end;
  faults := FAULT_COUNT;
  resets := RESET_COUNT;
  links := LINK_COUNT;
  calm := false;
  end_step();
end;

-- ============================================================================
-- Rules of one end
-- ============================================================================

ruleset e : end_t do

  rule "switch sends a data flit"
    node[e].state = S_RUN
    & node[e].vc_balance > 0
    & seq_distance(node[e].oldest, node[e].next_seq) < WINDOW
  ==>
  begin
    assert ghost[e].pending < TOKEN_COUNT "model bound: too many tokens outstanding";
    node[e].replay[node[e].next_seq] := (ghost[e].expect_token + ghost[e].pending) % TOKEN_COUNT;
    node[e].next_seq := (node[e].next_seq + 1) % SEQ_COUNT;
    node[e].vc_balance := node[e].vc_balance - 1;
    ghost[e].pending := ghost[e].pending + 1;
  end;

  rule "switch frees a receive buffer"
    node[e].occupancy > 0
  ==>
  begin
    node[e].occupancy := node[e].occupancy - 1;
    if node[e].state != S_INIT then
      node[e].return_count := (node[e].return_count + 1) % LIMIT_COUNT;
    end;
  end;

  rule "INIT leaves when the occupancy is zero"
    node[e].state = S_INIT & node[e].init_seen & node[e].occupancy = 0
  ==>
  begin
    enter_acked(e);
  end;

  rule "replay timer expires"
    node[e].oldest != node[e].next_seq
  ==>
  begin
    node[e].send_seq := node[e].oldest;
  end;

  rule "write a control flit"
    node[e].state = S_RUN & node[e].repeat_limit != node[e].return_count
  ==>
  begin
    write_flit(e);
  end;

  -- Control flits only go into an idle channel, which keeps the number of
  -- header snapshots in flight down.
  rule "send the written flit"
    channel[e].fill < CHANNEL_SIZE
    & (node[e].state != S_RUN | channel[e].fill = 0)
  ==>
  var
    f : flit_t;
  begin
    undefine f;
    f.stale := false;
    f.tag := node[e].tag;
    switch node[e].state
    case S_INIT:
      f.kind := INIT;
    case S_ACKED:
      f.kind := INIT_ACK;
      f.echo := node[e].written_echo;
    case S_RUN:
      f.kind := CONTROL;
      f.echo := node[e].written_echo;
      fill_header(e, f);
      f.limit := node[e].repeat_limit;
    end;
    channel_push(channel[e], f);
  end;

  rule "send data"
    node[e].state = S_RUN
    & node[e].send_seq != node[e].next_seq
    & channel[e].fill < CHANNEL_SIZE
  ==>
  var
    f : flit_t;
  begin
    undefine f;
    f.stale := false;
    f.kind := DATA;
    f.seq := node[e].send_seq;
    f.token := node[e].replay[node[e].send_seq];
    fill_header(e, f);
    channel_push(channel[e], f);
    node[e].repeat_limit := f.limit;
    node[e].send_seq := (node[e].send_seq + 1) % SEQ_COUNT;
  end;

  rule "receive"
    channel[1 - e].fill > 0
  ==>
  var
    f : flit_t;
  begin
    f := channel[1 - e].slot[0];
    channel_remove(channel[1 - e], 0);
    receive(e, f);
    ghost_collect(1 - e);
    end_step();
  end;

  -- Faults hit the flit at the head of a channel. A flit further back is
  -- hit just as well when it reaches the head.
  rule "corrupt a flit"
    !calm & faults > 0 & links > 0 & channel[e].fill > 0 & channel[e].slot[0].kind != CORRUPT
  ==>
  begin
    faults := faults - 1;
    links := links - 1;
    undefine channel[e].slot[0];
    channel[e].slot[0].kind := CORRUPT;
    channel[e].slot[0].stale := false;
    ghost_collect(e);
    end_step();
  end;

  rule "lose a flit"
    !calm & faults > 0 & links > 0 & channel[e].fill > 0
  ==>
  begin
    faults := faults - 1;
    links := links - 1;
    channel_remove(channel[e], 0);
    ghost_collect(e);
    end_step();
  end;

  -- A core reset clears the occupancy because the switch has drained its
  -- buffers first. A link reset or a CTRL write keeps it.
  -- The occupancy survives. A core reset, which also clears it, is the same
  -- as the switch freeing its buffers first. Flits that a reset clears from
  -- the crossing FIFOs are lost one by one.
  rule "reset"
    !calm & faults > 0 & resets > 0
  ==>
  begin
    faults := faults - 1;
    resets := resets - 1;
    node[e].state := S_INIT;
    node[e].init_seen := false;
    undefine node[e].peer_tag;
    undefine node[e].return_count;
    restart(e);
    write_flit(e);
    end_step();
  end;

end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
  faults := 0;
  resets := 0;
  links := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits: the receiving switch never overflows"
  forall e : end_t do node[e].occupancy <= RX_BUFFERS end;

invariant "window: outstanding flits within the window"
  forall e : end_t do
    seq_distance(node[e].oldest, node[e].next_seq) <= WINDOW
  end;

invariant "send pointer inside the outstanding range"
  forall e : end_t do
    seq_distance(node[e].oldest, node[e].send_seq)
      <= seq_distance(node[e].oldest, node[e].next_seq)
  end;

-- The switch frees buffers at will, so a full receive buffer is reached
-- again only by a new delivery.
liveness "data keeps flowing from end 0 once faults stop"
  calm & node[1].occupancy = RX_BUFFERS;

liveness "data keeps flowing from end 1 once faults stop"
  calm & node[0].occupancy = RX_BUFFERS;
