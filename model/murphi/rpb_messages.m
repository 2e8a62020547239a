-- ----------------------------------------------------------------------------
-- rpb_messages.m  Replay, eviction and refetch messages between units
-- ----------------------------------------------------------------------------

-- Sizes
const
  QPS          : 2;
  DESCS        : 3;
  PAGES        : 4;
  MAX_PAGES    : 2;
  PSN_MOD      : 8;
  HOST_WINDOW  : 2;
  FIRST_PSN    : 6;
  PACKETS      : 1;
  OTHER_PACKETS : 1;
  ACK_AGES     : 1;
  DMA_RESETS   : true;
  RF_DEPTH     : 1;
  REWIND_SLOTS : 1;
  SEQ_MOD      : 2;

-- Rules that the model changed (false gives the rule as first written)
  RULE_EVICT_MARKS_FIRST : true;
  RULE_REWIND_CLEARS     : true;
  RULE_PASS_WAITS_REPLAY : true;
  RULE_REFETCH_SEQUENCE  : true;
  RULE_REFETCH_FROM_HEAD : true;
  RULE_REWIND_STATE_FIRST : true;
  RULE_END_BY_TAIL_CHECK : true;
  RULE_RETIRE_SKIPS_EVICTED : true;
  RULE_YIELD_REPLAYS     : true;
  RULE_WAITING_TRIMS     : true;

type
  qp_t     : 0..QPS-1;
  desc_t   : 0..DESCS-1;
  page_t   : 0..PAGES-1;
  psn_t    : 0..PSN_MOD-1;
  ring_t   : 0..DESCS;
  npages_t : 1..MAX_PAGES;
  seq_t    : 0..SEQ_MOD-1;
  rf_t     : 0..RF_DEPTH;

  source_t : enum { NONE, INGRESS, REPLAY };
  walk_t   : enum { IDLE, RECLAIM, EVICT };
  replay_t : enum { RP_IDLE, RP_GRANT, RP_STREAM, RP_REWIND, RP_TRIM };
  ack_t    : enum { ACK, NAK };

  desc_r : record
    live       : boolean;
    pages      : boolean;
    next_valid : boolean;
    next       : desc_t;
    qp         : qp_t;
    psn        : psn_t;
    first      : page_t;
    npages     : npages_t;
  end;

  page_r : record
    free       : boolean;
    owner      : desc_t;
    tag_qp     : qp_t;
    tag_psn    : psn_t;
    link_next  : page_t;
    link_owner : desc_t;
  end;

  qp_r : record
    head_valid   : boolean;
    head         : desc_t;
    una          : psn_t;
    rewind       : boolean;
    cursor_valid : boolean;
    cursor       : desc_t;
    newest       : psn_t;
    tail_valid   : boolean;
    tail         : desc_t;
    unsent       : boolean;
    filter       : boolean;
    filter_psn   : psn_t;
    trimmed      : boolean;
    work         : boolean;
    replay       : boolean;
    refetch      : boolean;
    host_next    : psn_t;
    expect       : psn_t;
    receive_next : psn_t;
    wire_valid   : boolean;
    wire_last    : psn_t;
  end;

  request_r : record
    qp  : qp_t;
    psn : psn_t;
    seq : seq_t;
  end;

var
  desc    : array [desc_t] of desc_r;
  page    : array [page_t] of page_r;
  qp      : array [qp_t] of qp_r;
  ring_head  : desc_t;
  ring_count : ring_t;

-- Ingress
  in_busy   : boolean;
  in_qp     : qp_t;
  in_desc   : desc_t;
  in_taken  : npages_t;
  in_last   : page_t;
  in_pass   : boolean;
  in_ends   : boolean;

-- Egress arbiter
  egress : source_t;

-- Replay engine
  rp_state  : replay_t;
  rp_qp     : qp_t;
  rp_desc   : desc_t;
  rp_pinned : boolean;
  rp_page   : page_t;
  rp_left   : 0..MAX_PAGES;
  rp_newest : psn_t;
  rp_psn    : psn_t;
  sent_valid : boolean;
  sent_qp    : qp_t;
  sent_desc  : desc_t;

