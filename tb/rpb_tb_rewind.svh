// ----------------------------------------------------------------------------
// rpb_tb_rewind.svh  Pending refetches and the rewind commit
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=rewind
  // --------------------------------------------------------------------------

  // Waits until count more refetch requests have been taken
  task automatic wait_rewinds(int seen, int count, int limit);
    for (int i = 0; i < limit && model.rewinds_seen < seen + count; i++)
      @(posedge core_clk);
  endtask

  // Ten QPs with two one-page packets each, sent, the ten first packets then
  // evicted by a filler. A NAK of each head gives eight rewinds, and the two
  // QPs left wait for an entry, as in a rewind. ACKs of their heads are
  // dropped and counted, and once the resends free the table each is
  // refetched from its first packet.
  task automatic pending_head_acked();
    rpb_packet   first[10];
    rpb_packet   second[10];
    int          pending[$];
    int          requests;
    logic [31:0] dropped;
    peer_silent[203] = 1'b1;
    for (int q = 160; q < 170; q++) begin
      peer_silent[q] = 1'b1;
      first[q - 160] = queue_packet(8'(q), 128);
    end
    for (int q = 160; q < 170; q++)
      second[q - 160] = queue_packet(8'(q), 128);
    wait_quiet(40);
    for (int i = 0; i < pages - 10; i++)
      void'(queue_packet(8'd203, 32));
    wait_quiet(60);
    ack_newest(203);
    wait_quiet(60);

    host_auto = 1'b0;
    requests = model.rewinds_seen;
    for (int q = 160; q < 170; q++)
      nak_head(q);
    wait_rewinds(requests, REWIND_SLOTS, 4000);
    cycles(400);
    for (int q = 160; q < 170; q++)
      if (!model.qps[q].have_request)
        pending.push_back(q);
    require(model.rewinds_seen == requests + REWIND_SLOTS && pending.size() == 2,
            $sformatf("eight refetch requests and two pending of QPs 160 to 169, saw %0d requests",
                      model.rewinds_seen - requests));

    // ACKs of the pending heads, then the resends that free the table
    config_read(REG_DROPPED_ACKS, 1'b1);
    dropped = model.last_value(REG_DROPPED_ACKS);
    foreach (pending[i])
      push_raw({30'd0, ACK_TYPE, 8'(pending[i]), psn_add(second[pending[i] - 160].psn, -1)});
    cycles(300);
    config_read(REG_DROPPED_ACKS, 1'b1);
    require(model.last_value(REG_DROPPED_ACKS) == dropped + 32'(pending.size()),
            $sformatf("ACKs of the %0d waiting QPs' heads dropped and counted, DROPPED_ACKS %0d to %0d",
                      pending.size(), dropped, model.last_value(REG_DROPPED_ACKS)));
    host_auto = 1'b1;
    for (int i = 0; i < 4000 && model.rewinds_active > 0; i++)
      cycles(1);
    cycles(600);
    foreach (pending[i]) begin
      int q;
      q = pending[i];
      require(model.qps[q].have_request && model.qps[q].last_request[31:8] == first[q - 160].psn,
              $sformatf("QP %0d refetched from its first packet PSN %h once the table frees, saw %s %h",
                        q, first[q - 160].psn, model.qps[q].have_request ? "a request for" : "none,",
                        model.qps[q].last_request[31:8]));
    end
    for (int q = 160; q < 170; q++) begin
      peer_silent[q] = 1'b0;
      ack_newest(q);
    end
    peer_silent[203] = 1'b0;
    drain();
  endtask

  // A QP with four one-page packets sent, the oldest two evicted. A NAK of
  // the oldest is taken, and an ACK of it some cycles later. Either the ACK
  // is taken and the request names the second packet, or it is dropped and
  // counted and the request names the first. The delays cover the commit.
  task automatic ack_at_commit(logic [7:0] qp, int delay);
    rpb_packet   oldest;
    logic [31:0] dropped;
    longint      nak_cycle;
    longint      ack_cycle;
    longint      handshakes;
    logic [23:0] named;
    int          requests;
    bit          taken;
    peer_silent[qp]  = 1'b1;
    peer_silent[203] = 1'b1;
    oldest = queue_packet(qp, 200);
    for (int i = 0; i < 3; i++)
      void'(queue_packet(qp, 200));
    wait_quiet(40);
    for (int i = 0; i < pages - 2; i++)
      void'(queue_packet(8'd203, 32));
    wait_quiet(60);
    ack_newest(203);
    wait_quiet(60);
    cycles(pages * 2);
    config_read(REG_DROPPED_ACKS, 1'b1);
    dropped = model.last_value(REG_DROPPED_ACKS);

    host_auto = 1'b0;
    requests = model.rewinds_seen;
    handshakes = ack_handshakes;
    nak_head(qp);
    while (ack_handshakes == handshakes)
      @(posedge core_clk);
    nak_cycle = core_cycles;
    cycles(delay);
    handshakes = ack_handshakes;
    push_raw({30'd0, ACK_TYPE, qp, oldest.psn});
    while (ack_handshakes == handshakes)
      @(posedge core_clk);
    ack_cycle = core_cycles;
    wait_rewinds(requests, 1, 2000);
    named = model.qps[qp].last_request[31:8];
    config_read(REG_DROPPED_ACKS, 1'b1);
    taken = named == psn_add(oldest.psn, 1) && model.last_value(REG_DROPPED_ACKS) == dropped;
    $display("ACK of QP %0d head %0d cycles after its NAK: request names %h, DROPPED_ACKS %0d to %0d",
             qp, ack_cycle - nak_cycle, named, dropped, model.last_value(REG_DROPPED_ACKS));
    require(model.rewinds_seen == requests + 1
            && (taken || named == oldest.psn && model.last_value(REG_DROPPED_ACKS) == dropped + 1),
            $sformatf("QP %0d: ACK of the head %0d cycles after the NAK either taken (request names %h) or dropped and counted (request names %h), saw %h with DROPPED_ACKS %0d to %0d",
                      qp, ack_cycle - nak_cycle, psn_add(oldest.psn, 1), oldest.psn, named, dropped,
                      model.last_value(REG_DROPPED_ACKS)));

    host_auto = 1'b1;
    for (int i = 0; i < 2000 && model.qps[qp].in_rewind; i++)
      cycles(1);
    peer_silent[qp]  = 1'b0;
    peer_silent[203] = 1'b0;
    ack_newest(qp);
    wait_quiet(40);
  endtask

  // Ten unsent packets evicted behind a replay that holds the FIFO write
  // port, so that eight QPs are in rewind and at least two keep a pending
  // refetch. A QP then sends small packets, each acknowledged, past the
  // 1,024 descriptors of the ring, and the host resends only after that.
  // Its packets, the resends and then the pending requests must all go on.
  task automatic ring_past_pending();
    int        requests;
    int        pending;
    int        rest;
    rpb_packet last;
    host_auto = 1'b0;
    peer_silent[20] = 1'b1;
    peer_silent[21] = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(queue_packet(8'd20, 992));
    wait_quiet(40);
    eg_hold_low = 1'b1;
    nak_taken(20);
    cycles(40);
    for (int q = 30; q < 40; q++) begin
      peer_silent[q] = 1'b1;
      void'(queue_packet(8'(q), 200));
    end
    // QP 20's first two packets and the ten are the oldest pages not pinned
    rest = pages - 4;
    while (rest > 0) begin
      void'(queue_packet(8'd21, rest >= 16 ? 4096 : 256 * rest));
      rest -= 16;
    end
    for (int i = 0; i < 4000 && (in_queue.size() > 0 || in_current != null); i++)
      cycles(1);
    require(in_queue.size() == 0 && in_current == null, "QP 21's packets taken with egress held");
    requests = model.rewinds_seen;
    eg_hold_low = 1'b0;
    wait_rewinds(requests, REWIND_SLOTS, 4000);
    cycles(400);
    pending = 0;
    for (int q = 30; q < 40; q++)
      pending += int'(!model.qps[q].have_request);
    $display("ring past pending refetches: %0d requests, %0d QPs pending",
             model.rewinds_seen - requests, pending);
    require(model.rewinds_seen == requests + REWIND_SLOTS && pending >= 2,
            "eight refetch requests and at least two of QPs 30 to 39 pending");
    peer_silent[20] = 1'b0;
    peer_silent[21] = 1'b0;
    ack_newest(20);
    ack_newest(21);
    cycles(200);

    // Small packets of QP 22, each acknowledged soon after it leaves
    peer_delay = 4;
    for (int i = 0; i < 1100; i++)
      last = queue_packet(8'd22, 64);
    for (int i = 0; i < 12000 && last.accepted_at == 0; i++)
      cycles(1);
    require(last.accepted_at != 0, "1,100 packets of QP 22 taken while refetches are pending");
    host_auto = 1'b1;
    for (int i = 0; i < 8000 && pending > 0; i++) begin
      cycles(1);
      pending = 0;
      for (int q = 30; q < 40; q++)
        pending += int'(!model.qps[q].have_request || model.qps[q].in_rewind);
    end
    require(pending == 0, $sformatf("every one of QPs 30 to 39 refetched and resent once the host resends, %0d not",
                                    pending));
    if (pending > 0 || last.accepted_at == 0)
      finish("the ring stays full behind the pending refetches");
    peer_delay = 40;
    for (int q = 20; q < 40; q++)
      peer_silent[q] = 1'b0;
    drain();
  endtask

  task automatic run_rewind();
    start_up();
    slow_timeouts();
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    model.evictions_possible = 1'b1;

    pending_head_acked();
    check_settled(pages, 0);

    for (int delay = 0; delay < 13; delay++)
      ack_at_commit(8'(110 + delay), delay);
    drain();
    check_settled(pages, 0);

    ring_past_pending();
    check_settled(pages, 0);
  endtask
