-- Transmitter and ACT of one side, one rule per core clock cycle
--
-- A fetch stage takes the next data frame into a small prefetch queue, a replay first, then
-- a new frame, TC1 first, and gives a new frame its credits, FSN and table entry there. Each
-- cycle the output puts out one beat: a data word, or a whole AFC or NAC frame (preempting a
-- data frame if it must), and a data frame starts from the head of the queue. The ACT
-- registers the peer's AFCs, the credit count and the AFC request. The far end is an abstract
-- peer that checks order and credit, may see any frame as bad, and answers with AFC and NAC
-- frames.
--
-- Left out: symbol lanes and COF, CRC, the frame buffer and replay buffer datapaths (every
-- frame in the queue is taken to have its words ready, and the fetch takes at most one frame
-- per cycle), timer values (expiry is an input that may fire in any cycle), power modes and
-- the receiver's own checks. As written it runs one class at window 2 with frames of one or
-- two words, one credit per word, three credits at the peer and a queue of two frames, with
-- liveness. Three credits are the least at which an ack can land inside a replayed two-word
-- frame. The make target also runs it with two classes at window 1 and one-word frames for
-- the replay order across classes, without liveness, which would take too long there.

const
  NUM_TC: 1;
  WINDOW: 2;
  PREFETCH: 2;
  FSN_MOD: 4;
  TAG_MOD: 8;
  SLOTS: 3;
  MAX_WORDS: 2;
  CREDIT_MOD: 4;
  INBOUND_DEPTH: 1;
  PROGRESS_LIMIT: 1;
  CHECK_LIVENESS: true;

  -- frame_start and afc_sent leave the transmitter through a register
  START_REGISTERED: true;
  AFC_SENT_REGISTERED: true;

  -- rule decisions, each false gives the contract as first written
  CREDIT_BYPASS: true;
  AFC_CLEAR_GUARD: true;
  REPLAY_ADVANCE_AT_FETCH: true;
  ENTRY_AT_FETCH: true;
  SENT_COUNT: true;
  RESTART_AFTER_START: true;

type
  tc_t: 0..NUM_TC-1;
  tag_t: 0..TAG_MOD-1;
  fsn_t: 0..FSN_MOD-1;
  credit_t: 0..CREDIT_MOD-1;
  words_t: 1..MAX_WORDS;
  word_index_t: 0..MAX_WORDS-1;
  window_t: 0..WINDOW;
  entry_t: 0..WINDOW-1;
  count_t: 0..SLOTS;
  queue_index_t: 0..PREFETCH-1;
  queue_count_t: 0..PREFETCH;

  frame_t: record
    active: boolean;
    replay: boolean;
    tc: tc_t;
    tag: tag_t;
    words: words_t;
    sent: word_index_t;
  end;

  -- a frame taken by the fetch stage and not yet started
  fetched_t: record
    replay: boolean;
    tc: tc_t;
    tag: tag_t;
    words: words_t;
  end;

  -- entries oldest first: the first sent have started, the walk names the next to fetch
  table_t: record
    count: window_t;
    sent: window_t;
    walked: window_t;
    words: array [entry_t] of words_t;
    -- ghosts: gone out once, and owed by a replay
    started: array [entry_t] of boolean;
    must_replay: array [entry_t] of boolean;
  end;

  act_t: record
    granted: credit_t;
    consumed: credit_t;
    credit_avail: credit_t;
    pending: boolean;
    unreported: boolean;
    ack_valid: boolean;
    ack_fsn: fsn_t;
    recent: boolean;
    started: boolean;
  end;

  peer_t: record
    expected: tag_t;
    occupied: count_t;
    granted: credit_t;
    afc_pending: boolean;
  end;

  inbound_kind_t: enum { IN_AFC, IN_NAC };
  inbound_t: record
    kind: inbound_kind_t;
    tc: tc_t;
    fsn: fsn_t;
    credit: credit_t;
  end;