-- Reclaim queue and page-link walks
  reclaim       : array [0..DESCS-1] of desc_t;
  reclaim_count : ring_t;
  walk          : walk_t;
  walk_desc     : desc_t;
  walk_page     : page_t;
  walk_left     : 0..MAX_PAGES;

-- Refetch FIFO and DMA side
  rf       : array [0..RF_DEPTH-1] of request_r;
  rf_count : rf_t;
  rf_sent  : rf_t;
  rf_seq   : seq_t;
  dma_reset : boolean;
  host_seq_valid : boolean;
  host_seq  : seq_t;
  rewinds   : 0..REWIND_SLOTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function plus(a : psn_t; b : 0..PSN_MOD) : psn_t;
begin
  return (a + b) % PSN_MOD;
end;

function minus(a : psn_t; b : psn_t) : psn_t;
begin
  return (a + PSN_MOD - b) % PSN_MOD;
end;

-- A descriptor under an eviction walk counts as evicted from the walk's start.
function evicted(d : desc_t) : boolean;
begin
  return !desc[d].pages | (RULE_EVICT_MARKS_FIRST & walk = EVICT & walk_desc = d);
end;

function pinned(d : desc_t) : boolean;
begin
  return (in_busy & in_desc = d) | (rp_pinned & rp_desc = d);
end;

function newest_of(q : qp_t) : psn_t;
begin
  if rp_state != RP_IDLE & rp_qp = q then
    return rp_newest;
  end;
  return qp[q].newest;
end;

function free_page_count() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if page[p].free then n := n + 1; end;
  end;
  return n;
end;

function lowest_free() : page_t;
begin
  for p : page_t do
    if page[p].free then return p; end;
  end;
  error "no free page";
end;

procedure take_page(p : page_t; d : desc_t);
begin
  assert page[p].free "page taken twice";
  page[p].free := false;
  page[p].owner := d;
  page[p].tag_qp := desc[d].qp;
  page[p].tag_psn := desc[d].psn;
end;

procedure free_page(p : page_t; d : desc_t);
begin
  assert !page[p].free "page freed twice";
  assert page[p].owner = d "page freed by a walk of another descriptor";
  assert !(rp_pinned & rp_desc = d & rp_state = RP_STREAM) "page freed while a replay reads it";
  page[p].free := true;
  undefine page[p].owner;
  undefine page[p].tag_qp;
  undefine page[p].tag_psn;
  undefine page[p].link_next;
  undefine page[p].link_owner;
end;

procedure clear_desc(d : desc_t);
begin
  undefine desc[d].next;
  desc[d].next_valid := false;
  undefine desc[d].qp;
  undefine desc[d].psn;
  undefine desc[d].first;
  undefine desc[d].npages;
end;

-- Frame start on egress: a first transmission follows the previous frame,
-- and a replay starts at una.
procedure wire_start(q : qp_t; p : psn_t);
begin
  if qp[q].wire_valid then
    assert p = plus(qp[q].wire_last, 1) | p = qp[q].una "PSN order on the wire";
  else
    assert p = qp[q].una "PSN order on the wire";
  end;
  qp[q].wire_valid := true;
  qp[q].wire_last := p;
end;

procedure wire_end(q : qp_t; p : psn_t; lost : boolean);
begin
  if !lost & p = qp[q].receive_next then
    qp[q].receive_next := plus(p, 1);
  end;
end;

-- Ring places
function ring_tail() : desc_t;
begin
  return (ring_head + ring_count) % DESCS;
end;

function in_ring(d : desc_t) : boolean;
begin
  return (d + DESCS - ring_head) % DESCS < ring_count;
end;

-- A free place lies between the tail and the head's lap.
function free_ahead() : boolean;
begin
  for i : 0..DESCS-1 do
    if i >= ring_count & !desc[(ring_head + i) % DESCS].live then return true; end;
  end;
  return false;
end;

function ring_holes() : boolean;
begin
  for i : 0..DESCS-1 do
    if i < ring_count & !desc[(ring_head + i) % DESCS].live then return true; end;
  end;
  return false;
