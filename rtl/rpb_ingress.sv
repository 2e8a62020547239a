// ----------------------------------------------------------------------------
// rpb_ingress.sv  Stream capture, striping, tails, unsent flags, rewinds
// ----------------------------------------------------------------------------

module rpb_ingress
  import rpb_pkg::*;
#(
  parameter int BANK_PAIRS = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  clearing,

  // Ingress stream
  input  logic                  in_tvalid,
  output logic                  in_tready,
  input  logic [BEAT_BITS-1:0]  in_tdata,
  input  logic [KEEP_BITS-1:0]  in_tkeep,
  input  logic                  in_tlast,
  input  qp_t                   in_qp,
  input  psn_t                  in_psn,
  input  logic [15:0]           in_len,
  input  logic [63:0]           in_haddr,
  input  logic                  in_cfg,

  // Configuration requests
  output logic                  config_valid,
  output logic [47:0]           config_request,
  input  logic                  config_ready,

  // Staging store writes
  output logic                  store_write_valid,
  output logic [PAIR_BITS-1:0]  store_write_pair,
  output logic [ROW_BITS-1:0]   store_write_row,
  output logic [BEAT_BITS-1:0]  store_write_data,
  input  logic                  store_write_ready,

  // Pass-through beats to the egress arbiter
  output logic                  pass_request,
  input  logic                  pass_free,
  output logic                  pass_valid,
  output logic [BEAT_BITS-1:0]  pass_data,
  output logic [KEEP_BITS-1:0]  pass_keep,
  output logic                  pass_last,
  input  logic                  pass_ready,

  // Descriptor table
  input  desc_t                 alloc_desc,
  input  logic                  ring_full,
  output logic                  alloc_take,
  output logic                  alloc_unsent,
  output logic                  record_write_valid,
  output desc_t                 record_write_desc,
  output record_t               record_write_data,
  input  logic                  record_write_ready,
  output logic                  link_valid,
  output desc_t                 link_desc,
  output desc_t                 link_next,
  output logic                  pin_valid,
  output desc_t                 pin_desc,
  output qp_t                   pin_qp,

  // Page allocator and page links
  input  logic                  page_ready,
  input  page_t                 page,
  output logic                  page_take,
  output logic                  link_write_valid,
  output page_t                 link_write_page,
  output page_t                 link_write_next,
  output desc_t                 link_write_owner,
  input  logic                  link_write_ready,

  // ACK/NAK unit: new heads, the retire interlock and replay requests
  output logic                  head_valid,
  output qp_t                   head_qp,
  output desc_t                 head_desc,
  output psn_t                  head_psn,
  input  logic                  head_ready,
  output logic                  linking_valid,
  output qp_t                   linking_qp,
  input  logic                  retire_valid,
  input  qp_t                   retire_qp,
  input  logic                  retire_last,
  input  logic                  replay_valid,
  input  qp_t                   replay_qp,

  // Replay engine: new unsent packets, sent reports, rewinds
  output logic                  notify_valid,
  output qp_t                   notify_qp,
  output desc_t                 notify_desc,
  input  logic                  notify_ready,
  input  logic                  sent_valid,
  input  qp_t                   sent_qp,
  input  desc_t                 sent_desc,
  output qp_t                   pending_qp,
  input  logic                  pending,
  input  logic                  rewind_valid,
  input  qp_t                   rewind_qp,
  input  psn_t                  rewind_psn,
  output logic                  rewind_accept,
  output logic                  rewind_full,
  output logic                  wait_accept,

  // NEXT_LOW of passed packets and new heads
  output logic                  pass_write_valid,
  output qp_t                   pass_write_qp,
  output logic [10:0]           pass_write_next_low,
  input  logic                  pass_write_ready,

  // Unsent page backlog
  input  logic [8:0]            backlog_limit,
  input  logic                  walk_pages_valid,
  input  logic [4:0]            walk_pages,
  input  logic                  sent_pages_valid,
  input  logic [4:0]            sent_pages,

  output logic                  discard_pulse
);

  // --------------------------------------------------------------------------
  // Input skid buffer: in_tready comes straight from a flop
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [KEEP_BITS-1:0] keep;
    logic                 last;
    qp_t                  qp;
    psn_t                 psn;
    logic [15:0]          len;
    logic [63:0]          haddr;
    logic                 cfg;
  } beat_t;

  beat_t  incoming;
  beat_t  beat;
  beat_t  skid;
  logic   beat_valid;
  logic   skid_valid;
  logic   accept;
  logic   consume;

  assign incoming  = '{data: in_tdata, keep: in_tkeep, last: in_tlast, qp: in_qp, psn: in_psn,
                       len: in_len, haddr: in_haddr, cfg: in_cfg};
  assign in_tready = !skid_valid && !clearing && reset_n;
  assign accept    = in_tvalid && in_tready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!beat_valid || consume) begin
        beat_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Beat and skid registers, clock-gated instead of an enable mux per bit
  logic beat_clock;
  logic skid_clock;

  rpb_clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (!beat_valid || consume),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  rpb_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (accept && beat_valid && !consume),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clock) begin
    skid <= incoming;
  end

  // Sideband of the beat that the beat register takes next
  qp_t  load_qp;
  psn_t load_psn;

  assign load_qp  = skid_valid ? skid.qp : in_qp;
  assign load_psn = skid_valid ? skid.psn : in_psn;

  // --------------------------------------------------------------------------
  // Per-QP tails, tail valid bits and unsent flags
  // --------------------------------------------------------------------------

  logic [QPS-1:0] tail_valid;
  logic [QPS-1:0] unsent;
  desc_t          tail [QPS];

  logic           in_packet;
  qp_t            packet_qp;
  qp_t            lookup_qp;
  desc_t          lookup_tail;
  logic           lookup_tail_valid;
  logic           lookup_unsent;
  logic           lookup_waiting;

  // Every update reaches the arrays a cycle later, from flops, and the
  // lookup applies the pending ones in the same order.
  logic           update_valid;
  logic           update_unsent;
  qp_t            update_qp;
  desc_t          update_desc;
  logic           retire_clear;
  qp_t            retire_clear_qp;
  logic           sent_clear;
  qp_t            sent_clear_qp;
  logic           rewind_unsent_clear;
  qp_t            rewind_unsent_qp;
  logic           wait_set;
  qp_t            wait_set_qp;
  logic           update_hit;
  logic           retire_hit;
  logic           unsent_clear_hit;

  // The lookup QP's entries are read in two steps. As a first beat enters
  // the beat register, the eight entries of its group are copied with the
  // updates of that edge, and in the beat's first cycle its entry is picked
  // from the copy. From then on one copied entry takes the updates. The
  // decisions of a beat thus start from a few flops, and the QP at the
  // input port reaches only a 32-way selection. The lookup QP stays the
  // same from a packet's first beat to its last, and only this packet can
  // move its QP's tail, so the looked-up tail is also the packet's tail.
  localparam int GROUP_ENTRIES = 8;

  typedef struct packed {
    desc_t tail;
    logic  tail_valid;
    logic  unsent;
    logic  waiting;
  } entry_t;

  entry_t                   group_copy [GROUP_ENTRIES];
  logic [GROUP_ENTRIES-1:0] group_member;
  logic                     fresh;
  entry_t                   entry_copy;
  entry_t                   lookup_entry;
  logic                     forward_hit;
  desc_t                    forward_desc;

  // A tail written at the edge of the copy is applied here, in the first
  // cycle, so that the compare with the input port's QP ends at a flop
  always_comb begin
    lookup_entry = fresh ? '0 : entry_copy;
    for (int e = 0; e < GROUP_ENTRIES; e++) begin
      lookup_entry = lookup_entry | (group_member[e] ? group_copy[e] : '0);
    end
    if (fresh && forward_hit) begin
      lookup_entry.tail = forward_desc;
    end
  end

  assign lookup_qp         = in_packet ? packet_qp : beat.qp;
  assign update_hit        = update_valid && update_qp == lookup_qp;
  assign retire_hit        = retire_clear && retire_clear_qp == lookup_qp;
  assign unsent_clear_hit  = retire_hit
                          || (sent_clear && sent_clear_qp == lookup_qp)
                          || (rewind_unsent_clear && rewind_unsent_qp == lookup_qp);
  assign lookup_tail       = update_hit ? update_desc : lookup_entry.tail;
  assign lookup_tail_valid = (lookup_entry.tail_valid && !retire_hit) || update_hit;
  assign lookup_unsent     = (lookup_entry.unsent && !unsent_clear_hit) || (update_hit && update_unsent);
  assign lookup_waiting    = (lookup_entry.waiting && !(rewind_unsent_clear && rewind_unsent_qp == lookup_qp))
                          || (wait_set && wait_set_qp == lookup_qp);

  // --------------------------------------------------------------------------
  // Rewind table
  // --------------------------------------------------------------------------

  logic [REWINDS-1:0] rewind_entry_valid;
  qp_t                rewind_entry_qp  [REWINDS];
  psn_t               rewind_entry_psn [REWINDS];
  logic [REWINDS-1:0] rewind_hit;
  logic [REWINDS-1:0] rewind_match;
  logic [REWINDS-1:0] rewind_match_high;
  logic [REWINDS-1:0] rewind_match_low;
  logic [REWINDS-1:0] rewind_valid_next;
  logic [REWINDS-1:0] rewind_hit_next;
  logic [REWINDS-1:0] rewind_high_next;
  logic [REWINDS-1:0] rewind_low_next;
  logic               rewind_blocked;
  logic               rewind_ends;
  logic [REWINDS-1:0] rewind_free_slot;
  logic [REWINDS-1:0] rewind_clear;
  logic               rewind_busy_qp;

  // The compares with the table are made as a beat enters the beat
  // register, against the table's next state, and kept with the beat. An
  // entry added while a first beat waits there is compared with that beat
  // as it is added, and only the beat itself removes one.
  assign rewind_valid_next = (rewind_entry_valid & ~rewind_clear)
                           | (rewind_accept ? rewind_free_slot : '0);

  // Both compares are made, and the accept, which comes late from the
  // replay engine, only selects between them. The PSN compare is kept in two
  // halves, which the beat's first cycle joins.
  always_comb begin
    for (int r = 0; r < REWINDS; r++) begin
      if (rewind_accept && rewind_free_slot[r]) begin
        rewind_hit_next[r]  = rewind_qp == load_qp;
        rewind_high_next[r] = rewind_psn[23:12] == load_psn[23:12];
        rewind_low_next[r]  = rewind_psn[11:0] == load_psn[11:0];
      end else begin
        rewind_hit_next[r]  = rewind_entry_qp[r] == load_qp;
        rewind_high_next[r] = rewind_entry_psn[r][23:12] == load_psn[23:12];
        rewind_low_next[r]  = rewind_entry_psn[r][11:0] == load_psn[11:0];
      end
    end
  end

  // A first beat can wait for a hold that only the rewind of its own QP
  // releases, such as the backlog of the QP's queued packets or a ring full
  // of its descriptors, so the rewind is taken while the beat waits, and
  // the beat is then discarded unless it ends the rewind.
  always_ff @(posedge clock) begin
    if (!beat_valid || consume) begin
      rewind_hit        <= rewind_hit_next & rewind_valid_next;
      rewind_match_high <= rewind_high_next;
      rewind_match_low  <= rewind_low_next;
    end else if (rewind_accept) begin
      for (int r = 0; r < REWINDS; r++) begin
        if (rewind_free_slot[r]) begin
          rewind_hit[r]        <= rewind_qp == beat.qp;
          rewind_match_high[r] <= rewind_psn[23:12] == beat.psn[23:12];
          rewind_match_low[r]  <= rewind_psn[11:0] == beat.psn[11:0];
        end
      end
    end
  end

  assign rewind_blocked = |rewind_hit;
  assign rewind_match   = rewind_match_high & rewind_match_low;
  assign rewind_ends    = |(rewind_hit & rewind_match);

  // Lowest free slot
  always_comb begin
    rewind_free_slot = '0;
    for (int r = REWINDS - 1; r >= 0; r--) begin
      if (!rewind_entry_valid[r]) begin
        rewind_free_slot = '0;
        rewind_free_slot[r] = 1'b1;
      end
    end
  end

  // A rewind is entered only at a packet boundary of its QP. It also waits
  // while a first beat of its QP is taken, because that beat keeps the
  // compare made before the entry existed and would be stored.
  assign rewind_busy_qp = in_packet ? packet_qp == rewind_qp
                                    : consume && !beat.cfg && beat.qp == rewind_qp;
  assign rewind_accept  = rewind_valid && !(&rewind_entry_valid) && !rewind_busy_qp;
  assign rewind_full    = &rewind_entry_valid;

  // With every entry in use the QP waits instead: its packets are discarded
  // from the same boundary on, until its entry is written
  assign wait_accept    = rewind_valid && (&rewind_entry_valid) && !rewind_busy_qp;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic                  packet_discard;
  logic                  packet_pass;
  logic                  packet_replayed;
  desc_t                 packet_desc;
  psn_t                  packet_psn;
  len_t                  packet_len;
  logic [63:0]           packet_haddr;
  logic [PAIR_BITS-1:0]  packet_start;
  page_t                 packet_first_page;
  page_t                 packet_page;
  logic [7:0]            packet_beats;
  logic [7:0]            beat_index;
  logic [PAIR_BITS-1:0]  write_pair;

  // Length as stored: 1 to 4,096
  len_t                  first_len;

  always_comb begin
    if (beat.len > 16'd4096) begin
      first_len = len_t'(4096);
    end else if (beat.len == 16'd0) begin
      first_len = len_t'(1);
    end else begin
      first_len = beat.len[LEN_BITS-1:0];
    end
  end

  // Unsent page backlog
  logic [9:0] backlog;
  logic       backlog_over;

  assign backlog_over = backlog > {1'b0, backlog_limit};

  // --------------------------------------------------------------------------
  // Beat decisions
  // --------------------------------------------------------------------------

  logic                 first;
  logic                 first_cfg;
  logic                 first_discard;
  logic                 first_store;
  logic                 first_waiting;
  logic                 storing_before_wait;
  logic                 store_beat_before_wait;
  logic                 new_page_before_wait;
  logic                 storing;
  logic                 passing;
  logic [7:0]           index;
  logic                 store_beat;
  logic                 new_page;
  logic                 last;
  logic                 resources;
  logic                 last_resources;
  logic                 beat_ok;
  logic                 pass_eligible;
  logic                 pass_grant;
  logic                 tail_link;
  logic                 head_new;
  logic                 notify_needed;
  logic                 next_low_needed;
  len_t                 record_len;

  assign first         = !in_packet;
  assign first_cfg     = first && beat.cfg;
  assign first_waiting = first && !beat.cfg && !(rewind_blocked && !rewind_ends) && lookup_waiting;
  assign first_discard = first && !beat.cfg && ((rewind_blocked && !rewind_ends) || lookup_waiting);
  assign first_store   = first && !beat.cfg && !first_discard;
  assign storing       = first ? first_store : !packet_discard;

  // Storing as decided before the waiting flag, which is looked up late. A
  // beat of a waiting QP needs no resource, so the flag joins the handshake
  // at its end.
  assign storing_before_wait = first ? !beat.cfg && !(rewind_blocked && !rewind_ends) : !packet_discard;
  assign last          = beat.last;
  assign index         = first ? 8'd0 : beat_index;

  // Beats past the stated length are passed but not stored. A first beat is
  // always within the length, which keeps the length decode off this path.
  assign store_beat = storing && (first || beat_index < packet_beats);
  assign new_page   = store_beat && index[2:0] == 3'd0;

  assign store_beat_before_wait = storing_before_wait && (first || beat_index < packet_beats);
  assign new_page_before_wait   = store_beat_before_wait && index[2:0] == 3'd0;

  // A QP that the replay engine has work for or is serving does not pass
  assign pending_qp    = beat.qp;
  assign pass_eligible = !lookup_unsent && !pending;
  assign passing       = first ? pass_grant : (storing && packet_pass);

  // Last-beat actions of a stored packet
  assign tail_link       = lookup_tail_valid;
  assign head_new        = !lookup_tail_valid;
  assign notify_needed   = !passing || packet_replayed;
  assign next_low_needed = passing || head_new;

  // Checked whether or not the packet passes, to keep the grant out of it.
  // Every packet that is not passed is announced to the replay engine, and
  // so is a passed one whose QP was asked to replay while it was coming in.
  assign last_resources = record_write_ready
                       && notify_ready
                       && pass_write_ready;

  assign resources = (!new_page_before_wait || page_ready)
                  && (!new_page_before_wait || index == 8'd0 || link_write_ready)
                  && (!(first && storing_before_wait) || (!ring_full && !backlog_over))
                  && (!(storing_before_wait && last) || last_resources);

  // A new head also needs room in the ACK/NAK unit. The looked-up tail valid
  // bit is the latest term, so it joins the handshakes last.
  logic head_block;
  logic beat_ok_stored;

  assign head_block = storing_before_wait && last && !head_ready && head_new;

  assign beat_ok_stored = beat_valid && !clearing
                       && (first_cfg ? config_ready : 1'b1)
                       && (storing_before_wait ? resources : 1'b1)
                       && !head_block;
  assign beat_ok = beat_ok_stored || (beat_valid && !clearing && first_waiting);

  // Pass-through is offered only for a first beat that can go now. The
  // arbiter grants it exactly when its port is free for pass-through.
  assign pass_request = beat_ok && first_store && pass_eligible && store_write_ready;
  assign pass_grant   = pass_request && pass_free;

  // A grant comes with the write port, so only a later beat of a passed
  // packet can wait for the port. The grant stays out of the handshakes.
  logic pass_wait;

  assign pass_wait = !first && storing && packet_pass && !pass_ready;

  assign store_write_valid = beat_ok && store_beat && !pass_wait;
  assign pass_valid        = beat_ok && passing && (!store_beat || store_write_ready);
  assign consume           = beat_ok
                          && (!store_beat || store_write_ready)
                          && !pass_wait;

  // --------------------------------------------------------------------------
  // Store address: each packet starts in the pair after the previous beat
  // --------------------------------------------------------------------------

  page_t                current_page;
  logic [PAIR_BITS-1:0] next_pair;

  // A beat at a page boundary that is not stored is not written either
  assign current_page = index[2:0] == 3'd0 ? page : packet_page;
  assign next_pair    = write_pair == PAIR_BITS'(BANK_PAIRS - 1) ? '0 : write_pair + 1'b1;

  assign store_write_pair = write_pair;
  assign store_write_data = beat.data;

  if (BANK_PAIRS == 8) begin : g_row8
    assign store_write_row = current_page;
  end else begin : g_row4
    assign store_write_row = {current_page[6:0], index[2]};
  end

  assign pass_data = beat.data;
  assign pass_keep = beat.keep;
  assign pass_last = beat.last;

  // --------------------------------------------------------------------------
  // Descriptor, page and link requests
  // --------------------------------------------------------------------------

  assign alloc_take   = consume && first_store;
  assign alloc_unsent = !passing;
  assign page_take    = consume && new_page;

  assign link_write_valid = beat_ok && new_page && index != 8'd0
                         && (!store_beat || store_write_ready) && !pass_wait;
  assign link_write_page  = packet_page;
  assign link_write_next  = page;
  assign link_write_owner = packet_desc;

  desc_t record_desc;
  psn_t  record_psn;
  page_t record_first_page;

  assign record_desc       = first ? alloc_desc : packet_desc;
  assign record_psn        = first ? beat.psn : packet_psn;
  assign record_first_page = first ? page : packet_first_page;

  // A packet cut short keeps the length of the beats it stored. A one-beat
  // packet is cut short when its stated length is over one beat.
  always_comb begin
    len_t stated;
    logic cut;
    stated = first ? first_len : packet_len;
    cut    = first ? beat.len > 16'd32 : beat_index + 8'd1 < packet_beats;
    if (cut) begin
      record_len = len_t'({index + 8'd1, 5'd0});
    end else begin
      record_len = stated;
    end
  end

  assign record_write_valid = consume && storing && last;
  assign record_write_desc  = record_desc;
  assign record_write_data  = '{zero:  '0,
                                qp:    lookup_qp,
                                page:  record_first_page,
                                start: first ? write_pair : packet_start,
                                len:   record_len,
                                haddr: first ? beat.haddr : packet_haddr,
                                psn:   record_psn};

  assign link_valid = consume && storing && last && tail_link;
  assign link_desc  = lookup_tail;
  assign link_next  = record_desc;

  assign head_valid = consume && storing && last && head_new;
  assign head_qp    = lookup_qp;
  assign head_desc  = record_desc;
  assign head_psn   = record_psn;

  assign notify_valid = consume && storing && last && notify_needed;
  assign notify_qp    = lookup_qp;
  assign notify_desc  = record_desc;

  assign pass_write_valid    = consume && storing && last && next_low_needed;
  assign pass_write_qp       = lookup_qp;
  assign pass_write_next_low = passing ? record_psn[10:0] + 11'd1 : record_psn[10:0];

  // The retire walk waits in the cycle that a last beat of the same QP links.
  // A last beat that waits for a descriptor or a page must not hold it, or
  // a full ring would never drain.
  // A waiting QP's last beat that would have been stored also holds the
  // walk for its cycle, which keeps the late flag off this path.
  assign linking_valid = beat_ok_stored && (!store_beat_before_wait || store_write_ready) && !pass_wait
                      && storing_before_wait && last;
  assign linking_qp    = lookup_qp;

  assign pin_valid = in_packet && !packet_discard;
  assign pin_desc  = packet_desc;
  assign pin_qp    = packet_qp;

  assign config_valid   = beat_valid && first_cfg && !clearing;
  assign config_request = beat.data[47:0];

  assign discard_pulse = consume && first_discard;

  // --------------------------------------------------------------------------
  // State updates
  // --------------------------------------------------------------------------

  // A replay request that meets a passed packet before its link can find
  // the chain ended before the packet, so the packet is then announced and
  // sent again after the replay. A request at the first beat stops the
  // pass, and one after the link finds the packet in the chain.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      packet_replayed <= 1'b0;
    end else if (consume && last) begin
      packet_replayed <= 1'b0;
    end else if (in_packet && replay_valid && replay_qp == packet_qp) begin
      packet_replayed <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_packet   <= 1'b0;
      packet_discard <= 1'b0;
      packet_pass <= 1'b0;
      write_pair  <= '0;
      beat_index  <= 8'd0;
    end else begin
      if (consume) begin
        in_packet  <= !last;
        beat_index <= index == 8'd255 ? index : index + 8'd1;
        if (first) begin
          packet_discard <= !first_store;
          packet_pass <= pass_grant;
        end
      end
      if (consume && store_beat) begin
        write_pair <= next_pair;
      end
    end
  end

  // Sideband of the packet, clock-gated at its first beat
  logic packet_clock;

  rpb_clock_gate u_packet_gate (
    .clock       (clock),
    .enable      (consume && first),
    .test_enable (scan_en),
    .gated_clock (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet_qp         <= beat.qp;
    packet_desc       <= alloc_desc;
    packet_psn        <= beat.psn;
    packet_len        <= first_len;
    packet_haddr      <= beat.haddr;
    packet_start      <= write_pair;
    packet_first_page <= page;
    packet_beats      <= beats_of(first_len);
  end

  always_ff @(posedge clock) begin
    if (consume && new_page) begin
      packet_page <= page;
    end
  end

  // Rewind entries
  always_comb begin
    rewind_clear = '0;
    if (consume && first && !beat.cfg && rewind_ends) begin
      rewind_clear = rewind_hit;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rewind_entry_valid <= '0;
    end else begin
      rewind_entry_valid <= rewind_valid_next;
    end
  end

  for (genvar r = 0; r < REWINDS; r++) begin : g_rewind
    logic gated_clock;
    qp_t  qp_value;
    psn_t psn_value;

    rpb_clock_gate u_gate (
      .clock       (clock),
      .enable      (rewind_accept && rewind_free_slot[r]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      qp_value  <= rewind_qp;
      psn_value <= rewind_psn;
    end

    assign rewind_entry_qp[r]  = qp_value;
    assign rewind_entry_psn[r] = psn_value;
  end

  // Tails, tail valid bits and unsent flags
  logic [QPS-1:0] tail_select;
  logic [QPS-1:0] tail_clear_select;
  logic [QPS-1:0] unsent_set_select;
  logic [QPS-1:0] unsent_clear_select;
  logic [QPS-1:0] waiting;
  logic [QPS-1:0] waiting_set_select;
  logic [QPS-1:0] waiting_clear_select;
  logic           sent_linking;
  logic           sent_cleared;

  // The report is taken a cycle late. The sent packet is still the tail
  // when the tail array names it and no update of the QP's tail is pending
  // or under way. A link flag of the sent descriptor would not do: an ACK
  // can retire the tail while it is being sent, and the next packet then
  // becomes a new head with nothing linked behind the sent one.
  localparam int TAIL_GROUP = 16;

  logic  sent_valid_q;
  qp_t   sent_qp_q;
  desc_t sent_desc_q;
  desc_t sent_group [TAIL_GROUP];
  desc_t sent_group_q [TAIL_GROUP];
  desc_t sent_tail;
  logic  sent_moved_q;

  always_comb begin
    for (int e = 0; e < TAIL_GROUP; e++) begin
      sent_group[e] = '0;
      for (int g = 0; g < QPS / TAIL_GROUP; g++) begin
        if (sent_qp[7:4] == 4'(g)) begin
          sent_group[e] = tail[g * TAIL_GROUP + e];
        end
      end
    end
  end

  always_comb begin
    sent_tail = '0;
    for (int e = 0; e < TAIL_GROUP; e++) begin
      if (sent_qp_q[3:0] == 4'(e)) begin
        sent_tail = sent_group_q[e];
      end
    end
  end

  // The tail is read in two steps, a group of 16 QPs with the report and
  // the QP's entry in the next cycle. An update in the cycle of the report
  // misses the group, so it counts as a move of the tail.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sent_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= sent_valid;
    end
    sent_qp_q    <= sent_qp;
    sent_desc_q  <= sent_desc;
    sent_group_q <= sent_group;
    sent_moved_q <= update_valid && update_qp == sent_qp;
  end

  assign sent_linking = (consume && storing && last && lookup_qp == sent_qp_q)
                     || (update_valid && update_qp == sent_qp_q);
  assign sent_cleared = sent_valid_q && !sent_linking && !sent_moved_q
                     && sent_tail == sent_desc_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      update_valid        <= 1'b0;
      retire_clear        <= 1'b0;
      sent_clear          <= 1'b0;
      rewind_unsent_clear <= 1'b0;
      wait_set            <= 1'b0;
    end else begin
      update_valid        <= consume && storing && last;
      retire_clear        <= retire_valid && retire_last;
      sent_clear          <= sent_cleared;
      rewind_unsent_clear <= rewind_accept;
      wait_set            <= wait_accept;
    end
  end

  always_ff @(posedge clock) begin
    update_unsent    <= notify_needed;
    update_qp        <= lookup_qp;
    update_desc      <= record_desc;
    retire_clear_qp  <= retire_qp;
    sent_clear_qp    <= sent_qp_q;
    rewind_unsent_qp <= rewind_qp;
    wait_set_qp      <= rewind_qp;
  end

  always_comb begin
    tail_select         = '0;
    tail_clear_select   = '0;
    unsent_set_select   = '0;
    unsent_clear_select = '0;
    tail_select[update_qp]             = update_valid;
    unsent_set_select[update_qp]       = update_valid && update_unsent;
    tail_clear_select[retire_clear_qp] = retire_clear;
    unsent_clear_select[sent_clear_qp] = sent_clear;
    // Retiring the tail leaves nothing unsent
    if (retire_clear) begin
      unsent_clear_select[retire_clear_qp] = 1'b1;
    end
    if (rewind_unsent_clear) begin
      unsent_clear_select[rewind_unsent_qp] = 1'b1;
    end
  end

  // QPs whose refetch waits for a rewind entry
  always_comb begin
    waiting_set_select   = '0;
    waiting_clear_select = '0;
    waiting_set_select[wait_set_qp]        = wait_set;
    waiting_clear_select[rewind_unsent_qp] = rewind_unsent_clear;
  end

  logic waiting_clock;

  rpb_clock_gate u_waiting_gate (
    .clock       (clock),
    .enable      (wait_set || rewind_unsent_clear || !reset_n),
    .test_enable (scan_en),
    .gated_clock (waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    if (!reset_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~waiting_clear_select) | waiting_set_select;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail_valid <= '0;
      unsent     <= '0;
    end else begin
      tail_valid <= (tail_valid & ~tail_clear_select) | tail_select;
      unsent     <= (unsent & ~unsent_clear_select) | unsent_set_select;
    end
  end

  for (genvar q = 0; q < QPS; q++) begin : g_tail
    logic gated_clock;

    rpb_clock_gate u_gate (
      .clock       (clock),
      .enable      (tail_select[q]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    desc_t value;

    always_ff @(posedge gated_clock) begin
      value <= update_desc;
    end

    assign tail[q] = value;
  end

  // Copy of the lookup QP's group, loaded with the beat register. Only a
  // copy made as the lookup QP changes is used, in the next cycle.
  entry_t                   entry_next [QPS];
  entry_t                   group_next [GROUP_ENTRIES];
  logic                     copy_load;
  logic [GROUP_ENTRIES-1:0] member_next;

  assign copy_load = (!beat_valid || consume) && !(consume ? !last : in_packet);

  // The flags are read from the arrays' next state, which their flops take
  // anyway. A tail update of this cycle is kept beside the copy and applied
  // after the pick, to keep a two-way selection off each of the 256 tails.
  always_comb begin
    for (int q = 0; q < QPS; q++) begin
      entry_next[q].tail       = tail[q];
      entry_next[q].tail_valid = (tail_valid[q] && !tail_clear_select[q]) || tail_select[q];
      entry_next[q].unsent     = (unsent[q] && !unsent_clear_select[q]) || unsent_set_select[q];
      entry_next[q].waiting    = (waiting[q] && !waiting_clear_select[q]) || waiting_set_select[q];
    end
  end

  // The group is picked by a balanced tree of two-way selections, one
  // level for each QP bit, to keep the path from the input port short.
  localparam int GROUPS = QPS / GROUP_ENTRIES;

  always_comb begin
    for (int e = 0; e < GROUP_ENTRIES; e++) begin
      entry_t level [2 * GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        level[GROUPS + g] = entry_next[g * GROUP_ENTRIES + e];
      end
      for (int n = GROUPS - 1; n >= 1; n--) begin
        level[n] = load_qp[7 - $clog2(n + 1) + 1] ? level[2 * n + 1] : level[2 * n];
      end
      group_next[e]  = level[1];
      member_next[e] = load_qp[2:0] == 3'(e);
    end
  end

  always_ff @(posedge beat_clock) begin
    group_copy   <= group_next;
    forward_hit  <= update_valid && update_qp == load_qp;
    forward_desc <= update_desc;
  end

  // The group copy is picked in the cycle after a load, and the member bits
  // are set only then, so that one AND-OR makes the entry.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fresh        <= 1'b0;
      group_member <= '0;
    end else begin
      fresh        <= copy_load;
      group_member <= copy_load ? member_next : '0;
    end
  end

  always_ff @(posedge clock) begin
    entry_copy <= '{tail: lookup_tail, tail_valid: lookup_tail_valid, unsent: lookup_unsent,
                    waiting: lookup_waiting};
  end

  // Backlog of unsent pages
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      backlog <= 10'd0;
    end else begin
      backlog <= backlog
               + 10'(page_take && !passing)
               - (walk_pages_valid ? 10'(walk_pages) : 10'd0)
               - (sent_pages_valid ? 10'(sent_pages) : 10'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The looked-up entry and the rewind compares must equal a full lookup,
  // from the first reset on. The state before it is undefined.
  bit                 reset_seen;
  entry_t             check_entry;
  logic [REWINDS-1:0] check_hit;
  logic [REWINDS-1:0] check_match;

  initial begin
    reset_seen = 1'b0;
  end

  always_comb begin
    check_entry = '0;
    for (int q = 0; q < QPS; q++) begin
      if (lookup_qp == qp_t'(q)) begin
        check_entry = '{tail: tail[q], tail_valid: tail_valid[q], unsent: unsent[q],
                        waiting: waiting[q]};
      end
    end
    for (int r = 0; r < REWINDS; r++) begin
      check_hit[r]   = rewind_entry_valid[r] && rewind_entry_qp[r] == beat.qp;
      check_match[r] = rewind_entry_psn[r] == beat.psn;
    end
  end

  always @(posedge clock) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && reset_n === 1'b1 && beat_valid === 1'b1) begin
      assert (lookup_entry.tail_valid == check_entry.tail_valid && lookup_entry.unsent == check_entry.unsent
              && lookup_entry.waiting == check_entry.waiting)
        else $error("rpb_ingress: flags of QP %0d looked up wrong", lookup_qp);
      if (check_entry.tail_valid) begin
        assert (lookup_entry.tail == check_entry.tail)
          else $error("rpb_ingress: tail of QP %0d looked up wrong", lookup_qp);
      end
      if (first) begin
        assert (rewind_hit == check_hit && (rewind_hit & rewind_match) == (check_hit & check_match))
          else $error("rpb_ingress: rewind compare of QP %0d wrong", beat.qp);
      end
    end
  end

endmodule
