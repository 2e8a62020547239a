// ----------------------------------------------------------------------------
// rpb_replay.sv  Transmit queue, replay lookup, beat streaming, refetches
// ----------------------------------------------------------------------------

module rpb_replay
  import rpb_pkg::*;
#(
  parameter int BANK_PAIRS = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,

  // ACK/NAK unit
  input  logic                  probe_valid,
  input  qp_t                   probe_qp,
  // QP records are read whole, and each reader takes its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  qp_record_t            probe_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  request_valid,
  input  qp_t                   request_qp,
  input  desc_t                 request_head,
  input  logic                  request_head_valid,
  input  logic                  request_fast,
  output logic                  flush_request_valid,
  output qp_t                   flush_request_qp,
  output logic                  flush_request_trim,
  output logic                  flush_request_single,
  input  logic                  flush_request_ready,
  input  logic                  flush_done,
  output qp_t                   quiet_qp,
  input  logic                  quiet,
  input  logic                  ack_write_valid,
  input  qp_t                   ack_write_qp,
  input  logic                  ack_write_trim,
  input  logic                  pass_write_valid,
  input  qp_t                   pass_write_qp,
  input  logic [10:0]           pass_write_next_low,
  output logic                  engine_idle,
  output logic                  serving_valid,
  output qp_t                   serving_qp,
  output logic [10:0]           serving_next_low,
  output qp_t                   ahead_qp,
  input  logic                  replay_ahead,

  // Ingress
  input  logic                  notify_valid,
  input  qp_t                   notify_qp,
  input  desc_t                 notify_desc,
  output logic                  notify_ready,
  input  qp_t                   pending_qp,
  output logic                  pending,
  output logic                  sent_valid,
  output qp_t                   sent_qp,
  output desc_t                 sent_desc,
  output logic                  rewind_valid,
  output qp_t                   rewind_qp,
  output psn_t                  rewind_psn,
  input  logic                  rewind_accept,
  input  logic                  rewind_full,
  input  logic                  wait_accept,
  output logic                  sent_pages_valid,
  output logic [4:0]            sent_pages,

  // QP table
  output logic                  qp_read_valid,
  output qp_t                   qp_read_qp,
  input  logic                  qp_read_grant,
  output logic                  qp_read_urgent,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qp_record_t            qp_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  qp_write_valid,
  output qp_t                   qp_write_qp,
  output qp_record_t            qp_write_data,
  output logic [1:0]            qp_write_fields,
  input  logic                  qp_write_ready,

  // Descriptor table
  output logic                  desc_read_valid,
  output logic                  desc_read_claim,
  output logic                  desc_read_direct,
  output logic                  issue_base,
  output logic                  issue_guess,
  output logic                  issue_open,
  output logic                  issue_start,
  output logic                  issue_fast,
  output logic                  issue_arriving,
  output logic                  issue_held,
  output desc_t                 desc_read_desc,
  // The top byte of a record is always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t               desc_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output desc_t                 flag_desc,
  output logic [4:0]            flag_word [3],
  input  logic                  flag_live,
  input  logic                  flag_pages,
  input  desc_t                 flag_next,
  input  logic                  flag_next_valid,
  input  logic                  flag_next_after,
  output logic                  unsent_clear_valid,
  output desc_t                 unsent_clear_desc,
  output logic [2:0]            pin_valid,
  output desc_t                 pin_desc [3],
  input  logic                  retire_valid,
  input  desc_t                 retire_desc,
  input  logic                  evict_take,
  input  desc_t                 evict_desc,

  // Page links
  output logic                  link_read_valid,
  output page_t                 link_read_page,
  input  page_t                 link_read_next,

  // Staging store
  output logic                  store_read_valid,
  output logic [PAIR_BITS-1:0]  store_read_pair,
  output logic [ROW_BITS-1:0]   store_read_row,
  input  logic [BEAT_BITS-1:0]  store_read_data,
  input  logic                  store_read_data_valid,

  // Egress arbiter
  output logic                  out_valid,
  output logic [BEAT_BITS-1:0]  out_data,
  output logic [KEEP_BITS-1:0]  out_keep,
  output logic                  out_last,
  input  logic                  out_ready,

  // Refetch FIFO
  output logic                  refetch_valid,
  output refetch_t              refetch_request,
  input  logic                  refetch_ready,
  input  logic                  dma_in_reset,
  output logic                  refetch_issued
);

  localparam int PACKET_QUOTA = 32;
  localparam int OUT_DEPTH    = 5;

  typedef enum logic [2:0] {
    CTL_IDLE    = 3'd0,
    CTL_READ    = 3'd1,
    CTL_DECIDE  = 3'd2,
    CTL_STREAM  = 3'd3,
    CTL_STOP    = 3'd4,
    CTL_HEAD    = 3'd5,
    CTL_MATCH   = 3'd6,
    CTL_COMMIT  = 3'd7
  } ctl_t;

  ctl_t ctl;

  // A packet is sent for the first time when its PSN is not behind NEXT_LOW
  function automatic logic first_send(input logic [10:0] psn, input logic [10:0] next);
    return 11'(psn - next) < 11'd1024;
  endfunction

  // Shared between the stages below
  logic  idle;
  logic  idle_select;
  logic  credit;
  logic  notify_now_local;
  logic  request_held;
  desc_t f_start_desc;
  logic  f_start_valid;
  logic  f_start_cursor;
  logic  cursor_held;
  logic  serving_refetch;
  logic  serving_replay;
  logic  request_here;

  // --------------------------------------------------------------------------
  // Per-QP work: unsent packets, replay requests, pending refetches
  // --------------------------------------------------------------------------

  logic [QPS-1:0] work;
  logic [QPS-1:0] replay;
  logic [QPS-1:0] refetch;
  logic [QPS-1:0] wanted;
  logic [QPS-1:0] work_set;
  logic [QPS-1:0] work_clear;
  logic [QPS-1:0] replay_set;
  logic [QPS-1:0] replay_clear;
  logic [QPS-1:0] refetch_set;
  logic [QPS-1:0] refetch_clear;

  qp_t  serving_qp_q;
  qp_t  serving_port;
  qp_t  quiet_port;
  qp_t  serving_select;
  logic serving;

  // A replay request counts from the cycle in which it arrives
  assign pending = wanted[pending_qp] || (serving && serving_qp_q == pending_qp)
                || (request_valid && request_qp == pending_qp);

  // The union of the three bitmaps has a flop of its own, so the pick and
  // the pass-through check start at a register.
  logic [QPS-1:0] work_next;
  logic [QPS-1:0] replay_next;
  logic [QPS-1:0] refetch_next;

  assign work_next    = (work & ~work_clear) | work_set;
  assign replay_next  = (replay & ~replay_clear) | replay_set;
  assign refetch_next = (refetch & ~refetch_clear) | refetch_set;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      work    <= '0;
      replay  <= '0;
      refetch <= '0;
      wanted  <= '0;
    end else begin
      work    <= work_next;
      replay  <= replay_next;
      refetch <= refetch_next;
      wanted  <= work_next | replay_next | refetch_next;
    end
  end

  // Round-robin pick above the last QP served, in two registered stages:
  // the first wanted QP of each group of 16, then the group. The QP being
  // served is left out of the first stage, because its bits may still be
  // cleared by its writeback. Every other bit only rises while the engine is
  // busy or idle, so a pick two cycles old is still wanted. The mask of QPs
  // above the last one served follows it a cycle late, which no pick can
  // see, because a service lasts at least three cycles.
  localparam int GROUP  = 16;
  localparam int GROUPS = QPS / GROUP;

  function automatic logic [3:0] first_of(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] prefix;
    logic [GROUP-1:0] onehot;
    logic [3:0]       index;
    prefix = bits;
    for (int shift = 1; shift < GROUP; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    onehot = bits & ~(prefix << 1);
    index  = '0;
    for (int i = 0; i < GROUP; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  qp_t               last_qp;
  logic [QPS-1:0]    above;
  logic [QPS-1:0]    candidates;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_above;
  logic [3:0]        group_first [GROUPS];
  logic [3:0]        group_first_above [GROUPS];
  logic              pick_found;
  qp_t               pick_qp;
  logic [3:0]        pick_group;
  logic              others_wanted;

  always_ff @(posedge clock) begin
    for (int q = 0; q < QPS; q++) begin
      above[q] <= qp_t'(q) > last_qp;
    end
  end

  always_comb begin
    candidates = wanted;
    if (serving) begin
      candidates[serving_qp_q] = 1'b0;
    end
  end

  // First stage: one candidate per group
  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] bits;
      logic [GROUP-1:0] mask;
      bits = candidates[g*GROUP +: GROUP];
      mask = above[g*GROUP +: GROUP];
      group_first[g]       <= first_of(bits);
      group_first_above[g] <= first_of(bits & mask);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      group_any   <= '0;
      group_above <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g]   <= |candidates[g*GROUP +: GROUP];
        group_above[g] <= |(candidates[g*GROUP +: GROUP] & above[g*GROUP +: GROUP]);
      end
    end
  end

  // Second stage: the group
  assign pick_group = |group_above ? first_of(group_above) : first_of(group_any);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pick_found <= 1'b0;
    end else begin
      pick_found <= |group_any;
    end
    pick_qp <= |group_above ? {pick_group, group_first_above[pick_group]}
                            : {pick_group, group_first[pick_group]};
  end

  // Another QP waits while this one is served. The flag is a cycle late,
  // which only delays a yield.
  always_ff @(posedge clock) begin
    logic [QPS-1:0] self;
    self = '0;
    self[serving_qp_q] = 1'b1;
    if (!reset_n) begin
      others_wanted <= 1'b0;
    end else begin
      others_wanted <= |(wanted & ~self);
    end
  end

  // --------------------------------------------------------------------------
  // Serving context
  // --------------------------------------------------------------------------

  logic        reload;
  logic [10:0] next_low;
  desc_t       cursor;
  logic        cursor_valid;
  logic [5:0]  packets;
  logic        restart;
  desc_t       restart_head;
  logic        restart_head_valid;
  logic        dirty;

  assign engine_idle      = ctl == CTL_IDLE;
  // The engine's NEXT_LOW stands for the record only once it is loaded, so
  // a first read and its decision are left to the record
  assign serving_valid    = serving && (reload || (ctl != CTL_READ && ctl != CTL_DECIDE));
  assign serving_qp       = serving_port;
  assign serving_next_low = next_low;

  // Probe of a NAK at the head: the ACK/NAK unit reads the head record now
  // and may hand the QP over in the next cycle.
  qp_t        probe_qp_q;
  desc_t      probe_head;
  logic [10:0] probe_next_low;
  desc_t      probe_cursor;
  logic       probe_cursor_valid;
  logic       probed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      probed <= 1'b0;
    end else begin
      probed <= probe_valid && ctl == CTL_IDLE;
    end
  end

  // A packet of the QP can pass between the record read and the start of
  // service, or end its pass while the QP is served. Its NEXT_LOW write
  // overrides the engine's copy, or the replay would count it as unsent.
  logic pass_probe;
  logic pass_probed;
  logic pass_served;

  assign pass_probe  = pass_write_valid && pass_write_qp == probe_qp;
  assign pass_probed = pass_write_valid && pass_write_qp == probe_qp_q;
  assign pass_served = pass_write_valid && serving && pass_write_qp == serving_qp_q;

  // The QP table takes a pass write a cycle after its handshake, so a read
  // in the handshake cycle misses it. The last cycle's pass write is kept
  // here and applied to the record that such a read returns.
  logic        pass_last_valid;
  qp_t         pass_last_qp;
  logic [10:0] pass_last_next_low;
  logic        pass_last_probe;
  logic        pass_last_served;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_last_valid <= 1'b0;
    end else begin
      pass_last_valid <= pass_write_valid;
    end
  end

  always_ff @(posedge clock) begin
    pass_last_qp       <= pass_write_qp;
    pass_last_next_low <= pass_write_next_low;
  end

  assign pass_last_probe  = pass_last_valid && pass_last_qp == probe_qp;
  assign pass_last_served = pass_last_valid && pass_last_qp == serving_qp_q;

  always_ff @(posedge clock) begin
    if (probe_valid) begin
      probe_qp_q         <= probe_qp;
      probe_head         <= probe_record.head;
      probe_next_low     <= pass_probe      ? pass_write_next_low
                          : pass_last_probe ? pass_last_next_low
                          :                   probe_record.next_low;
      probe_cursor       <= probe_record.cursor;
      probe_cursor_valid <= probe_record.cursor_valid;
    end
  end

  logic fast_start;

  assign fast_start = idle && probed && request_valid && request_fast
                   && request_qp == probe_qp_q && credit;

  // A NAK or timeout of the served QP is on its way through the ACK/NAK
  // unit. No packet of the QP starts meanwhile, so a packet taken after the
  // NAK leaves after the replay. The flag lags the NAK's handshake by two
  // cycles, and a packet taken after it is linked no sooner.
  qp_t  ahead_port;
  logic ahead;

  assign ahead_qp = ahead_port;

  always_ff @(posedge clock) begin
    if (idle) begin
      ahead_port <= fast_start ? probe_qp_q : pick_qp;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ahead <= 1'b0;
    end else begin
      ahead <= replay_ahead;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch (F), prefetched record (P) and stream (S) stages
  // --------------------------------------------------------------------------

  // F holds the next descriptor to read, or polls the chain end. After a
  // read, F guesses the descriptor that follows in the ring, and the flags
  // of the one read, a cycle later, confirm or replace the guess.
  logic  f_valid;
  desc_t f_desc;
  logic  f_tail;
  desc_t f_last;
  logic  f_guess;
  logic  guess_right;
  logic  flag_on_last;
  logic  f_ready;

  // P holds a record read for F, as it arrives and while S is busy
  logic  p_valid;
  logic  p_arriving;
  desc_t p_desc;
  logic  p_live;
  logic  p_pages;
  logic  p_live_now;
  logic  p_pages_now;
  record_t p_saved;
  record_t p_record;

  // S streams one packet
  logic                 s_valid;
  desc_t                s_desc;
  logic [7:0]           s_beats;
  logic [6:0]           s_beat;
  logic [PAIR_BITS-1:0] s_pair;
  page_t                s_page;
  page_t                s_next_page;
  logic [4:0]           s_tail_bytes;
  logic                 s_link_arrive;

  // The first cycle after a start checks what the start could not
  logic                 verify;
  logic                 verify_fast;
  logic                 verify_mismatch;
  logic                 verify_bad;
  logic                 verify_evicted;
  logic                 verify_unsent;
  logic [4:0]           verify_pages;
  logic [10:0]          verify_psn;

  // Output buffer and the read pipeline that feeds it
  logic [2:0]           out_count;
  logic                 pipe_a_valid;
  logic                 pipe_b_valid;
  logic                 pipe_c_valid;


  assign p_record = p_arriving ? desc_read_data : p_saved;

  // --------------------------------------------------------------------------
  // Packet boundary: what S does when it is free
  // --------------------------------------------------------------------------

  logic  streaming;
  logic  s_free;
  logic  start;
  logic  start_fast;
  // Records are read whole, and each use takes its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  record_t start_record;
  /* verilator lint_on UNUSEDSIGNAL */
  desc_t start_desc;
  logic  stop;
  logic  stop_reload;
  logic  stop_refetch;
  logic  stop_yield;
  logic  yield_replay;
  logic  chain_done;
  logic  restart_now;
  logic  p_bad;

  assign streaming = ctl == CTL_STREAM;
  assign s_free    = !s_valid;
  assign p_live_now  = p_arriving ? flag_live : p_live;
  assign p_pages_now = p_arriving ? flag_pages : p_pages;
  assign p_bad       = !p_live_now || !p_pages_now;

  always_comb begin
    start        = 1'b0;
    stop         = 1'b0;
    stop_reload  = 1'b0;
    stop_refetch = 1'b0;
    stop_yield   = 1'b0;
    yield_replay = 1'b0;
    chain_done   = 1'b0;
    restart_now  = 1'b0;
    if (streaming && s_free && !(verify_bad && verify)) begin
      if (restart) begin
        restart_now = 1'b1;
      end else if (p_valid && p_bad) begin
        if (p_live_now) begin
          stop_refetch = 1'b1;
        end else begin
          stop_reload = 1'b1;
        end
        stop = 1'b1;
      end else if (p_valid) begin
        // A yield waits a cycle for a record that is still arriving, so
        // that its PSN compare starts from the saved copy. A NAK on its way
        // stops the stream in the same way.
        if ((packets >= 6'(PACKET_QUOTA) && others_wanted) || ahead) begin
          stop_yield   = !p_arriving;
          yield_replay = !first_send(p_saved.psn[10:0], next_low);
          stop         = !p_arriving;
        end else begin
          start = credit;
        end
      end else if (flag_on_last && (f_guess || (f_tail && !f_valid)) && !flag_next_valid
                   && !notify_now_local) begin
        // Nothing linked behind the last packet, in the flags of this cycle
        // or by ingress in this very cycle
        chain_done = 1'b1;
        stop       = 1'b1;
      end
    end
  end

  // Only a fast start begins in IDLE, so the state alone selects its record.
  // IDLE has a flop of its own, because it selects 128 record bits.
  assign start_fast   = fast_start;
  assign start_record = idle_select ? desc_read_data : p_record;
  assign start_desc   = idle_select ? probe_head : p_desc;

  // --------------------------------------------------------------------------
  // Descriptor reads and flag reads
  // --------------------------------------------------------------------------

  logic f_issue;
  logic f_poll;
  logic p_taken;

  // The flags in this cycle belong to the descriptor that flag_desc named
  // in the previous one. While F holds a guess they are those of the last
  // descriptor read. The compare with the next f_last is made a cycle early,
  // from the three values that f_last can take, so that no compare lies
  // between the flags and the next flag address.
  logic flag_on_probe;
  logic flag_on_f;
  logic flag_on_f_last;

  assign flag_on_probe  = flag_desc == probe_head;
  assign flag_on_f      = flag_desc == f_desc;
  assign flag_on_f_last = flag_desc == f_last;

  always_ff @(posedge clock) begin
    flag_on_last <= fast_start ? flag_on_probe
                  : f_issue    ? flag_on_f
                  :              flag_on_f_last;
  end
  // A guess is always the descriptor after the one whose flags arrive
  assign guess_right  = flag_next_valid && flag_next_after;
  assign f_ready      = f_valid && (!f_guess || guess_right);

  // F reads when P is free in the next cycle
  assign p_taken = start;
  assign f_issue = streaming && f_ready && !restart && (!p_valid || p_taken);
  assign f_poll  = streaming && !f_valid && f_tail && flag_on_last;

  // The terms of f_issue that come from flops go to the descriptor table,
  // which combines them with its own flags into the same read decision for
  // the macro enable, so the flags need not make the round trip.
  assign desc_read_direct = idle_select ? probe_valid : ctl == CTL_HEAD;
  assign issue_base       = streaming && f_valid && !restart;
  assign issue_guess      = f_guess;
  assign issue_open       = !p_valid;
  assign issue_start      = s_free && !(packets >= 6'(PACKET_QUOTA) && others_wanted) && !ahead && credit
                         && !(verify && verify_mismatch);
  assign issue_fast       = verify && verify_fast;
  assign issue_arriving   = p_arriving;
  assign issue_held       = p_live && p_pages;

  // The claim covers every cycle in which the engine may read, from flops
  // alone, so the descriptor bank can set its address and its other users
  // aside before the flags decide the read.
  always_comb begin
    desc_read_valid = 1'b0;
    desc_read_claim = 1'b0;
    desc_read_desc  = f_desc;
    if (idle_select) begin
      desc_read_valid = probe_valid;
      desc_read_claim = probe_valid;
      desc_read_desc  = probe_record.head;
    end else if (ctl == CTL_HEAD) begin
      desc_read_valid = 1'b1;
      desc_read_claim = 1'b1;
      desc_read_desc  = f_desc;
    end else begin
      desc_read_valid = f_issue;
      desc_read_claim = streaming && f_valid && !restart && (!p_valid || s_free);
    end
  end


  // --------------------------------------------------------------------------
  // Staging reads
  // --------------------------------------------------------------------------

  logic                 s_issue;
  logic [6:0]           beat;
  logic [PAIR_BITS-1:0] pair;
  page_t                page;
  logic                 beat_last;
  logic [PAIR_BITS-1:0] pair_after;

  // S is free whenever a packet starts, so its valid flop alone selects the
  // address, and the record reaches the store macro through one mux.
  assign s_issue   = (start || start_fast) || (s_valid && credit && !(verify && verify_bad));
  assign beat      = s_valid ? s_beat : 7'd0;
  assign pair      = s_valid ? s_pair : start_record.start;
  assign page      = !s_valid ? start_record.page
                   : (s_beat[2:0] == 3'd0 ? s_next_page : s_page);
  assign beat_last = s_valid ? {1'b0, s_beat} + 8'd1 == s_beats
                   : beats_of(start_record.len) == 8'd1;
  assign pair_after = pair == PAIR_BITS'(BANK_PAIRS - 1) ? '0 : pair + 1'b1;

  // The read is registered before it leaves for the store, so the macro
  // pins of the farthest pair see a flop and wire, not the start decision
  // and the record. The read lands a cycle after the pin of its packet may
  // drop, which is safe because a reclaim or eviction walk takes several
  // cycles before it frees a page.
  logic [ROW_BITS-1:0] row;

  if (BANK_PAIRS == 8) begin : g_row8
    assign row = page;
  end else begin : g_row4
    assign row = {page[6:0], beat[2]};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      store_read_valid <= 1'b0;
    end else begin
      store_read_valid <= s_issue;
    end
  end

  always_ff @(posedge clock) begin
    store_read_pair <= pair;
    store_read_row  <= row;
  end

  // Next page of a longer packet, read at the second beat of each page. A
  // packet never starts while S is busy, so the start terms are left out.
  assign link_read_valid = s_valid && credit && !(verify && verify_bad)
                        && s_beat[2:0] == 3'd1 && {1'b0, s_beat} + 8'd7 < s_beats;
  assign link_read_page  = s_page;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s_valid       <= 1'b0;
      s_link_arrive <= 1'b0;
    end else begin
      s_link_arrive <= link_read_valid;
      if (restart_now || (verify && verify_bad)) begin
        s_valid <= 1'b0;
      end else if (s_issue) begin
        s_valid <= !beat_last;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start || start_fast) begin
      s_desc       <= start_desc;
      s_beats      <= beats_of(start_record.len);
      s_tail_bytes <= start_record.len[4:0];
    end
    if (s_issue) begin
      s_beat <= beat + 7'd1;
      s_pair <= pair_after;
      s_page <= page;
    end
    if (s_link_arrive) begin
      s_next_page <= link_read_next;
    end
  end

  // --------------------------------------------------------------------------
  // Start checks and their effects, one cycle after the start
  // --------------------------------------------------------------------------

  // A fast start checks the head's flags in its own cycle, and every start
  // checks that the record belongs to the QP. The results are taken in every
  // cycle and read only in the cycle after a start.
  logic        start_bad;
  logic [10:0] verify_next_low;

  // A fast start's flags arrive in the cycle after it. Whether the packet
  // is sent for the first time is worked out in the check cycle, from the
  // PSN and NEXT_LOW of the start in flops, to keep the compare off the
  // record's first hop.
  assign start_bad     = start_record.qp != (idle_select ? probe_qp_q : serving_qp_q);
  assign verify_unsent = first_send(verify_psn, verify_next_low);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      verify      <= 1'b0;
      verify_fast <= 1'b0;
    end else begin
      verify      <= start || start_fast;
      verify_fast <= start_fast;
    end
  end

  assign verify_bad     = verify_mismatch || (verify_fast && (!flag_live || !flag_pages));
  assign verify_evicted = verify_fast && flag_live && !flag_pages;

  always_ff @(posedge clock) begin
    verify_mismatch <= start_bad;
    verify_next_low <= idle_select ? probe_next_low : next_low;
    verify_pages    <= pages_of(start_record.len);
    verify_psn      <= start_record.psn[10:0];
  end

  logic committed;

  assign committed          = verify && !verify_bad;
  // The backlog's sent pages leave from a flop, a cycle after the check,
  // since ingress adds them into its count. The backlog then holds ingress
  // for at most a cycle longer.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sent_pages_valid <= 1'b0;
    end else begin
      sent_pages_valid <= committed && verify_unsent;
    end
    sent_pages <= verify_pages;
  end

  assign unsent_clear_valid = committed && verify_unsent;
  assign unsent_clear_desc  = s_desc;

  // --------------------------------------------------------------------------
  // F and P updates
  // --------------------------------------------------------------------------

  logic  f_valid_next;
  logic  f_tail_next;
  desc_t f_desc_next;
  desc_t f_last_next;

  logic f_guess_next;

  // F without a read in this cycle. A read, which the flags decide late,
  // then only selects at the end: it needs streaming without a restart,
  // so a failed start check is the only case above it.
  logic  f_valid_rest;
  logic  f_tail_rest;
  logic  f_guess_rest;
  desc_t f_desc_rest;
  desc_t f_last_rest;
  logic  start_failed;

  assign start_failed = verify && verify_bad;

  always_comb begin
    f_valid_rest = f_valid;
    f_tail_rest  = f_tail;
    f_guess_rest = 1'b0;
    if (ctl == CTL_DECIDE) begin
      f_valid_rest = f_start_valid && !(serving_refetch && !reload) && !cursor_held;
      f_tail_rest  = 1'b0;
    end else if (ctl != CTL_STREAM && !fast_start) begin
      f_valid_rest = 1'b0;
      f_tail_rest  = 1'b0;
    end else if (restart_now || start_failed) begin
      f_valid_rest = restart_now && restart_head_valid;
      f_tail_rest  = 1'b0;
    end else if (fast_start) begin
      f_valid_rest = 1'b1;
      f_tail_rest  = 1'b0;
      f_guess_rest = 1'b1;
    end else if (f_guess || f_poll) begin
      // A guess is checked in the cycle after its read, by the flags of
      // the descriptor read
      f_valid_rest = flag_next_valid;
      f_tail_rest  = !flag_next_valid;
    end
  end

  always_comb begin
    f_desc_rest = f_desc;
    if (restart_now) begin
      f_desc_rest = restart_head;
    end else if (fast_start) begin
      f_desc_rest = probe_head + 1'b1;
    end else if (f_guess || f_poll) begin
      f_desc_rest = flag_next;
    end else if (ctl == CTL_DECIDE) begin
      f_desc_rest = f_start_desc;
    end else if (idle && probe_valid) begin
      f_desc_rest = probe_record.head;
    end
  end

  assign f_last_rest  = fast_start ? probe_head : f_last;

  assign f_valid_next = f_issue ? !start_failed : f_valid_rest;
  assign f_tail_next  = f_issue ? 1'b0          : f_tail_rest;
  assign f_guess_next = f_issue ? !start_failed : f_guess_rest;
  assign f_desc_next  = f_issue ? f_desc + 1'b1 : f_desc_rest;
  assign f_last_next  = f_issue ? f_desc        : f_last_rest;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      f_valid    <= 1'b0;
      f_tail     <= 1'b0;
      f_guess    <= 1'b0;
      p_valid    <= 1'b0;
      p_arriving <= 1'b0;
    end else begin
      p_arriving <= f_issue;
      f_valid    <= f_valid_next;
      f_tail     <= f_tail_next;
      f_guess    <= f_guess_next;
      if (ctl == CTL_DECIDE || (ctl != CTL_STREAM && !fast_start) || restart_now || (verify && verify_bad)) begin
        p_valid <= 1'b0;
      end else if (f_issue) begin
        p_valid <= 1'b1;
      end else if (p_taken) begin
        p_valid <= 1'b0;
      end
    end
  end

  // The flag lookup address comes straight from a register, because the
  // flags are a 1,024-way read. It names the F descriptor, or the last one
  // read while F polls the chain end, or the probed head in IDLE. Copies
  // of its word index drive the word selects of the next pointers.
  desc_t flag_desc_next;
  desc_t flag_desc_rest;

  assign flag_desc_rest = f_valid_rest || (idle && probe_valid && !fast_start) ? f_desc_rest
                                                                              : f_last_rest;
  assign flag_desc_next = !f_issue     ? flag_desc_rest
                        : start_failed ? f_desc
                        :                f_desc + 1'b1;

  always_ff @(posedge clock) begin
    f_desc    <= f_desc_next;
    f_last    <= f_last_next;
    flag_desc <= flag_desc_next;
    for (int copy = 0; copy < 3; copy++) begin
      flag_word[copy] <= flag_desc_next[9:5];
    end
  end

  always_ff @(posedge clock) begin
    if (f_issue) begin
      p_desc <= f_desc;
    end
    // P's flags arrive with its record. P is not pinned while S is busy, so
    // it follows retirements and evictions.
    if (p_arriving) begin
      p_live  <= flag_live && !(retire_valid && retire_desc == p_desc);
      p_pages <= flag_pages && !(evict_take && evict_desc == p_desc);
    end else begin
      if (retire_valid && retire_desc == p_desc) begin
        p_live <= 1'b0;
      end
      if (evict_take && evict_desc == p_desc) begin
        p_pages <= 1'b0;
      end
    end
    if (p_arriving) begin
      p_saved <= desc_read_data;
    end
  end

  // Pins: the packet in S, and the records in P and F once S is free to take
  // them. While S streams, the next packets stay open to eviction, as only
  // the streamed packet is pinned.
  assign pin_valid[0] = s_valid || verify;
  assign pin_desc[0]  = s_desc;
  assign pin_valid[1] = p_valid && !s_valid;
  assign pin_desc[1]  = p_desc;
  assign pin_valid[2] = (f_valid && (!p_valid || !s_valid)) || (ctl == CTL_IDLE && probed) || ctl == CTL_HEAD;
  assign pin_desc[2]  = f_desc;

  // --------------------------------------------------------------------------
  // Read pipeline and output buffer
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                 drop;
    logic                 last;
    logic [KEEP_BITS-1:0] keep;
    qp_t                  qp;
    desc_t                desc;
  } side_t;

  // The first stage holds the byte count of a last beat, and its keep is
  // made a stage later, so the record's length reaches only five flops on
  // its first hop
  typedef struct packed {
    logic                 last;
    logic [4:0]           tail;
    qp_t                  qp;
    desc_t                desc;
  } side_first_t;

  side_first_t side_new;
  side_first_t pipe_a;
  side_t       pipe_b;
  side_t       pipe_c;

  always_comb begin
    side_new.last = beat_last;
    side_new.tail = s_valid ? s_tail_bytes : start_record.len[4:0];
    side_new.qp   = idle_select ? probe_qp_q : serving_qp_q;
    side_new.desc = s_valid ? s_desc : start_desc;
  end

  // A start that fails its check drops the beat already read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pipe_a_valid <= 1'b0;
      pipe_b_valid <= 1'b0;
      pipe_c_valid <= 1'b0;
    end else begin
      pipe_a_valid <= s_issue;
      pipe_b_valid <= pipe_a_valid;
      pipe_c_valid <= pipe_b_valid;
    end
  end

  always_ff @(posedge clock) begin
    pipe_a <= side_new;
    pipe_b <= '{drop: verify && verify_bad, last: pipe_a.last,
                keep: pipe_a.last ? last_keep(pipe_a.tail) : '1, qp: pipe_a.qp, desc: pipe_a.desc};
    pipe_c <= pipe_b;
  end

  side_t                out_side [OUT_DEPTH];
  logic [BEAT_BITS-1:0] out_beat [OUT_DEPTH];
  logic [2:0]           out_read;
  logic [2:0]           out_write;
  logic                 out_push;
  logic                 out_pop;

  assign out_push  = store_read_data_valid && pipe_c_valid && !pipe_c.drop;
  assign out_pop   = out_valid && out_ready;
  assign out_valid = out_count != 3'd0;
  assign out_data  = out_beat[out_read];
  assign out_keep  = out_side[out_read].keep;
  assign out_last  = out_side[out_read].last;

  // Room for every beat in flight, kept as a flop so that no start waits
  // on the buffer's adder. Three beats are in flight at full rate, so five
  // entries keep one read a cycle.
  logic [3:0] used_next;

  assign used_next = 4'(out_count) + 4'(out_push) - 4'(out_pop) + 4'(s_issue) + 4'(pipe_a_valid)
                   + 4'(pipe_b_valid);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit <= 1'b1;
    end else begin
      credit <= used_next < 4'(OUT_DEPTH);
    end
  end

  function automatic logic [2:0] out_step(input logic [2:0] index);
    return index == 3'(OUT_DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_count <= 3'd0;
      out_read  <= 3'd0;
      out_write <= 3'd0;
    end else begin
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
      if (out_push) begin
        out_write <= out_step(out_write);
      end
      if (out_pop) begin
        out_read <= out_step(out_read);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (out_push) begin
      out_beat[out_write] <= store_read_data;
      out_side[out_write] <= pipe_c;
    end
  end

  // The last beat in the egress FIFO ends the QP's unsent state if its
  // descriptor is still the tail
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= out_pop && out_last;
    end
  end

  always_ff @(posedge clock) begin
    sent_qp   <= out_side[out_read].qp;
    sent_desc <= out_side[out_read].desc;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  psn_t       record_una;
  logic       notify_held;
  qp_t        notify_qp_q;
  desc_t      notify_desc_q;
  logic       notify_write;
  logic       writeback;
  logic       base_try;
  logic       commit_try;
  logic       commit;
  logic       commit_q;
  logic       trim_try;
  logic       trim;
  logic       trim_q;
  logic       serving_trimmed;
  logic       request_at_commit;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t    head_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_match;
  logic       ack_write_seen;
  logic       ack_write_trim_q;
  qp_t        ack_write_qp_q;
  logic       ack_write_here;

  // The served QP's replay and refetch bits, for DECIDE, which always
  // follows READ. A request in READ is the only change they can see.
  assign request_here = request_valid && request_qp == serving_qp_q;

  always_ff @(posedge clock) begin
    serving_refetch <= refetch[serving_select] && !request_here;
    serving_replay  <= replay[serving_select] || request_here;
  end

  // Start of service from the record. A replay whose head is not written
  // yet starts from the cursor, because the head write of a new packet can
  // still wait in the ACK/NAK unit when the packet's notification arrives.
  always_comb begin
    f_start_valid  = 1'b0;
    f_start_desc   = qp_read_data.head;
    f_start_cursor = 1'b0;
    if (serving_refetch && !reload) begin
      f_start_valid = 1'b0;
    end else if (reload || (serving_replay && qp_read_data.head_valid)) begin
      f_start_valid = qp_read_data.head_valid;
    end else if (qp_read_data.cursor_valid) begin
      f_start_valid  = 1'b1;
      f_start_desc   = qp_read_data.cursor;
      f_start_cursor = 1'b1;
    end
  end

  // A start from CURSOR while a NAK is on its way stops with CURSOR kept.
  // The NAK's request then finds the QP out of service and sets its bit.
  assign cursor_held = f_start_cursor && ahead;

  // Notifications of new unsent packets write CURSOR unless the QP is served
  // A notification for the QP being served updates the engine's own copy,
  // except while that copy is being loaded.
  logic notify_local;

  // Most notifications settle at once: the QP is being served, or its
  // CURSOR already names an older unsent packet. The others are held for a
  // CURSOR write. A QP that waits only for a replay or a refetch gets the
  // write as well, since its replay may find no head written yet.
  logic notify_now_done;

  assign notify_ready     = !notify_held;
  assign notify_now_local = notify_valid && serving && serving_qp_q == notify_qp
                         && ctl != CTL_READ && ctl != CTL_DECIDE;
  assign notify_now_done  = notify_now_local
                         || (notify_valid && work[notify_qp] && !(serving && serving_qp_q == notify_qp));
  assign notify_local = (notify_held && serving && serving_qp_q == notify_qp_q
                         && ctl != CTL_READ && ctl != CTL_DECIDE);
  assign notify_write = notify_held && !(serving && serving_qp_q == notify_qp_q);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      notify_held <= 1'b0;
    end else if (notify_valid && notify_ready && !notify_now_done) begin
      notify_held <= 1'b1;
    end else if (notify_local || (notify_write && qp_write_ready)) begin
      notify_held <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (notify_valid && notify_ready) begin
      notify_qp_q   <= notify_qp;
      notify_desc_q <= notify_desc;
    end
  end

  // QP table writes: notifications first, then the engine's own
  assign writeback  = ctl == CTL_STOP && !notify_held && !notify_now_local;

  always_comb begin
    qp_write_valid  = 1'b0;
    qp_write_qp     = serving_qp_q;
    qp_write_data   = '0;
    qp_write_fields = 2'b11;
    if (notify_write) begin
      qp_write_valid             = 1'b1;
      qp_write_qp                = notify_qp_q;
      qp_write_data.cursor       = notify_desc_q;
      qp_write_data.cursor_valid = 1'b1;
      qp_write_fields            = 2'b01;
    end else if (writeback) begin
      qp_write_valid             = 1'b1;
      qp_write_data.cursor       = cursor;
      qp_write_data.cursor_valid = cursor_valid;
      qp_write_data.next_low     = pass_served ? pass_write_next_low : next_low;
    end
  end

  // QP record reads
  assign qp_read_valid = ctl == CTL_READ;
  assign qp_read_qp    = serving_qp_q;

  // ACK records take the read port first, so an ACK on the same bank in
  // every cycle would starve the engine. After 3 cycles of waiting the
  // ACK/NAK unit leaves the bank free, which costs the ACK stream one cycle
  // in each service of a QP.
  logic [1:0] read_wait;

  assign qp_read_urgent = read_wait == 2'd3;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_wait <= 2'd0;
    end else if (ctl != CTL_READ || qp_read_grant) begin
      read_wait <= 2'd0;
    end else if (!qp_read_urgent) begin
      read_wait <= read_wait + 2'd1;
    end
  end

  // Refetch: head record, then the rewind, the request and the flush at once
  assign quiet_qp   = quiet_port;
  assign base_try   = ctl == CTL_COMMIT && !dirty && !ack_write_here && quiet
                   && flush_request_ready && head_match;
  assign commit_try = base_try && !request_held && !dma_in_reset;
  assign rewind_valid = commit_try || trim_try;
  assign rewind_qp    = serving_qp_q;
  assign rewind_psn   = head_record.psn;
  assign commit       = commit_try && rewind_accept;

  // With every rewind entry in use, the QP is trimmed while it waits: the
  // ACK/NAK unit retires all of its packets but the head, and ingress
  // discards its new ones. Otherwise they would hold the ring places, pages
  // and backlog that the resends ending the other rewinds need.
  assign trim_try = base_try && !serving_trimmed && rewind_full;
  assign trim     = trim_try && wait_accept;

  // The request waits beside the engine until the flush walk's last write,
  // so a resent packet never meets the old descriptors of its QP. The
  // engine serves other QPs meanwhile.
  logic     flushed;
  refetch_t request_saved;

  // The commit's wide effects, the request and the clears of the QP's
  // bitmap bits, follow a cycle later from a flop, because the commit waits
  // on the ingress rewind handshake. The QP is still served then, so no
  // pick sees the bits, and the request is held until the flush ends.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      commit_q <= 1'b0;
      trim_q   <= 1'b0;
    end else begin
      commit_q <= commit;
      trim_q   <= trim;
    end
    request_at_commit <= request_here;
  end

  always_ff @(posedge clock) begin
    if (commit_q) begin
      request_saved <= '{haddr: head_record.haddr, length: 16'(head_record.len),
                         psn: head_record.psn, qp: serving_qp_q};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_held <= 1'b0;
      flushed      <= 1'b0;
    end else if (commit) begin
      request_held <= 1'b1;
      flushed      <= 1'b0;
    end else begin
      if (flush_done) begin
        flushed <= 1'b1;
      end
      if (refetch_valid && refetch_ready) begin
        request_held <= 1'b0;
      end
    end
  end

  assign refetch_valid           = request_held && flushed;
  assign refetch_request         = request_saved;
  assign refetch_issued          = refetch_valid && refetch_ready;
  assign flush_request_valid     = commit || trim;
  assign flush_request_qp        = serving_qp_q;
  assign flush_request_trim      = trim;
  assign flush_request_single    = serving_trimmed;

  // The head record is registered with its check a cycle before the commit,
  // because the commit clears bits in every QP bitmap and loads the request.
  always_ff @(posedge clock) begin
    if (ctl == CTL_MATCH) begin
      head_record <= desc_read_data;
      head_match  <= desc_read_data.qp == serving_qp_q && desc_read_data.psn == record_una;
    end
  end

  // ACK/NAK writes to the QP are taken a cycle late, and the one of the
  // previous cycle stops a commit directly. A write seen from DECIDE on
  // turns the QP's pending refetch into a replay request, so the service
  // that sees it must not commit, although its record may already hold it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ack_write_seen <= 1'b0;
    end else begin
      ack_write_seen <= ack_write_valid;
    end
    ack_write_qp_q    <= ack_write_qp;
    ack_write_trim_q  <= ack_write_trim;
  end

  assign ack_write_here = ack_write_seen && ack_write_qp_q == serving_qp_q;

  // The write of a trim leaves the QP's refetch pending
  logic [QPS-1:0] ack_written;

  always_comb begin
    ack_written = '0;
    ack_written[ack_write_qp_q] = ack_write_seen && !ack_write_trim_q;
  end

  // Work bits
  always_comb begin
    work_set      = '0;
    work_clear    = '0;
    replay_set    = '0;
    replay_clear  = '0;
    refetch_set   = '0;
    refetch_clear = '0;

    // Requests for a QP that is not being streamed wait in the bitmap
    // A replay request clears a pending refetch, as the replay meets the
    // eviction again
    if (request_valid && !fast_start
        && !(streaming && serving_qp_q == request_qp)) begin
      replay_set[request_qp]    = 1'b1;
      refetch_clear[request_qp] = 1'b1;
    end
    if (notify_write && qp_write_ready) begin
      work_set[notify_qp_q] = 1'b1;
    end
    // A retire or a new head of a QP with a pending refetch makes it a
    // replay from the new head, which finds an evicted packet again if one
    // is left
    replay_set    = replay_set | (refetch & ack_written);
    refetch_clear = refetch_clear | ack_written;

    if (ctl == CTL_DECIDE) begin
      if (serving_refetch && !reload) begin
        if (!qp_read_data.head_valid) begin
          refetch_clear[serving_qp_q] = 1'b1;
        end
      end else begin
        replay_clear[serving_qp_q] = 1'b1;
      end
    end
    if (fast_start) begin
      replay_clear[probe_qp_q] = 1'b1;
    end
    // A replay request that met the commit itself still stands
    if (commit_q) begin
      refetch_clear[serving_qp_q] = 1'b1;
      work_clear[serving_qp_q]    = 1'b1;
      if (!request_at_commit) begin
        replay_clear[serving_qp_q] = 1'b1;
      end
    end
    if (trim_q) begin
      work_clear[serving_qp_q]   = 1'b1;
      replay_clear[serving_qp_q] = 1'b1;
    end
    if (stop_refetch || (verify && verify_bad && verify_evicted)) begin
      refetch_set[serving_qp_q] = 1'b1;
    end
    if (stop_yield && yield_replay) begin
      replay_set[serving_qp_q] = 1'b1;
    end
    // A stop keeps the QP wanted while a cursor remains, and a restart that
    // the stream ended before it took effect becomes a replay request
    if (writeback && qp_write_ready) begin
      if (cursor_valid) begin
        work_set[serving_qp_q] = 1'b1;
      end else begin
        work_clear[serving_qp_q] = 1'b1;
      end
      if (restart) begin
        replay_set[serving_qp_q]    = 1'b1;
        refetch_clear[serving_qp_q] = 1'b1;
      end
    end
  end

  // IDLE is left by a start or a pick and entered from STOP. A second copy
  // drives the selects of the lookup data.
  logic idle_next;

  always_comb begin
    if (idle) begin
      idle_next = !fast_start && !(!probe_valid && !probed && !notify_held && pick_found);
    end else begin
      idle_next = ctl == CTL_STOP && writeback && qp_write_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      idle        <= 1'b1;
      idle_select <= 1'b1;
    end else begin
      idle        <= idle_next;
      idle_select <= idle_next;
    end
  end

  // Main control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ctl      <= CTL_IDLE;
      serving  <= 1'b0;
      reload   <= 1'b0;
      restart  <= 1'b0;
      dirty    <= 1'b0;
      packets  <= 6'd0;
      last_qp  <= '1;
    end else begin
      if (ack_write_here) begin
        dirty <= 1'b1;
      end

      // Replay requests for the QP being streamed restart it at a boundary
      if (restart_now) begin
        restart <= 1'b0;
      end
      if (request_valid && !fast_start && streaming && serving_qp_q == request_qp) begin
        restart <= 1'b1;
      end

      // Packets are counted as they start, since a one-beat packet's check
      // comes a cycle after the next one's start decision
      if (start) begin
        packets    <= packets == 6'(PACKET_QUOTA) ? packets : packets + 6'd1;
      end

      case (ctl)
        CTL_IDLE: begin
          reload     <= 1'b0;
          packets    <= 6'd0;
          if (fast_start) begin
            ctl     <= CTL_STREAM;
            serving <= 1'b1;
            restart <= 1'b0;
          end else if (!probe_valid && !probed && !notify_held && pick_found) begin
            ctl     <= CTL_READ;
            serving <= 1'b1;
            restart <= 1'b0;
            last_qp <= pick_qp;
          end
        end
        CTL_READ: begin
          if (qp_read_grant) begin
            ctl   <= CTL_DECIDE;
            dirty <= 1'b0;
          end
        end
        CTL_DECIDE: begin
          reload <= 1'b0;
          if (serving_refetch && !reload) begin
            ctl <= qp_read_data.head_valid ? CTL_HEAD : CTL_STOP;
          end else if (f_start_valid && !cursor_held) begin
            ctl <= CTL_STREAM;
          end else begin
            ctl <= CTL_STOP;
          end
        end
        CTL_STREAM: begin
          if (stop_reload || (verify && verify_bad && !verify_evicted)) begin
            ctl    <= CTL_READ;
            reload <= 1'b1;
          end else if (stop || (verify && verify_bad)) begin
            ctl <= CTL_STOP;
          end else if (restart_now && !restart_head_valid) begin
            ctl <= CTL_STOP;
          end
        end
        CTL_HEAD: begin
          ctl <= CTL_MATCH;
        end
        CTL_MATCH: begin
          ctl <= CTL_COMMIT;
        end
        CTL_COMMIT: begin
          ctl <= CTL_STOP;
        end
        CTL_STOP: begin
          if (writeback && qp_write_ready) begin
            ctl     <= CTL_IDLE;
            serving <= 1'b0;
          end
        end
        default: begin
          ctl <= CTL_IDLE;
        end
      endcase
    end
  end

  // The QP number leaves the engine from copies of its own, one for each
  // user in the ACK/NAK unit, and the reads of the served QP's bitmap bits
  // take a third, away from the decoders of the bitmaps
  always_ff @(posedge clock) begin
    if (idle) begin
      if (fast_start) begin
        serving_qp_q   <= probe_qp_q;
        serving_port   <= probe_qp_q;
        quiet_port     <= probe_qp_q;
        serving_select <= probe_qp_q;
      end else begin
        serving_qp_q   <= pick_qp;
        serving_port   <= pick_qp;
        quiet_port     <= pick_qp;
        serving_select <= pick_qp;
      end
    end
    if (request_valid && !fast_start && streaming && serving_qp_q == request_qp) begin
      restart_head       <= request_head;
      restart_head_valid <= request_head_valid;
    end
    if (ctl == CTL_DECIDE) begin
      record_una      <= qp_read_data.una;
      serving_trimmed <= qp_read_data.state == QP_STATE_REWIND;
    end
  end

  // Serving copies of CURSOR and NEXT_LOW
  always_ff @(posedge clock) begin
    if (fast_start) begin
      next_low     <= pass_probed ? pass_write_next_low : probe_next_low;
      cursor       <= probe_cursor;
      cursor_valid <= probe_cursor_valid;
    end else if (ctl == CTL_DECIDE) begin
      // A reload continues the service, and the record's NEXT_LOW is stale
      if (pass_served) begin
        next_low <= pass_write_next_low;
      end else if (pass_last_served) begin
        next_low <= pass_last_next_low;
      end else if (!reload) begin
        next_low <= qp_read_data.next_low;
      end
      if (!reload) begin
        cursor       <= qp_read_data.cursor;
        cursor_valid <= qp_read_data.cursor_valid && f_start_valid;
      end
    end else begin
      if (committed && verify_unsent) begin
        next_low <= verify_psn + 11'd1;
      end
      if (pass_served) begin
        next_low <= pass_write_next_low;
      end
      if (committed && cursor_valid && cursor == s_desc) begin
        cursor_valid <= 1'b0;
      end
      if (notify_local && (!cursor_valid || (committed && cursor == s_desc))) begin
        cursor       <= notify_desc_q;
        cursor_valid <= 1'b1;
      end
      if (notify_now_local && (!cursor_valid || (committed && cursor == s_desc))) begin
        cursor       <= notify_desc;
        cursor_valid <= 1'b1;
      end
      // A yield keeps the next packet as the cursor, over a packet that
      // ingress announces in the same cycle further down the chain
      if (stop_yield && !yield_replay) begin
        cursor       <= p_desc;
        cursor_valid <= 1'b1;
      end
      // At a rewind nothing is outstanding
      if (commit) begin
        next_low <= head_record.psn[10:0];
      end
      // A stale cursor is dropped when the service restarts from the head.
      // At the end of a chain whose last packet is retired, or at a reload
      // past a retired packet other than the cursor's own, CURSOR can name a
      // new head announced during the service, so it is kept.
      if (commit || trim || (chain_done && flag_live && !notify_held && !notify_now_local)
          || (stop_reload && cursor == p_desc)
          || (verify && verify_bad && !verify_evicted) || (restart_now && !restart_head_valid)) begin
        cursor_valid <= 1'b0;
      end
    end
  end

endmodule