end;

function ring_blocked() : boolean;
begin
  return ring_count = DESCS | (desc[ring_tail()].live & !free_ahead());
end;

-- A blocked ring with free places behind a head that holds pages asks for
-- an eviction while every rewind entry is in use.
function ring_evict() : boolean;
begin
  return rewinds = REWIND_SLOTS & ring_count > 0 & desc[ring_head].pages
         & ring_blocked() & ring_holes();
end;

-- The ring head moves past every descriptor whose pages are gone, so an
-- evicted descriptor leaves the ring while it is still live.
procedure ring_advance();
begin
  for i : 1..DESCS do
    if ring_count > 0 & !desc[ring_head].pages then
      if !desc[ring_head].live then
        clear_desc(ring_head);
      end;
      ring_head := (ring_head + 1) % DESCS;
      ring_count := ring_count - 1;
    end;
  end;
end;

-- A retired descriptor outside the ring is a free place.
procedure release(d : desc_t);
begin
  if !desc[d].live & !desc[d].pages & !in_ring(d) then
    clear_desc(d);
  end;
end;

-- Retire the head descriptor of a QP
procedure retire_head(q : qp_t);
var d : desc_t;
begin
  assert qp[q].head_valid "retire with no head";
  d := qp[q].head;
  assert desc[d].live & desc[d].qp = q "head is not a live descriptor of its QP";
  assert desc[d].psn = qp[q].una "head PSN differs from una";
  desc[d].live := false;
  if !(RULE_RETIRE_SKIPS_EVICTED & evicted(d)) then
    reclaim[reclaim_count] := d;
    reclaim_count := reclaim_count + 1;
  end;
  if qp[q].tail_valid & qp[q].tail = d then
    qp[q].tail_valid := false;
    undefine qp[q].tail;
    if RULE_REWIND_CLEARS then
      qp[q].unsent := false;
    end;
  end;
  if desc[d].next_valid then
    qp[q].head := desc[d].next;
  else
    qp[q].head_valid := false;
    undefine qp[q].head;
  end;
  qp[q].una := plus(qp[q].una, 1);
  release(d);
end;

procedure set_newest(q : qp_t; p : psn_t);
begin
  if rp_state != RP_IDLE & rp_qp = q then
    rp_newest := p;
  else
    qp[q].newest := p;
  end;
end;

-- Newest only moves forward, so a replay never lowers it.
procedure advance_newest(q : qp_t; p : psn_t);
var n : psn_t;
begin
  n := newest_of(q);
  if minus(p, qp[q].una) < DESCS
     & (n = minus(qp[q].una, 1) | minus(p, qp[q].una) > minus(n, qp[q].una)) then
    set_newest(q, p);
  end;
end;

procedure replay_idle();
begin
  rp_state := RP_IDLE;
  undefine rp_qp;
  undefine rp_desc;
  rp_pinned := false;
  undefine rp_page;
  rp_left := 0;
  undefine rp_newest;
  undefine rp_psn;
end;

procedure replay_stop(q : qp_t);
begin
  qp[q].newest := rp_newest;
  replay_idle();
end;

