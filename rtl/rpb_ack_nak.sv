// ----------------------------------------------------------------------------
// rpb_ack_nak.sv  ACK window, retire walk, NAK and timeout triggers
// ----------------------------------------------------------------------------

module rpb_ack_nak
  import rpb_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        clearing,

  // ACK records
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [33:0] ack_data,

  // Configuration and events
  input  logic [7:0]  round_steps,
  input  logic [2:0]  timeout_rounds,
  input  logic [2:0]  retry_limit,
  output logic        dropped_ack,
  output logic        event_valid,
  output qp_t         event_qp,
  output psn_t        event_psn,
  input  logic        event_ready,

  // QP table
  output logic        qp_read_valid,
  output qp_t         qp_read_qp,
  input  qp_record_t  qp_read_data,
  output logic        scan_read_valid,
  output logic        scan_read_urgent,
  input  logic        replay_read_urgent,
  input  qp_t         replay_read_qp,
  output qp_t         scan_read_qp,
  input  logic        scan_read_grant,
  input  logic [10:0] scan_read_next_low,
  input  logic [10:0] scan_read_una,
  input  logic [1:0]  scan_read_state,
  output logic        qp_write_valid,
  output qp_t         qp_write_qp,
  output qp_record_t  qp_write_data,

  // Replay-side writes seen on their way into the QP table
  input  logic        replay_write_valid,
  input  qp_t         replay_write_qp,
  input  logic [10:0] replay_write_next_low,
  input  logic        pass_write_valid,
  input  qp_t         pass_write_qp,
  input  logic [10:0] pass_write_next_low,

  // Retire walk
  output logic        retire_valid,
  output desc_t       retire_desc,
  output qp_t         retire_qp,
  output logic        retire_last,
  output desc_t       retire_next_desc,
  input  desc_t       retire_next,
  input  logic        retire_next_valid,
  input  logic        reclaim_ready,
  input  logic        linking_valid,
  input  qp_t         linking_qp,
  input  logic        receiving_valid,
  input  qp_t         receiving_qp,
  input  qp_t         pending_qp,
  output logic        replay_pending,

  // New heads from ingress
  input  logic        head_valid,
  input  qp_t         head_qp,
  input  desc_t       head_desc,
  input  psn_t        head_psn,
  output logic        head_ready,

  // Replay engine
  input  logic        engine_idle,
  input  logic        serving_valid,
  input  qp_t         serving_qp,
  input  logic [10:0] serving_next_low,
  output logic        probe_valid,
  output qp_t         probe_qp,
  output logic        request_valid,
  output qp_t         request_qp,
  output desc_t       request_head,
  output logic        request_head_valid,
  output logic        request_fast,
  input  logic        flush_request_valid,
  input  qp_t         flush_request_qp,
  output logic        flush_request_ready,
  output logic        flush_done,
  input  qp_t         quiet_qp,
  output logic        quiet
);

  typedef enum logic [2:0] {
    OP_ACK     = 3'd0,
    OP_NAK     = 3'd1,
    OP_TIMEOUT = 3'd2,
    OP_HEAD    = 3'd3,
    OP_REWIND  = 3'd4,
    OP_DROP    = 3'd5
  } op_kind_t;

  typedef struct packed {
    op_kind_t kind;
    qp_t      qp;
    psn_t     psn;
    desc_t    desc;
  } op_t;

  // Decided operation, as the walker carries it out
  typedef struct packed {
    qp_t         qp;
    logic        walk_all;
    logic [10:0] count;
    desc_t       head;
    logic        head_valid;
    psn_t        una;
    logic [2:0]  retry;
    logic [1:0]  state;
    logic        write;
    logic        replay;
    logic        flush_event;
  } job_t;

  // --------------------------------------------------------------------------
  // ACK input skid buffer: ack_ready comes straight from a flop
  // --------------------------------------------------------------------------

  logic        ack_held;
  logic [33:0] ack_head;
  logic        ack_skid_valid;
  logic [33:0] ack_skid;
  logic        ack_accept;
  logic        ack_pop;

  assign ack_ready  = !ack_skid_valid && !clearing && port_reset_n;
  assign ack_accept = ack_valid && ack_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ack_held       <= 1'b0;
      ack_skid_valid <= 1'b0;
    end else begin
      if (!ack_held || ack_pop) begin
        ack_held       <= ack_skid_valid || ack_accept;
        ack_skid_valid <= 1'b0;
      end else if (ack_accept) begin
        ack_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!ack_held || ack_pop) begin
      ack_head <= ack_skid_valid ? ack_skid : ack_data[33:0];
    end
    if (ack_accept && ack_held && !ack_pop) begin
      ack_skid <= ack_data[33:0];
    end
  end

  // --------------------------------------------------------------------------
  // Queues of new heads, timeouts and rewinds
  // --------------------------------------------------------------------------

  logic [1:0] head_count;
  op_t        head_entry [2];
  logic       head_pop;

  assign head_ready = head_count != 2'd2;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_count <= 2'd0;
    end else begin
      head_count <= head_count + 2'(head_valid && head_ready) - 2'(head_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (head_pop) begin
      head_entry[0] <= head_entry[1];
    end
    if (head_valid && head_ready) begin
      head_entry[1'(head_count - 2'(head_pop))] <= '{kind: OP_HEAD, qp: head_qp, psn: head_psn, desc: head_desc};
    end
  end

  logic flush_held;
  qp_t  flush_qp;
  logic flush_pop;

  assign flush_request_ready = !flush_held;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush_held <= 1'b0;
    end else if (flush_request_valid && !flush_held) begin
      flush_held <= 1'b1;
    end else if (flush_pop) begin
      flush_held <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (flush_request_valid && !flush_held) begin
      flush_qp <= flush_request_qp;
    end
  end

  logic timeout_held;
  qp_t  timeout_qp;
  logic timeout_push;
  qp_t  timeout_push_qp;
  logic timeout_pop;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      timeout_held <= 1'b0;
    end else if (timeout_push) begin
      timeout_held <= 1'b1;
    end else if (timeout_pop) begin
      timeout_held <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (timeout_push) begin
      timeout_qp <= timeout_push_qp;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: choose an operation and read its QP record
  // --------------------------------------------------------------------------

  logic       stage2_valid;
  op_t        stage2_op;
  logic       stage2_advance;
  logic       select_valid;
  op_t        select_op;
  logic       head_turn;
  logic       scan_urgent;
  logic       scan_bank;
  logic       issue;
  logic [1:0] ack_type;

  // Rewinds first, then timeouts, then new heads and ACKs in turn
  assign ack_type = ack_head[33:32];

  always_comb begin
    select_valid = 1'b1;
    flush_pop    = 1'b0;
    head_pop     = 1'b0;
    ack_pop      = 1'b0;
    timeout_pop  = 1'b0;
    select_op    = '{kind: OP_ACK, qp: ack_head[31:24], psn: ack_head[23:0], desc: '0};
    if (ack_type == ACK_TYPE_NAK) begin
      select_op.kind = OP_NAK;
    end else if (ack_type != ACK_TYPE_ACK) begin
      select_op.kind = OP_DROP;
    end
    if (flush_held) begin
      select_op = '{kind: OP_REWIND, qp: flush_qp, psn: '0, desc: '0};
      flush_pop = issue;
    end else if (timeout_held) begin
      select_op   = '{kind: OP_TIMEOUT, qp: timeout_qp, psn: '0, desc: '0};
      timeout_pop = issue;
    end else if (head_count != 2'd0 && (head_turn || !ack_held)) begin
      select_op = head_entry[0];
      head_pop  = issue;
    end else if (ack_held) begin
      ack_pop   = issue;
    end else begin
      select_valid = 1'b0;
    end
  end

  // The timeout scan takes the bank after 15 cycles of waiting, the replay
  // engine after 3
  assign issue         = select_valid && (!stage2_valid || stage2_advance) && !clearing
                      && !(scan_urgent && scan_bank == select_op.qp[0])
                      && !(replay_read_urgent && replay_read_qp[0] == select_op.qp[0]);
  assign qp_read_valid = issue;
  assign qp_read_qp    = select_op.qp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_turn <= 1'b0;
    end else if (head_pop) begin
      head_turn <= 1'b0;
    end else if (ack_pop) begin
      head_turn <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: decide with the record, the jobs in flight and the engine's copy
  // --------------------------------------------------------------------------

  logic       stage2_first;
  qp_record_t stage2_saved;
  qp_record_t record;
  logic [1:0] job_count;
  job_t       job [2];
  logic       job_push;
  job_t       job_new;
  logic       final_write;
  qp_record_t final_data;
  qp_t        final_qp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
    end else begin
      if (issue) begin
        stage2_valid <= 1'b1;
        stage2_first <= 1'b1;
      end else if (stage2_advance) begin
        stage2_valid <= 1'b0;
      end else begin
        stage2_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      stage2_op <= select_op;
    end
  end

  // The record as read, kept up to date with later writes while it waits
  always_comb begin
    record = stage2_first ? qp_read_data : stage2_saved;
    if (final_write && final_qp == stage2_op.qp) begin
      record.head       = final_data.head;
      record.head_valid = final_data.head_valid;
      record.una        = final_data.una;
      record.retry      = final_data.retry;
      record.state      = final_data.state;
    end
  end

  always_ff @(posedge clock) begin
    stage2_saved <= record;
    if (replay_write_valid && replay_write_qp == stage2_op.qp) begin
      stage2_saved.next_low <= replay_write_next_low;
    end
    if (pass_write_valid && pass_write_qp == stage2_op.qp) begin
      stage2_saved.next_low <= pass_write_next_low;
    end
  end

  // Fields after the youngest job in flight on the same QP
  logic       inflight;
  logic       inflight_unknown;
  psn_t       una;
  logic [2:0] retry;
  logic [1:0] state;

  always_comb begin
    inflight         = 1'b0;
    inflight_unknown = 1'b0;
    una              = record.una;
    retry            = record.retry;
    state            = record.state;
    for (int j = 0; j < 2; j++) begin
      if (2'(j) < job_count && job[j].qp == stage2_op.qp) begin
        inflight = 1'b1;
        una      = job[j].una;
        retry    = job[j].retry;
        state    = job[j].state;
        if (job[j].walk_all && job[j].state == QP_STATE_NORMAL) begin
          inflight_unknown = 1'b1;
        end
      end
    end
    if (flush_held && flush_qp == stage2_op.qp && stage2_op.kind != OP_REWIND) begin
      state = QP_STATE_REWIND;
    end
  end

  // Packets sent and not acknowledged: NEXT_LOW - UNA, where a NEXT_LOW that
  // lags UNA after a flush counts as nothing outstanding.
  logic [10:0] next_low;
  logic [10:0] raw_outstanding;
  logic [10:0] outstanding;

  assign next_low        = serving_valid && serving_qp == stage2_op.qp ? serving_next_low : record.next_low;
  assign raw_outstanding = next_low - una[10:0];
  assign outstanding     = state != QP_STATE_NORMAL || raw_outstanding > 11'd1024 ? 11'd0 : raw_outstanding;

  psn_t   ack_distance;
  psn_t   nak_distance;
  logic   ack_in_window;
  logic   nak_in_window;
  logic   timeout_due;
  logic   at_limit;

  assign ack_distance  = stage2_op.psn - una + 24'd1;
  assign nak_distance  = stage2_op.psn - una;
  assign ack_in_window = ack_distance <= 24'(outstanding);
  assign nak_in_window = state == QP_STATE_NORMAL && nak_distance < 24'(outstanding);
  assign timeout_due   = state == QP_STATE_NORMAL && outstanding != 11'd0;
  assign at_limit      = retry >= retry_limit;

  // Decision
  logic stage2_done;
  logic stage2_drop;
  logic stage2_nak_head;
  logic fast;

  always_comb begin
    job_new = '{qp: stage2_op.qp, walk_all: 1'b0, count: '0, head: record.head,
                head_valid: record.head_valid, una: una, retry: retry, state: state,
                write: 1'b0, replay: 1'b0, flush_event: 1'b0};
    stage2_done     = 1'b0;
    stage2_drop     = 1'b0;
    stage2_nak_head = 1'b0;
    case (stage2_op.kind)
      OP_ACK: begin
        if (!ack_in_window) begin
          stage2_drop = 1'b1;
        end else if (ack_distance == 24'd0) begin
          stage2_done = 1'b1;
        end else begin
          job_new.count = 11'(ack_distance);
          job_new.una   = stage2_op.psn + 24'd1;
          job_new.retry = 3'd0;
          job_new.write = 1'b1;
        end
      end
      OP_NAK: begin
        if (!nak_in_window) begin
          stage2_drop = 1'b1;
        end else if (nak_distance == 24'd0 && !inflight) begin
          stage2_nak_head = 1'b1;
        end else begin
          job_new.count  = 11'(nak_distance);
          job_new.una    = stage2_op.psn;
          job_new.retry  = nak_distance == 24'd0 ? retry : 3'd0;
          job_new.write  = 1'b1;
          job_new.replay = 1'b1;
        end
      end
      OP_TIMEOUT: begin
        if (!timeout_due) begin
          stage2_done = 1'b1;
        end else if (!at_limit) begin
          job_new.retry  = retry + 3'd1;
          job_new.write  = 1'b1;
          job_new.replay = 1'b1;
        end else begin
          job_new.walk_all    = 1'b1;
          job_new.retry       = 3'd0;
          job_new.write       = 1'b1;
          job_new.flush_event = 1'b1;
        end
      end
      OP_HEAD: begin
        job_new.head       = stage2_op.desc;
        job_new.head_valid = 1'b1;
        job_new.una        = stage2_op.psn;
        job_new.retry      = 3'd0;
        job_new.state      = QP_STATE_NORMAL;
        job_new.write      = 1'b1;
      end
      OP_REWIND: begin
        job_new.walk_all = 1'b1;
        job_new.retry    = 3'd0;
        job_new.state    = QP_STATE_REWIND;
        job_new.write    = 1'b1;
      end
      default: begin
        stage2_drop = 1'b1;
      end
    endcase
  end

  // A NAK at the head finishes here with a replay request. The head
  // descriptor was read for it already, so the engine can start at once.
  logic walker_request;

  assign fast           = stage2_nak_head && stage2_first && engine_idle && record.head_valid;
  assign probe_valid    = stage2_valid && stage2_first && stage2_op.kind == OP_NAK && engine_idle;
  assign probe_qp       = stage2_op.qp;
  assign job_push       = stage2_valid && !stage2_done && !stage2_drop && !stage2_nak_head
                       && !inflight_unknown && job_count != 2'd2;
  assign stage2_advance = stage2_valid
                       && (stage2_done || stage2_drop || job_push || (stage2_nak_head && !walker_request));

  assign dropped_ack = stage2_valid && stage2_drop;

  // --------------------------------------------------------------------------
  // Walker: one descriptor a cycle from the head along next
  // --------------------------------------------------------------------------

  logic        walking;
  desc_t       cursor;
  logic        cursor_valid;
  logic [10:0] remaining;
  logic [10:0] walked;
  logic        active;
  job_t        current;
  logic        retire_now;
  logic        walk_stall;
  logic        walk_end;
  logic        job_pop;
  desc_t       walk_desc;
  logic        walk_desc_valid;
  logic [10:0] walk_remaining;

  assign active  = job_count != 2'd0;
  assign current = job[0];

  // The first cycle of a job takes its head; later cycles follow the walk
  assign walk_desc       = walking ? cursor       : current.head;
  assign walk_desc_valid = walking ? cursor_valid : current.head_valid;
  assign walk_remaining  = walking ? remaining    : current.count;

  // Retiring the tail waits while ingress may link a packet behind it
  assign walk_stall = linking_valid && linking_qp == current.qp && !retire_next_valid;

  // A flush waits until the event register is free, so it never stops halfway
  logic event_blocked;

  assign event_blocked = current.flush_event && event_valid;

  // A walk of the whole QP waits for the packet boundary of ingress, so a
  // packet of the QP that is still coming in is linked and retired with the
  // rest instead of becoming a new head behind the flush
  logic receiving_blocked;

  assign receiving_blocked = current.walk_all && receiving_valid && receiving_qp == current.qp;
  assign retire_now    = active && walk_desc_valid && !walk_stall && reclaim_ready && !event_blocked
                      && !receiving_blocked && (current.walk_all || walk_remaining != 11'd0);

  // A job ends when nothing is left to retire, or at the end of the chain
  always_comb begin
    walk_end = 1'b0;
    if (active) begin
      if (!walk_desc_valid) begin
        walk_end = 1'b1;
      end else if (retire_now) begin
        walk_end = current.walk_all ? !retire_next_valid : walk_remaining == 11'd1;
      end else if (!current.walk_all && walk_remaining == 11'd0) begin
        walk_end = 1'b1;
      end
    end
  end

  assign retire_valid     = retire_now;
  assign retire_desc      = walk_desc;
  assign retire_qp        = current.qp;
  assign retire_last      = !retire_next_valid;
  assign retire_next_desc = walk_desc;

  // Final record write, the request to the engine and the flush event

  always_comb begin
    final_data            = '0;
    final_data.head       = retire_now ? retire_next : walk_desc;
    final_data.head_valid = retire_now ? retire_next_valid : walk_desc_valid;
    final_data.una        = current.walk_all && current.state == QP_STATE_NORMAL
                          ? current.una + 24'(walking ? walked : 11'd0) + 24'(retire_now)
                          : current.una;
    final_data.retry      = current.retry;
    final_data.state      = current.state;
  end

  assign job_pop         = walk_end && !event_blocked;
  assign final_write     = job_pop && current.write;
  assign final_qp        = current.qp;
  assign walker_request  = job_pop && current.replay;
  assign flush_done      = job_pop && current.walk_all && current.state == QP_STATE_REWIND;

  assign qp_write_valid = final_write;
  assign qp_write_qp    = final_qp;
  assign qp_write_data  = final_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walking <= 1'b0;
    end else if (job_pop) begin
      walking <= 1'b0;
    end else if (active && !walk_end) begin
      walking <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (active && !walking) begin
      cursor       <= current.head;
      cursor_valid <= current.head_valid;
      remaining    <= current.count;
      walked       <= '0;
    end
    if (retire_now) begin
      cursor       <= retire_next;
      cursor_valid <= retire_next_valid;
      remaining    <= walk_remaining - 11'd1;
      walked       <= (walking ? walked : 11'd0) + 11'd1;
    end
  end

  // Job queue, entry 0 under way. Queued jobs take the head that a job of
  // the same QP writes before them.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      job_count <= 2'd0;
    end else begin
      job_count <= job_count + 2'(job_push) - 2'(job_pop);
    end
  end

  job_t next_job [2];

  always_comb begin
    next_job[0] = job_pop ? job[1] : job[0];
    next_job[1] = job[1];
    for (int j = 0; j < 2; j++) begin
      if (final_write && next_job[j].qp == final_qp) begin
        next_job[j].head       = final_data.head;
        next_job[j].head_valid = final_data.head_valid;
      end
    end
    if (job_push) begin
      next_job[1'(job_count - 2'(job_pop))] = job_new;
    end
  end

  always_ff @(posedge clock) begin
    job[0] <= next_job[0];
    job[1] <= next_job[1];
  end

  // --------------------------------------------------------------------------
  // Requests to the replay engine and flush events
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_fast  <= 1'b0;
    end else begin
      request_valid <= walker_request || (stage2_valid && stage2_nak_head && !walker_request);
      request_fast  <= !walker_request && stage2_valid && fast;
    end
  end

  always_ff @(posedge clock) begin
    if (walker_request) begin
      request_qp         <= current.qp;
      request_head       <= final_data.head;
      request_head_valid <= final_data.head_valid;
    end else begin
      request_qp         <= stage2_op.qp;
      request_head       <= record.head;
      request_head_valid <= record.head_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else if (job_pop && current.flush_event) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (job_pop && current.flush_event) begin
      event_qp  <= current.qp;
      event_psn <= current.una;
    end
  end

  // A NAK or timeout of the QP that ingress asks about is in the unit, from
  // the NAK's handshake on, so a new packet of the QP is not passed ahead of
  // the replay that it starts
  always_comb begin
    replay_pending = (ack_held && ack_head[33:32] == ACK_TYPE_NAK && ack_head[31:24] == pending_qp)
                  || (ack_skid_valid && ack_skid[33:32] == ACK_TYPE_NAK
                      && ack_skid[31:24] == pending_qp)
                  || (timeout_held && timeout_qp == pending_qp)
                  || (stage2_valid && stage2_op.qp == pending_qp
                      && (stage2_op.kind == OP_NAK || stage2_op.kind == OP_TIMEOUT));
    for (int j = 0; j < 2; j++) begin
      if (2'(j) < job_count && job[j].replay && job[j].qp == pending_qp) begin
        replay_pending = 1'b1;
      end
    end
  end

  // The replay engine rewinds a QP only while no operation of it is queued
  always_comb begin
    quiet = !(stage2_valid && stage2_op.qp == quiet_qp);
    for (int j = 0; j < 2; j++) begin
      if (2'(j) < job_count && job[j].qp == quiet_qp) begin
        quiet = 1'b0;
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (2'(h) < head_count && head_entry[h].qp == quiet_qp) begin
        quiet = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Timeout scan
  // --------------------------------------------------------------------------

  logic [QPS-1:0] progress;
  logic [2:0]     idle [QPS];
  qp_t            scan_position;
  logic [7:0]     scan_timer;
  logic           scan_due;
  logic           scan_reading;
  logic [3:0]     scan_wait;
  logic [QPS-1:0] progress_set;
  logic [QPS-1:0] progress_clear;

  assign scan_read_valid = scan_due && !clearing;
  assign scan_read_qp    = scan_position;
  assign scan_bank       = scan_position[0];
  assign scan_urgent     = scan_wait == 4'd15;
  assign scan_read_urgent = scan_urgent;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scan_position <= '0;
      scan_timer    <= 8'd0;
      scan_due      <= 1'b0;
      scan_reading  <= 1'b0;
      scan_wait     <= 4'd0;
    end else begin
      scan_reading <= scan_read_valid && scan_read_grant;
      if (scan_read_valid && scan_read_grant) begin
        scan_due      <= 1'b0;
        scan_wait     <= 4'd0;
        scan_position <= scan_position + 8'd1;
      end else if (scan_due) begin
        scan_wait <= scan_wait == 4'd15 ? scan_wait : scan_wait + 4'd1;
      end
      // One QP every ROUND_CYCLES / 256 cycles
      if (!scan_due) begin
        if (scan_timer + 8'd1 >= round_steps) begin
          scan_timer <= 8'd0;
          scan_due   <= 1'b1;
        end else begin
          scan_timer <= scan_timer + 8'd1;
        end
      end
    end
  end

  // The visit, one cycle after the read
  qp_t         visit_qp;
  logic [10:0] visit_raw;
  logic        visit_outstanding;
  logic        visit_idle;
  logic [2:0]  visit_count;

  always_ff @(posedge clock) begin
    if (scan_read_valid && scan_read_grant) begin
      visit_qp <= scan_position;
    end
  end

  assign visit_raw         = (serving_valid && serving_qp == visit_qp ? serving_next_low : scan_read_next_low)
                           - scan_read_una;
  assign visit_outstanding = scan_read_state == QP_STATE_NORMAL && visit_raw != 11'd0 && visit_raw <= 11'd1024;
  assign visit_idle        = visit_outstanding && !progress[visit_qp];
  assign visit_count       = idle[visit_qp] + 3'd1;

  // A timeout waits for the queue; the count stays so the next visit retries
  assign timeout_push    = scan_reading && visit_idle && visit_count >= timeout_rounds && !timeout_held;
  assign timeout_push_qp = visit_qp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int q = 0; q < QPS; q++) begin
        idle[q] <= 3'd0;
      end
    end else if (scan_reading) begin
      if (!visit_idle || timeout_push) begin
        idle[visit_qp] <= 3'd0;
      end else if (visit_count < timeout_rounds) begin
        idle[visit_qp] <= visit_count;
      end
    end
  end

  // ACK progress since the last visit
  always_comb begin
    progress_set   = '0;
    progress_clear = '0;
    progress_set[current.qp] = retire_now && current.state == QP_STATE_NORMAL && !current.walk_all;
    progress_clear[visit_qp] = scan_reading;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      progress <= '0;
    end else begin
      progress <= (progress & ~progress_clear) | progress_set;
    end
  end

endmodule
