-- ----------------------------------------------------------------------------
-- rpb_pipeline.m  ACK/NAK pipeline and its tables, cycle by cycle
-- ----------------------------------------------------------------------------

-- Sizes
const
  DESCS     : 3;
  PSN_MOD   : 8;
  FIRST_PSN : 6;
  PACKETS   : 3;

-- Rules that the model changed (false gives the rule as first written)
  RULE_QP_FORWARDING : true;
  RULE_LINK_INTERLOCK : true;
  RULE_PUSH_AFTER_FLUSH : true;
  RULE_HEAD_AT_RETIRE : true;
  RULE_REFETCH_WAITS_WALK : true;
  AN_QUEUE : 2;

type
  desc_t  : 0..DESCS-1;
  ring_t  : 0..DESCS;
  psn_t   : 0..PSN_MOD-1;
  beats_t : 1..2;

  ack_in_t : enum { NO_ACK, ACK_IN, NAK_IN };
  an_t     : enum { AN_IDLE, AN_READ, AN_WALK, AN_WRITE };
  an_op_t  : enum { OP_ACK, OP_NAK, OP_FLUSH };
  rp_t     : enum { RP_IDLE, RP_READ, RP_DESC, RP_STREAM, RP_REGISTER, RP_BOUNDARY, RP_FLUSH };

  desc_r : record
    live       : boolean;
    pages      : boolean;
    next_valid : boolean;
    next       : desc_t;
    psn        : psn_t;
    beats      : beats_t;
  end;

-- One QP record and its write queue. ACK/NAK and replay fields have one
-- writer each and are written with a mask.
  record_r : record
    head_valid   : boolean;
    head         : desc_t;
    una          : psn_t;
    rewind       : boolean;
    cursor_valid : boolean;
    cursor       : desc_t;
    newest       : psn_t;
  end;

  an_write_r : record
    valid      : boolean;
    head_only  : boolean;
    una_only   : boolean;
    ends_rewind : boolean;
    head_valid : boolean;
    head       : desc_t;
    una        : psn_t;
    rewind     : boolean;
  end;

  rp_write_r : record
    valid        : boolean;
    cursor_valid : boolean;
    cursor       : desc_t;
    newest       : psn_t;
  end;

  state_r : record
    desc       : array [desc_t] of desc_r;
    ring_head  : desc_t;
    ring_count : ring_t;

    rec        : record_r;
    an_queue   : array [0..AN_QUEUE-1] of an_write_r;
    an_queued  : 0..AN_QUEUE;
    rp_queue   : rp_write_r;

    -- Ingress flops
    in_busy    : boolean;
    in_desc    : desc_t;
    in_ends    : boolean;
    tail_valid : boolean;
    tail       : desc_t;
    unsent     : boolean;
    filter     : boolean;
    filter_psn : psn_t;
    head_req   : boolean;
    head_desc  : desc_t;

    -- ACK/NAK unit
    an_state  : an_t;
    an_op     : an_op_t;
    an_psn    : psn_t;
    an_cur_valid : boolean;
    an_cur    : desc_t;
    an_count  : ring_t;
    an_una    : psn_t;
    an_tail_gone : boolean;
    an_moved  : boolean;

    -- Replay engine
    work      : boolean;
    replay    : boolean;
    cursor_valid : boolean;
    cursor    : desc_t;
    rp_state  : rp_t;
    rp_desc   : desc_t;
    rp_left   : beats_t;
    rp_newest : psn_t;
    rp_psn    : psn_t;
    flush_req : boolean;

    -- Reclaim queue
    reclaim       : array [0..DESCS-1] of desc_t;
    reclaim_count : ring_t;

    -- Host, refetch and receiver
    host_next    : psn_t;
    host_resend  : boolean;
    receive_next : psn_t;
    wire_valid   : boolean;
    wire_last    : psn_t;
  end;

var
  s : state_r;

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