-- Start a packet at descriptor d, or decide what the chain position means
procedure replay_begin(q : qp_t; d : desc_t);
var stale : boolean;
begin
  stale := !desc[d].live;
  if !stale then
    assert desc[d].qp = q "replay reaches a descriptor of another QP";
    assert !(in_busy & in_desc = d) "replay reaches the packet that ingress is writing";
  end;
  if stale then
    if qp[q].head_valid then
      replay_begin(q, qp[q].head);
    else
      qp[q].cursor_valid := false;
      undefine qp[q].cursor;
      qp[q].work := false;
      replay_stop(q);
    end;
  elsif evicted(d) then
    qp[q].refetch := true;
    replay_stop(q);
  else
    rp_desc := d;
    rp_psn := desc[d].psn;
    rp_state := RP_GRANT;
    rp_pinned := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for d : desc_t do
    desc[d].live := false;
    desc[d].pages := false;
    clear_desc(d);
  end;
  for p : page_t do
    page[p].free := true;
    undefine page[p].owner;
    undefine page[p].tag_qp;
    undefine page[p].tag_psn;
    undefine page[p].link_next;
    undefine page[p].link_owner;
  end;
  for q : qp_t do
    qp[q].head_valid := false;
    undefine qp[q].head;
    qp[q].una := FIRST_PSN;
    qp[q].rewind := false;
    qp[q].cursor_valid := false;
    undefine qp[q].cursor;
    qp[q].newest := FIRST_PSN - 1;
    qp[q].tail_valid := false;
    undefine qp[q].tail;
    qp[q].unsent := false;
    qp[q].filter := false;
    undefine qp[q].filter_psn;
    qp[q].trimmed := false;
    qp[q].work := false;
    qp[q].replay := false;
    qp[q].refetch := false;
    qp[q].host_next := FIRST_PSN;
    qp[q].expect := FIRST_PSN;
    qp[q].receive_next := FIRST_PSN;
    qp[q].wire_valid := false;
    undefine qp[q].wire_last;
  end;
  ring_head := 0;
  ring_count := 0;
  in_busy := false;
  undefine in_qp;
  undefine in_desc;
  undefine in_taken;
  undefine in_last;
  in_pass := false;
  in_ends := false;
  egress := NONE;
  replay_idle();
  sent_valid := false;
  undefine sent_qp;
  undefine sent_desc;
  undefine reclaim;
  reclaim_count := 0;
  walk := IDLE;
  undefine walk_desc;
  undefine walk_page;
  walk_left := 0;
  undefine rf;
  rf_count := 0;
  rf_sent := 0;
  rf_seq := 0;
  dma_reset := false;
  host_seq_valid := false;
  undefine host_seq;
  rewinds := 0;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

function packets_of(q : qp_t) : 0..PSN_MOD;
begin
  return (q = 0 ? PACKETS : OTHER_PACKETS);
end;

-- The transport engine offers the next PSN of a QP within its window.
ruleset q : qp_t; n : npages_t do
  rule "ingress first beat"
    !in_busy
    & (minus(qp[q].host_next, qp[q].receive_next) < HOST_WINDOW
       | minus(qp[q].receive_next, qp[q].host_next) <= packets_of(q))
    & minus(qp[q].host_next, FIRST_PSN) < packets_of(q)
  ==>
  var p : psn_t;
      d : desc_t;
  begin
    p := qp[q].host_next;

    -- Rewind filter
    if qp[q].trimmed | (qp[q].filter & p != qp[q].filter_psn) then
      qp[q].host_next := plus(p, 1);
      return;
    end;

    -- Descriptor and first page
    d := ring_tail();
    if ring_count = DESCS | desc[d].live | free_page_count() = 0 then
      return;
    end;
    in_ends := qp[q].filter;
    if qp[q].filter then
      qp[q].filter := false;
      undefine qp[q].filter_psn;
      rewinds := rewinds - 1;
    else
      assert p = qp[q].expect "ingress PSN does not follow the previous packet";
    end;
    qp[q].expect := plus(p, 1);
    qp[q].host_next := plus(p, 1);

    assert !(rp_state != RP_IDLE & rp_desc = d) "descriptor reused while the replay engine holds it";
    assert !desc[d].live & !desc[d].pages "descriptor reused while live or holding pages";
    for x : page_t do
      assert page[x].free | page[x].owner != d "descriptor reused while pages remain in its name";
    end;
    ring_count := ring_count + 1;
    desc[d].live := true;
    desc[d].pages := true;
    desc[d].qp := q;
    desc[d].psn := p;
    desc[d].npages := n;
    desc[d].first := lowest_free();
    take_page(desc[d].first, d);

    in_busy := true;
    in_qp := q;
    in_desc := d;
    in_taken := 1;
    in_last := desc[d].first;

    -- Pass-through decision
    in_pass := !qp[q].unsent & egress = NONE;
    if RULE_PASS_WAITS_REPLAY then
      in_pass := in_pass & !qp[q].work & !qp[q].replay & !qp[q].refetch
                 & !(rp_state != RP_IDLE & rp_qp = q);
    end;
    if in_pass then
      egress := INGRESS;
      wire_start(q, p);
    end;
  end;
