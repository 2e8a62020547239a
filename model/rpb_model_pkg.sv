// ----------------------------------------------------------------------------
// rpb_model_pkg.sv  Reference model and scoreboard of the replay buffer
// ----------------------------------------------------------------------------

package rpb_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int MAX_PAGES    = 256;   // eight bank pairs, the real count read from FREE_PAGES
  localparam int DESCRIPTORS  = 1024;
  localparam int QPS          = 256;
  localparam int REWIND_SLOTS = 8;
  localparam int FIFO_ENTRIES = 64;
  localparam int EGRESS_HISTORY = 2048;

  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_BACKLOG_LIMIT     = 8'h01;
  localparam logic [7:0] REG_ROUND_CYCLES      = 8'h02;
  localparam logic [7:0] REG_TIMEOUT_ROUNDS    = 8'h03;
  localparam logic [7:0] REG_RETRY_LIMIT       = 8'h04;
  localparam logic [7:0] REG_DROPPED_ACKS      = 8'h05;
  localparam logic [7:0] REG_DISCARDED_PACKETS = 8'h06;
  localparam logic [7:0] REG_EVICTIONS         = 8'h07;
  localparam logic [7:0] REG_REFETCHES         = 8'h08;
  localparam logic [7:0] REG_FLUSHES           = 8'h09;
  localparam logic [7:0] REG_FREE_PAGES        = 8'h0A;
  localparam logic [7:0] REG_LIVE_DESCRIPTORS  = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h5250_4201;

  localparam logic [7:0] OP_WRITE   = 8'h01;
  localparam logic [7:0] OP_READ    = 8'h02;
  localparam logic [7:0] OP_FLUSHED = 8'hE1;

  localparam logic [7:0] STATUS_DONE      = 8'd0;
  localparam logic [7:0] STATUS_ADDRESS   = 8'd1;
  localparam logic [7:0] STATUS_OPCODE    = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;

  localparam logic [1:0] ACK_TYPE = 2'd0;
  localparam logic [1:0] NAK_TYPE = 2'd1;

  // Counter slots
  localparam int CNT_DROPPED    = 0;
  localparam int CNT_DISCARDED  = 1;
  localparam int CNT_EVICTIONS  = 2;
  localparam int CNT_REFETCHES  = 3;
  localparam int CNT_FLUSHES    = 4;
  localparam int COUNTERS       = 5;

  // Packet states
  typedef enum int {
    PKT_NEW,        // built, not yet taken by ingress
    PKT_LIVE,       // stored and not retired
    PKT_RETIRED,    // retired by an ACK, a NAK or a flush
    PKT_DEAD,       // retired or discarded by a rewind, not known which
    PKT_DISCARDED,  // discarded by a rewind for certain
    PKT_LOST        // taken before a core reset
  } packet_state_e;

  // --------------------------------------------------------------------------
  // PSN arithmetic and payload
  // --------------------------------------------------------------------------

  function automatic logic [23:0] psn_add(logic [23:0] psn, int delta);
    logic [23:0] step;
    step = 24'(delta);
    return psn + step;
  endfunction

  // Distance from a forward to b, modulo 2^24
  function automatic int unsigned psn_dist(logic [23:0] a, logic [23:0] b);
    logic [23:0] d;
    d = b - a;
    return int'(d);
  endfunction

  function automatic bit psn_in(logic [23:0] p, logic [23:0] low, logic [23:0] high);
    return psn_dist(low, p) <= psn_dist(low, high);
  endfunction

  // True when a is later than b in serial order
  function automatic bit psn_after(logic [23:0] a, logic [23:0] b);
    int unsigned d;
    d = psn_dist(b, a);
    return d != 0 && d < 24'h80_0000;
  endfunction

  function automatic int beats_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic logic [31:0] keep_of(int length, int beat);
    int bytes;
    logic [32:0] ones;
    bytes = length - 32 * beat;
    if (bytes >= 32)
      return '1;
    ones = (33'd1 << bytes) - 33'd1;
    return ones[31:0];
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x >> 16);
    y = y * 32'h7feb_352d;
    y = y ^ (y >> 15);
    y = y * 32'h846c_a68b;
    y = y ^ (y >> 16);
    return y;
  endfunction

  // Beat 0 opens with a transport header (PSN, QP, instance number), so
  // every egress frame names the ingress packet that it must equal.
  function automatic logic [255:0] payload_beat(int unsigned uid, logic [7:0] qp,
                                                logic [23:0] psn, int beat);
    logic [255:0] data;
    logic [31:0] seed;
    seed = uid * 32'h9e37_79b9;
    for (int w = 0; w < 8; w++)
      data[w*32 +: 32] = mix32(seed + 32'(beat * 8 + w));
    if (beat == 0) begin
      data[23:0]  = psn;
      data[31:24] = qp;
      data[63:32] = uid;
    end
    return data;
  endfunction

  function automatic logic [255:0] byte_mask(logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++)
      mask[i*8 +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // One ingress packet
  // --------------------------------------------------------------------------

  class rpb_packet;
    int unsigned   uid;
    bit            cfg;
    logic [7:0]    qp;
    logic [23:0]   psn;
    int            length;
    logic [63:0]   haddr;
    logic [63:0]   request;
    packet_state_e state;
    longint        accepted_at;
    longint        retired_at;
    int            sends;
    bit            counted_maybe;

    function new(int unsigned uid);
      this.uid           = uid;
      this.cfg           = 0;
      this.qp            = '0;
      this.psn           = '0;
      this.length        = 0;
      this.haddr         = '0;
      this.request       = '0;
      this.state         = PKT_NEW;
      this.accepted_at   = 0;
      this.retired_at    = 0;
      this.sends         = 0;
      this.counted_maybe = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Protocol state of one QP as seen from the ports
  // --------------------------------------------------------------------------

  class rpb_qp_state;
    logic [7:0]  qp;
    bit          known;         // una is defined
    logic [23:0] una;
    rpb_packet   live[$];       // stored, unretired, in PSN order
    bit          have_newest;   // a live frame has been seen
    logic [23:0] newest_seen;
    bit          have_accepted;
    logic [23:0] newest_accepted;

    // Egress order
    bit          have_last;
    logic [23:0] last_psn;
    bit          gap_allowed;
    bit          nak_pending;

    // Rewind, from the refetch request to the packet with the rewind PSN
    bit          in_rewind;
    logic [23:0] rewind_psn;
    longint      rewind_seen_at;
    longint      rewind_ended_at;
    bit          have_request;
    logic [127:0] last_request;
    longint      last_request_at;
    bit          dma_reset_seen;  // a DMA reset met the request, which may come again

    // Flush whose cut is not known: the packets from una to flush_last may
    // or may not have been retired with it
    bit          flush_open;
    logic [23:0] flush_last;
    longint      flush_open_at;
    longint      flush_by;        // the flush was surely taken by then, or -1

    // Time of the last ACK progress, for timeout bounds, and the last few
    // with the cycle by which each surely took effect
    longint      progress_at;
    longint      progress_hist[$];
    longint      progress_sure[$];
    longint      nak_at;

    // Last packet taken with nothing of the QP outstanding; no timeout can
    // have been decided before it
    longint      busy_since;

    // una after each change, with the cycle by which it surely took effect
    longint      hist_cycle[$];
    logic [23:0] hist_una[$];
    bit          pruned;

    function new(logic [7:0] qp);
      this.qp = qp;
      clear();
    endfunction

    function void clear();
      known           = 0;
      una             = '0;
      live.delete();
      have_newest     = 0;
      newest_seen     = '0;
      have_accepted   = 0;
      newest_accepted = '0;
      have_last       = 0;
      last_psn        = '0;
      gap_allowed     = 0;
      nak_pending     = 0;
      in_rewind       = 0;
      rewind_psn      = '0;
      rewind_seen_at  = 0;
      rewind_ended_at = 0;
      have_request    = 0;
      last_request    = '0;
      last_request_at = 0;
      dma_reset_seen  = 0;
      flush_open      = 0;
      flush_last      = '0;
      flush_open_at   = 0;
      flush_by        = -1;
      progress_at     = 0;
      progress_hist.delete();
      progress_sure.delete();
      progress_hist.push_back(0);
      progress_sure.push_back(0);
      nak_at          = -1;
      busy_since      = 0;
      hist_cycle.delete();
      hist_una.delete();
      pruned          = 0;
    endfunction

    function void note_progress(longint at, longint sure);
      progress_at = at;
      progress_hist.push_back(at);
      progress_sure.push_back(sure);
      if (progress_hist.size() > 16) begin
        void'(progress_hist.pop_front());
        void'(progress_sure.pop_front());
      end
    endfunction

    // Latest progress that surely took effect by cycle t, or -1 when the
    // history does not reach back that far
    function longint progress_by(longint t);
      for (int i = progress_hist.size() - 1; i >= 0; i--)
        if (progress_sure[i] <= t)
          return progress_hist[i];
      return -1;
    endfunction

    function void set_una(logic [23:0] value, longint effective);
      una = value;
      known = 1;
      hist_cycle.push_back(effective);
      hist_una.push_back(value);
      if (hist_cycle.size() > 1024) begin
        void'(hist_cycle.pop_front());
        void'(hist_una.pop_front());
        pruned = 1;
      end
    endfunction

    // Lowest una that the block can still hold at cycle t; found is clear
    // when the history no longer reaches back that far.
    function logic [23:0] una_at(longint t, output bit found);
      logic [23:0] value;
      found = 0;
      value = una;
      if (hist_cycle.size() == 0 || pruned && hist_cycle[0] > t)
        return value;
      found = 1;
      value = hist_una[0];
      for (int i = 1; i < hist_cycle.size(); i++) begin
        if (hist_cycle[i] > t)
          break;
        value = hist_una[i];
      end
      return value;
    endfunction

    // Newest PSN that the block has surely written into the egress FIFO
    function logic [23:0] newest_low();
      if (have_newest && psn_in(newest_seen, una, psn_add(una, DESCRIPTORS)))
        return newest_seen;
      return psn_add(una, -1);
    endfunction

    // Newest PSN that the block can have written into the egress FIFO
    function logic [23:0] newest_high();
      if (have_accepted && psn_in(newest_accepted, una, psn_add(una, 2 * DESCRIPTORS)))
        return newest_accepted;
      return newest_low();
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Counter read back through a configuration packet
  // --------------------------------------------------------------------------

  class rpb_counter;
    string       name;
    longint      low;      // events that surely happened
    longint      high;     // events that may have happened
    longint      last_read;
    bit          open_high;  // events the ports do not show, such as evictions
    longint      hist_cycle[$];
    longint      hist_low[$];

    function new(string name);
      this.name = name;
      clear();
    endfunction

    function void clear();
      low = 0;
      high = 0;
      last_read = 0;
      open_high = 0;
      hist_cycle.delete();
      hist_low.delete();
    endfunction

    function void sure(longint cycle, int n = 1);
      low += n;
      high += n;
      hist_cycle.push_back(cycle);
      hist_low.push_back(low);
      if (hist_cycle.size() > 512) begin
        void'(hist_cycle.pop_front());
        void'(hist_low.pop_front());
      end
    endfunction

    function void maybe(int n = 1);
      high += n;
    endfunction

    function longint low_at(longint t);
      longint value;
      value = 0;
      for (int i = 0; i < hist_cycle.size(); i++) begin
        if (hist_cycle[i] > t)
          break;
        value = hist_low[i];
      end
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Configuration request waiting for its response
  // --------------------------------------------------------------------------

  class rpb_request;
    logic [7:0]  opcode;
    logic [7:0]  address;
    logic [15:0] tag;
    logic [31:0] data;
    logic [7:0]  status;
    bit          exact;        // value known exactly
    logic [31:0] value;
    int          counter;      // counter slot, or -1
    bit          gauge;        // FREE_PAGES or LIVE_DESCRIPTORS
    longint      accepted_at;
    bit          settled;      // traffic stopped, counters must be exact
    bit          may_be_lost;  // written before a MAC reset
    logic [31:0] seen_value;
    bit          answered;

    function new();
      opcode      = '0;
      address     = '0;
      tag         = '0;
      data        = '0;
      status      = '0;
      exact       = 0;
      value       = '0;
      counter     = -1;
      gauge       = 0;
      accepted_at = 0;
      settled     = 0;
      may_be_lost = 0;
      seen_value  = '0;
      answered    = 0;
    endfunction
  endclass

  // Completed egress data frame, handed to the bench's peer
  class rpb_frame;
    logic [7:0]  qp;
    logic [23:0] psn;
    int unsigned uid;
    bit          live;
    bit          restart;
    function new();
      qp = '0;
      psn = '0;
      uid = 0;
      live = 0;
      restart = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // The model
  // --------------------------------------------------------------------------

  class rpb_model;

    // Time, in core cycles, kept by the bench
    longint       cycle;

    // Every packet built in the run, indexed by uid
    rpb_packet    packets[$];
    rpb_qp_state  qps[QPS];
    rpb_counter   counters[COUNTERS];

    // Registers
    logic [31:0]  backlog_limit;
    logic [31:0]  round_cycles;
    logic [31:0]  timeout_rounds;
    logic [31:0]  retry_limit;

    rpb_request   requests[$];
    rpb_request   answered[$];
    rpb_frame     frames[$];

    // Egress frame assembly
    bit           in_frame;
    bit           frame_mgmt;
    bit           frame_bad;
    int           frame_beat;
    rpb_packet    frame_packet;
    rpb_frame     frame_info;
    longint       egress_beats;
    longint       egress_beat_cycle[EGRESS_HISTORY];

    // Reset windows
    longint       core_reset_at;
    longint       timing_written_at;   // last write of a timeout setting
    bit           core_reset_seen;
    longint       core_release_at;

    // ACK unit occupancy, for the latest cycle by which a retire took effect
    longint       ack_busy_until;

    // Number of the next refetch request, counted from 0 after a core reset
    logic [15:0]  next_number;

    // Knobs set by the run
    int           pages;
    bit           evictions_possible;
    int           retire_margin;
    int           commit_margin;
    int           fifo_margin;

    // Outcomes
    int           errors;
    int           acks_taken;
    int           acks_dropped;
    int           naks_taken;
    int           restarts;
    int           timeouts_seen;
    int           rewinds_seen;
    int           rewinds_active;
    int           max_rewinds_active;
    int           discards_sure;
    int           flushes_seen;
    int           data_frames;
    int           mgmt_frames;
    int           aborts_seen;
    int           responses_seen;
    int           duplicate_requests;
    int           packets_accepted;
    int           max_errors;

    function new();
      cycle = 0;
      for (int q = 0; q < QPS; q++)
        qps[q] = new(8'(q));
      counters[CNT_DROPPED]   = new("DROPPED_ACKS");
      counters[CNT_DISCARDED] = new("DISCARDED_PACKETS");
      counters[CNT_EVICTIONS] = new("EVICTIONS");
      counters[CNT_REFETCHES] = new("REFETCHES");
      counters[CNT_FLUSHES]   = new("FLUSHES");
      begin
        rpb_packet none;
        none = new(0);
        packets.push_back(none);
      end
      in_frame     = 0;
      frame_info   = null;
      frame_packet = null;
      egress_beats = 0;
      for (int i = 0; i < EGRESS_HISTORY; i++)
        egress_beat_cycle[i] = 0;
      pages              = MAX_PAGES;
      evictions_possible = 0;
      retire_margin      = 64;
      commit_margin      = 48;
      fifo_margin        = 200;
      errors             = 0;
      max_errors         = 20;
      acks_taken         = 0;
      acks_dropped       = 0;
      naks_taken         = 0;
      restarts           = 0;
      timeouts_seen      = 0;
      rewinds_seen       = 0;
      rewinds_active     = 0;
      max_rewinds_active = 0;
      discards_sure      = 0;
      flushes_seen       = 0;
      data_frames        = 0;
      mgmt_frames        = 0;
      aborts_seen        = 0;
      responses_seen     = 0;
      duplicate_requests = 0;
      packets_accepted   = 0;
      core_reset_seen    = 0;
      core_reset_at      = 0;
      core_release_at    = 0;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // State that a core reset clears
    function void reset_state();
      for (int q = 0; q < QPS; q++)
        qps[q].clear();
      for (int i = 0; i < COUNTERS; i++)
        counters[i].clear();
      counters[CNT_EVICTIONS].open_high = 1;
      backlog_limit  = 32'd192;
      round_cycles   = 32'd1024;
      timeout_rounds = 32'd4;
      retry_limit    = 32'd3;
      timing_written_at = 0;
      ack_busy_until = 0;
      rewinds_active = 0;
      next_number    = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Packet construction
    // ------------------------------------------------------------------------

    function rpb_packet make_packet(logic [7:0] qp, logic [23:0] psn, int length,
                                    logic [63:0] haddr);
      rpb_packet p;
      p = new(packets.size());
      p.qp     = qp;
      p.psn    = psn;
      p.length = length;
      p.haddr  = haddr;
      packets.push_back(p);
      return p;
    endfunction

    function rpb_packet make_config(logic [7:0] opcode, logic [7:0] address,
                                    logic [15:0] tag, logic [31:0] data);
      rpb_packet p;
      p = new(packets.size());
      p.cfg     = 1;
      p.length  = 8;
      p.request = {data, tag, address, opcode};
      packets.push_back(p);
      return p;
    endfunction

    function logic [255:0] beat_data(rpb_packet p, int beat);
      if (p.cfg)
        return {192'd0, p.request};
      return payload_beat(p.uid, p.qp, p.psn, beat);
    endfunction

    function logic [31:0] beat_keep(rpb_packet p, int beat);
      if (p.cfg)
        return 32'h0000_00FF;
      return keep_of(p.length, beat);
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function logic [31:0] clamp(logic [7:0] address, logic [31:0] data);
      logic [31:0] value;
      case (address)
        REG_BACKLOG_LIMIT: value = data & 32'h1FF;
        REG_ROUND_CYCLES: begin
          value = data & 32'hFFFF;
          if (value < 256)
            value = 256;
        end
        REG_TIMEOUT_ROUNDS: begin
          value = data & 32'h7;
          if (value == 0)
            value = 1;
        end
        REG_RETRY_LIMIT: value = data & 32'h7;
        default: value = data;
      endcase
      return value;
    endfunction

    function int counter_slot(logic [7:0] address);
      case (address)
        REG_DROPPED_ACKS:      return CNT_DROPPED;
        REG_DISCARDED_PACKETS: return CNT_DISCARDED;
        REG_EVICTIONS:         return CNT_EVICTIONS;
        REG_REFETCHES:         return CNT_REFETCHES;
        REG_FLUSHES:           return CNT_FLUSHES;
        default:               return -1;
      endcase
    endfunction

    function bit writable(logic [7:0] address);
      return address >= REG_BACKLOG_LIMIT && address <= REG_RETRY_LIMIT;
    endfunction

    function logic [31:0] rw_value(logic [7:0] address);
      case (address)
        REG_BACKLOG_LIMIT:  return backlog_limit;
        REG_ROUND_CYCLES:   return round_cycles;
        REG_TIMEOUT_ROUNDS: return timeout_rounds;
        REG_RETRY_LIMIT:    return retry_limit;
        REG_ID:             return ID_VALUE;
        default:            return '0;
      endcase
    endfunction

    function void take_config(rpb_packet p, bit settled);
      rpb_request r;
      r = new();
      r.opcode      = p.request[7:0];
      r.address     = p.request[15:8];
      r.tag         = p.request[31:16];
      r.data        = p.request[63:32];
      r.accepted_at = cycle;
      r.settled     = settled;
      if (r.opcode != OP_WRITE && r.opcode != OP_READ) begin
        r.status = STATUS_OPCODE;
      end else if (r.address > REG_LIVE_DESCRIPTORS) begin
        r.status = STATUS_ADDRESS;
      end else begin
        if (r.opcode == OP_WRITE && writable(r.address)) begin
          if (r.address == REG_ROUND_CYCLES || r.address == REG_TIMEOUT_ROUNDS
              || r.address == REG_RETRY_LIMIT)
            timing_written_at = cycle;
          case (r.address)
            REG_BACKLOG_LIMIT:  backlog_limit  = clamp(r.address, r.data);
            REG_ROUND_CYCLES:   round_cycles   = clamp(r.address, r.data);
            REG_TIMEOUT_ROUNDS: timeout_rounds = clamp(r.address, r.data);
            REG_RETRY_LIMIT:    retry_limit    = clamp(r.address, r.data);
            default: ;
          endcase
        end
        r.status  = (r.opcode == OP_WRITE && !writable(r.address)) ? STATUS_READ_ONLY
                                                                     : STATUS_DONE;
        r.counter = counter_slot(r.address);
        r.gauge   = r.address == REG_FREE_PAGES || r.address == REG_LIVE_DESCRIPTORS;
        r.exact   = r.counter < 0 && !r.gauge;
        r.value   = rw_value(r.address);
      end
      requests.push_back(r);
    endfunction

    function void check_response(logic [255:0] data);
      rpb_request r;
      logic [7:0]  opcode;
      logic [7:0]  address;
      logic [15:0] tag;
      logic [31:0] value;
      logic [7:0]  status;
      bit          found;
      opcode  = data[7:0];
      address = data[15:8];
      tag     = data[31:16];
      value   = data[63:32];
      status  = data[71:64];
      responses_seen++;
      if (data[255:72] != '0)
        fail($sformatf("response to tag %h has nonzero bits above 71", tag));

      // Responses written before a MAC reset may be gone
      found = 0;
      while (requests.size() > 0) begin
        r = requests.pop_front();
        if (r.tag == tag && {1'b1, r.opcode[6:0]} == opcode && r.address == address) begin
          found = 1;
          break;
        end
        if (!r.may_be_lost) begin
          fail($sformatf("response tag %h opcode %h came while tag %h opcode %h was first in line",
                         tag, opcode, r.tag, r.opcode));
          return;
        end
      end
      if (!found) begin
        fail($sformatf("response tag %h opcode %h address %h matches no request", tag, opcode,
                       address));
        return;
      end

      if (status != r.status)
        fail($sformatf("response tag %h address %h opcode %h: status %0d, expected %0d", tag,
                       address, r.opcode, status, r.status));
      r.answered = 1;
      r.seen_value = value;
      answered.push_back(r);
      if (answered.size() > 64)
        void'(answered.pop_front());
      if (r.status == STATUS_OPCODE || r.status == STATUS_ADDRESS)
        return;

      if (r.exact) begin
        if (value != r.value)
          fail($sformatf("register %h reads %h, expected %h (tag %h)", address, value, r.value,
                         tag));
      end else if (r.counter >= 0) begin
        rpb_counter c;
        longint low;
        c = counters[r.counter];
        low = r.settled ? c.low : c.low_at(r.accepted_at - 4096);
        if (longint'(value) < low || (longint'(value) > c.high && !c.open_high))
          fail($sformatf("%s reads %0d, expected %0d to %0d", c.name, value, low, c.high));
        if (longint'(value) < c.last_read)
          fail($sformatf("%s fell from %0d to %0d", c.name, c.last_read, value));
        c.last_read = longint'(value);
      end else if (r.gauge) begin
        if (address == REG_FREE_PAGES && value > pages)
          fail($sformatf("FREE_PAGES reads %0d", value));
        if (address == REG_LIVE_DESCRIPTORS && value > DESCRIPTORS)
          fail($sformatf("LIVE_DESCRIPTORS reads %0d", value));
      end
    endfunction

    // Value of the last answered read of a register
    function logic [31:0] last_value(logic [7:0] address);
      for (int i = answered.size() - 1; i >= 0; i--)
        if (answered[i].address == address)
          return answered[i].seen_value;
      return '0;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function void take_packet(rpb_packet p, bit settled);
      rpb_qp_state s;
      if (p.cfg) begin
        take_config(p, settled);
        return;
      end
      packets_accepted++;
      s = qps[p.qp];
      p.accepted_at = cycle;
      if (s.in_rewind) begin
        if (p.psn == s.rewind_psn) begin
          s.in_rewind = 0;
          s.rewind_ended_at = cycle;
          s.dma_reset_seen = 0;
          rewinds_active--;
        end else begin
          p.state = PKT_DISCARDED;
          discards_sure++;
          counters[CNT_DISCARDED].sure(cycle);
          return;
        end
      end
      if (!s.known || s.live.size() == 0 && !s.have_accepted)
        s.set_una(p.psn, cycle);
      if (s.live.size() == 0) begin
        // Only once the retire that emptied the QP has surely taken effect
        if (s.progress_sure[$] <= cycle)
          s.busy_since = cycle;
        s.note_progress(cycle, cycle);
      end
      if (s.have_accepted && p.psn != psn_add(s.newest_accepted, 1)
          && !(s.rewind_ended_at == cycle))
        fail($sformatf("bench fault: QP %0d PSN %h does not follow %h", p.qp, p.psn,
                       s.newest_accepted));
      p.state = PKT_LIVE;
      s.live.push_back(p);
      s.have_accepted = 1;
      s.newest_accepted = p.psn;
    endfunction

    // ------------------------------------------------------------------------
    // ACK input, in handshake order
    // ------------------------------------------------------------------------

    function longint retire_deadline(int count);
      longint start;
      start = cycle > ack_busy_until ? cycle : ack_busy_until;
      ack_busy_until = start + count;
      return start + retire_margin + 2 * count;
    endfunction

    function void retire_up_to(rpb_qp_state s, logic [23:0] last, longint deadline);
      while (s.live.size() > 0 && psn_in(s.live[0].psn, s.una, last)) begin
        rpb_packet p;
        p = s.live.pop_front();
        p.state = PKT_RETIRED;
        p.retired_at = deadline;
      end
    endfunction

    // A record of a QP whose flush is open. Whichever packets the flush
    // retired, an ACK from flush_last to the newest sent PSN is taken and
    // settles the flush. Any other record may be taken or dropped, and only
    // what both readings retire is retired.
    function bit take_ack_open(rpb_qp_state s, logic [1:0] kind, logic [23:0] psn);
      logic [23:0] newest;
      int          count;
      longint      deadline;
      newest = s.newest_low();
      if (kind == ACK_TYPE && psn_in(s.flush_last, s.una, newest)
          && psn_in(psn, s.flush_last, newest)) begin
        count = psn_dist(psn_add(s.una, -1), psn);
        deadline = retire_deadline(count);
        retire_up_to(s, psn, deadline);
        s.set_una(psn_add(psn, 1), deadline);
        s.note_progress(cycle, deadline);
        s.flush_open = 0;
        acks_taken++;
        return 1;
      end
      counters[CNT_DROPPED].maybe();
      if (kind == ACK_TYPE && psn_in(psn, s.una, newest)) begin
        deadline = retire_deadline(psn_dist(psn_add(s.una, -1), psn));
        retire_up_to(s, psn, deadline);
        s.set_una(psn_add(psn, 1), deadline);
      end else if (kind == NAK_TYPE && newest != psn_add(s.una, -1)
                   && psn_in(psn, psn_add(s.una, 1), newest)) begin
        deadline = retire_deadline(psn_dist(s.una, psn));
        retire_up_to(s, psn_add(psn, -1), deadline);
        s.set_una(psn, deadline);
      end
      if (kind == NAK_TYPE) begin
        s.nak_pending = 1;
        s.nak_at = cycle;
      end
      if (!psn_in(s.flush_last, s.una, psn_add(s.una, DESCRIPTORS)))
        s.flush_open = 0;
      return 0;
    endfunction

    // Returns 1 when the record is surely taken, 0 when surely dropped
    function bit take_ack(logic [63:0] record);
      logic [1:0]  kind;
      logic [7:0]  qp;
      logic [23:0] psn;
      rpb_qp_state s;
      logic [23:0] low;
      logic [23:0] high;
      int          count;
      longint      deadline;
      bit          doubtful;
      kind = record[33:32];
      qp   = record[31:24];
      psn  = record[23:0];
      s    = qps[qp];
      doubtful = evictions_possible && s.live.size() > 0;

      if (kind != ACK_TYPE && kind != NAK_TYPE) begin
        counters[CNT_DROPPED].sure(cycle);
        acks_dropped++;
        return 0;
      end

      if (s.in_rewind) begin
        if (kind == ACK_TYPE && psn == psn_add(s.una, -1)) begin
          acks_taken++;
          return 1;
        end
        counters[CNT_DROPPED].sure(cycle);
        acks_dropped++;
        return 0;
      end

      if (s.flush_open)
        return take_ack_open(s, kind, psn);

      if (kind == ACK_TYPE) begin
        low = psn_add(s.una, -1);
        if (psn_in(psn, low, s.newest_low())) begin
          count = psn_dist(low, psn);
          if (doubtful)
            counters[CNT_DROPPED].maybe();
          if (count > 0) begin
            deadline = retire_deadline(count);
            retire_up_to(s, psn, deadline);
            s.set_una(psn_add(psn, 1), deadline);
            s.note_progress(cycle, deadline);
          end
          acks_taken++;
          return 1;
        end
        high = s.newest_high();
        if (!psn_in(psn, low, high)) begin
          counters[CNT_DROPPED].sure(cycle);
          acks_dropped++;
          return 0;
        end
        fail($sformatf("bench fault: ACK %h of QP %0d may or may not be taken", psn, qp));
        return 0;
      end

      // NAK, whose window is empty while nothing is outstanding
      low = s.una;
      high = s.newest_low();
      if (high != psn_add(low, -1) && psn_in(psn, low, high)) begin
        count = psn_dist(low, psn);
        if (doubtful)
          counters[CNT_DROPPED].maybe();
        deadline = retire_deadline(count);
        if (count > 0) begin
          retire_up_to(s, psn_add(psn, -1), deadline);
          s.set_una(psn, deadline);
          s.note_progress(cycle, deadline);
        end
        s.nak_pending = 1;
        s.nak_at = cycle;
        naks_taken++;
        acks_taken++;
        return 1;
      end
      high = s.newest_high();
      if (high == psn_add(low, -1) || !psn_in(psn, low, high)) begin
        counters[CNT_DROPPED].sure(cycle);
        acks_dropped++;
        return 0;
      end
      fail($sformatf("bench fault: NAK %h of QP %0d may or may not be taken", psn, qp));
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    // Earliest core cycle at which the frame now starting can have been
    // committed by the replay engine: at most fifo_margin beats were ahead of
    // it in the FIFO and in a held grant.
    function longint commit_floor();
      longint back;
      back = egress_beats - fifo_margin;
      if (back < 0 || egress_beats - back > EGRESS_HISTORY - 1)
        return core_release_at;
      return egress_beat_cycle[back % EGRESS_HISTORY] - commit_margin;
    endfunction

    // Earliest core cycle at which the flush whose event frame now leaves
    // can have cut its QP. Besides what the commit floor allows for, the
    // walk of its descriptors, at up to two cycles each, can let as many
    // more beats into the FIFO ahead of the event frame.
    function longint flush_floor(int walked);
      longint back;
      back = egress_beats - fifo_margin - 2 * walked - 16;
      if (back < 0 || egress_beats - back > EGRESS_HISTORY - 1)
        return core_release_at;
      return egress_beat_cycle[back % EGRESS_HISTORY] - commit_margin - 2 * walked;
    endfunction

    // A timeout is decided at a scan visit and carried out at the engine's
    // next packet boundary, so ACK progress can come between the two. The
    // decision lies between the frame's commit floor, less the ACK/NAK unit's
    // queue, and the frame, and it sees an ACK's progress only once the ACK
    // has surely taken effect. No decision comes before the QP's last packet
    // taken with nothing outstanding, since the QP then had nothing to time
    // out. The restart is too soon only when every decision time in that
    // span follows the progress it saw too closely.
    function bit timeout_too_soon(rpb_qp_state s, longint floor);
      longint bound;
      longint earliest;
      longint decision;
      longint seen;
      bound    = (longint'(timeout_rounds) - 1) * longint'(round_cycles) - 32;
      earliest = floor - retire_margin;
      if (timing_written_at >= s.progress_at || cycle - s.progress_at >= bound)
        return 0;
      for (int i = s.progress_hist.size(); i >= 0; i--) begin
        decision = i == s.progress_hist.size() ? cycle : s.progress_sure[i] - 1;
        if (decision < earliest || decision < s.busy_since || decision > cycle)
          continue;
        seen = s.progress_by(decision);
        if (seen < 0 || timing_written_at >= seen || decision - seen >= bound)
          return 0;
      end
      return 1;
    endfunction

    function void start_data_frame(rpb_packet p);
      rpb_qp_state s;
      longint      floor;
      bit          found;
      logic [23:0] una_low;
      logic [23:0] una_high;
      bit          restart;
      rpb_frame    f;
      s = qps[p.qp];
      floor = commit_floor();
      data_frames++;

      if (p.state == PKT_DISCARDED)
        fail($sformatf("QP %0d PSN %h (uid %0d) was discarded in a rewind and is sent", p.qp,
                       p.psn, p.uid));
      if ((p.state == PKT_RETIRED || p.state == PKT_DEAD) && p.retired_at < floor)
        fail($sformatf("QP %0d PSN %h (uid %0d) retired by cycle %0d is sent again", p.qp, p.psn,
                       p.uid, p.retired_at));
      if (p.state == PKT_LOST && cycle > core_reset_at + 32)
        fail($sformatf("QP %0d PSN %h (uid %0d) from before the core reset is sent", p.qp, p.psn,
                       p.uid));
      p.sends++;

      f = new();
      f.qp   = p.qp;
      f.psn  = p.psn;
      f.uid  = p.uid;
      f.live = p.state == PKT_LIVE;

      if (p.state == PKT_LOST) begin
        frame_info = null;
        return;
      end

      // Order within the QP
      restart = 0;
      if (!(s.have_last && p.psn == psn_add(s.last_psn, 1))) begin
        if (s.gap_allowed && (s.have_last ? psn_after(p.psn, s.last_psn)
                                          : psn_in(p.psn, s.una, s.newest_high()))
            && psn_in(p.psn, s.una, s.newest_high())) begin
          // frames lost with a MAC reset
        end else begin
          // Without history that far back only the upper end is checked
          una_low = s.una_at(floor, found);
          if (!found)
            una_low = psn_add(s.una, -DESCRIPTORS);
          una_high = s.flush_open ? psn_add(s.flush_last, 1) : s.una;
          if (!psn_in(p.psn, una_low, una_high))
            fail($sformatf("QP %0d sends PSN %h after %h; a restart must lie within una %h to %h",
                           p.qp, p.psn, s.last_psn, una_low, una_high));
          restart = s.have_last;
          if (s.have_last && psn_in(p.psn, una_low, s.last_psn)) begin
            restarts++;
            if (!s.nak_pending) begin
              timeouts_seen++;
              // The first scan visit after the QP's packet went out counts
              // one idle round, and the visits may drift by 16 cycles each.
              // A restart within that time of a NAK may be the engine's
              // yield after 32 packets, so it is not bounded.
              if (timeout_too_soon(s, floor)
                  && (s.nak_at < 0 || cycle - s.nak_at >= (longint'(timeout_rounds) - 1)
                                                          * longint'(round_cycles)))
                fail($sformatf("QP %0d timed out %0d cycles after its last progress, under %0d rounds of %0d cycles",
                               p.qp, cycle - s.progress_at, timeout_rounds - 1, round_cycles));
            end
            s.nak_pending = 0;
          end
        end
      end
      f.restart     = restart;
      s.have_last   = 1;
      s.last_psn    = p.psn;
      s.gap_allowed = 0;
      frame_info    = f;
    endfunction

    // The peer and the ACK window see a frame once its last beat is out
    function void end_data_frame();
      rpb_qp_state s;
      rpb_frame    f;
      f = frame_info;
      frame_info = null;
      if (f == null)
        return;
      s = qps[f.qp];
      f.live = packets[f.uid].state == PKT_LIVE;
      if (f.live && (!s.have_newest || psn_after(f.psn, s.newest_seen)
                     || !psn_in(s.newest_seen, s.una, psn_add(s.una, DESCRIPTORS))))
        begin
          s.have_newest = 1;
          s.newest_seen = f.psn;
        end
      frames.push_back(f);
    endfunction

    // The flush retires every packet of the QP whose first beat was taken
    // before its cut, which lies between the earliest cycle that the
    // timeout bound and the egress beats ahead of the event frame allow and
    // the cycle by which the bench knows it was taken, or else the event
    // frame. The oldest packet is what timed out. Packets taken between the
    // two ends may or may not be retired, and the QP's flush stays open until
    // an ACK that covers them settles it.
    function void flush_event(logic [255:0] data);
      logic [7:0]  qp;
      logic [23:0] psn;
      rpb_qp_state s;
      longint      low;
      longint      high;
      longint      earliest;
      bit          first;
      qp  = data[15:8];
      psn = data[39:16];
      s   = qps[qp];
      flushes_seen++;
      if (data[255:40] != '0)
        fail($sformatf("flush event of QP %0d has nonzero bits above 39", qp));
      if (s.live.size() == 0)
        fail($sformatf("QP %0d flushed with nothing outstanding", qp));
      if (s.flush_open ? !psn_in(psn, s.una, psn_add(s.flush_last, 1)) : psn != s.una)
        fail($sformatf("flush event of QP %0d carries PSN %h, una is %h", qp, psn, s.una));

      // The bound holds only for settings unchanged since the last progress
      earliest = s.progress_at + (longint'(timeout_rounds) * (longint'(retry_limit) + 1) - 1)
                               * longint'(round_cycles);
      if (timing_written_at < s.progress_at && cycle < earliest)
        fail($sformatf("QP %0d flushed %0d cycles after its last progress", qp,
                       cycle - s.progress_at));
      counters[CNT_FLUSHES].sure(cycle);

      // Ends of the cut
      low = flush_floor(s.live.size());
      if (timing_written_at < s.progress_at && earliest > low)
        low = earliest;
      high = s.flush_by >= 0 && s.flush_by < cycle ? s.flush_by : cycle;
      s.flush_by = -1;

      // Surely retired
      first = 1;
      while (s.live.size() > 0 && (first || s.live[0].accepted_at <= low)) begin
        rpb_packet p;
        p = s.live.pop_front();
        p.state = PKT_RETIRED;
        p.retired_at = cycle;
        first = 0;
      end

      // Retired or not
      s.flush_open = 0;
      foreach (s.live[i])
        if (s.live[i].accepted_at <= high) begin
          s.flush_open    = 1;
          s.flush_last    = s.live[i].psn;
          s.flush_open_at = cycle;
        end

      if (s.live.size() > 0)
        s.set_una(s.live[0].psn, cycle);
      else if (s.have_accepted)
        s.set_una(psn_add(s.newest_accepted, 1), cycle);
      if (s.have_newest && !psn_in(s.newest_seen, s.una, psn_add(s.una, DESCRIPTORS)))
        s.have_newest = 0;
      s.note_progress(low < s.progress_at ? s.progress_at : low, cycle);
    endfunction

    // Settles an open flush as having retired every packet that it may have
    // retired
    function void settle_flush(rpb_qp_state s);
      if (!s.flush_open)
        return;
      while (s.live.size() > 0 && psn_in(s.live[0].psn, s.una, s.flush_last)) begin
        rpb_packet p;
        p = s.live.pop_front();
        p.state = PKT_RETIRED;
        p.retired_at = cycle;
      end
      s.set_una(psn_add(s.flush_last, 1), cycle);
      if (s.have_newest && !psn_in(s.newest_seen, s.una, psn_add(s.una, DESCRIPTORS)))
        s.have_newest = 0;
      s.flush_open = 0;
    endfunction

    function void flush_taken_by(logic [7:0] qp, longint by);
      qps[qp].flush_by = by;
    endfunction

    function void mgmt_beat(logic [255:0] data, logic [31:0] keep, bit last);
      mgmt_frames++;
      if (keep != 32'h0000_FFFF)
        fail($sformatf("management frame keep %h", keep));
      if (!last)
        fail("management frame longer than one beat");
      if (data[255:128] != '0)
        fail("management frame has nonzero bits above 127");
      case (data[7:0])
        OP_FLUSHED: flush_event(data);
        default: begin
          if (data[7])
            check_response(data);
          else
            fail($sformatf("management frame with opcode %h", data[7:0]));
        end
      endcase
    endfunction

    // One accepted egress beat, in mac_clk order
    function void egress_beat(logic [255:0] data, logic [31:0] keep, bit last, bit mgmt,
                              bit abort);
      egress_beat_cycle[egress_beats % EGRESS_HISTORY] = cycle;
      egress_beats++;

      if (abort) begin
        aborts_seen++;
        if (!core_reset_seen || cycle > core_reset_at + 256)
          fail("eg_abort set without a core reset");
        if (!in_frame)
          fail("eg_abort beat outside a frame");
        if (!last || data != '0 || keep != '0)
          fail("abort beat must carry eg_tlast, zero data and zero keep");
        in_frame = 0;
        return;
      end

      if (!in_frame) begin
        in_frame   = 1;
        frame_mgmt = mgmt;
        frame_bad  = 0;
        frame_beat = 0;
        frame_packet = null;
        frame_info = null;
        if (mgmt) begin
          mgmt_beat(data, keep, last);
          in_frame = !last;
          return;
        end
        begin
          int unsigned uid;
          uid = data[63:32];
          if (uid == 0 || uid >= packets.size() || packets[uid].cfg
              || packets[uid].qp != data[31:24] || packets[uid].psn != data[23:0]
              || packets[uid].state == PKT_NEW) begin
            fail($sformatf("egress frame with header QP %0d PSN %h uid %0d matches no accepted packet",
                           data[31:24], data[23:0], uid));
            frame_bad = 1;
          end else begin
            frame_packet = packets[uid];
            start_data_frame(frame_packet);
          end
        end
      end else if (mgmt != frame_mgmt) begin
        fail("eg_mgmt changes within a frame");
      end

      if (frame_mgmt) begin
        fail("management frame longer than one beat");
      end else if (frame_packet != null && !frame_bad) begin
        logic [255:0] want;
        logic [31:0]  want_keep;
        bit           want_last;
        want      = beat_data(frame_packet, frame_beat);
        want_keep = beat_keep(frame_packet, frame_beat);
        want_last = frame_beat == beats_of(frame_packet.length) - 1;
        if (keep != want_keep || ((data ^ want) & byte_mask(want_keep)) != '0
            || last != want_last) begin
          fail($sformatf("QP %0d PSN %h uid %0d beat %0d: keep %h last %0b, expected keep %h last %0b%s",
                         frame_packet.qp, frame_packet.psn, frame_packet.uid, frame_beat, keep,
                         last, want_keep, want_last,
                         ((data ^ want) & byte_mask(want_keep)) != '0 ? ", data differ" : ""));
          frame_bad = 1;
        end
      end
      frame_beat++;
      if (last) begin
        in_frame = 0;
        if (!frame_bad)
          end_data_frame();
        frame_info = null;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Refetch requests, in dma_clk order
    // ------------------------------------------------------------------------

    function bit refetch(logic [127:0] data, output logic [7:0] qp_out, output logic [23:0] psn_out);
      logic [7:0]  qp;
      logic [23:0] psn;
      logic [15:0] length;
      logic [63:0] haddr;
      logic [15:0] number;
      rpb_qp_state s;
      bit          found;
      logic [23:0] una_low;
      rpb_packet   head;
      qp     = data[7:0];
      psn    = data[31:8];
      length = data[47:32];
      haddr  = data[111:48];
      number = data[127:112];
      s      = qps[qp];
      qp_out  = qp;
      psn_out = psn;

      // A request that met a DMA reset may come twice, with its number kept,
      // while its rewind lasts
      if (s.have_request && data[111:0] == s.last_request[111:0] && s.dma_reset_seen) begin
        if (number == s.last_request[127:112]) begin
          duplicate_requests++;
          return 0;
        end
        if (s.in_rewind) begin
          fail($sformatf("refetch request of QP %0d offered again with number %0d, first as %0d",
                         qp, number, s.last_request[127:112]));
          return 0;
        end
      end

      // Request number. After a wrong one the count follows the request, so
      // that one fault gives one error.
      if (number != next_number)
        fail($sformatf("refetch request of QP %0d carries number %0d, expected %0d", qp, number,
                       next_number));
      next_number = number + 16'd1;

      if (s.in_rewind) begin
        fail($sformatf("second refetch request of QP %0d while its rewind to %h lasts", qp,
                       s.rewind_psn));
        return 0;
      end

      una_low = s.una_at(cycle - 4096, found);
      if (!found)
        una_low = s.hist_una.size() > 0 ? s.hist_una[0] : s.una;
      if (!psn_in(psn, una_low, s.una))
        fail($sformatf("refetch request of QP %0d carries PSN %h, una lies within %h to %h", qp,
                       psn, una_low, s.una));

      // The request names the packet at the head, with its length and address
      head = null;
      for (int i = 0; i < s.live.size(); i++)
        if (s.live[i].psn == psn) begin
          head = s.live[i];
          break;
        end
      if (head == null) begin
        for (int i = packets.size() - 1; i > 0; i--)
          if (!packets[i].cfg && packets[i].qp == qp && packets[i].psn == psn
              && packets[i].state != PKT_NEW && packets[i].state != PKT_DISCARDED) begin
            head = packets[i];
            break;
          end
      end
      if (head == null)
        fail($sformatf("refetch request of QP %0d PSN %h names no packet", qp, psn));
      else if (length != 16'(head.length) || haddr != head.haddr)
        fail($sformatf("refetch request of QP %0d PSN %h: length %0d address %h, expected %0d %h",
                       qp, psn, length, haddr, head.length, head.haddr));

      rewinds_seen++;
      rewinds_active++;
      if (rewinds_active > REWIND_SLOTS)
        fail($sformatf("%0d QPs in rewind at once", rewinds_active));
      if (rewinds_active > max_rewinds_active)
        max_rewinds_active = rewinds_active;
      counters[CNT_REFETCHES].sure(cycle);
      counters[CNT_EVICTIONS].sure(cycle);

      // Every stored packet of the QP is retired, or was discarded
      for (int i = 0; i < s.live.size(); i++) begin
        s.live[i].state = PKT_DEAD;
        s.live[i].retired_at = cycle;
        if (s.live[i].sends == 0 && psn_after(s.live[i].psn, psn)) begin
          s.live[i].counted_maybe = 1;
          counters[CNT_DISCARDED].maybe();
        end
      end
      s.live.delete();
      s.set_una(psn, cycle);
      s.in_rewind       = 1;
      s.rewind_psn      = psn;
      s.rewind_seen_at  = cycle;
      s.have_newest     = 0;
      s.have_request    = 1;
      s.last_request    = data;
      s.last_request_at = cycle;
      s.nak_pending     = 1;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      for (int i = 1; i < packets.size(); i++)
        if (packets[i].state == PKT_LIVE || packets[i].state == PKT_RETIRED
            || packets[i].state == PKT_DEAD)
          packets[i].state = PKT_LOST;
      requests.delete();
      frames.delete();
      reset_state();
      core_reset_seen = 1;
      core_reset_at   = cycle;
      core_release_at = cycle;
    endfunction

    // A request taken shortly before a DMA reset may be offered again. The
    // specification puts the window at about three core cycles and two DMA
    // cycles, and 16 core cycles are allowed.
    function void dma_reset();
      for (int q = 0; q < QPS; q++)
        if (qps[q].in_rewind && cycle - qps[q].last_request_at <= 16)
          qps[q].dma_reset_seen = 1;
    endfunction

    function void core_release();
      core_release_at = cycle;
    endfunction

    function void mac_reset();
      in_frame = 0;
      frame_info = null;
      for (int q = 0; q < QPS; q++)
        qps[q].gap_allowed = 1;
      foreach (requests[i])
        requests[i].may_be_lost = 1;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function int outstanding();
      int n;
      n = 0;
      for (int q = 0; q < QPS; q++)
        n += qps[q].live.size();
      return n;
    endfunction

    function void report();
      $display("model: %0d packets taken, %0d data frames, %0d management frames",
               packets_accepted, data_frames, mgmt_frames);
      $display("model: %0d ACK/NAK taken (%0d NAK), %0d dropped, %0d restarts (%0d timeouts)",
               acks_taken, naks_taken, acks_dropped, restarts, timeouts_seen);
      $display("model: %0d rewinds (at most %0d at once), %0d sure discards, %0d flushes, %0d aborts",
               rewinds_seen, max_rewinds_active, discards_sure, flushes_seen, aborts_seen);
    endfunction

  endclass

endpackage
