// ----------------------------------------------------------------------------
// rpb_tb_waiting.svh  Refetches waiting for a rewind entry
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=waiting_ring, test=waiting_backlog
  // --------------------------------------------------------------------------

  int waiting_rewound[$];
  int waiting_qps[$];

  // Eight rewinds, and refetches of QPs 30 to 39 left waiting for a rewind
  // entry. A replay of QP 20 keeps the FIFO write port while egress is held,
  // so that the ten one-page packets stay unsent and QP 21 evicts them. QP
  // 20 sends three packets because the 62 beats of two fit in the FIFO, and
  // the ten would then pass straight through.
  task automatic waiting_start(string name);
    int    requests;
    int    rest;
    string rewound;
    string waiting;

    start_up();
    slow_timeouts();
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    model.evictions_possible = 1'b1;
    waiting_rewound.delete();
    waiting_qps.delete();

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

    // Egress free, QP 21 acknowledged as it leaves
    requests = model.rewinds_seen;
    peer_silent[21] = 1'b0;
    eg_hold_low = 1'b0;
    wait_rewinds(requests, REWIND_SLOTS, 4000);
    cycles(400);
    for (int q = 20; q < 40; q++)
      if (model.qps[q].in_rewind)
        waiting_rewound.push_back(q);
    for (int q = 30; q < 40; q++)
      if (!model.qps[q].have_request)
        waiting_qps.push_back(q);
    rewound = "";
    waiting = "";
    foreach (waiting_rewound[k])
      rewound = {rewound, $sformatf(" %0d", waiting_rewound[k])};
    foreach (waiting_qps[k])
      waiting = {waiting, $sformatf(" %0d", waiting_qps[k])};
    $display("%s: QPs%s in rewind, QPs%s waiting for a rewind entry", name, rewound, waiting);
    require(waiting_rewound.size() == REWIND_SLOTS && waiting_qps.size() >= 2,
            "eight QPs in rewind and at least two of QPs 30 to 39 waiting");
    if (waiting_rewound.size() != REWIND_SLOTS || waiting_qps.size() < 2)
      finish($sformatf("%s: no refetch left waiting for a rewind entry", name));

    peer_silent[20] = 1'b0;
    ack_newest(20);
    wait_quiet(60);
  endtask

  // Offers count packets of the waiting QPs in turn, then waits until all
  // are taken or ingress has taken no beat for 1,000 cycles. Those left are
  // not withdrawn, since a valid may not fall before its handshake, so the
  // resends queue behind them.
  task automatic waiting_offer(string name, int count, int length);
    rpb_packet offered[$];
    int        taken;
    int        idle;
    longint    beats;

    for (int i = 0; i < count; i++)
      offered.push_back(queue_packet(8'(waiting_qps[i % waiting_qps.size()]), length));
    idle = 0;
    beats = in_data_beats;
    while (idle < 1000 && offered[$].accepted_at == 0) begin
      cycles(1);
      idle = in_data_beats == beats ? idle + 1 : 0;
      beats = in_data_beats;
    end

    taken = 0;
    foreach (offered[i])
      taken += int'(offered[i].accepted_at != 0);
    $display("%s: %0d of %0d packets of %0d bytes of the waiting QPs taken, ingress %s", name,
             taken, count, length, offered[$].accepted_at != 0 ? "free" : "held");
  endtask

  // The host resends for the eight rewinds. Their rewinds must end, the
  // waiting QPs must then be refetched and resent, and another QP must
  // still be served. Every peer answers from here on, so that the resent
  // packets leave the ring.
  task automatic waiting_resends(string name, string hold);
    int        open;
    bit        done[$];
    rpb_packet last;

    for (int q = 20; q < 40; q++)
      peer_silent[q] = 1'b0;
    peer_delay = 4;
    host_auto = 1'b1;

    // Resends of the eight rewound QPs
    open = waiting_rewound.size();
    for (int i = 0; i < 20000 && open > 0; i++) begin
      cycles(1);
      open = 0;
      foreach (waiting_rewound[k])
        open += int'(model.qps[waiting_rewound[k]].in_rewind);
    end
    require(open == 0, $sformatf("the resends of the eight rewound QPs taken and their rewinds ended within 20000 cycles, %0d not",
                                 open));
    if (open > 0)
      finish($sformatf("%s: ingress stays held by %s with eight QPs in rewind and their resends offered",
                       name, hold));

    // Waiting QPs refetched, then resent. A QP counts once its rewind has
    // ended, even if a later eviction sends it into rewind again.
    foreach (waiting_qps[k])
      done.push_back(1'b0);
    open = waiting_qps.size();
    for (int i = 0; i < 20000 && open > 0; i++) begin
      cycles(1);
      open = 0;
      foreach (waiting_qps[k]) begin
        rpb_qp_state s;
        s = model.qps[waiting_qps[k]];
        done[k] = done[k] || s.have_request && !s.in_rewind;
        open += int'(!done[k]);
      end
    end
    foreach (waiting_qps[k])
      if (!done[k])
        $display("QP %0d: %s", waiting_qps[k], model.qps[waiting_qps[k]].in_rewind
                                               ? "still in rewind" : "never refetched");
    require(open == 0, $sformatf("every waiting QP refetched and resent once the rewinds end, %0d not",
                                 open));

    // Another QP still served
    for (int i = 0; i < 100; i++)
      last = queue_packet(8'd22, 64);
    for (int i = 0; i < 20000 && last.accepted_at == 0; i++)
      cycles(1);
    require(last.accepted_at != 0, "100 packets of QP 22 taken after the waiting QPs' resends");
    if (open > 0 || last.accepted_at == 0)
      finish($sformatf("%s: the waiting QPs or QP 22 not served after the rewinds end", name));

    peer_delay = 40;
    drain();
    check_settled(pages, 0);
  endtask

  // Ring full of the waiting QPs' live descriptors. Each 64-byte packet is
  // stored and not sent, and the oldest lose their pages as the store runs
  // out, until the ring holds ingress about 1,020 packets on.
  task automatic run_waiting_ring();
    waiting_start("waiting ring");
    waiting_offer("waiting ring", DESCRIPTORS + 64, 64);
    cycles(200);
    waiting_resends("waiting ring", "the ring");
  endtask

  // Backlog of the waiting QPs over BACKLOG_LIMIT at three quarters of the
  // store, with pages still free. At eight bank pairs the thirteenth 4 KB
  // packet takes the unsent pages to 208, over the limit of 192.
  task automatic run_waiting_backlog();
    int limit;
    waiting_start("waiting backlog");
    limit = pages * 3 / 4;
    config_write(REG_BACKLOG_LIMIT, 32'(limit));
    waiting_offer("waiting backlog", limit / 16 + 4, 4096);
    cycles(200);
    waiting_resends("waiting backlog", "the backlog");
  endtask