-- Record as the reader sees it, with or without the queued writes
function read_record(o : state_r) : record_r;
var r : record_r;
begin
  r := o.rec;
  if RULE_QP_FORWARDING then
    for i : 0..AN_QUEUE-1 do
      if i < o.an_queued then
        if !o.an_queue[i].una_only then
          r.head_valid := o.an_queue[i].head_valid;
          if o.an_queue[i].head_valid then
            r.head := o.an_queue[i].head;
          else
            undefine r.head;
          end;
        end;
        if !o.an_queue[i].head_only then
          r.una := o.an_queue[i].una;
          r.rewind := o.an_queue[i].rewind;
        end;
        if o.an_queue[i].ends_rewind then
          r.rewind := false;
        end;
      end;
    end;
    if o.rp_queue.valid then
      r.cursor_valid := o.rp_queue.cursor_valid;
      if o.rp_queue.cursor_valid then
        r.cursor := o.rp_queue.cursor;
      else
        undefine r.cursor;
      end;
      r.newest := o.rp_queue.newest;
    end;
  end;
  return r;
end;

procedure an_push(head_only : boolean; una_only : boolean; head_valid : boolean;
                  head : desc_t; una : psn_t; rewind : boolean);
begin
  assert s.an_queued < AN_QUEUE "ACK/NAK write queue overflow";
  s.an_queue[s.an_queued].head_only := head_only;
  s.an_queue[s.an_queued].una_only := una_only;
  s.an_queue[s.an_queued].ends_rewind := false;
  if !una_only then
    s.an_queue[s.an_queued].head_valid := head_valid;
    if head_valid then
      s.an_queue[s.an_queued].head := head;
    end;
  end;
  if !head_only then
    s.an_queue[s.an_queued].una := una;
    s.an_queue[s.an_queued].rewind := rewind;
  end;
  s.an_queued := s.an_queued + 1;
end;

function serving(o : state_r) : boolean;
begin
  return !isundefined(o.rp_newest);
end;

procedure wire_send(p : psn_t; una : psn_t);
begin
  if s.wire_valid then
    assert p = plus(s.wire_last, 1) | p = una "PSN order on the wire";
  else
    assert p = una "PSN order on the wire";
  end;
  s.wire_valid := true;
  s.wire_last := p;
  if p = s.receive_next then
    s.receive_next := plus(p, 1);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for d : desc_t do
    s.desc[d].live := false;
    s.desc[d].pages := false;
    s.desc[d].next_valid := false;
    undefine s.desc[d].next;
    undefine s.desc[d].psn;
    undefine s.desc[d].beats;
  end;
  s.ring_head := 0;
  s.ring_count := 0;

  s.rec.head_valid := false;
  undefine s.rec.head;
  s.rec.una := FIRST_PSN;
  s.rec.rewind := false;
  s.rec.cursor_valid := false;
  undefine s.rec.cursor;
  s.rec.newest := FIRST_PSN - 1;
  undefine s.an_queue;
  s.an_queued := 0;
  s.rp_queue.valid := false;
  undefine s.rp_queue.cursor_valid;
  undefine s.rp_queue.cursor;
  undefine s.rp_queue.newest;

  s.in_busy := false;
  undefine s.in_desc;
  s.in_ends := false;
  s.tail_valid := false;
  undefine s.tail;
  s.unsent := false;
  s.filter := false;
  undefine s.filter_psn;
  s.head_req := false;
  undefine s.head_desc;

  s.an_state := AN_IDLE;
  undefine s.an_op;
  undefine s.an_psn;
  s.an_cur_valid := false;
  undefine s.an_cur;
  undefine s.an_count;
  undefine s.an_una;
  s.an_tail_gone := false;
  s.an_moved := false;

  s.work := false;
  s.replay := false;
  s.cursor_valid := false;
  undefine s.cursor;
  s.rp_state := RP_IDLE;
  undefine s.rp_desc;
  undefine s.rp_left;
  undefine s.rp_newest;
  undefine s.rp_psn;
  s.flush_req := false;

  undefine s.reclaim;
  s.reclaim_count := 0;

  s.host_next := FIRST_PSN;
  s.host_resend := false;
  s.receive_next := FIRST_PSN;
  s.wire_valid := false;
  undefine s.wire_last;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- Inputs: a beat offered on ingress, whether it is the last, an ACK or NAK