end;

rule "ingress next page"
  in_busy & in_taken < desc[in_desc].npages & free_page_count() > 0
==>
var p : page_t;
begin
  p := lowest_free();
  take_page(p, in_desc);
  page[in_last].link_next := p;
  page[in_last].link_owner := in_desc;
  in_last := p;
  in_taken := in_taken + 1;
end;

ruleset lost : boolean do
  rule "ingress last beat"
    in_busy & in_taken = desc[in_desc].npages
  ==>
  var q : qp_t;
      d : desc_t;
  begin
    q := in_qp;
    d := in_desc;

    -- Link
    if qp[q].tail_valid then
      assert !desc[qp[q].tail].next_valid "tail already linked";
      desc[qp[q].tail].next := d;
      desc[qp[q].tail].next_valid := true;
    else
      assert !qp[q].head_valid "head valid with no tail";
      qp[q].head := d;
      qp[q].head_valid := true;
    end;
    if in_ends then
      qp[q].rewind := false;
    end;
    qp[q].tail := d;
    qp[q].tail_valid := true;

    if in_pass then
      egress := NONE;
      wire_end(q, desc[d].psn, lost);
      advance_newest(q, desc[d].psn);
    elsif !qp[q].unsent then
      qp[q].unsent := true;
      qp[q].work := true;
      if !qp[q].cursor_valid then
        qp[q].cursor := d;
        qp[q].cursor_valid := true;
      end;
    end;

    in_busy := false;
    undefine in_qp;
    undefine in_desc;
    undefine in_taken;
    undefine in_last;
    in_pass := false;
    in_ends := false;
  end;
end;

-- Last beat of descriptor d of the QP is in the egress FIFO.
rule "ingress unsent clear"
  sent_valid
==>
begin
  if qp[sent_qp].tail_valid & qp[sent_qp].tail = sent_desc then
    qp[sent_qp].unsent := false;
  end;
  sent_valid := false;
  undefine sent_qp;
  undefine sent_desc;
end;

-- ----------------------------------------------------------------------------
-- Ring head, reclaim and eviction walks
-- ----------------------------------------------------------------------------

-- A live descriptor that the head has passed comes round to the head again.
rule "ring tail steps over a live descriptor"
  ring_count < DESCS & desc[ring_tail()].live & free_ahead()
==>
begin
  ring_count := ring_count + 1;
end;

rule "reclaim walk start"
  walk = IDLE & reclaim_count > 0 & !pinned(reclaim[0])
==>
var d : desc_t;
begin
  d := reclaim[0];
  for i : 0..DESCS-2 do
    if i + 1 < reclaim_count then reclaim[i] := reclaim[i + 1]; end;
  end;
  undefine reclaim[reclaim_count - 1];
  reclaim_count := reclaim_count - 1;
  if desc[d].pages then
    walk := RECLAIM;
    walk_desc := d;
    walk_page := desc[d].first;
    walk_left := desc[d].npages;
  end;
  ring_advance();
end;

-- No page is free, or the ring is blocked: evict the oldest unpinned
-- descriptor that is live and holds pages.
rule "eviction walk start"
  walk = IDLE & (free_page_count() = 0 | ring_evict())
==>
var d : desc_t;
begin
  for i : 0..DESCS-1 do
    if i < ring_count then
      d := (ring_head + i) % DESCS;
      if desc[d].live & desc[d].pages & !pinned(d) then
        walk := EVICT;
        walk_desc := d;
        walk_page := desc[d].first;
        walk_left := desc[d].npages;
        return;
      end;
    end;
  end;
end;

rule "walk frees a page"
  walk != IDLE
==>
var d : desc_t;
    p : page_t;
begin
  d := walk_desc;
  p := walk_page;
  if walk_left > 1 then
    assert page[p].link_owner = d "link entry names another owner";
    walk_page := page[p].link_next;
  end;
  free_page(p, d);
  walk_left := walk_left - 1;
  if walk_left = 0 then
    desc[d].pages := false;
    walk := IDLE;
    undefine walk_desc;
    undefine walk_page;
    ring_advance();
  end;
