// ----------------------------------------------------------------------------
// rpb_tb_held.svh  Rewind resends against a ring held by pending QPs
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=pending_ring
  // --------------------------------------------------------------------------

  // Eight rewinds and at least two pending refetches, as in test=rewind,
  // but each pending QP then stores one more packet whole and unsent, so
  // that pages stay held near the old end of the ring. A QP then sends
  // 1,019 small packets, each acknowledged, and only after that does the
  // host resend. The resends must be taken and end their rewinds, and the
  // pending QPs must then be refetched, while other QPs go on.
  task automatic run_pending_ring();
    int        requests;
    int        rest;
    int        rewound[$];
    int        pending[$];
    int        open;
    rpb_packet last;

    start_up();
    slow_timeouts();
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    model.evictions_possible = 1'b1;

    // A replay of QP 20 keeps the FIFO write port with egress stopped
    host_auto = 1'b0;
    peer_silent[20] = 1'b1;
    peer_silent[21] = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(queue_packet(8'd20, 992));
    wait_quiet(40);
    eg_hold_low = 1'b1;
    nak_taken(20);
    cycles(40);

    // Ten stored packets, evicted as QP 21 takes the store
    for (int q = 30; q < 40; q++) begin
      peer_silent[q] = 1'b1;
      void'(queue_packet(8'(q), 200));
    end
    rest = pages - 4;
    while (rest > 0) begin
      void'(queue_packet(8'd21, rest >= 16 ? 4096 : 256 * rest));
      rest -= 16;
    end
    for (int i = 0; i < 4000 && (in_queue.size() > 0 || in_current != null); i++)
      cycles(1);
    require(in_queue.size() == 0 && in_current == null, "QP 21's packets taken with egress held");

    requests = model.rewinds_seen;
    peer_silent[21] = 1'b0;
    eg_hold_low = 1'b0;
    wait_rewinds(requests, REWIND_SLOTS, 4000);
    cycles(400);
    for (int q = 20; q < 40; q++)
      if (model.qps[q].in_rewind)
        rewound.push_back(q);
    for (int q = 30; q < 40; q++)
      if (!model.qps[q].have_request)
        pending.push_back(q);
    $display("pending ring: %0d QPs in rewind, %0d of QPs 30 to 39 pending", rewound.size(),
             pending.size());
    require(rewound.size() == REWIND_SLOTS && pending.size() >= 2,
            "eight QPs in rewind and at least two of QPs 30 to 39 pending");

    // What the peer got of QP 20 is acknowledged, so that the oldest pages
    // left are those of the packets below
    peer_silent[20] = 1'b0;
    ack_newest(20);
    wait_quiet(60);

    // One more packet of each pending QP, stored unsent behind its head
    foreach (pending[i])
      void'(queue_packet(8'(pending[i]), 200));
    wait_quiet(60);

    // Small packets of QP 22, each acknowledged soon after it leaves. With
    // the pending QPs' pages the oldest held, 1,019 of them leave the ring
    // short of 1,024 descriptors.
    peer_delay = 4;
    for (int i = 0; i < 1019; i++)
      last = queue_packet(8'd22, 64);
    for (int i = 0; i < 12000 && last.accepted_at == 0; i++)
      cycles(1);
    require(last.accepted_at != 0, "1,019 packets of QP 22 taken while refetches are pending");
    cycles(200);

    // Resends of the eight rewound QPs
    host_auto = 1'b1;
    open = rewound.size();
    for (int i = 0; i < 20000 && open > 0; i++) begin
      cycles(1);
      open = 0;
      foreach (rewound[k])
        open += int'(model.qps[rewound[k]].in_rewind);
    end
    require(open == 0, $sformatf("the resends of the eight rewound QPs taken and their rewinds ended within 20000 cycles, %0d not",
                                 open));
    if (open > 0)
      finish("ingress stays held with eight QPs in rewind and their resends offered");

    // Then the pending QPs, refetched and resent
    open = pending.size();
    for (int i = 0; i < 8000 && open > 0; i++) begin
      cycles(1);
      open = 0;
      foreach (pending[k])
        open += int'(!model.qps[pending[k]].have_request || model.qps[pending[k]].in_rewind);
    end
    foreach (pending[k])
      if (!model.qps[pending[k]].have_request || model.qps[pending[k]].in_rewind)
        $display("QP %0d: %s", pending[k], model.qps[pending[k]].in_rewind ? "still in rewind"
                                                                          : "never refetched");
    require(open == 0, $sformatf("every pending QP refetched and resent once the rewinds end, %0d not",
                                 open));

    // Other QPs still going on
    for (int i = 0; i < 100; i++)
      last = queue_packet(8'd22, 64);
    for (int i = 0; i < 4000 && last.accepted_at == 0; i++)
      cycles(1);
    require(last.accepted_at != 0, "100 more packets of QP 22 taken after the rewinds");

    peer_delay = 40;
    for (int q = 20; q < 40; q++)
      peer_silent[q] = 1'b0;
    drain();
    check_settled(pages, 0);
  endtask