var
  -- transmitter
  current: frame_t;
  queue: array [queue_index_t] of fetched_t;
  queue_count: queue_count_t;
  table: array [tc_t] of table_t;
  next_tag: array [tc_t] of tag_t;
  nac_flag: boolean;
  started_since: boolean;
  start_valid: boolean;
  start_tc: tc_t;
  start_words: words_t;
  afc_sent_valid: boolean;
  afc_sent_tc: tc_t;

  act: array [tc_t] of act_t;

  peer: array [tc_t] of peer_t;
  peer_nac: boolean;
  inbound_count: 0..INBOUND_DEPTH;
  inbound: array [0..INBOUND_DEPTH-1] of inbound_t;

  -- ghosts: a NAC request not yet answered by a NAC leaving, and free output cycles
  -- without a frame start while a replay is owed
  nac_owed: boolean;
  stalled: 0..PROGRESS_LIMIT;

function fsn_of(tag: tag_t): fsn_t;
begin
  return tag % FSN_MOD;
end;

function oldest_tag(tc: tc_t): tag_t;
begin
  return (next_tag[tc] + TAG_MOD - table[tc].count) % TAG_MOD;
end;

-- position of a frame in its table, the count or more once it is freed
function entry_of(tc: tc_t; tag: tag_t): tag_t;
begin
  return (tag + TAG_MOD - oldest_tag(tc)) % TAG_MOD;
end;

function peer_free(tc: tc_t): credit_t;
begin
  return (act[tc].granted + CREDIT_MOD - act[tc].consumed) % CREDIT_MOD;
end;

-- credits of a frame taken last cycle that the ACT has not counted yet
function in_flight(tc: tc_t): credit_t;
begin
  if start_valid & start_tc = tc then
    return start_words;
  else
    return 0;
  end;
end;

-- entries a rewound walk resends
function replay_limit(tc: tc_t): window_t;
begin
  if SENT_COUNT then
    return table[tc].sent;
  else
    return table[tc].count;
  end;
end;

function any_must_replay(tc: tc_t): boolean;
begin
  return exists i: entry_t do i < table[tc].count & table[tc].must_replay[i] end;
end;

function replay_owed(): boolean;
begin
  return exists tc: tc_t do any_must_replay(tc) end;
end;

-- new frames of a class in the queue
function queued_new(tc: tc_t): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count then
      if !queue[i].replay & queue[i].tc = tc then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function replay_outstanding(): boolean;
begin
  return (current.active & current.replay)
         | exists i: queue_index_t do i < queue_count & queue[i].replay end;
end;

-- inbound queue from the peer
procedure push_inbound(m: inbound_t);
begin
  inbound[inbound_count] := m;
  inbound_count := inbound_count + 1;
end;

procedure pop_inbound();
begin
  for i: 0..INBOUND_DEPTH-1 do
    if i + 1 < INBOUND_DEPTH then
      inbound[i] := inbound[i+1];
    end;
  end;
  undefine inbound[INBOUND_DEPTH-1];
  inbound_count := inbound_count - 1;
end;

-- prefetch queue
procedure push_fetched(replay: boolean; tc: tc_t; tag: tag_t; words: words_t);
begin
  queue[queue_count].replay := replay;
  queue[queue_count].tc := tc;
  queue[queue_count].tag := tag;
  queue[queue_count].words := words;
  queue_count := queue_count + 1;
end;

procedure pop_fetched();
begin
  for i: queue_index_t do
    if i + 1 < PREFETCH then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[PREFETCH-1];
  queue_count := queue_count - 1;
end;

procedure cut_fetched();
begin
  undefine queue;
  queue_count := 0;
end;

-- new entry at the tail, with the walk at the tail
procedure take_entry(tc: tc_t; words: words_t);
begin
  alias t: table[tc] do
    assert t.count < WINDOW "replay window exceeded";
    t.words[t.count] := words;
    t.started[t.count] := false;
    t.must_replay[t.count] := false;
    t.count := t.count + 1;
    if t.walked + 1 = t.count then
      t.walked := t.count;
    end;
  end;
  next_tag[tc] := (next_tag[tc] + 1) % TAG_MOD;