end;

-- ----------------------------------------------------------------------------
-- ACK/NAK unit
-- ----------------------------------------------------------------------------

-- The receive slice ACKs the newest in-order PSN or NAKs the next one. A
-- record can arrive late, so any value that the receiver sent earlier may
-- arrive (age 0 is the current one).
ruleset q : qp_t; t : ack_t; age : 0..ACK_AGES-1 do
  rule "ack taken"
    true
  ==>
  var p : psn_t;
      outstanding : psn_t;
      count : psn_t;
  begin
    if t = ACK then
      p := minus(qp[q].receive_next, age + 1);
    else
      p := minus(qp[q].receive_next, age);
    end;
    outstanding := minus(plus(newest_of(q), 1), qp[q].una);
    assert outstanding <= DESCS "newest sent PSN outside the window";
    if !qp[q].rewind then
      if t = ACK then
        count := minus(plus(p, 1), qp[q].una);
        if count <= outstanding then
          for i : 1..DESCS do
            if i <= count then retire_head(q); end;
          end;

          -- A pending refetch becomes a replay from the new una
          if count > 0 & qp[q].refetch then
            qp[q].refetch := false;
            qp[q].replay := true;
          end;
        end;
      else
        count := minus(p, qp[q].una);
        if count < outstanding then
          for i : 1..DESCS do
            if i <= count then retire_head(q); end;
          end;
          qp[q].replay := true;
        end;
      end;
    end;
    ring_advance();
  end;
end;

-- A timeout replays a QP with sent packets outstanding from its head.
ruleset q : qp_t do
  rule "timeout"
    !qp[q].rewind & newest_of(q) != minus(qp[q].una, 1) & !qp[q].replay
  ==>
  begin
    qp[q].replay := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Replay engine
-- ----------------------------------------------------------------------------

ruleset q : qp_t do
  rule "replay picks a QP"
    rp_state = RP_IDLE & (qp[q].work | qp[q].replay | qp[q].refetch)
  ==>
  begin
    rp_qp := q;
    rp_newest := qp[q].newest;
    rp_state := RP_GRANT;
    if qp[q].replay then
      qp[q].replay := false;
      qp[q].refetch := false;
      if qp[q].head_valid then
        replay_begin(q, qp[q].head);
      else
        replay_stop(q);
      end;
    elsif qp[q].refetch then
      -- Refetch from the head descriptor, never from the evicted one
      if rf_count < RF_DEPTH & !dma_reset & rewinds < REWIND_SLOTS & qp[q].head_valid then
        qp[q].trimmed := false;
        rp_state := RP_REWIND;
        rp_desc := qp[q].head;
        if !RULE_REFETCH_FROM_HEAD & qp[q].cursor_valid then
          rp_desc := qp[q].cursor;
        end;
        rp_psn := desc[rp_desc].psn;
        if RULE_REWIND_STATE_FIRST then
          qp[q].rewind := true;
        end;
        qp[q].filter := true;
        qp[q].filter_psn := rp_psn;
        rewinds := rewinds + 1;
      elsif !qp[q].head_valid then
        qp[q].refetch := false;
        replay_stop(q);
      elsif RULE_WAITING_TRIMS & rewinds = REWIND_SLOTS & !qp[q].trimmed then
        -- Every rewind entry is in use: keep only the head until one frees
        rp_state := RP_TRIM;
        rp_desc := qp[q].head;
        qp[q].rewind := true;
        qp[q].trimmed := true;
      else
        replay_stop(q);
      end;
    elsif qp[q].cursor_valid then
      replay_begin(q, qp[q].cursor);
    else
      qp[q].work := false;
      replay_stop(q);
    end;
  end;
end;

-- The ACK/NAK unit retires every descriptor of the QP once ingress is not
-- inside a packet of it.
rule "rewind registered"
  rp_state = RP_REWIND & !(in_busy & in_qp = rp_qp)
