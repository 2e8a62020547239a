// ----------------------------------------------------------------------------
// rpb_ack_nak.sv  ACK window, retire walk, NAK and timeout triggers
// ----------------------------------------------------------------------------

module rpb_ack_nak
  import rpb_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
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
  output logic        qp_write_trim,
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
  input  logic        retire_next_pages,
  output logic        retire_pages,
  input  logic        reclaim_ready,
  input  logic        link_valid,
  input  desc_t       link_desc,
  input  logic        pages_clear_valid,
  input  desc_t       pages_clear_desc,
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
  input  qp_t         ahead_qp,
  output logic        replay_ahead,
  output logic        probe_valid,
  output qp_t         probe_qp,
  output logic        request_valid,
  output qp_t         request_qp,
  output desc_t       request_head,
  output logic        request_head_valid,
  output logic        request_fast,
  input  logic        flush_request_valid,
  input  qp_t         flush_request_qp,
  input  logic        flush_request_trim,
  input  logic        flush_request_single,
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

  // Decided operation, as the walker carries it out. A job with head_given
  // starts from its own head and never takes the head of an older job.
  typedef struct packed {
    qp_t         qp;
    logic        walk_all;
    logic [10:0] count;
    desc_t       head;
    logic        head_valid;
    logic        head_given;
    psn_t        una;
    logic [2:0]  retry;
    logic [1:0]  state;
    logic        write;
    logic        replay;
    logic        flush_event;
    logic        trim;
  } job_t;

  localparam int JOBS = 6;

  typedef logic [2:0] slot_t;

  function automatic slot_t slot_after(input slot_t slot);
    return slot == slot_t'(JOBS - 1) ? slot_t'(0) : slot + slot_t'(1);
  endfunction

  // --------------------------------------------------------------------------
  // ACK input skid buffer: ack_ready comes straight from a flop
  // --------------------------------------------------------------------------

  logic        ack_held;
  logic [33:0] ack_head;
  logic        ack_skid_valid;
  logic [33:0] ack_skid;
  logic        ack_accept;
  logic        ack_pop;

  assign ack_ready  = !ack_skid_valid && !clearing && reset_n;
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
  logic flush_trim;
  logic flush_single;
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
      flush_qp   <= flush_request_qp;
      flush_trim   <= flush_request_trim;
      flush_single <= flush_request_single;
    end
  end

  // A round of 256 visits can find every QP due, so the queue takes a
  // timeout in every cycle. A visit that finds it full keeps its idle count.
  localparam int TIMEOUTS = 4;

  logic [2:0] timeout_count;
  qp_t        timeout_entry [TIMEOUTS];
  logic       timeout_held;
  qp_t        timeout_qp;
  logic       timeout_room;
  logic       timeout_push;
  qp_t        timeout_push_qp;
  logic       timeout_pop;

  assign timeout_held = timeout_count != 3'd0;
  assign timeout_qp   = timeout_entry[0];
  assign timeout_room = timeout_count != 3'(TIMEOUTS);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      timeout_count <= 3'd0;
    end else begin
      timeout_count <= timeout_count + 3'(timeout_push) - 3'(timeout_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (timeout_pop) begin
      for (int t = 0; t < TIMEOUTS - 1; t++) begin
        timeout_entry[t] <= timeout_entry[t+1];
      end
    end
    if (timeout_push) begin
      timeout_entry[2'(timeout_count - 3'(timeout_pop))] <= timeout_push_qp;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline and job queue registers
  // --------------------------------------------------------------------------

  // Read stage R issues the QP read, F receives the record, D1 resolves the
  // fields left by older operations and D2 decides
  logic       f_valid;
  op_t        f_op;
  logic       d1_valid;
  op_t        d1_op;
  logic       d1_fast;
  logic       d1_walked;
  qp_record_t d1_saved;
  logic       d2_valid;
  op_t        d2_op;
  logic       d2_fast;
  desc_t      d2_saved_head;
  logic       d2_saved_head_valid;
  logic [10:0] d2_saved_next_low;
  psn_t       d2_una;
  logic [2:0] d2_retry;
  logic [1:0] d2_state;
  logic       d2_rewound;

  // Job queue, a ring with the walked job at job_read
  job_t       job [JOBS];
  slot_t      job_read;
  slot_t      job_read_next;
  slot_t      job_write;
  slot_t      job_write_next;
  logic [2:0] job_count;
  logic [JOBS-1:0] job_valid;
  slot_t      job_order [JOBS];
  logic       job_push;
  logic       rewind_push;
  job_t       rewind_job;
  logic       job_pop;
  job_t       job_new;
  job_t       current;

  always_comb begin
    job_order[0] = job_read;
    for (int k = 1; k < JOBS; k++) begin
      job_order[k] = slot_after(job_order[k-1]);
    end
  end


  // --------------------------------------------------------------------------
  // Stage R: choose an operation and read its QP record
  // --------------------------------------------------------------------------

  logic       select_valid;
  op_t        select_op;
  logic       head_turn;
  logic       scan_urgent;
  logic       scan_bank;
  logic       issue;
  logic       room;
  logic       flush_blocked;
  logic [1:0] ack_type;

  // Rewinds first, then timeouts, then new heads and ACKs in turn. A waiting
  // head or ACK is let in after three timeouts in a row, so a long run of
  // due QPs does not hold an accepted ACK back.
  logic [1:0] timeout_streak;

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
    end else if (timeout_held && !(timeout_streak == 2'd3 && (head_count != 2'd0 || ack_held))) begin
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

  // Every operation in flight may add a job, so one is issued only while the
  // queue has room for all of them. A timeout may turn into a flush walk,
  // whose end PSN is known only when it ends, so no operation of its QP
  // follows it until it is decided and walked.
  assign room = 4'(job_count) + 4'(f_valid) + 4'(d1_valid) + 4'(d2_valid) < 4'(JOBS);

  always_comb begin
    flush_blocked = (f_valid && f_op.kind == OP_TIMEOUT && f_op.qp == select_op.qp)
                 || (d1_valid && d1_op.kind == OP_TIMEOUT && d1_op.qp == select_op.qp)
                 || (d2_valid && d2_op.kind == OP_TIMEOUT && d2_op.qp == select_op.qp);
    for (int e = 0; e < JOBS; e++) begin
      if (job_valid[e] && job[e].walk_all && job[e].state == QP_STATE_NORMAL && job[e].qp == select_op.qp) begin
        flush_blocked = 1'b1;
      end
    end
  end

  // The timeout scan takes the bank after 15 cycles of waiting, the replay
  // engine after 3
  assign issue         = select_valid && room && !flush_blocked && !clearing
                      && !(scan_urgent && scan_bank == select_op.qp[0])
                      && !(replay_read_urgent && replay_read_qp[0] == select_op.qp[0]);
  assign qp_read_valid = issue;
  assign qp_read_qp    = select_op.qp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      timeout_streak <= 2'd0;
    end else if (head_pop || ack_pop) begin
      timeout_streak <= 2'd0;
    end else if (timeout_pop && timeout_streak != 2'd3) begin
      timeout_streak <= timeout_streak + 2'd1;
    end
  end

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
  // Stage F: the record arrives; the fast decision for a NAK at the head
  // --------------------------------------------------------------------------

  qp_record_t f_record;
  logic       f_inflight;
  logic [1:0] f_state;
  logic [10:0] f_next_low;
  logic [10:0] f_psn_next;
  logic       f_fast;
  logic       f_trim;
  logic       f_single;
  logic       walker_request;
  desc_t      end_head;
  logic       end_head_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      f_op       <= select_op;
      f_psn_next <= select_op.psn[10:0] + 11'd1;
      f_trim     <= flush_held && flush_trim;
      f_single   <= flush_held && flush_single;
    end
  end

  // A record write leaving in this cycle is newer than the read
  always_comb begin
    f_record = qp_read_data;
    if (qp_write_valid && qp_write_qp == f_op.qp) begin
      f_record.head       = qp_write_data.head;
      f_record.head_valid = qp_write_data.head_valid;
      f_record.una        = qp_write_data.una;
      f_record.retry      = qp_write_data.retry;
      f_record.state      = qp_write_data.state;
    end
  end

  always_comb begin
    f_inflight = (d1_valid && d1_op.qp == f_op.qp) || (d2_valid && d2_op.qp == f_op.qp);
    for (int e = 0; e < JOBS; e++) begin
      if (job_valid[e] && job[e].qp == f_op.qp) begin
        f_inflight = 1'b1;
      end
    end
  end

  // At the head the NAK PSN equals UNA, so it stands in for UNA in the
  // outstanding count and keeps the record's UNA off that subtraction. One
  // to 1,024 packets are outstanding exactly when NEXT_LOW - PSN - 1 is
  // below 1,024, with PSN + 1 taken from a flop.
  assign f_state    = flush_held && flush_qp == f_op.qp ? QP_STATE_REWIND : f_record.state;
  assign f_next_low = serving_valid && serving_qp == f_op.qp ? serving_next_low : f_record.next_low;
  assign f_fast     = f_valid && f_op.kind == OP_NAK && engine_idle && !f_inflight
                   && f_state == QP_STATE_NORMAL && f_record.head_valid && f_record.una == f_op.psn
                   && 11'(f_next_low - f_psn_next) < 11'd1024;

  // A rewind is queued from here. No operation of its QP is in flight when
  // it is requested, and any that follows is dropped, so it may pass the
  // operations of other QPs in D1 and D2.
  // A trim retires every descriptor of the QP but its head, which keeps the
  // request's fields, and the later rewind of a trimmed QP retires that head
  // alone. Its head's next flag is stale, so it must not be followed.
  assign rewind_push = f_valid && f_op.kind == OP_REWIND;
  assign rewind_job  = '{qp: f_op.qp, walk_all: !f_single, count: 11'd1,
                         head: f_record.head, head_valid: f_record.head_valid, head_given: 1'b0,
                         una: f_record.una, retry: 3'd0, state: QP_STATE_REWIND, write: 1'b1,
                         replay: 1'b0, flush_event: 1'b0, trim: f_trim};

  // The head descriptor is read for every NAK while the engine is idle
  assign probe_valid = f_valid && f_op.kind == OP_NAK && engine_idle;
  assign probe_qp    = f_op.qp;

  // Record with the NEXT_LOW writes of this cycle, for the next stage
  function automatic logic [10:0] next_low_after(input logic [10:0] saved, input qp_t qp);
    logic [10:0] result;
    result = saved;
    if (replay_write_valid && replay_write_qp == qp) begin
      result = replay_write_next_low;
    end
    if (pass_write_valid && pass_write_qp == qp) begin
      result = pass_write_next_low;
    end
    return result;
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= f_valid && f_op.kind != OP_REWIND;
    end
  end

  always_ff @(posedge clock) begin
    d1_op    <= f_op;
    d1_fast   <= f_fast;
    d1_walked <= walker_request;
    d1_saved          <= f_record;
    d1_saved.next_low <= next_low_after(f_record.next_low, f_op.qp);
  end

  // --------------------------------------------------------------------------
  // Stage D1: fields after the youngest older operation of the same QP
  // --------------------------------------------------------------------------

  qp_record_t d1_record;
  psn_t       d1_una;
  logic [2:0] d1_retry;
  logic [1:0] d1_state;

  always_comb begin
    d1_record = d1_saved;
    if (qp_write_valid && qp_write_qp == d1_op.qp) begin
      d1_record.head       = qp_write_data.head;
      d1_record.head_valid = qp_write_data.head_valid;
      d1_record.una        = qp_write_data.una;
      d1_record.retry      = qp_write_data.retry;
      d1_record.state      = qp_write_data.state;
    end
  end

  // Queued jobs, oldest first, then the operation decided in D2 now
  always_comb begin
    d1_una   = d1_record.una;
    d1_retry = d1_record.retry;
    d1_state = d1_record.state;
    for (int k = 0; k < JOBS; k++) begin
      if (3'(k) < job_count && job[job_order[k]].qp == d1_op.qp) begin
        d1_una   = job[job_order[k]].una;
        d1_retry = job[job_order[k]].retry;
        d1_state = job[job_order[k]].state;
      end
    end
    if (d2_valid && d2_op.qp == d1_op.qp) begin
      d1_una   = job_new.una;
      d1_retry = job_new.retry;
      d1_state = job_new.state;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clock) begin
    d2_op    <= d1_op;
    d2_fast  <= d1_fast && !d1_walked;
    d2_saved_head       <= d1_record.head;
    d2_saved_head_valid <= d1_record.head_valid;
    d2_saved_next_low   <= serving_valid && serving_qp == d1_op.qp
                         ? serving_next_low
                         : next_low_after(d1_record.next_low, d1_op.qp);
    d2_una   <= d1_una;
    d2_retry <= d1_retry;
    d2_state <= d1_state;
    d2_rewound <= f_valid && f_op.kind == OP_REWIND && f_op.qp == d1_op.qp;
  end

  // --------------------------------------------------------------------------
  // Stage D2: window checks and the decision
  // --------------------------------------------------------------------------

  desc_t      d2_head;
  logic       d2_head_valid;
  logic [1:0] state;

  always_comb begin
    d2_head       = d2_saved_head;
    d2_head_valid = d2_saved_head_valid;
    if (qp_write_valid && qp_write_qp == d2_op.qp) begin
      d2_head       = qp_write_data.head;
      d2_head_valid = qp_write_data.head_valid;
    end
  end

  // From a rewind request on, the QP's ACKs and NAKs are dropped. A rewind
  // queued before D1 looked is in d2_state already.
  assign state = ((flush_held && flush_qp == d2_op.qp) || (f_valid && f_op.kind == OP_REWIND && f_op.qp == d2_op.qp)
                 || d2_rewound) && d2_op.kind != OP_REWIND
               ? QP_STATE_REWIND : d2_state;

  // Packets sent and not acknowledged: NEXT_LOW - UNA, where a NEXT_LOW that
  // lags UNA after a flush counts as nothing outstanding.
  logic [10:0] next_low;
  logic [10:0] raw_outstanding;
  logic [10:0] outstanding;

  // The engine's copy is taken a cycle early. It lags by at most the frame
  // written in the last cycle, which no ACK can have reached yet.
  assign next_low        = d2_saved_next_low;
  assign raw_outstanding = next_low - d2_una[10:0];
  assign outstanding     = state != QP_STATE_NORMAL || raw_outstanding > 11'd1024 ? 11'd0 : raw_outstanding;

  psn_t   ack_distance;
  psn_t   nak_distance;
  logic   ack_in_window;
  logic   nak_in_window;
  logic   timeout_due;
  logic   at_limit;

  assign ack_distance  = d2_op.psn - d2_una + 24'd1;
  assign nak_distance  = d2_op.psn - d2_una;
  assign ack_in_window = ack_distance <= 24'(outstanding);
  assign nak_in_window = state == QP_STATE_NORMAL && nak_distance < 24'(outstanding);
  assign timeout_due   = state == QP_STATE_NORMAL && outstanding != 11'd0;
  assign at_limit      = d2_retry >= retry_limit;

  // A NAK at the head that was not taken fast becomes a job that retires
  // nothing and hands the QP to the engine at its head
  logic d2_done;
  logic d2_drop;

  always_comb begin
    job_new = '{qp: d2_op.qp, walk_all: 1'b0, count: '0, head: d2_head,
                head_valid: d2_head_valid, head_given: 1'b0, una: d2_una, retry: d2_retry,
                state: state, write: 1'b0, replay: 1'b0, flush_event: 1'b0, trim: 1'b0};
    d2_done = 1'b0;
    d2_drop = 1'b0;
    case (d2_op.kind)
      OP_ACK: begin
        if (!ack_in_window) begin
          d2_drop = 1'b1;
        end else if (ack_distance == 24'd0) begin
          d2_done = 1'b1;
        end else begin
          job_new.count = 11'(ack_distance);
          job_new.una   = d2_op.psn + 24'd1;
          job_new.retry = 3'd0;
          job_new.write = 1'b1;
        end
      end
      OP_NAK: begin
        if (d2_fast) begin
          d2_done = 1'b1;
        end else if (!nak_in_window) begin
          d2_drop = 1'b1;
        end else begin
          job_new.count  = 11'(nak_distance);
          job_new.una    = d2_op.psn;
          job_new.retry  = nak_distance == 24'd0 ? d2_retry : 3'd0;
          job_new.write  = nak_distance != 24'd0;
          job_new.replay = 1'b1;
        end
      end
      OP_TIMEOUT: begin
        if (!timeout_due) begin
          d2_done = 1'b1;
        end else if (!at_limit) begin
          job_new.retry  = d2_retry + 3'd1;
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
        job_new.head       = d2_op.desc;
        job_new.head_valid = 1'b1;
        job_new.head_given = 1'b1;
        job_new.una        = d2_op.psn;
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
        d2_drop = 1'b1;
      end
    endcase
  end

  assign job_push = d2_valid && !d2_done && !d2_drop;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dropped_ack <= 1'b0;
    end else begin
      dropped_ack <= d2_valid && d2_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Walker: one descriptor a cycle from the head along next
  // --------------------------------------------------------------------------

  // The cursor is loaded when a job becomes current, so the descriptor
  // lookup starts from a flop
  desc_t       cursor;
  logic        cursor_valid;
  logic [10:0] remaining;
  psn_t        una_walked;
  logic        active;
  logic        loaded;
  logic        retire_now;
  logic        skip_first;
  desc_t       kept_head;
  logic        walk_stall;
  logic        walk_end;

  assign active = loaded;

  // The table reads the arrays alone. The link and pages clear that reach
  // them a cycle late are matched against the cursor here, from flops and
  // beside the read, so that only the cursor reaches the 1,024-way
  // selections. A link that lands behind the cursor holds the step for a
  // cycle, until the array has it, so the read data pass no select.
  logic  link_seen;
  desc_t link_seen_desc;
  logic  clear_seen;
  desc_t clear_seen_desc;
  logic  cursor_linked;
  desc_t next_desc;
  logic  next_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      link_seen  <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      link_seen  <= link_valid;
      clear_seen <= pages_clear_valid;
    end
  end

  always_ff @(posedge clock) begin
    link_seen_desc  <= link_desc;
    clear_seen_desc <= pages_clear_desc;
  end

  assign cursor_linked = link_seen && link_seen_desc == cursor;
  assign next_desc     = retire_next;
  assign next_valid    = retire_next_valid;
  assign retire_pages  = retire_next_pages && !(clear_seen && clear_seen_desc == cursor);

  // Retiring the tail waits while ingress may link a packet behind it
  logic linking_here;

  assign linking_here = linking_valid && linking_qp == current.qp;
  assign walk_stall   = linking_here && !next_valid;

  // A flush waits until the event register is free, so it never stops halfway
  logic event_blocked;

  assign event_blocked = current.flush_event && event_valid;

  // A walk of the whole QP waits for the packet boundary of ingress, so a
  // packet of the QP that is still coming in is linked and retired with the
  // rest instead of becoming a new head behind the flush
  logic receiving_blocked;

  assign receiving_blocked = current.walk_all && receiving_valid && receiving_qp == current.qp;
  // The next flag and the next descriptor come out of the 1,024-way
  // selection last. Each decision of the step is formed from flops for
  // both values of the flag, and the flag picks one at the end, so that
  // the loop from the cursor back to the cursor passes the selection and
  // two multiplexers. The kept nets hold that structure through synthesis.
  logic retire_base;
  logic idle_end;
  (* keep *) logic retire_if_next;
  (* keep *) logic retire_if_last;
  (* keep *) logic end_if_next;
  (* keep *) logic end_if_last;

  assign retire_base    = active && cursor_valid && !cursor_linked && reclaim_ready
                       && !event_blocked && !receiving_blocked
                       && (current.walk_all || remaining != 11'd0);
  assign retire_if_next = retire_base;
  assign retire_if_last = retire_base && !linking_here;
  assign retire_now     = next_valid ? retire_if_next : retire_if_last;

  // A job ends when nothing is left to retire, or at the end of the chain
  assign idle_end    = active && (!cursor_valid || (!current.walk_all && remaining == 11'd0));
  assign end_if_next = retire_if_next ? !current.walk_all && remaining == 11'd1 : idle_end;
  assign end_if_last = retire_if_last ? current.walk_all || remaining == 11'd1 : idle_end;
  assign walk_end    = next_valid ? end_if_next : end_if_last;

  assign job_pop        = walk_end && !event_blocked;
  assign walker_request = job_pop && current.replay;
  assign end_head       = retire_now ? next_desc : cursor;
  assign end_head_valid = retire_now ? next_valid : cursor_valid;

  assign retire_valid     = retire_now && !skip_first;
  assign retire_desc      = cursor;
  assign retire_qp        = current.qp;
  assign retire_last      = !next_valid;
  assign retire_next_desc = cursor;

  // The next job starts where a job of the same QP before it ended, or from
  // its own head with the record write of this cycle applied. A job that
  // reaches an idle walker is loaded in the cycle after its push, except a
  // rewind that meets an empty D2, whose refetch waits for its walk.
  job_t  start_job;
  logic  start_load;
  logic  rewind_first;
  logic  start_continues;
  desc_t start_head;
  logic  start_head_valid;

  assign rewind_first    = rewind_push && !d2_valid && job_count == 3'd0;
  assign start_job       = loaded ? job[job_read_next] : rewind_first ? rewind_job : job[job_read];
  assign start_load      = loaded ? job_pop && job_count >= 3'd2 : job_count != 3'd0 || rewind_first;
  assign start_continues = loaded && start_job.qp == current.qp && !start_job.head_given;

  // The head of a job that does not continue the walk
  always_comb begin
    start_head       = start_job.head;
    start_head_valid = start_job.head_valid;
    if (qp_write_valid && qp_write_qp == start_job.qp && !start_job.head_given) begin
      start_head       = qp_write_data.head;
      start_head_valid = qp_write_data.head_valid;
    end
  end

  // The cursor takes the next descriptor when the step retires, unless a
  // job that starts afresh replaces it. A job that continues the walk
  // starts where the step leaves the cursor. Both choices are formed for
  // each value of the next flag, as above.
  logic      load_if_next;
  logic      load_if_last;
  logic      fresh_if_next;
  logic      fresh_if_last;
  (* keep *) logic take_if_next;
  (* keep *) logic take_if_last;
  (* keep *) logic other_valid_if_next;
  (* keep *) logic other_valid_if_last;
  logic      take_next;
  logic      other_valid;
  desc_t     cursor_after;
  logic      cursor_valid_after;

  assign load_if_next  = loaded ? end_if_next && !event_blocked && job_count >= 3'd2
                                : job_count != 3'd0 || rewind_first;
  assign load_if_last  = loaded ? end_if_last && !event_blocked && job_count >= 3'd2
                                : job_count != 3'd0 || rewind_first;
  assign fresh_if_next = load_if_next && !start_continues;
  assign fresh_if_last = load_if_last && !start_continues;
  assign take_if_next  = retire_if_next && !fresh_if_next;
  assign take_if_last  = retire_if_last && !fresh_if_last;
  assign other_valid_if_next = fresh_if_next ? start_head_valid : cursor_valid;
  assign other_valid_if_last = fresh_if_last ? start_head_valid : cursor_valid;

  assign take_next   = next_valid ? take_if_next : take_if_last;
  assign other_valid = next_valid ? other_valid_if_next : other_valid_if_last;

  always_comb begin
    cursor_after       = cursor;
    cursor_valid_after = other_valid;
    if (next_valid ? fresh_if_next : fresh_if_last) begin
      cursor_after = start_head;
    end
    if (take_next) begin
      cursor_after       = next_desc;
      cursor_valid_after = next_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else if (start_load) begin
      loaded <= 1'b1;
    end else if (job_pop) begin
      loaded <= 1'b0;
    end
  end

  // A trim steps past the head without retiring it
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skip_first <= 1'b0;
    end else if (start_load) begin
      skip_first <= start_job.trim;
    end else if (retire_now) begin
      skip_first <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (skip_first && retire_now) begin
      kept_head <= cursor;
    end
  end

  always_ff @(posedge clock) begin
    if (start_load) begin
      current <= start_job;
    end
  end

  always_ff @(posedge clock) begin
    cursor       <= cursor_after;
    cursor_valid <= cursor_valid_after;
    if (start_load) begin
      remaining    <= start_job.count;
      una_walked   <= start_job.una;
    end else if (retire_now) begin
      remaining    <= remaining - 11'd1;
      una_walked   <= una_walked + 24'd1;
    end
  end

  // Job ring
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      job_count     <= 3'd0;
      job_read      <= '0;
      job_read_next <= slot_t'(1);
      job_write      <= '0;
      job_write_next <= slot_t'(1);
    end else begin
      job_count <= job_count + 3'(job_push) + 3'(rewind_push) - 3'(job_pop);
      if (job_pop) begin
        job_read      <= job_read_next;
        job_read_next <= slot_after(job_read_next);
      end
      if (job_push && rewind_push) begin
        job_write      <= slot_after(job_write_next);
        job_write_next <= slot_after(slot_after(job_write_next));
      end else if (job_push || rewind_push) begin
        job_write      <= job_write_next;
        job_write_next <= slot_after(job_write_next);
      end
    end
  end

  // Occupied slots
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      job_valid <= '0;
    end else begin
      for (int e = 0; e < JOBS; e++) begin
        if ((job_push && slot_t'(e) == job_write)
            || (rewind_push && slot_t'(e) == (job_push ? job_write_next : job_write))) begin
          job_valid[e] <= 1'b1;
        end else if (job_pop && slot_t'(e) == job_read) begin
          job_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Queued jobs take the head that an older job of the same QP wrote, one
  // cycle after its write
  always_ff @(posedge clock) begin
    for (int e = 0; e < JOBS; e++) begin
      if (qp_write_valid && job[e].qp == qp_write_qp && !job[e].head_given) begin
        job[e].head       <= qp_write_data.head;
        job[e].head_valid <= qp_write_data.head_valid;
      end
    end
    if (job_push) begin
      job[job_write] <= job_new;
    end
    if (rewind_push) begin
      job[job_push ? job_write_next : job_write] <= rewind_job;
    end
  end

  // Final record write, one cycle after the job ends
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      qp_write_valid <= 1'b0;
      qp_write_trim  <= 1'b0;
      flush_done     <= 1'b0;
    end else begin
      qp_write_valid <= job_pop && current.write;
      qp_write_trim  <= job_pop && current.trim;
      flush_done     <= job_pop && current.state == QP_STATE_REWIND && !current.trim;
    end
  end

  // Loaded in every cycle and read only with qp_write_valid, so the end of
  // the walk, which follows the link read, is no enable here
  always_ff @(posedge clock) begin
    qp_write_qp                <= current.qp;
    qp_write_data              <= '0;
    qp_write_data.head         <= current.trim ? (skip_first ? cursor : kept_head) : end_head;
    qp_write_data.head_valid   <= current.trim
                               || (end_head_valid && (current.walk_all || current.state != QP_STATE_REWIND));
    qp_write_data.una          <= current.walk_all && current.state == QP_STATE_NORMAL
                                ? una_walked + 24'(retire_now)
                                : current.una;
    qp_write_data.retry        <= current.retry;
    qp_write_data.state        <= current.state;
  end

  // --------------------------------------------------------------------------
  // Requests to the replay engine and flush events
  // --------------------------------------------------------------------------

  // A fast NAK gives way to a walker request and is then decided as a job
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_fast  <= 1'b0;
    end else begin
      request_valid <= walker_request || f_fast;
      request_fast  <= !walker_request && f_fast;
    end
  end

  // A walker request takes its head from the record write register, which
  // holds the same end of the walk, so no select follows the link read
  logic  request_walked;
  desc_t fast_head;
  logic  fast_head_valid;

  always_ff @(posedge clock) begin
    request_qp      <= walker_request ? current.qp : f_op.qp;
    request_walked  <= walker_request;
    fast_head       <= f_record.head;
    fast_head_valid <= f_record.head_valid;
  end

  assign request_head       = request_walked ? qp_write_data.head : fast_head;
  assign request_head_valid = request_walked ? qp_write_data.head_valid : fast_head_valid;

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
  // the replay that it starts. Jobs are matched by slot, from their own
  // valid bits.
  always_comb begin
    replay_pending = (ack_held && ack_head[33:32] == ACK_TYPE_NAK && ack_head[31:24] == pending_qp)
                  || (ack_skid_valid && ack_skid[33:32] == ACK_TYPE_NAK
                      && ack_skid[31:24] == pending_qp)
                  || (f_valid && f_op.qp == pending_qp && (f_op.kind == OP_NAK || f_op.kind == OP_TIMEOUT))
                  || (d1_valid && d1_op.qp == pending_qp && (d1_op.kind == OP_NAK || d1_op.kind == OP_TIMEOUT))
                  || (d2_valid && d2_op.qp == pending_qp && (d2_op.kind == OP_NAK || d2_op.kind == OP_TIMEOUT));
    for (int t = 0; t < TIMEOUTS; t++) begin
      if (3'(t) < timeout_count && timeout_entry[t] == pending_qp) begin
        replay_pending = 1'b1;
      end
    end
    for (int e = 0; e < JOBS; e++) begin
      if (job_valid[e] && job[e].replay && job[e].qp == pending_qp) begin
        replay_pending = 1'b1;
      end
    end
  end

  // The same for the QP that the replay engine serves, up to the request.
  // A NAK taken fast has sent its request from F already.
  always_comb begin
    replay_ahead = (ack_held && ack_head[33:32] == ACK_TYPE_NAK && ack_head[31:24] == ahead_qp)
                || (ack_skid_valid && ack_skid[33:32] == ACK_TYPE_NAK
                    && ack_skid[31:24] == ahead_qp)
                || (f_valid && f_op.qp == ahead_qp && (f_op.kind == OP_NAK || f_op.kind == OP_TIMEOUT))
                || (d1_valid && d1_op.qp == ahead_qp && !(d1_fast && !d1_walked)
                    && (d1_op.kind == OP_NAK || d1_op.kind == OP_TIMEOUT))
                || (d2_valid && d2_op.qp == ahead_qp && !d2_fast
                    && (d2_op.kind == OP_NAK || d2_op.kind == OP_TIMEOUT));
    for (int t = 0; t < TIMEOUTS; t++) begin
      if (3'(t) < timeout_count && timeout_entry[t] == ahead_qp) begin
        replay_ahead = 1'b1;
      end
    end
    for (int e = 0; e < JOBS; e++) begin
      if (job_valid[e] && job[e].replay && job[e].qp == ahead_qp) begin
        replay_ahead = 1'b1;
      end
    end
  end

  // The replay engine rewinds a QP only while no operation of it is queued
  // or still writing its record. A walk's write leaves a cycle after its
  // job, and the engine sees it only a cycle later, so the write register
  // counts here. An ACK read in the cycle of the rewind request is dropped
  // later by the rewind state, so the flag looks at registered stages alone.
  always_comb begin
    quiet = !((f_valid && f_op.qp == quiet_qp)
           || (d1_valid && d1_op.qp == quiet_qp)
           || (d2_valid && d2_op.qp == quiet_qp)
           || (qp_write_valid && qp_write_qp == quiet_qp));
    for (int e = 0; e < JOBS; e++) begin
      if (job_valid[e] && job[e].qp == quiet_qp) begin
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
  logic [6:0]     scan_pair;
  logic [1:0]     scan_visited;
  logic [7:0]     scan_timer;
  logic           scan_tick;
  logic [3:0]     scan_owed;
  logic           scan_reading;
  logic [3:0]     scan_wait;
  logic           scan_take;
  logic [QPS-1:0] progress_set;
  logic [QPS-1:0] progress_clear;
  logic           progress_pending;
  qp_t            progress_pending_qp;

  // The QPs are visited in pairs, one in each bank, and either QP of the
  // pair may go first. The scan takes the bank that the operation chosen
  // for the ACK/NAK read leaves free, so an ACK every cycle does not hold
  // it back to one visit in 16 cycles.
  always_comb begin
    if (scan_visited[0]) begin
      scan_bank = 1'b1;
    end else if (scan_visited[1]) begin
      scan_bank = 1'b0;
    end else begin
      scan_bank = select_valid && !select_op.qp[0];
    end
  end

  assign scan_read_valid  = scan_owed != 4'd0 && !clearing;
  assign scan_read_qp     = {scan_pair, scan_bank};
  assign scan_urgent      = scan_wait == 4'd15;
  assign scan_read_urgent = scan_urgent;
  assign scan_take        = scan_read_valid && scan_read_grant;

  // One visit is owed every ROUND_CYCLES / 256 cycles. The timer runs on
  // while visits wait for the read port, so a round keeps its length and
  // the scan catches up after a busy stretch.
  assign scan_tick = scan_timer + 8'd1 >= round_steps;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scan_pair     <= '0;
      scan_visited  <= 2'b00;
      scan_timer    <= 8'd0;
      scan_owed     <= 4'd0;
      scan_reading  <= 1'b0;
      scan_wait     <= 4'd0;
    end else begin
      scan_reading <= scan_take;
      scan_timer   <= scan_tick ? 8'd0 : scan_timer + 8'd1;
      if (scan_owed == 4'd15) begin
        scan_owed <= scan_owed - 4'(scan_take);
      end else begin
        scan_owed <= scan_owed + 4'(scan_tick) - 4'(scan_take);
      end
      if (scan_take) begin
        scan_wait <= 4'd0;
        if (scan_visited[!scan_bank]) begin
          scan_pair    <= scan_pair + 7'd1;
          scan_visited <= 2'b00;
        end else begin
          scan_visited[scan_bank] <= 1'b1;
        end
      end else if (scan_read_valid) begin
        scan_wait <= scan_wait == 4'd15 ? scan_wait : scan_wait + 4'd1;
      end
    end
  end

  // The record is registered as it arrives, and the visit follows a cycle
  // later
  qp_t         read_qp;
  qp_t         visit_qp;
  logic        visiting;
  logic [10:0] visit_next_low;
  logic [10:0] visit_una;
  logic [1:0]  visit_state;
  logic [10:0] visit_raw;
  logic        visit_outstanding;
  logic        visit_idle;
  logic [2:0]  visit_count;

  always_ff @(posedge clock) begin
    if (scan_take) begin
      read_qp <= scan_read_qp;
    end
    if (scan_reading) begin
      visit_qp       <= read_qp;
      visit_next_low <= scan_read_next_low;
      visit_una      <= scan_read_una;
      visit_state    <= scan_read_state;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      visiting <= 1'b0;
    end else begin
      visiting <= scan_reading;
    end
  end

  assign visit_raw         = (serving_valid && serving_qp == visit_qp ? serving_next_low : visit_next_low)
                           - visit_una;
  assign visit_outstanding = visit_state == QP_STATE_NORMAL && visit_raw != 11'd0 && visit_raw <= 11'd1024;
  assign visit_idle        = visit_outstanding && !progress[visit_qp]
                           && !(progress_pending && progress_pending_qp == visit_qp);
  assign visit_count       = idle[visit_qp] + 3'd1;

  // A timeout waits for the queue; the count stays so the next visit retries
  assign timeout_push    = visiting && visit_idle && visit_count >= timeout_rounds && timeout_room;
  assign timeout_push_qp = visit_qp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int q = 0; q < QPS; q++) begin
        idle[q] <= 3'd0;
      end
    end else if (visiting) begin
      if (!visit_idle || timeout_push) begin
        idle[visit_qp] <= 3'd0;
      end else if (visit_count < timeout_rounds) begin
        idle[visit_qp] <= visit_count;
      end
    end
  end

  // ACK progress since the last visit. The retire is registered before it
  // sets the QP's flag, so that the walk's decision does not fan out to
  // every flag. A visit sees a registered retire of its QP as progress, and
  // its clear takes the registered set with it, so the flags read as if the
  // retire had set them at once.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      progress_pending <= 1'b0;
    end else begin
      progress_pending <= retire_now && current.state == QP_STATE_NORMAL && !current.walk_all;
    end
    progress_pending_qp <= current.qp;
  end

  always_comb begin
    progress_set   = '0;
    progress_clear = '0;
    progress_set[progress_pending_qp] = progress_pending;
    progress_clear[visit_qp] = visiting;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      progress <= '0;
    end else begin
      progress <= (progress | progress_set) & ~progress_clear;
    end
  end

endmodule