end;

-- table freeing on a peer acknowledgment
procedure free_entries(tc: tc_t; fsn: fsn_t);
var acked: fsn_t;
begin
  alias t: table[tc] do
    acked := (fsn + FSN_MOD + 1 - fsn_of(oldest_tag(tc))) % FSN_MOD;
    assert acked <= t.count "acknowledgment of a frame not sent";
    assert acked <= t.sent "acknowledgment of a frame not started";
    for i: entry_t do
      if i + acked < t.count then
        t.words[i] := t.words[i + acked];
        t.started[i] := t.started[i + acked];
        t.must_replay[i] := t.must_replay[i + acked];
      end;
    end;
    t.count := t.count - acked;
    for i: entry_t do
      if i >= t.count then
        undefine t.words[i];
        t.started[i] := false;
        t.must_replay[i] := false;
      end;
    end;
    if t.sent > acked then
      t.sent := t.sent - acked;
    else
      t.sent := 0;
    end;
    if t.walked > acked then
      t.walked := t.walked - acked;
    else
      t.walked := 0;
    end;
  end;
end;

-- peer receives one beat
procedure peer_takes_word(bad: boolean);
var tc: tc_t;
begin
  tc := current.tc;
  alias p: peer[tc] do
    if current.sent + 1 = current.words then
      if bad then
        peer_nac := true;
      elsif fsn_of(current.tag) = fsn_of(p.expected) then
        assert current.tag = p.expected "an old frame is accepted as new";
        assert current.words <= SLOTS - p.occupied "frame sent without credit";
        p.occupied := p.occupied + current.words;
        p.expected := (p.expected + 1) % TAG_MOD;
        p.afc_pending := true;
      elsif (fsn_of(p.expected) + FSN_MOD - fsn_of(current.tag)) % FSN_MOD <= FSN_MOD / 2 then
        p.afc_pending := true;
      else
        peer_nac := true;
      end;
    end;
  end;
end;

procedure start_frame(replay: boolean; tc: tc_t; tag: tag_t; words: words_t);
begin
  current.active := true;
  current.replay := replay;
  current.tc := tc;
  current.tag := tag;
  current.words := words;
  current.sent := 0;
end;

procedure send_data_word(bad: boolean);
begin
  peer_takes_word(bad);
  if current.sent + 1 = current.words then
    if current.replay & !REPLAY_ADVANCE_AT_FETCH then
      alias t: table[current.tc] do
        if t.walked < t.count then
          t.walked := t.walked + 1;
        end;
      end;
    end;
    undefine current;
    current.active := false;
  else
    current.sent := current.sent + 1;
  end;
end;

-- the head of the queue starts
procedure start_fetched(bad: boolean);
var f: fetched_t;
    index: tag_t;
begin
  f := queue[0];
  pop_fetched();
  alias t: table[f.tc] do
    if f.replay then
      -- a frame freed after it was taken still goes, and the peer takes it as a duplicate
      index := entry_of(f.tc, f.tag);
      if index < t.count then
        assert t.started[index] | !replay_owed()
          "a never-started frame goes out in a replay ahead of a replayed one";
        assert t.started[index] "the replay resends a frame that never started";
        assert t.must_replay[index] "replayed frame was not asked for";
        assert !(exists tc: tc_t do tc > f.tc & any_must_replay(tc) end)
          "replay order across classes";
        assert !(exists i: entry_t do i < index & t.must_replay[i] end)
          "replay order inside a class";
        t.must_replay[index] := false;
        t.started[index] := true;
      end;
    else
      assert !replay_owed() "new frame ahead of a replay";
      if !ENTRY_AT_FETCH then
        f.tag := next_tag[f.tc];
        take_entry(f.tc, f.words);
      end;
      index := entry_of(f.tc, f.tag);
      assert index < t.count "new frame has no table entry";
      assert !t.started[index] "frame starts as new twice";
      t.started[index] := true;
      t.sent := t.sent + 1;
    end;
  end;
  start_frame(f.replay, f.tc, f.tag, f.words);
  started_since := true;
  send_data_word(bad);
