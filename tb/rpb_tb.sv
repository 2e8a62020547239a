// ----------------------------------------------------------------------------
// rpb_tb.sv  Self-checking testbench of the replay buffer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rpb_tb;
  import rpb_model_pkg::*;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         mac_clk    = 1'b0;
  logic         dma_clk    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mac_rst_n  = 1'b0;
  logic         dma_rst_n  = 1'b0;

  logic         in_tvalid  = 1'b0;
  logic         in_tready;
  logic [255:0] in_tdata   = '0;
  logic [31:0]  in_tkeep   = '0;
  logic         in_tlast   = 1'b0;
  logic [7:0]   in_qp      = '0;
  logic [23:0]  in_psn     = '0;
  logic [15:0]  in_len     = '0;
  logic [63:0]  in_haddr   = '0;
  logic         in_cfg     = 1'b0;

  logic         ack_valid  = 1'b0;
  logic         ack_ready;
  logic [63:0]  ack_data   = '0;

  logic         rf_valid;
  logic         rf_ready   = 1'b0;
  logic [127:0] rf_data;

  logic         eg_tvalid;
  logic         eg_tready  = 1'b0;
  logic [255:0] eg_tdata;
  logic [31:0]  eg_tkeep;
  logic         eg_tlast;
  logic         eg_mgmt;
  logic         eg_abort;

  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  rpb dut (
    .core_clk   (core_clk),
    .mac_clk    (mac_clk),
    .dma_clk    (dma_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .dma_rst_n  (dma_rst_n),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_qp      (in_qp),
    .in_psn     (in_psn),
    .in_len     (in_len),
    .in_haddr   (in_haddr),
    .in_cfg     (in_cfg),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_data   (ack_data),
    .rf_valid   (rf_valid),
    .rf_ready   (rf_ready),
    .rf_data    (rf_data),
    .eg_tvalid  (eg_tvalid),
    .eg_tready  (eg_tready),
    .eg_tdata   (eg_tdata),
    .eg_tkeep   (eg_tkeep),
    .eg_tlast   (eg_tlast),
    .eg_mgmt    (eg_mgmt),
    .eg_abort   (eg_abort),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  rpb_model model;

  string    test           = "workload";
  string    then_test      = "";
  string    scenario       = "workload";
  int       seed           = 1;
  real      core_period    = 0.7092;
  real      mac_period     = 1.28;
  real      dma_period     = 1.0;
  real      mac_phase      = 0.0;
  real      dma_phase      = 0.41;
  bit       clocks_at_core = 1'b0;
  longint   watchdog       = 200000;
  bit       trace          = 1'b0;
  int       expect_fails   = 0;

  // Minimum reset lengths, from the slowest clock of each crossing
  localparam real CORE_RESET_MIN = 6.54;
  localparam real MAC_RESET_MIN  = 7.68;
  localparam real DMA_RESET_MIN  = 6.00;
  localparam int  SWEEP_CYCLES   = 128;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Half periods rounded to the picosecond, the high phase taking the odd one
  function automatic real high_half(real period);
    int ps;
    ps = int'(period * 1000.0);
    return real'((ps + 1) / 2) / 1000.0;
  endfunction

  function automatic real low_half(real period);
    int ps;
    ps = int'(period * 1000.0);
    return real'(ps - (ps + 1) / 2) / 1000.0;
  endfunction

  task automatic run_clock(ref logic clk, input real high, input real low, input real phase);
    if (phase > 0.0)
      #(phase);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  endtask

  // --------------------------------------------------------------------------
  // Time and cycle counts
  // --------------------------------------------------------------------------

  longint core_cycles      = 0;
  longint mac_cycles       = 0;
  longint dma_cycles       = 0;
  int     core_reset_edges = 0;
  int     mac_reset_edges  = 0;
  int     dma_reset_edges  = 0;

  // Outputs are judged once a reset has acted on their domain
  bit     core_judged      = 1'b0;
  bit     mac_judged       = 1'b0;
  bit     dma_judged       = 1'b0;

  // A reset asserted in the run, as against one held from time zero
  bit     mac_reset_live   = 1'b0;
  bit     dma_reset_live   = 1'b0;

  // Edges seen in reset; the first one is where the synchronous resets act
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    model.cycle = core_cycles + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge mac_clk) begin
    mac_cycles <= mac_cycles + 1;
    mac_reset_edges = mac_rst_n ? 0 : mac_reset_edges + 1;
  end

  always @(posedge dma_clk) begin
    dma_cycles <= dma_cycles + 1;
    dma_reset_edges = dma_rst_n ? 0 : dma_reset_edges + 1;
  end

  // Each pin two edges of its clock later, as the ports follow it. Bit 1
  // low at an edge means that no transfer may be taken there.
  logic [1:0] core_reset_stages = 2'b11;
  logic [1:0] mac_reset_stages  = 2'b11;
  logic [1:0] dma_reset_stages  = 2'b11;

  always @(posedge core_clk)
    core_reset_stages <= {core_reset_stages[0], core_rst_n};

  always @(posedge mac_clk)
    mac_reset_stages <= {mac_reset_stages[0], mac_rst_n};

  always @(posedge dma_clk)
    dma_reset_stages <= {dma_reset_stages[0], dma_rst_n};

  // --------------------------------------------------------------------------
  // Reset bookkeeping
  // --------------------------------------------------------------------------

  longint core_release_cycle = 0;
  realtime core_assert_time  = 0;
  bit     core_in_reset      = 1'b1;
  bit     mac_in_reset       = 1'b1;
  bit     dma_in_reset       = 1'b1;
  longint dma_release_cycle  = 0;
  int     core_resets        = 0;
  int     mac_resets         = 0;
  int     dma_resets         = 0;
  bit     rf_stale           = 1'b0;
  realtime rf_rise_time      = 0;

  // Both edges of each reset are caught as they happen, not at a clock.
  // The bench drops its own valids the moment the core reset is asserted,
  // but the MAC and DMA sides keep their ready until the next edge, so a
  // valid still high at the first edge in reset is taken there.
  always @(negedge core_rst_n) begin
    in_tvalid        = 1'b0;
    ack_valid        = 1'b0;
    core_in_reset    = 1'b1;
    core_assert_time = $realtime;
    core_resets++;
    $display("core_rst_n asserted at %0.3f ns", $realtime);
    model.core_reset();
    rf_stale = rf_valid;
    rf_reoffer_due = 1'b0;
    core_reset_traffic();
  end

  always @(posedge core_rst_n) begin
    if (core_reset_edges >= 2)
      core_judged = 1'b1;
    core_in_reset      = 1'b0;
    core_release_cycle = core_cycles;
    model.core_release();
  end

  always @(negedge mac_rst_n) begin
    mac_in_reset   = 1'b1;
    mac_reset_live = 1'b1;
    mac_resets++;
    $display("mac_rst_n asserted at %0.3f ns", $realtime);
    model.mac_reset();
  end

  always @(posedge mac_rst_n) begin
    if (mac_reset_edges >= 2)
      mac_judged = 1'b1;
    mac_in_reset   = 1'b0;
    mac_reset_live = 1'b0;
  end

  always @(negedge dma_rst_n) begin
    dma_in_reset    = 1'b1;
    dma_reset_live  = 1'b1;
    dma_resets++;
    $display("dma_rst_n asserted at %0.3f ns", $realtime);
    model.dma_reset();
    // Offered and not taken at the last edge, so it is the oldest request
    // not delivered, and the first offered after the reset
    if (rf_was_valid && !rf_reoffer_due) begin
      rf_reoffer_due = 1'b1;
      rf_reoffer     = rf_prev_data;
    end
  end

  always @(posedge dma_rst_n) begin
    if (dma_reset_edges >= 2)
      dma_judged = 1'b1;
    dma_in_reset      = 1'b0;
    dma_reset_live    = 1'b0;
    dma_release_cycle = core_cycles;
  end

  // --------------------------------------------------------------------------
  // Ingress traffic: generator knobs and per-QP transport state
  // --------------------------------------------------------------------------

  rpb_packet   in_queue[$];
  rpb_packet   in_current    = null;
  int          in_beat       = 0;
  bit          in_settled    = 1'b0;
  int          in_gap        = 0;      // idle cycles in a thousand
  longint      in_data_beats = 0;
  longint      in_ring_packets = 0;   // descriptors taken since the core reset
  longint      in_last_accept = 0;
  bit          in_access_after_reset = 1'b0;
  bit          in_first_after_reset  = 1'b0;
  longint      in_first_after_cycle  = 0;

  bit          gen_on        = 1'b0;
  int          gen_first_qp  = 0;
  int          gen_qps       = 1;
  int          gen_len_min   = 32;
  int          gen_len_max   = 32;
  int          gen_long      = 0;      // long packets in a thousand
  int          gen_short     = 0;      // one-beat packets in a thousand
  int          gen_depth     = 4;
  int          gen_cfg       = 0;      // configuration reads in a thousand
  bit          gen_settled   = 1'b0;

  logic [23:0] gen_next[QPS];
  bit          gen_skip[QPS];
  int          len_mem[int unsigned];

  // Host resend after a refetch request
  bit          host_auto     = 1'b1;
  int          host_delay    = 20;
  bit          host_pending[QPS];
  logic [23:0] host_from[QPS];
  logic [23:0] host_to[QPS];
  longint      host_due[QPS];
  int          refetches_seen = 0;

  function automatic logic [63:0] haddr_of(logic [7:0] qp, logic [23:0] psn);
    return {16'h00A0, qp, 16'h0000, psn} << 6;
  endfunction

  function automatic int unsigned rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + $urandom_range(high - low);
  endfunction

  function automatic int choose_length();
    if (gen_long > 0 && $urandom_range(999) < gen_long)
      return rand_range(1024, 4096);
    if (gen_short > 0 && $urandom_range(999) < gen_short)
      return rand_range(8, 32);
    return rand_range(gen_len_min, gen_len_max);
  endfunction

  // Packet of the QP's next PSN, or of a given PSN when resending
  function automatic rpb_packet build_packet(logic [7:0] qp, int length);
    rpb_packet   p;
    logic [23:0] psn;
    int unsigned key;
    psn = gen_next[qp];
    key = {qp, psn};
    if (len_mem.exists(key))
      length = len_mem[key];
    else
      len_mem[key] = length;
    p = model.make_packet(qp, psn, length, haddr_of(qp, psn));
    gen_next[qp] = psn_add(psn, 1);
    return p;
  endfunction

  function automatic rpb_packet queue_packet(logic [7:0] qp, int length);
    rpb_packet p;
    p = build_packet(qp, length);
    in_queue.push_back(p);
    return p;
  endfunction

  function automatic rpb_packet queue_config(logic [7:0] opcode, logic [7:0] address,
                                             logic [31:0] data);
    rpb_packet p;
    logic [15:0] tag;
    tag = 16'($urandom);
    p = model.make_config(opcode, address, tag, data);
    in_queue.push_back(p);
    return p;
  endfunction

  function automatic void core_reset_traffic();
    in_queue.delete();
    in_ring_packets = 0;
    in_current = null;
    len_mem.delete();
    for (int q = 0; q < QPS; q++) begin
      gen_next[q]     = '0;
      host_pending[q] = 1'b0;
    end
    peer_clear();
    ack_queue_clear();
  endfunction

  // Generator and host, ahead of the ingress driver
  always @(posedge core_clk) begin
    if (!core_in_reset) begin
      for (int q = 0; q < QPS; q++)
        // A record of the QP still waiting on the ACK port would meet the end
        // of the rewind, where its outcome is open, so the resend waits for it.
        // It also waits 64 cycles past a DMA reset, so that a request offered
        // again after that reset comes while its rewind lasts.
        if (host_pending[q] && host_auto && core_cycles >= host_due[q]
            && !(ack_valid && ack_data[31:24] == 8'(q))
            && !dma_in_reset && core_cycles >= dma_release_cycle + 64) begin
          logic [23:0] resume;
          host_pending[q] = 1'b0;
          resume = gen_next[q];
          gen_next[q] = host_from[q];
          while (gen_next[q] != host_to[q])
            void'(queue_packet(8'(q), 64));
          gen_next[q] = resume;
        end
      if (gen_on && in_queue.size() < gen_depth) begin
        if (gen_cfg > 0 && $urandom_range(999) < gen_cfg) begin
          void'(queue_config(OP_READ, 8'($urandom_range(11)), 32'd0));
        end else begin
          int qp;
          qp = gen_first_qp + $urandom_range(gen_qps - 1);
          if (!gen_skip[qp] && !host_pending[qp])
            void'(queue_packet(8'(qp), choose_length()));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ingress driver and monitor
  // --------------------------------------------------------------------------

  task automatic drive_beat(rpb_packet p, int beat);
    in_tvalid <= 1'b1;
    in_tdata  <= model.beat_data(p, beat);
    in_tkeep  <= model.beat_keep(p, beat);
    in_tlast  <= p.cfg ? 1'b1 : beat == beats_of(p.length) - 1;
    in_qp     <= p.qp;
    in_psn    <= p.psn;
    in_len    <= 16'(p.length);
    in_haddr  <= p.haddr;
    in_cfg    <= p.cfg;
  endtask

  always @(posedge core_clk) begin
    // Nothing is taken while the core domain is in reset or clearing
    if (!core_reset_stages[1] && (in_tready || ack_ready))
      model.fail("in_tready or ack_ready high two core edges after core_rst_n fell");
    if (!core_in_reset && core_cycles < core_release_cycle + SWEEP_CYCLES
        && core_judged && (in_tready || ack_ready))
      model.fail($sformatf("in_tready or ack_ready high %0d cycles after core reset release",
                           core_cycles - core_release_cycle));
    if (core_in_reset && (in_tvalid && in_tready || ack_valid && ack_ready))
      model.fail("transfer on ingress or ACK while core_rst_n is asserted");

    if (core_in_reset) begin
      in_tvalid  <= 1'b0;
      in_current = null;
    end else begin
      // Handshake
      if (in_tvalid && in_tready && in_current != null) begin
        if (in_beat == 0) begin
          if (trace)
            $display("trace %0.3f ingress %s QP %0d PSN %h uid %0d length %0d", $realtime,
                     in_current.cfg ? "config" : "packet", in_current.qp, in_current.psn,
                     in_current.uid, in_current.length);
          model.take_packet(in_current, in_settled);
          if (!in_current.cfg && in_current.state != PKT_DISCARDED)
            in_ring_packets++;
          if (in_first_after_reset) begin
            in_first_after_reset = 1'b0;
            $display("first ingress access after the core reset taken %0d cycles after release",
                     core_cycles - core_release_cycle);
          end
        end
        if (!in_current.cfg)
          in_data_beats++;
        in_last_accept = core_cycles;
        in_beat++;
        if (in_current.cfg || in_beat == beats_of(in_current.length))
          in_current = null;
      end

      // Next beat; valid stays up until its handshake
      if (in_current != null && in_tvalid && !in_tready) begin
        // hold
      end else if (in_current != null) begin
        if (in_gap > 0 && $urandom_range(999) < in_gap)
          in_tvalid <= 1'b0;
        else
          drive_beat(in_current, in_beat);
      end else if (in_queue.size() > 0 && !(in_gap > 0 && $urandom_range(999) < in_gap)) begin
        in_current = in_queue.pop_front();
        in_beat = 0;
        drive_beat(in_current, 0);
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Peer: go-back-N receiver that answers egress frames with ACKs and NAKs
  // --------------------------------------------------------------------------

  typedef struct {
    bit          nak;
    bit          raw;
    bit          newest;    // ACK of the newest PSN sent, taken when raised
    logic [7:0]  qp;
    logic [23:0] psn;
    logic [63:0] record;
    longint      due;
  } ack_item_t;

  ack_item_t   ack_queue[$];
  bit          ack_every_cycle = 1'b0;
  int          ack_filler_qp   = 0;
  int          ack_gap         = 0;     // idle cycles in a thousand
  longint      ack_handshakes  = 0;
  realtime     ack_last_time   = 0;
  logic [63:0] ack_last_record = '0;

  bit          peer_on         = 1'b1;
  int          peer_delay      = 40;    // cycles from a frame to its ACK
  int          peer_ack_every  = 1;     // frames per cumulative ACK
  int          peer_loss       = 0;     // lost frames in a thousand
  int          peer_nak_retry  = 3000;
  bit          peer_known[QPS];
  logic [23:0] peer_expect[QPS];
  bit          peer_silent[QPS];
  bit          peer_nak_sent[QPS];
  longint      peer_nak_at[QPS];
  int          peer_count[QPS];
  int          peer_naks       = 0;
  int          peer_losses     = 0;
  int          peer_loss_sum   = 0;

  function automatic void peer_clear();
    for (int q = 0; q < QPS; q++) begin
      peer_known[q]    = 1'b0;
      peer_expect[q]   = '0;
      peer_nak_sent[q] = 1'b0;
      peer_nak_at[q]   = 0;
      peer_count[q]    = 0;
    end
  endfunction

  function automatic void ack_queue_clear();
    ack_queue.delete();
  endfunction

  function automatic void push_ack(bit nak, logic [7:0] qp, logic [23:0] psn, int delay);
    ack_item_t item;
    item.nak    = nak;
    item.raw    = 1'b0;
    item.newest = 1'b0;
    item.qp     = qp;
    item.psn    = psn;
    item.record = '0;
    item.due    = core_cycles + delay;
    ack_queue.push_back(item);
  endfunction

  // NAK at the QP's una when it is raised, so that records ahead of it on
  // the port have moved una already. With first set it goes ahead of the
  // records already queued.
  function automatic void push_head_nak(logic [7:0] qp, bit first = 1'b0);
    ack_item_t item;
    item.nak    = 1'b1;
    item.raw    = 1'b0;
    item.newest = 1'b1;
    item.qp     = qp;
    item.psn    = '0;
    item.record = '0;
    item.due    = core_cycles;
    if (first)
      ack_queue.push_front(item);
    else
      ack_queue.push_back(item);
  endfunction

  function automatic void push_newest(logic [7:0] qp);
    ack_item_t item;
    item.nak    = 1'b0;
    item.raw    = 1'b0;
    item.newest = 1'b1;
    item.qp     = qp;
    item.psn    = '0;
    item.record = '0;
    item.due    = core_cycles;
    ack_queue.push_back(item);
  endfunction

  function automatic void push_raw(logic [63:0] record);
    ack_item_t item;
    item.nak    = 1'b0;
    item.raw    = 1'b1;
    item.newest = 1'b0;
    item.qp     = record[31:24];
    item.psn    = record[23:0];
    item.record = record;
    item.due    = core_cycles;
    ack_queue.push_back(item);
  endfunction

  function automatic void peer_frame(rpb_frame f);
    int q;
    q = f.qp;
    if (!peer_on || !f.live || peer_silent[q])
      return;
    if (!peer_known[q]) begin
      peer_known[q]  = 1'b1;
      peer_expect[q] = model.qps[q].una;
    end
    if (f.psn == peer_expect[q]) begin
      // Losses at exactly the set share, spread evenly
      peer_loss_sum += peer_loss;
      if (peer_loss_sum >= 1000) begin
        peer_loss_sum -= 1000;
        peer_losses++;
        return;
      end
      peer_expect[q]   = psn_add(peer_expect[q], 1);
      peer_nak_sent[q] = 1'b0;
      peer_count[q]++;
      if (peer_count[q] >= peer_ack_every) begin
        peer_count[q] = 0;
        push_ack(1'b0, 8'(q), '0, peer_delay);
      end
    end else if (psn_after(f.psn, peer_expect[q])) begin
      if (!peer_nak_sent[q] || core_cycles > peer_nak_at[q] + peer_nak_retry) begin
        peer_nak_sent[q] = 1'b1;
        peer_nak_at[q]   = core_cycles;
        peer_naks++;
        push_ack(1'b1, 8'(q), peer_expect[q], 2);
      end
    end
  endfunction

  // Record for a queued item, built when it is raised; 0 in ok means skip
  function automatic logic [63:0] build_record(ack_item_t item, output bit ok);
    rpb_qp_state s;
    logic [23:0] psn;
    logic [23:0] newest;
    ok = 1'b1;
    if (item.raw)
      return item.record;
    s = model.qps[item.qp];
    if (s.in_rewind || !s.known) begin
      ok = 1'b0;
      return '0;
    end
    newest = s.newest_low();
    // While a flush's cut is open, only an ACK that covers it is sent
    if (s.flush_open) begin
      ok = !item.nak && psn_in(s.flush_last, s.una, newest);
      return {30'd0, ACK_TYPE, item.qp, newest};
    end
    if (item.nak) begin
      psn = item.newest ? s.una : item.psn;
      if (newest == psn_add(s.una, -1) || !psn_in(psn, s.una, newest))
        ok = 1'b0;
      return {30'd0, NAK_TYPE, item.qp, psn};
    end
    psn = psn_add(peer_expect[item.qp], -1);
    if (item.newest || !psn_in(psn, psn_add(s.una, -1), newest))
      psn = newest;
    if (psn == psn_add(s.una, -1) && !ack_every_cycle)
      ok = 1'b0;
    return {30'd0, ACK_TYPE, item.qp, psn};
  endfunction

  function automatic logic [63:0] filler_record();
    rpb_qp_state s;
    logic [23:0] psn;
    s = model.qps[ack_filler_qp];
    psn = s.una;
    if (s.flush_open)
      return {30'd0, 2'd2, 8'(ack_filler_qp), psn};
    if (peer_known[ack_filler_qp] && !s.in_rewind) begin
      psn = psn_add(peer_expect[ack_filler_qp], -1);
      if (!psn_in(psn, psn_add(s.una, -1), s.newest_low()))
        psn = s.newest_low();
      return {30'd0, ACK_TYPE, 8'(ack_filler_qp), psn};
    end
    return {30'd0, ACK_TYPE, 8'(ack_filler_qp), psn_add(s.una, -1)};
  endfunction

  // ACK driver and monitor
  always @(posedge core_clk) begin
    if (core_in_reset) begin
      ack_valid <= 1'b0;
    end else begin
      if (ack_valid && ack_ready) begin
        if (trace)
          $display("trace %0.3f ack %s QP %0d PSN %h", $realtime, ack_data[33:32] == 0 ? "ACK" :
                   ack_data[33:32] == 1 ? "NAK" : "reserved", ack_data[31:24], ack_data[23:0]);
        void'(model.take_ack(ack_data));
        ack_handshakes++;
        ack_last_time   = $realtime;
        ack_last_record = ack_data;
      end
      if (ack_valid && !ack_ready) begin
        // hold
      end else begin
        bit          ok;
        logic [63:0] record;
        ok = 1'b0;
        record = '0;
        while (ack_queue.size() > 0 && ack_queue[0].due <= core_cycles && !ok) begin
          record = build_record(ack_queue[0], ok);
          void'(ack_queue.pop_front());
        end
        if (!ok && ack_every_cycle) begin
          record = filler_record();
          ok = 1'b1;
        end
        if (ok && ack_gap > 0 && $urandom_range(999) < ack_gap) begin
          ok = 1'b0;
        end
        if (trace && ok)
          $display("trace %0.3f ack raised %h (una %h, newest %h)", $realtime, record,
                   model.qps[record[31:24]].una, model.qps[record[31:24]].newest_low());
        ack_valid <= ok;
        ack_data  <= record;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Egress: MAC ready pattern, monitor and frame timing
  // --------------------------------------------------------------------------

  int          eg_stall       = 0;      // low cycles in a thousand
  bit          eg_hold_low    = 1'b0;
  longint      eg_data_beats  = 0;
  longint      eg_beats       = 0;
  realtime     eg_frame_time  = 0;      // start of the last data frame
  logic [7:0]  eg_frame_qp    = '0;
  logic [23:0] eg_frame_psn   = '0;
  int          eg_frame_count = 0;
  bit          eg_was_valid   = 1'b0;
  logic [255:0] eg_prev_data  = '0;
  logic [31:0] eg_prev_keep   = '0;
  logic [2:0]  eg_prev_flags  = '0;
  bit          eg_in_frame    = 1'b0;
  int          flush_notices  = 0;
  bit          eg_logging     = 1'b0;
  int          eg_frame_log[$];       // QP of each data frame while logging
  int unsigned eg_uid_log[$];         // and its packet number

  always @(posedge mac_clk) begin
    if (!mac_reset_live && mac_reset_edges < 2 && (!mac_judged || !core_judged)) begin
      eg_was_valid = 1'b0;
      eg_in_frame  = 1'b0;
    end else if (mac_in_reset || !mac_rst_n) begin
      // A beat taken at the first two edges is a transfer that the MAC side,
      // in reset, drops
      if (eg_tvalid && !mac_reset_stages[1])
        model.fail("eg_tvalid high two mac edges after mac_rst_n fell");
      eg_was_valid = 1'b0;
      eg_in_frame  = 1'b0;
    end else begin
      // Valid, once raised, holds with its beat until the handshake
      if (eg_was_valid && !core_in_reset
          && (!eg_tvalid || eg_tdata != eg_prev_data || eg_tkeep != eg_prev_keep
              || {eg_tlast, eg_mgmt, eg_abort} != eg_prev_flags))
        model.fail("egress beat changed or withdrawn before its handshake");
      if (eg_tvalid && eg_tready) begin
        int frames_before;
        int flushes_before;
        frames_before  = model.frames.size();
        flushes_before = model.flushes_seen;
        if (trace && !eg_in_frame)
          $display("trace %0.3f egress %s QP %0d PSN %h uid %0d", $realtime,
                   eg_mgmt ? "mgmt" : eg_abort ? "abort" : "frame", eg_tdata[31:24], eg_tdata[23:0],
                   eg_tdata[63:32]);
        if (!eg_in_frame && !eg_mgmt) begin
          eg_frame_time  = $realtime;
          eg_frame_qp    = eg_tdata[31:24];
          eg_frame_psn   = eg_tdata[23:0];
          eg_frame_count++;
          if (eg_logging) begin
            eg_frame_log.push_back(int'(eg_tdata[31:24]));
            eg_uid_log.push_back(eg_tdata[63:32]);
          end
        end
        eg_in_frame = !eg_tlast;
        model.egress_beat(eg_tdata, eg_tkeep, eg_tlast, eg_mgmt, eg_abort);
        eg_beats++;
        if (!eg_mgmt && !eg_abort)
          eg_data_beats++;
        while (model.frames.size() > 0)
          peer_frame(model.frames.pop_front());
        if (model.flushes_seen != flushes_before) begin
          flush_notices++;
          peer_after_flush(eg_tdata[15:8]);
        end
        eg_was_valid = 1'b0;
      end else begin
        eg_was_valid = eg_tvalid;
      end
      eg_prev_data  = eg_tdata;
      eg_prev_keep  = eg_tkeep;
      eg_prev_flags = {eg_tlast, eg_mgmt, eg_abort};
    end

    if (!mac_rst_n)
      eg_tready <= 1'b0;
    else if (eg_hold_low)
      eg_tready <= 1'b0;
    else if (eg_stall > 0)
      eg_tready <= $urandom_range(999) >= eg_stall;
    else
      eg_tready <= 1'b1;
  end

  function automatic void peer_after_flush(logic [7:0] qp);
    if (peer_known[qp])
      peer_expect[qp] = model.qps[qp].una;
    peer_nak_sent[qp] = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Refetch port: DMA ready pattern and monitor
  // --------------------------------------------------------------------------

  int          rf_stall      = 0;
  bit          rf_hold_low   = 1'b0;
  bit          rf_take_one   = 1'b0;   // with rf_hold_low, ready for one request
  bit          rf_was_valid  = 1'b0;
  logic [127:0] rf_prev_data = '0;
  int          rf_handshakes = 0;
  bit          rf_reoffer_due = 1'b0;  // a request was offered as the DMA reset began
  logic [127:0] rf_reoffer   = '0;
  int          rf_reoffers   = 0;
  realtime     rf_last_time  = 0;

  bit rf_seen_valid = 1'b0;

  always @(posedge dma_clk) begin
    if (trace && (rf_valid !== rf_seen_valid))
      $display("trace %0.3f rf_valid %b rf_ready %b dma_rst_n %b", $realtime, rf_valid, rf_ready,
               dma_rst_n);
    rf_seen_valid = rf_valid;
    if (!dma_reset_live && dma_reset_edges < 2 && (!dma_judged || !core_judged)) begin
      rf_was_valid = 1'b0;
    end else if (!dma_rst_n && !dma_reset_live || !dma_reset_stages[1]) begin
      // A request taken at the first two edges of a reset is delivered, and
      // the monitor below takes it as usual
      if (rf_valid && !dma_reset_stages[1])
        model.fail("rf_valid high two dma edges after dma_rst_n fell");
      rf_was_valid = 1'b0;
    end else begin
      if (rf_was_valid && (!rf_valid || rf_data != rf_prev_data))
        model.fail("refetch request changed or withdrawn before its handshake");
      if (rf_valid && !rf_was_valid)
        rf_rise_time = $realtime;
      if (rf_valid && rf_ready) begin
        logic [7:0]  qp;
        logic [23:0] psn;
        rf_handshakes++;
        rf_last_time = $realtime;
        rf_take_one  = 1'b0;
        if (trace)
          $display("trace %0.3f refetch %h", $realtime, rf_data);
        if (!rf_stale && rf_reoffer_due) begin
          rf_reoffer_due = 1'b0;
          rf_reoffers++;
          if (rf_data != rf_reoffer)
            model.fail($sformatf("refetch request %h offered as the DMA reset began, %h taken first after it",
                                 rf_reoffer, rf_data));
        end
        if (rf_stale) begin
          // offered before the core reset, so it belongs to the old state
          rf_stale = 1'b0;
        end else if (model.refetch(rf_data, qp, psn)) begin
          refetches_seen++;
          host_pending[qp] = 1'b1;
          host_from[qp]    = psn;
          host_to[qp]      = gen_next[qp];
          host_due[qp]     = core_cycles + host_delay;
          peer_nak_sent[qp] = 1'b0;
        end
        rf_was_valid = 1'b0;
      end else begin
        rf_was_valid = rf_valid;
      end
      rf_prev_data = rf_data;
    end

    if (!dma_rst_n)
      rf_ready <= 1'b0;
    else if (rf_hold_low && rf_take_one)
      rf_ready <= 1'b1;
    else if (rf_hold_low)
      rf_ready <= 1'b0;
    else if (rf_stall > 0)
      rf_ready <= $urandom_range(999) >= rf_stall;
    else
      rf_ready <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Common steps of the runs
  // --------------------------------------------------------------------------

  int checks_failed = 0;
  int pages         = MAX_PAGES;

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic void require(bit condition, string what);
    if (!condition) begin
      checks_failed++;
      model.fail($sformatf("expected: %s", what));
    end
  endfunction

  function automatic void require_at_least(string what, longint seen, longint least);
    if (seen < least) begin
      checks_failed++;
      model.fail($sformatf("expected at least %0d %s, saw %0d", least, what, seen));
    end else begin
      $display("seen: %0d %s (at least %0d)", seen, what, least);
    end
  endfunction

  // Resets of any length, asserted together off the clock edges and
  // released in order of length
  task automatic pulse_resets(bit core, bit mac, bit dma, real core_ns, real mac_ns,
                              real dma_ns);
    real lengths[3];
    bit  pending[3];
    real elapsed;
    pending = '{core, mac, dma};
    lengths = '{core_ns, mac_ns, dma_ns};
    if (core)
      core_rst_n = 1'b0;
    if (mac)
      mac_rst_n = 1'b0;
    if (dma)
      dma_rst_n = 1'b0;
    elapsed = 0.0;
    for (int n = 0; n < 3; n++) begin
      int next;
      next = -1;
      for (int i = 0; i < 3; i++)
        if (pending[i] && (next < 0 || lengths[i] < lengths[next]))
          next = i;
      if (next < 0)
        break;
      if (lengths[next] > elapsed) begin
        #(lengths[next] - elapsed);
        elapsed = lengths[next];
      end
      pending[next] = 1'b0;
      case (next)
        0: core_rst_n = 1'b1;
        1: mac_rst_n = 1'b1;
        default: dma_rst_n = 1'b1;
      endcase
    end
  endtask

  task automatic wait_core_ready();
    @(posedge core_clk);
    while (core_in_reset || core_cycles < core_release_cycle + SWEEP_CYCLES + 4)
      @(posedge core_clk);
  endtask

  // Configuration requests go back to back, and their responses come in
  // order. config_post queues one, and config_wait waits for every response
  // posted since the last wait.
  int config_prior = 0;
  int config_count = 0;

  function automatic void config_post(logic [7:0] opcode, logic [7:0] address,
                                      logic [31:0] data);
    if (config_count == 0)
      config_prior = model.responses_seen;
    config_count++;
    void'(queue_config(opcode, address, data));
  endfunction

  task automatic config_wait(bit settled = 1'b0);
    longint start;
    in_settled = settled;
    start = core_cycles;
    while (model.responses_seen < config_prior + config_count && core_cycles < start + 20000)
      @(posedge core_clk);
    in_settled = 1'b0;
    if (model.responses_seen < config_prior + config_count)
      model.fail($sformatf("%0d of %0d configuration responses missing",
                           config_prior + config_count - model.responses_seen, config_count));
    config_count = 0;
  endtask

  task automatic config_access(logic [7:0] opcode, logic [7:0] address, logic [31:0] data,
                               bit settled = 1'b0);
    config_post(opcode, address, data);
    config_wait(settled);
  endtask

  task automatic config_write(logic [7:0] address, logic [31:0] data);
    config_access(OP_WRITE, address, data);
  endtask

  task automatic config_read(logic [7:0] address, bit settled = 1'b0);
    config_access(OP_READ, address, 32'd0, settled);
  endtask

  // Waits until nothing is queued and egress has been idle a while
  task automatic wait_quiet(int idle_cycles, int limit = 40000);
    longint start;
    longint last_beats;
    int     idle;
    start = core_cycles;
    idle = 0;
    last_beats = eg_beats;
    while (core_cycles < start + limit) begin
      @(posedge core_clk);
      if (eg_beats != last_beats || in_queue.size() > 0 || in_current != null
          || ack_queue.size() > 0 || eg_tvalid)
        idle = 0;
      else
        idle++;
      last_beats = eg_beats;
      if (idle >= idle_cycles)
        return;
    end
    model.fail($sformatf("egress did not go quiet within %0d cycles", limit));
  endtask

  // Stops new traffic and lets the peer acknowledge every packet
  task automatic drain(int limit = 60000);
    longint start;
    gen_on = 1'b0;
    start = core_cycles;
    while (core_cycles < start + limit) begin
      bit busy;
      cycles(16);
      busy = in_queue.size() > 0 || in_current != null || model.outstanding() > 0;
      for (int q = 0; q < QPS; q++)
        if (host_pending[q] || model.qps[q].in_rewind)
          busy = 1'b1;
      if (!busy)
        break;
      // A flush whose cut is still open this long after its event frame has
      // left its packets unsent, so it retired them
      for (int q = 0; q < QPS; q++)
        if (model.qps[q].flush_open && core_cycles > model.qps[q].flush_open_at + 2000)
          model.settle_flush(model.qps[q]);
      // Acknowledge whatever each QP has sent, in place of a peer that was
      // silent when it came
      for (int q = 0; q < QPS; q++) begin
        rpb_qp_state s;
        s = model.qps[q];
        if (s.live.size() > 0 && !peer_silent[q] && !s.in_rewind && ack_queue.size() < 64
            && s.newest_low() != psn_add(s.una, -1))
          push_newest(8'(q));
      end
    end
    if (model.outstanding() > 0) begin
      model.fail($sformatf("%0d packets still unacknowledged after the drain",
                           model.outstanding()));
      for (int q = 0; q < QPS; q++) begin
        rpb_qp_state s;
        s = model.qps[q];
        if (s.live.size() > 0 || s.in_rewind)
          $display("  QP %0d: una %h, %0d live from %h, last sent %h, newest %h, rewind %0b, peer expects %h%s",
                   q, s.una, s.live.size(), s.live.size() > 0 ? s.live[0].psn : 24'h0,
                   s.last_psn, s.newest_seen, s.in_rewind, peer_expect[q],
                   peer_silent[q] ? " (silent)" : "");
      end
    end
  endtask

  // Reads every counter once traffic has stopped, and the two gauges. The
  // gauges must settle within 500 cycles; one that is still off then is read
  // again later, to tell a slow walk from a leak.
  task automatic check_settled(int free_pages, int live_descriptors);
    logic [31:0] free_seen;
    logic [31:0] live_seen;
    longint      start;
    start = core_cycles;
    cycles(64);
    config_post(OP_READ, REG_DROPPED_ACKS, 32'd0);
    config_post(OP_READ, REG_DISCARDED_PACKETS, 32'd0);
    config_post(OP_READ, REG_EVICTIONS, 32'd0);
    config_post(OP_READ, REG_REFETCHES, 32'd0);
    config_post(OP_READ, REG_FLUSHES, 32'd0);
    config_post(OP_READ, REG_FREE_PAGES, 32'd0);
    config_post(OP_READ, REG_LIVE_DESCRIPTORS, 32'd0);
    config_wait(1'b1);
    free_seen = model.last_value(REG_FREE_PAGES);
    live_seen = model.last_value(REG_LIVE_DESCRIPTORS);
    while ((free_seen != 32'(free_pages) || live_seen != 32'(live_descriptors))
           && core_cycles < start + 500) begin
      cycles(32);
      config_post(OP_READ, REG_FREE_PAGES, 32'd0);
      config_post(OP_READ, REG_LIVE_DESCRIPTORS, 32'd0);
      config_wait(1'b1);
      free_seen = model.last_value(REG_FREE_PAGES);
      live_seen = model.last_value(REG_LIVE_DESCRIPTORS);
    end
    if (free_seen != 32'(free_pages) || live_seen != 32'(live_descriptors)) begin
      cycles(4000);
      config_post(OP_READ, REG_FREE_PAGES, 32'd0);
      config_post(OP_READ, REG_LIVE_DESCRIPTORS, 32'd0);
      config_wait(1'b1);
      model.fail($sformatf("FREE_PAGES reads %0d and LIVE_DESCRIPTORS %0d once traffic has stopped, %0d and %0d after 4000 more cycles, expected %0d and %0d",
                           free_seen, live_seen, model.last_value(REG_FREE_PAGES),
                           model.last_value(REG_LIVE_DESCRIPTORS), free_pages,
                           live_descriptors));
    end
  endtask

  // Nothing is unsent once a run's traffic has stopped, so a packet is still
  // taken with BACKLOG_LIMIT at 0. A page count left behind by a walk would
  // hold ingress here for good. The run ends with the packet taken.
  task automatic check_backlog(logic [7:0] qp);
    rpb_packet probe;
    config_write(REG_BACKLOG_LIMIT, 32'd0);
    probe = queue_packet(qp, 32);
    for (int i = 0; i < 200 && probe.accepted_at == 0; i++)
      cycles(1);
    if (probe.accepted_at == 0)
      finish("expected: a packet taken with BACKLOG_LIMIT at 0 once nothing is unsent");
  endtask

  // Timeouts and flushes kept out of the way of a run that does not want them
  task automatic slow_timeouts();
    config_post(OP_WRITE, REG_ROUND_CYCLES, 32'd65535);
    config_post(OP_WRITE, REG_TIMEOUT_ROUNDS, 32'd7);
    config_post(OP_WRITE, REG_RETRY_LIMIT, 32'd7);
    config_wait();
  endtask

  function automatic void report_run();
    model.report();
    $display("ports: %0d ingress data beats, %0d egress beats, %0d ACK records, %0d refetch handshakes",
             in_data_beats, eg_beats, ack_handshakes, rf_handshakes);
    $display("run: %0d core cycles", core_cycles);
    $display("resets: %0d core, %0d mac, %0d dma; %0d peer NAKs, %0d peer losses",
             core_resets, mac_resets, dma_resets, peer_naks, peer_losses);
  endfunction

  task automatic finish(string reason = "");
    report_run();
    if (reason != "")
      model.fail(reason);
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", model.errors, scenario);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // Watchdog, from the first core edge on. A second scenario clears
  // core_cycles, and the watchdog then counts on from there.
  initial begin
    @(posedge core_clk);
    cycles(int'(watchdog));
    while (core_cycles < watchdog)
      cycles(int'(watchdog - core_cycles));
    finish($sformatf("watchdog: test=%s still running after %0d core cycles", scenario, watchdog));
  end

  // Stops the run early once errors pile up
  always @(posedge core_clk)
    if (model.errors >= model.max_errors)
      finish("too many errors");

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  `include "rpb_tb_runs.svh"
  `include "rpb_tb_notify.svh"
  `include "rpb_tb_ingress.svh"
  `include "rpb_tb_rewind.svh"
  `include "rpb_tb_restart.svh"
  `include "rpb_tb_race.svh"
  `include "rpb_tb_held.svh"
  `include "rpb_tb_ring.svh"
  `include "rpb_tb_waiting.svh"
  `include "rpb_tb_search.svh"
  `include "rpb_tb_evict.svh"

  // --------------------------------------------------------------------------
  // Scenarios and the restart between two of them
  // --------------------------------------------------------------------------

  // Runs whose mac_clk and dma_clk follow core_clk
  function automatic bit at_core_clock(string name);
    return name == "throughput" || name == "ack_edges" || name == "pinned"
        || name == "config" || name == "notify" || name == "restart" || name == "evict_order";
  endfunction

  task automatic run_scenario(string name);
    case (name)
      "workload":   run_workload();
      "throughput": run_throughput();
      "config":     run_config();
      "ack_edges":  run_ack_edges();
      "refetch":    run_refetch();
      "pinned":     run_pinned();
      "flush":      run_flush();
      "reset_each": run_reset_each();
      "reset_min":  run_reset_min();
      "notify": begin
        run_notify();
        ingress_cases();
      end
      "rewind":     run_rewind();
      "restart":    run_restart();
      "rewind_race":  run_rewind_race();
      "pending_ring": run_pending_ring();
      "ring_retire":  run_ring_retire();
      "waiting_ring":    run_waiting_ring();
      "waiting_backlog": run_waiting_backlog();
      "search_head":     run_search_head();
      "evict_order":     run_evict_order();
      default:      finish($sformatf("unknown test %s", name));
    endcase
  endtask

  // Core-side state of the bench, as at time zero
  function automatic void clear_core_side();
    core_cycles        = 0;
    model.cycle        = 0;
    core_release_cycle = 0;
    core_assert_time   = 0;
    core_resets        = 0;
    mac_resets         = 0;
    dma_resets         = 0;
    rf_stale           = 1'b0;

    in_queue.delete();
    in_current            = null;
    in_beat               = 0;
    in_settled            = 1'b0;
    in_gap                = 0;
    in_data_beats         = 0;
    in_ring_packets       = 0;
    in_last_accept        = 0;
    in_access_after_reset = 1'b0;
    in_first_after_reset  = 1'b0;
    in_first_after_cycle  = 0;

    gen_on       = 1'b0;
    gen_first_qp = 0;
    gen_qps      = 1;
    gen_len_min  = 32;
    gen_len_max  = 32;
    gen_long     = 0;
    gen_short    = 0;
    gen_depth    = 4;
    gen_cfg      = 0;
    gen_settled  = 1'b0;
    len_mem.delete();
    host_auto      = 1'b1;
    host_delay     = 20;
    refetches_seen = 0;
    for (int q = 0; q < QPS; q++) begin
      gen_next[q]     = '0;
      gen_skip[q]     = 1'b0;
      host_pending[q] = 1'b0;
      host_from[q]    = '0;
      host_to[q]      = '0;
      host_due[q]     = 0;
      peer_silent[q]  = 1'b0;
      reached[q]      = 1'b0;
      scan_packet[q]  = null;
    end

    ack_queue_clear();
    ack_every_cycle = 1'b0;
    ack_filler_qp   = 0;
    ack_gap         = 0;
    ack_handshakes  = 0;
    ack_last_time   = 0;
    ack_last_record = '0;
    peer_on         = 1'b1;
    peer_delay      = 40;
    peer_ack_every  = 1;
    peer_loss       = 0;
    peer_nak_retry  = 3000;
    peer_naks       = 0;
    peer_losses     = 0;
    peer_loss_sum   = 0;
    peer_clear();

    checks_failed = 0;
    expect_fails  = 0;
    pages         = MAX_PAGES;
    config_prior  = 0;
    config_count  = 0;
    race_tries    = 0;
    race_covered  = 0;
    race_escaped  = 0;
    bound_checks  = 0;
    bound_worst   = 0.0;
    phase_writes  = '{0, 0};
    phase_reads   = '{0, 0};
  endfunction

  function automatic void clear_mac_side();
    mac_cycles     = 0;
    eg_stall       = 0;
    eg_hold_low    = 1'b0;
    eg_data_beats  = 0;
    eg_beats       = 0;
    eg_frame_time  = 0;
    eg_frame_qp    = '0;
    eg_frame_psn   = '0;
    eg_frame_count = 0;
    eg_was_valid   = 1'b0;
    eg_prev_data   = '0;
    eg_prev_keep   = '0;
    eg_prev_flags  = '0;
    eg_in_frame    = 1'b0;
    flush_notices  = 0;
    eg_logging     = 1'b0;
    eg_frame_log.delete();
    eg_uid_log.delete();
    frame_qp       = '0;
    frame_psns.delete();
    frame_open     = 1'b0;
  endfunction

  function automatic void clear_dma_side();
    dma_cycles        = 0;
    dma_release_cycle = 0;
    rf_stale          = 1'b0;
    rf_rise_time      = 0;
    rf_stall          = 0;
    rf_hold_low       = 1'b0;
    rf_take_one       = 1'b0;
    rf_was_valid      = 1'b0;
    rf_prev_data      = '0;
    rf_handshakes     = 0;
    rf_reoffer_due    = 1'b0;
    rf_reoffer        = '0;
    rf_reoffers       = 0;
    rf_last_time      = 0;
    rf_seen_valid     = 1'b0;
  endfunction

  function automatic bit near_edge(longint at_ps, real period, real phase);
    longint period_ps;
    longint offset;
    period_ps = longint'(int'(period * 1000.0));
    offset = (at_ps - longint'(int'(phase * 1000.0))) % period_ps;
    if (offset < 0)
      offset += period_ps;
    return offset < 40 || offset > period_ps - 40;
  endfunction

  // The first scenario has passed its checks. Once egress is quiet, all
  // three resets are asserted together off the clock edges, as the reset
  // runs assert them, and each domain's bench state is cleared at a falling
  // edge of its own clock, so that no counter update of that edge is lost.
  // The model starts afresh, keeping only its error count. The block's data
  // and sideband inputs are left alone, because a write to them here moves
  // the simulator's order of their drivers and with it every run alone. The
  // second scenario's start_up releases the resets 25 ns later, clear of
  // every edge.
  task automatic restart_scenario(string name);
    int     errors;
    longint now_ps;
    longint release_ps;

    wait_quiet(40);
    report_run();
    $display("test=%s passed, test=%s follows a reset of all three domains", scenario, name);
    #(0.2);
    core_rst_n = 1'b0;
    mac_rst_n  = 1'b0;
    dma_rst_n  = 1'b0;
    cycles(16);

    @(negedge core_clk);
    errors = model.errors;
    model = new();
    model.errors = errors;
    clear_core_side();
    @(negedge mac_clk);
    clear_mac_side();
    @(negedge dma_clk);
    clear_dma_side();

    now_ps = longint'($realtime * 1000.0);
    release_ps = now_ps + 25000;
    while (near_edge(release_ps, core_period, 0.0) || near_edge(release_ps, mac_period, mac_phase)
           || near_edge(release_ps, dma_period, dma_phase))
      release_ps += 7;
    if (release_ps > now_ps + 25000)
      #(real'(release_ps - now_ps - 25000) / 1000.0);
    scenario = name;
    void'($urandom(seed));
  endtask

  initial begin
    model = new();
    for (int q = 0; q < QPS; q++) begin
      gen_next[q]     = '0;
      gen_skip[q]     = 1'b0;
      host_pending[q] = 1'b0;
      host_from[q]    = '0;
      host_to[q]      = '0;
      host_due[q]     = 0;
      peer_silent[q]  = 1'b0;
    end
    peer_clear();

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", then_test));
    scenario = test;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));

    // At the core period mac_clk and dma_clk are the inverse of core_clk, to
    // the picosecond, so that their edges add no time steps to the simulation
    clocks_at_core = at_core_clock(test);
    if (clocks_at_core) begin
      mac_period = core_period;
      mac_phase  = high_half(core_period);
      dma_period = core_period;
      dma_phase  = mac_phase;
    end else begin
      mac_phase  = 0.3;
    end
    $display("test=%s seed=%0d core %.4f ns, mac %.4f ns, dma %.4f ns", test, seed, core_period,
             mac_period, dma_period);

    fork
      run_clock(core_clk, high_half(core_period), low_half(core_period), 0.0);
      // Each branch of the fork is one clock
      if (clocks_at_core)
        run_clock(mac_clk, low_half(core_period), high_half(core_period), mac_phase);
      else
        run_clock(mac_clk, high_half(mac_period), low_half(mac_period), mac_phase);
      if (clocks_at_core)
        run_clock(dma_clk, low_half(core_period), high_half(core_period), dma_phase);
      else
        run_clock(dma_clk, high_half(dma_period), low_half(dma_period), dma_phase);
    join_none

    run_scenario(test);
    check_backlog(8'd250);
    if (then_test != "") begin
      if (model.errors > 0)
        finish();
      if (at_core_clock(then_test) != clocks_at_core)
        finish($sformatf("test=%s and then=%s need different clocks", test, then_test));
      restart_scenario(then_test);
      run_scenario(then_test);
      check_backlog(8'd250);
    end
    finish();
  end

endmodule