==>
var q : qp_t;
begin
  q := rp_qp;
  assert rp_psn = qp[q].una "rewind PSN is not una";
  for i : 1..DESCS do
    if qp[q].head_valid then retire_head(q); end;
  end;
  qp[q].una := rp_psn;
  qp[q].rewind := true;
  qp[q].refetch := false;
  qp[q].work := false;
  qp[q].cursor_valid := false;
  undefine qp[q].cursor;
  rp_newest := minus(qp[q].una, 1);
  if RULE_REWIND_CLEARS then
    qp[q].unsent := false;
  end;

  rf[rf_count].qp := q;
  rf[rf_count].psn := rp_psn;
  rf[rf_count].seq := rf_seq;
  rf_seq := (rf_seq + 1) % SEQ_MOD;
  rf_count := rf_count + 1;
  replay_stop(q);
  ring_advance();
end;

-- The ACK/NAK unit retires every descriptor of the QP but its head once
-- ingress is not inside a packet of it. The refetch stays pending.
rule "trim registered"
  rp_state = RP_TRIM & !(in_busy & in_qp = rp_qp)
==>
var q : qp_t;
    h : desc_t;
    d : desc_t;
    e : desc_t;
begin
  q := rp_qp;
  h := qp[q].head;
  assert rp_desc = h & desc[h].live & desc[h].psn = qp[q].una "trim without its head";
  d := h;
  for i : 1..DESCS do
    if desc[d].next_valid then
      e := desc[d].next;
      assert desc[e].live & desc[e].qp = q "trim reaches a descriptor of another QP";
      desc[e].live := false;
      if !(RULE_RETIRE_SKIPS_EVICTED & evicted(e)) then
        reclaim[reclaim_count] := e;
        reclaim_count := reclaim_count + 1;
      end;
      if d != h then release(d); end;
      d := e;
    end;
  end;
  if d != h then release(d); end;
  desc[h].next_valid := false;
  undefine desc[h].next;
  qp[q].tail := h;
  qp[q].tail_valid := true;
  qp[q].unsent := false;
  qp[q].work := false;
  qp[q].cursor_valid := false;
  undefine qp[q].cursor;
  replay_stop(q);
  ring_advance();
end;

rule "replay gets the egress grant"
  rp_state = RP_GRANT & egress = NONE
==>
var q : qp_t;
    d : desc_t;
begin
  q := rp_qp;
  d := rp_desc;
  if !desc[d].live then
    -- Retired since the record was read
    rp_pinned := false;
    replay_begin(q, d);
    return;
  end;
  rp_pinned := true;
  if qp[q].cursor_valid & qp[q].cursor = d then
    qp[q].cursor_valid := false;
    undefine qp[q].cursor;
  end;
  egress := REPLAY;
  rp_state := RP_STREAM;
  rp_page := desc[d].first;
  rp_left := desc[d].npages;
  wire_start(q, rp_psn);
end;

rule "replay reads a page"
  rp_state = RP_STREAM & rp_left > 1
==>
var p : page_t;
begin
  p := rp_page;
  assert !page[p].free "replay reads a free page";
  assert page[p].tag_qp = rp_qp & page[p].tag_psn = rp_psn "replay data differ from the stored packet";
  assert page[p].link_owner = rp_desc "replay follows a link of another owner";
  rp_page := page[p].link_next;
  rp_left := rp_left - 1;
end;