end;

-- canonical form, every class shifted to peer expected tag 0 and ACT consumed 0
procedure canonicalize();
var k: tag_t;
    c: credit_t;
begin
  for tc: tc_t do
    k := peer[tc].expected;
    c := act[tc].consumed;
    next_tag[tc] := (next_tag[tc] + TAG_MOD - k) % TAG_MOD;
    peer[tc].expected := 0;
    if current.active & current.tc = tc then
      current.tag := (current.tag + TAG_MOD - k) % TAG_MOD;
    end;
    for i: queue_index_t do
      if i < queue_count then
        if queue[i].tc = tc & (queue[i].replay | ENTRY_AT_FETCH) then
          queue[i].tag := (queue[i].tag + TAG_MOD - k) % TAG_MOD;
        end;
      end;
    end;
    if act[tc].ack_valid then
      act[tc].ack_fsn := (act[tc].ack_fsn + TAG_MOD - k) % FSN_MOD;
    end;
    act[tc].granted := (act[tc].granted + CREDIT_MOD - c) % CREDIT_MOD;
    act[tc].consumed := 0;
    peer[tc].granted := (peer[tc].granted + CREDIT_MOD - c) % CREDIT_MOD;
    for i := 0 to INBOUND_DEPTH-1 do
      if i < inbound_count then
        if inbound[i].kind = IN_AFC & inbound[i].tc = tc then
          inbound[i].fsn := (inbound[i].fsn + TAG_MOD - k) % FSN_MOD;
          inbound[i].credit := (inbound[i].credit + CREDIT_MOD - c) % CREDIT_MOD;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  undefine current;
  current.active := false;
  undefine queue;
  queue_count := 0;
  for tc: tc_t do
    table[tc].count := 0;
    table[tc].sent := 0;
    table[tc].walked := 0;
    undefine table[tc].words;
    for i: entry_t do
      table[tc].started[i] := false;
      table[tc].must_replay[i] := false;
    end;
    next_tag[tc] := 0;

    act[tc].granted := 0;
    act[tc].consumed := 0;
    act[tc].credit_avail := 0;
    act[tc].pending := false;
    act[tc].unreported := false;
    act[tc].recent := false;
    act[tc].ack_valid := false;
    undefine act[tc].ack_fsn;
    act[tc].started := false;

    peer[tc].expected := 0;
    peer[tc].occupied := 0;
    peer[tc].granted := SLOTS;
    -- start-up AFC of the peer
    peer[tc].afc_pending := true;
  end;
  nac_flag := false;
  started_since := false;
  start_valid := false;
  undefine start_tc;
  undefine start_words;
  afc_sent_valid := false;
  undefine afc_sent_tc;
  peer_nac := false;
  inbound_count := 0;
  undefine inbound;
  nac_owed := false;
  stalled := 0;
end;

-- peer side, between clock edges
ruleset tc: tc_t do
  rule "peer sends AFC"
    peer[tc].afc_pending & inbound_count < INBOUND_DEPTH
  ==>
  var m: inbound_t;
  begin
    m.kind := IN_AFC;
    m.tc := tc;
    m.fsn := fsn_of((peer[tc].expected + TAG_MOD - 1) % TAG_MOD);
    m.credit := peer[tc].granted;
    push_inbound(m);
    peer[tc].afc_pending := false;
    canonicalize();
  end;

  rule "peer frees a credit"
    peer[tc].occupied > 0
  ==>
  begin
    peer[tc].occupied := peer[tc].occupied - 1;
    peer[tc].granted := (peer[tc].granted + 1) % CREDIT_MOD;
    peer[tc].afc_pending := true;
    canonicalize();
  end;