-- of the receiver's position, and an eviction of the oldest unpinned packet.
ruleset offer : boolean; last : boolean; ack_in : ack_in_t; evict : boolean do
  rule "core cycle"
    (offer | !last) & !(evict & ack_in != NO_ACK)
  ==>
  var o : state_r;
      r : record_r;
      d : desc_t;
      p : psn_t;
      linking : boolean;
      tail_now_valid : boolean;
      tail_now : desc_t;
      retire_tail : boolean;
      end_of_chain : boolean;
      newest : psn_t;
      count : psn_t;
      outstanding : psn_t;
      evicting : boolean;
      ends : boolean;
  begin
    o := s;
    linking := false;
    ends := false;
    retire_tail := false;

    -- QP table write port, ACK/NAK writes first
    if o.an_queued > 0 then
      if !o.an_queue[0].una_only then
        s.rec.head_valid := o.an_queue[0].head_valid;
        if o.an_queue[0].head_valid then
          s.rec.head := o.an_queue[0].head;
        else
          undefine s.rec.head;
        end;
      end;
      if !o.an_queue[0].head_only then
        s.rec.una := o.an_queue[0].una;
        s.rec.rewind := o.an_queue[0].rewind;
      end;
      if o.an_queue[0].ends_rewind then
        s.rec.rewind := false;
      end;
      for i : 0..AN_QUEUE-2 do
        if i + 1 < o.an_queued then s.an_queue[i] := o.an_queue[i + 1]; end;
      end;
      undefine s.an_queue[o.an_queued - 1];
      s.an_queued := o.an_queued - 1;
    elsif o.rp_queue.valid then
      s.rec.cursor_valid := o.rp_queue.cursor_valid;
      if o.rp_queue.cursor_valid then
        s.rec.cursor := o.rp_queue.cursor;
      else
        undefine s.rec.cursor;
      end;
      s.rec.newest := o.rp_queue.newest;
      s.rp_queue.valid := false;
      undefine s.rp_queue.cursor_valid;
      undefine s.rp_queue.cursor;
      undefine s.rp_queue.newest;
    end;

    -- Ingress
    if offer & !o.in_busy then
      p := o.host_next;
      if minus(p, FIRST_PSN) >= PACKETS & !o.host_resend then
        -- The host has nothing more to send
      elsif o.filter & p != o.filter_psn then
        -- Discarded whole
        s.host_next := plus(p, 1);
      elsif o.ring_count < DESCS then
        ends := o.filter;
        if o.filter then
          s.filter := false;
          undefine s.filter_psn;
          s.host_resend := false;
        end;
        s.in_ends := ends & !last;
        s.host_next := plus(p, 1);
        d := (o.ring_head + o.ring_count) % DESCS;
        assert !o.desc[d].live & !o.desc[d].pages "descriptor reused";
        assert isundefined(o.rp_desc) | o.rp_desc != d "descriptor reused under the replay engine";
        s.ring_count := o.ring_count + 1;
        s.desc[d].live := true;
        s.desc[d].pages := true;
        s.desc[d].psn := p;
        if last then
          s.desc[d].beats := 1;
        else
          s.desc[d].beats := 2;
        end;
        s.in_busy := !last;
        if !last then
          s.in_desc := d;
        end;
        linking := last;
      end;
    elsif offer & o.in_busy & last then
      d := o.in_desc;
      ends := o.in_ends;
      s.in_ends := false;
      s.in_busy := false;
      undefine s.in_desc;
      linking := true;
    end;

    -- Ingress link at the last beat
    tail_now_valid := o.tail_valid;
    if tail_now_valid then
      tail_now := o.tail;
    end;
    if linking then
      if o.tail_valid then
        assert !o.desc[o.tail].next_valid "tail linked twice";
        s.desc[o.tail].next_valid := true;
        s.desc[o.tail].next := d;
      else
        if RULE_HEAD_AT_RETIRE then
          an_push(true, false, true, d, 0, false);
          -- The packet that ends a rewind also clears STATE
          s.an_queue[s.an_queued - 1].ends_rewind := ends;
        else
          assert !o.head_req "head request lost";
          s.head_req := true;
          s.head_desc := d;
        end;
      end;
      s.tail_valid := true;
      s.tail := d;
      tail_now_valid := true;
      tail_now := d;
      if !o.unsent then
        s.unsent := true;
        s.work := true;
        s.cursor_valid := true;
        s.cursor := d;
      end;
    end;

    -- ACK/NAK unit
    switch o.an_state
    case AN_IDLE:
      if o.head_req then
        -- Make the linked descriptor the head
        an_push(true, false, true, o.head_desc, 0, false);
        s.head_req := false;
        undefine s.head_desc;
      elsif o.flush_req then
        s.an_state := AN_READ;
        s.an_op := OP_FLUSH;
        s.flush_req := false;
      elsif ack_in = ACK_IN then
        s.an_state := AN_READ;
        s.an_op := OP_ACK;
        s.an_psn := minus(o.receive_next, 1);
      elsif ack_in = NAK_IN then
        s.an_state := AN_READ;
        s.an_op := OP_NAK;
        s.an_psn := o.receive_next;
      end;

    case AN_READ:
      r := read_record(o);
      if serving(o) then
        newest := o.rp_newest;
      else
        newest := r.newest;
      end;
      outstanding := minus(plus(newest, 1), r.una);
      assert outstanding <= DESCS "newest sent PSN outside the window";
      s.an_una := r.una;
      s.an_cur_valid := r.head_valid;
      if r.head_valid then
        s.an_cur := r.head;
      end;
      s.an_state := AN_IDLE;
      undefine s.an_psn;
      if o.an_op = OP_FLUSH then
        assert r.una = o.rp_psn "rewind PSN is not una";
        s.an_count := DESCS;
        s.an_state := AN_WALK;
      elsif r.rewind | o.filter then
        undefine s.an_op;
        undefine s.an_una;
        s.an_cur_valid := false;
        undefine s.an_cur;
      elsif o.an_op = OP_ACK then
        count := minus(plus(o.an_psn, 1), r.una);
        if count <= outstanding then
          s.an_count := count;
          s.an_state := AN_WALK;
        else
          undefine s.an_op;
          undefine s.an_una;
          s.an_cur_valid := false;
          undefine s.an_cur;
        end;
      else
        count := minus(o.an_psn, r.una);
        if count < outstanding then
          s.an_count := count;
          s.an_state := AN_WALK;
        else
          undefine s.an_op;
          undefine s.an_una;
          s.an_cur_valid := false;
          undefine s.an_cur;
        end;
      end;

    case AN_WALK:
      if o.an_count = 0 | !o.an_cur_valid then
        assert o.an_op = OP_FLUSH | o.an_count = 0 "retire walk ran off the chain";
        s.an_state := AN_WRITE;
      elsif RULE_LINK_INTERLOCK & linking then
        -- Wait one cycle while ingress links on the QP
      else
        d := o.an_cur;
        assert o.desc[d].live "retire of a descriptor that is not live";
        assert o.desc[d].psn = o.an_una "retire out of PSN order";
        s.desc[d].live := false;
        s.an_moved := true;
        if o.desc[d].pages then
          s.reclaim[o.reclaim_count] := d;
          s.reclaim_count := o.reclaim_count + 1;
        end;
        if o.tail_valid & o.tail = d then
          assert !linking "tail retired while a packet links behind it";
          retire_tail := true;
          s.tail_valid := false;
          undefine s.tail;
          s.unsent := false;
          if RULE_HEAD_AT_RETIRE then
            an_push(true, false, false, 0, 0, false);
            s.an_tail_gone := true;
          end;
        end;
        s.an_count := o.an_count - 1;
        s.an_una := plus(o.an_una, 1);
        s.an_cur_valid := o.desc[d].next_valid;
        if o.desc[d].next_valid then
          s.an_cur := o.desc[d].next;
        else
          undefine s.an_cur;
        end;
      end;

    case AN_WRITE:
      if o.an_op = OP_FLUSH then
        p := o.rp_psn;
      else
        p := o.an_una;
      end;
      if o.an_tail_gone then
        -- Keep a head that ingress wrote after the tail was retired
        an_push(false, true, false, 0, p, o.an_op = OP_FLUSH);
      elsif o.an_moved | o.an_op = OP_FLUSH | !RULE_HEAD_AT_RETIRE then
        an_push(false, false, o.an_cur_valid, o.an_cur_valid ? o.an_cur : 0, p, o.an_op = OP_FLUSH);
      end;
      s.an_tail_gone := false;
      s.an_moved := false;
      if o.an_op = OP_FLUSH then
        s.rp_newest := minus(o.rp_psn, 1);
        s.rp_state := RP_IDLE;
        s.work := false;
        s.cursor_valid := false;
        undefine s.cursor;
        assert !o.rp_queue.valid "replay write queue overflow";
        s.rp_queue.valid := true;
        s.rp_queue.cursor_valid := false;
        undefine s.rp_queue.cursor;
        s.rp_queue.newest := minus(o.rp_psn, 1);
        undefine s.rp_desc;
        undefine s.rp_left;
        undefine s.rp_newest;
        undefine s.rp_psn;
        -- The request reaches the host, which resends from the rewind PSN.
        if RULE_PUSH_AFTER_FLUSH then
          s.host_next := o.rp_psn;
          s.host_resend := true;
        end;
      end;
      if o.an_op = OP_NAK then
        s.replay := true;
      end;
      s.an_state := AN_IDLE;
      undefine s.an_op;
      s.an_cur_valid := false;
      undefine s.an_cur;
      undefine s.an_count;
      undefine s.an_una;
    end;

    -- Replay engine
    switch o.rp_state
    case RP_IDLE:
      if o.replay | o.work then
        s.rp_state := RP_READ;
      end;

    case RP_READ:
      r := read_record(o);
      s.rp_newest := r.newest;
      if o.replay then
        s.replay := false;
        if r.head_valid then
          s.rp_desc := r.head;
          s.rp_state := RP_DESC;
        else
          s.rp_state := RP_IDLE;
          undefine s.rp_newest;
        end;
      elsif o.cursor_valid then
        s.rp_desc := o.cursor;
        s.rp_state := RP_DESC;
      else
        s.work := false;
        s.rp_state := RP_IDLE;
        undefine s.rp_newest;
      end;

    case RP_DESC:
      d := o.rp_desc;
      r := read_record(o);
      if !o.desc[d].live then
        -- An ACK moved the head past it
        if r.head_valid then
          s.rp_desc := r.head;
        else
          s.rp_state := RP_BOUNDARY;
        end;
      elsif !o.desc[d].pages & RULE_REFETCH_WAITS_WALK & o.an_state != AN_IDLE then
        -- Evicted, but HEAD may still move: wait for the walk to end
      elsif !o.desc[d].pages then
        -- Evicted: register the rewind in ingress, from the head
        assert r.head_valid "evicted descriptor with no head";
        s.rp_desc := r.head;
        s.rp_psn := o.desc[r.head].psn;
        s.filter := true;
        s.filter_psn := o.desc[r.head].psn;
        s.rp_state := RP_REGISTER;
        if !RULE_PUSH_AFTER_FLUSH then
          s.host_next := o.desc[r.head].psn;
          s.host_resend := true;
        end;
      else
        s.rp_state := RP_STREAM;
        if o.cursor_valid & o.cursor = d & !(s.cursor_valid & s.cursor != d) then
          s.cursor_valid := false;
          undefine s.cursor;
        end;
        s.rp_left := o.desc[d].beats;
        s.rp_psn := o.desc[d].psn;
        wire_send(o.desc[d].psn, r.una);
      end;

    case RP_STREAM:
      d := o.rp_desc;
      if o.rp_left = 2 then
        s.rp_left := 1;
      else
        -- Last beat in the egress FIFO: the tail check clears unsent
        end_of_chain := o.tail_valid & o.tail = d;
        if end_of_chain & !retire_tail then
          s.unsent := false;
        end;
        r := read_record(o);
        if minus(o.rp_psn, r.una) < DESCS
           & minus(o.rp_psn, r.una) >= minus(plus(o.rp_newest, 1), r.una) then
          s.rp_newest := o.rp_psn;
        end;
        undefine s.rp_left;
        if o.replay then
          s.rp_state := RP_READ;
        elsif o.desc[d].next_valid then
          s.rp_desc := o.desc[d].next;
          s.rp_state := RP_DESC;
        elsif end_of_chain then
          s.rp_state := RP_BOUNDARY;
          s.work := false;
        else
          s.rp_state := RP_BOUNDARY;
        end;
      end;

    case RP_BOUNDARY:
      if o.desc[o.rp_desc].live & o.desc[o.rp_desc].next_valid then
        -- Linked in the cycle of the last beat
        s.rp_desc := o.desc[o.rp_desc].next;
        s.rp_state := RP_DESC;
      else
      -- Stop serving and write newest back
      assert !o.rp_queue.valid "replay write queue overflow";
      s.rp_queue.valid := true;
      s.rp_queue.cursor_valid := false;
      undefine s.rp_queue.cursor;
      s.rp_queue.newest := o.rp_newest;
      s.rp_state := RP_IDLE;
      undefine s.rp_desc;
      undefine s.rp_newest;
      undefine s.rp_psn;
      end;

    case RP_REGISTER:
      -- Wait for a packet boundary of the QP on ingress
      if !o.in_busy then
        s.flush_req := true;
        s.rp_state := RP_FLUSH;
      end;

    case RP_FLUSH:
      -- The ACK/NAK unit ends this state at the end of its flush walk
    end;

    -- Eviction of the oldest live, unpinned descriptor
    evicting := evict;
    if evicting then
      for i : 0..DESCS-1 do
        if i < o.ring_count then
          d := (o.ring_head + i) % DESCS;
          if evicting & o.desc[d].live & s.desc[d].live & o.desc[d].pages
             & !(o.in_busy & o.in_desc = d) & !(o.rp_state = RP_STREAM & o.rp_desc = d)
             & !(o.rp_state = RP_DESC & o.rp_desc = d) then
            s.desc[d].pages := false;
            evicting := false;
          end;
        end;
      end;
    end;

    -- Reclaim, one descriptor a cycle, waiting while it is pinned
    if o.reclaim_count > 0 then
      d := o.reclaim[0];
      if !(o.rp_state = RP_STREAM & o.rp_desc = d) & !(o.in_busy & o.in_desc = d) then
        assert o.desc[d].pages "reclaim of a descriptor without pages";
        s.desc[d].pages := false;
        for i : 0..DESCS-2 do
          if i + 1 < s.reclaim_count then s.reclaim[i] := s.reclaim[i + 1]; end;
        end;
        undefine s.reclaim[s.reclaim_count - 1];
        s.reclaim_count := s.reclaim_count - 1;
      end;
    end;

    -- Ring head
    if o.ring_count > 0 & !o.desc[o.ring_head].live & !o.desc[o.ring_head].pages then
      d := o.ring_head;
      s.desc[d].next_valid := false;
      undefine s.desc[d].next;
      undefine s.desc[d].psn;
      undefine s.desc[d].beats;
      s.ring_head := (o.ring_head + 1) % DESCS;
      s.ring_count := s.ring_count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "una never passes the receiver"
  minus(s.receive_next, s.rec.una) <= DESCS + 1;

invariant "tail is live"
  s.tail_valid -> s.desc[s.tail].live;

liveness "quiescent"
  (forall d : desc_t do !s.desc[d].live end) & s.rp_state = RP_IDLE & !s.rec.rewind;