-- Last page read, last beat in the egress FIFO, then the packet boundary
ruleset lost : boolean; stop : boolean do
  rule "replay last beat"
    rp_state = RP_STREAM & rp_left = 1 & !sent_valid
  ==>
  var q : qp_t;
      d : desc_t;
      p : page_t;
  begin
    q := rp_qp;
    d := rp_desc;
    p := rp_page;
    assert !page[p].free "replay reads a free page";
    assert page[p].tag_qp = q & page[p].tag_psn = rp_psn "replay data differ from the stored packet";
    egress := NONE;
    wire_end(q, rp_psn, lost);
    advance_newest(q, rp_psn);
    rp_pinned := false;
    undefine rp_page;
    rp_left := 0;
    if RULE_END_BY_TAIL_CHECK then
      if qp[q].tail_valid & qp[q].tail = d then
        qp[q].unsent := false;
      end;
    else
      sent_valid := true;
      sent_qp := q;
      sent_desc := d;
    end;

    -- Packet boundary
    if qp[q].replay then
      qp[q].replay := false;
      if qp[q].head_valid then
        replay_begin(q, qp[q].head);
      else
        replay_stop(q);
      end;
    elsif desc[d].next_valid then
      if stop & exists o : qp_t do o != q & (qp[o].work | qp[o].replay | qp[o].refetch) end then
        -- Move on to another QP. A retransmission restarts from the head
        -- later, because a sent descriptor can be retired and reused.
        if RULE_YIELD_REPLAYS & desc[desc[d].next].psn != plus(rp_newest, 1) then
          qp[q].replay := true;
        else
          qp[q].cursor := desc[d].next;
          qp[q].cursor_valid := true;
          qp[q].work := true;
        end;
        replay_stop(q);
      else
        replay_begin(q, desc[d].next);
      end;
    elsif !RULE_END_BY_TAIL_CHECK | (qp[q].tail_valid & qp[q].tail = d) then
      qp[q].cursor_valid := false;
      undefine qp[q].cursor;
      qp[q].work := false;
      replay_stop(q);
    else
      -- d was retired and a newer packet is the tail, so work remains
      replay_stop(q);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Refetch FIFO, DMA side and host
-- ----------------------------------------------------------------------------

rule "refetch delivered"
  !dma_reset & rf_sent < rf_count
==>
var r : request_r;
begin
  r := rf[rf_sent];
  rf_sent := rf_sent + 1;
  if RULE_REFETCH_SEQUENCE & host_seq_valid & host_seq = r.seq then
    return;
  end;
  host_seq_valid := true;
  host_seq := r.seq;
  qp[r.qp].host_next := r.psn;
end;

rule "refetch entry freed"
  rf_sent > 0
==>
begin
  for i : 0..RF_DEPTH-1 do
    if i + 1 < rf_count then rf[i] := rf[i + 1]; end;
  end;
  undefine rf[rf_count - 1];
  rf_count := rf_count - 1;
  rf_sent := rf_sent - 1;
end;

rule "dma reset asserted"
  DMA_RESETS & !dma_reset
==>
begin
  dma_reset := true;
  rf_sent := 0;
end;

rule "dma reset released"
  dma_reset
==>
begin
  dma_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "una never passes the receiver"
  forall q : qp_t do minus(qp[q].receive_next, qp[q].una) <= DESCS + HOST_WINDOW end;

invariant "live descriptor holds its pages or is evicted"
  forall d : desc_t do
    desc[d].pages -> exists p : page_t do !page[p].free & page[p].owner = d end
    | (in_busy & in_desc = d)
    | (walk != IDLE & walk_desc = d)
  end;

invariant "free page has no owner"
  forall p : page_t do page[p].free -> isundefined(page[p].owner) end;

invariant "pinned descriptors hold their pages"
  (rp_pinned -> desc[rp_desc].pages | (walk = RECLAIM & walk_desc = rp_desc))
  & (rp_state = RP_STREAM -> rp_pinned);

invariant "every stored page belongs to a ring descriptor"
  forall p : page_t do
    !page[p].free -> exists i : 0..DESCS-1 do
      i < ring_count & (ring_head + i) % DESCS = page[p].owner
    end
  end;

invariant "trimmed QP keeps only its head"
  forall q : qp_t do
    qp[q].trimmed & !(rp_state = RP_TRIM & rp_qp = q)
    -> qp[q].rewind & qp[q].refetch & !qp[q].filter & qp[q].head_valid
       & qp[q].tail_valid & qp[q].tail = qp[q].head
       & !desc[qp[q].head].next_valid
  end;

-- Under fair ACKs every stored packet is retired or handed back, every page
-- returns and every rewind ends.
liveness "quiescent"
  (forall d : desc_t do !desc[d].live end)
  & free_page_count() = PAGES
  & (forall q : qp_t do !qp[q].rewind & !qp[q].filter end);