end;

rule "peer sends NAC"
  peer_nac & inbound_count < INBOUND_DEPTH
==>
var m: inbound_t;
begin
  undefine m;
  m.kind := IN_NAC;
  push_inbound(m);
  peer_nac := false;
  canonicalize();
end;

-- One core cycle. Inputs: ready (tx_ready), deliver (the local receiver hands over the
-- oldest peer frame), event (local receiver verdict: frame_ok of class event - 1, or
-- nac_request for NUM_TC + 1, 0 none), timer (a replay timer expires), request (0 none, 1 + class urgent AFC,
-- 1 + NUM_TC + class due AFC), committed (0 no new frame in the frame buffers, else its words),
-- bad (the peer sees this frame as bad). Inputs that would change nothing are left out to
-- save time: an expiry that is dropped or comes with a NAC, a bad verdict with no last word
-- out, and a committed frame that the fetch has no room for or passes over for a replay.
ruleset ready: boolean; deliver: boolean; event: 0..NUM_TC+1; timer: boolean; request: 0..2*NUM_TC; committed: 0..MAX_WORDS; bad: boolean do
  rule "cycle"
    (deliver -> inbound_count > 0)
    & (timer -> (exists tc: tc_t do table[tc].count > 0 end)
                & (started_since | !RESTART_AFTER_START)
                & !(deliver & inbound[0].kind = IN_NAC))
    & (request > 0 -> ready & act[(request - 1) % NUM_TC].pending)
    & (bad -> ready & !nac_flag & (request = 0 | request > NUM_TC) & (current.active | queue_count > 0))
    & (committed > 0 -> (queue_count < PREFETCH | ready)
                        & (forall tc: tc_t do table[tc].walked >= replay_limit(tc) | act[tc].ack_valid end)
                        & exists tc: tc_t do
                            act[tc].started & (table[tc].count < WINDOW | act[tc].ack_valid)
                          end)
  ==>
  var frame_ok: 0..NUM_TC;
      nac_request: boolean;
      afc_in: boolean;
      afc_in_tc: tc_t;
      afc_in_fsn: fsn_t;
      afc_in_credit: credit_t;
      nac_received: boolean;
      start_now: boolean;
      start_now_tc: tc_t;
      start_now_words: words_t;
      afc_now: boolean;
      afc_now_tc: tc_t;
      unsent: array [tc_t] of boolean;
      eligible: array [tc_t] of boolean;
      chosen: boolean;
      boundary_free: boolean;
      frame_started: boolean;
      found: boolean;
      fetch_tc: tc_t;
      afc_tc: tc_t;
      avail: credit_t;
      room: window_t;
      urgent: 0..NUM_TC;
      due: 0..NUM_TC;
  begin
    frame_ok := NUM_TC;
    if event > 0 & event <= NUM_TC then
      frame_ok := event - 1;
    end;
    nac_request := (event = NUM_TC + 1);
    urgent := NUM_TC;
    due := NUM_TC;
    if request > NUM_TC then
      due := request - 1 - NUM_TC;
    elsif request > 0 then
      urgent := request - 1;
    end;

    -- local receiver outputs this cycle
    afc_in := false;
    nac_received := false;
    undefine afc_in_tc;
    undefine afc_in_fsn;
    undefine afc_in_credit;
    if deliver then
      if inbound[0].kind = IN_AFC then
        afc_in := true;
        afc_in_tc := inbound[0].tc;
        afc_in_fsn := inbound[0].fsn;
        afc_in_credit := inbound[0].credit;
      else
        nac_received := true;
      end;
      pop_inbound();
    end;

    -- transmitter: acknowledgments registered by the ACT last cycle
    for tc: tc_t do
      if act[tc].ack_valid then
        free_entries(tc, act[tc].ack_fsn);
      end;
    end;

    -- Replay request. The ghost marks every frame started so far, also for a request that is
    -- dropped, because no frame has started since the restart that marked the same ones.
    if nac_received | timer then
      for tc: tc_t do
        for i: entry_t do
          if i < table[tc].count & table[tc].started[i] then
            table[tc].must_replay[i] := true;
          end;
        end;
      end;
      if (started_since | !RESTART_AFTER_START)
         & (exists tc: tc_t do replay_limit(tc) > 0 end) then
        started_since := false;
        if ENTRY_AT_FETCH then
          cut_fetched();
        end;
        for tc: tc_t do
          table[tc].walked := 0;
        end;
      end;
    end;
    if nac_request then
      nac_flag := true;
      nac_owed := true;
    end;

    -- one beat out, chosen by priority
    start_now := false;
    afc_now := false;
    boundary_free := false;
    frame_started := false;
    undefine start_now_tc;
    undefine start_now_words;
    undefine afc_now_tc;
    if ready then
      chosen := false;
      if nac_flag then
        nac_flag := false;
        nac_owed := false;
        chosen := true;
      elsif urgent < NUM_TC then
        afc_now := true;
        afc_now_tc := urgent;
        chosen := true;
      end;

      if !chosen & current.active then
        send_data_word(bad);
        chosen := true;
      end;

      -- frame boundary
      if !chosen then
        if due < NUM_TC then
          afc_now := true;
          afc_now_tc := due;
        elsif queue_count > 0 then
          boundary_free := true;
          start_fetched(bad);
          frame_started := true;
        elsif exists tc: tc_t do act[tc].pending end then
          -- idle AFC, TC1 first
          boundary_free := true;
          for tc: tc_t do
            if act[tc].pending then
              afc_tc := tc;
            end;
          end;
          afc_now := true;
          afc_now_tc := afc_tc;
        else
          boundary_free := true;
        end;
      end;
    end;

    -- progress of a replay owed
    if frame_started | !replay_owed() then
      stalled := 0;
    elsif boundary_free then
      assert stalled < PROGRESS_LIMIT "replay makes no progress";
      stalled := stalled + 1;
    end;

    -- fetch: a replay, TC1 first, then a new frame, TC1 first, taken while the queue has room
    if queue_count < PREFETCH & (REPLAY_ADVANCE_AT_FETCH | !replay_outstanding()) then
      found := false;
      for tc: tc_t do
        if table[tc].walked < replay_limit(tc) then
          found := true;
          fetch_tc := tc;
        end;
      end;
      if found then
        alias t: table[fetch_tc] do
          push_fetched(true, fetch_tc, (oldest_tag(fetch_tc) + t.walked) % TAG_MOD, t.words[t.walked]);
          if REPLAY_ADVANCE_AT_FETCH then
            t.walked := t.walked + 1;
          end;
        end;
      else
        for tc: tc_t do
          unsent[tc] := ENTRY_AT_FETCH & table[tc].walked < table[tc].count;
          avail := act[tc].credit_avail;
          if CREDIT_BYPASS & START_REGISTERED then
            avail := (avail + CREDIT_MOD - in_flight(tc)) % CREDIT_MOD;
          end;
          if ENTRY_AT_FETCH then
            room := WINDOW - table[tc].count;
          elsif table[tc].count + queued_new(tc) < WINDOW then
            room := 1;
          else
            room := 0;
          end;
          eligible[tc] := committed > 0 & act[tc].started & room > 0 & avail >= committed;
          if unsent[tc] | eligible[tc] then
            found := true;
            fetch_tc := tc;
          end;
        end;
        if found then
          alias t: table[fetch_tc] do
            if unsent[fetch_tc] then
              -- a frame cut from the queue comes again from the replay buffer with its FSN
              push_fetched(false, fetch_tc, (oldest_tag(fetch_tc) + t.walked) % TAG_MOD, t.words[t.walked]);
              t.walked := t.walked + 1;
            else
              avail := (act[fetch_tc].granted + CREDIT_MOD - act[fetch_tc].consumed) % CREDIT_MOD;
              avail := (avail + CREDIT_MOD - in_flight(fetch_tc)) % CREDIT_MOD;
              assert avail >= committed "frame taken without credit";
              if ENTRY_AT_FETCH then
                push_fetched(false, fetch_tc, next_tag[fetch_tc], committed);
                take_entry(fetch_tc, committed);
              else
                push_fetched(false, fetch_tc, 0, committed);
                undefine queue[queue_count - 1].tag;
              end;
              start_now := true;
              start_now_tc := fetch_tc;
              start_now_words := committed;
            end;
          end;
        end;
      end;
    end;

    -- ACT, registered at the end of the cycle
    for tc: tc_t do
      alias a: act[tc] do
        if afc_in & afc_in_tc = tc then
          a.granted := afc_in_credit;
          a.started := true;
          a.ack_valid := true;
          a.ack_fsn := afc_in_fsn;
        else
          a.ack_valid := false;
          undefine a.ack_fsn;
        end;

        if START_REGISTERED then
          a.consumed := (a.consumed + in_flight(tc)) % CREDIT_MOD;
        elsif start_now & start_now_tc = tc then
          a.consumed := (a.consumed + start_now_words) % CREDIT_MOD;
        end;
        if a.started then
          a.credit_avail := (a.granted + CREDIT_MOD - a.consumed) % CREDIT_MOD;
        end;

        -- AFC request: the values were taken this cycle or, with a registered
        -- afc_sent, last cycle
        if AFC_SENT_REGISTERED then
          if afc_sent_valid & afc_sent_tc = tc & !(AFC_CLEAR_GUARD & a.recent) then
            a.pending := false;
          end;
        elsif afc_now & afc_now_tc = tc then
          a.pending := false;
        end;
        if afc_now & afc_now_tc = tc then
          a.unreported := false;
        end;
        a.recent := (frame_ok = tc);
        if frame_ok = tc then
          a.pending := true;
          a.unreported := true;
        end;
      end;
    end;

    -- registered pulses
    start_valid := START_REGISTERED & start_now;
    if start_valid then
      start_tc := start_now_tc;
      start_words := start_now_words;
    else
      undefine start_tc;
      undefine start_words;
    end;
    afc_sent_valid := AFC_SENT_REGISTERED & afc_now;
    if afc_sent_valid then
      afc_sent_tc := afc_now_tc;
    else
      undefine afc_sent_tc;
    end;

    canonicalize();
  end;
end;

-- an accepted frame is either still requested or covered by an AFC that left
invariant "acknowledgment not lost"
  forall tc: tc_t do act[tc].unreported -> act[tc].pending end;

invariant "credit within the peer buffer"
  forall tc: tc_t do
    !act[tc].started
    | (in_flight(tc) <= peer_free(tc) & peer_free(tc) <= SLOTS
       & peer[tc].occupied + peer_free(tc) - in_flight(tc) <= SLOTS)
  end;

-- the sent count names exactly the entries that have gone out, which are the oldest
invariant "sent count matches the started frames"
  !SENT_COUNT
  | forall tc: tc_t do
      table[tc].sent <= table[tc].count
      & forall i: entry_t do i < table[tc].count -> (table[tc].started[i] = (i < table[tc].sent)) end
    end;

-- so a request that is dropped marks nothing new, and the timer can skip those cycles
invariant "started frames stay owed until a frame starts"
  started_since | !RESTART_AFTER_START
  | forall tc: tc_t do
      forall i: entry_t do i < table[tc].count & table[tc].started[i] -> table[tc].must_replay[i] end
    end;

-- from every state the NAC leaves, the replay finishes and the peer gets every frame
liveness "link drains"
  !CHECK_LIVENESS
  | !nac_owed & !current.active & queue_count = 0
  & forall tc: tc_t do table[tc].count = 0 & act[tc].started end;
