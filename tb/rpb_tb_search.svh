// ----------------------------------------------------------------------------
// rpb_tb_search.svh  Ring head that an eviction passed while pinned
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=search_head
  // --------------------------------------------------------------------------

  // A 4 KB packet of QP 60 is the oldest that holds pages when the store runs
  // out, and its replay, held by the MAC, pins it at that moment, so the
  // eviction passes it by. Its peer is silent, so it stays in the ring with
  // its pages. Eight QPs are then put in rewind and QP 63 fills the ring
  // behind the held packet. The ring must then evict it, so that QP 63's
  // waiting packets and the host's resends are taken.
  task automatic run_search_head();
    rpb_packet   held;
    rpb_packet   last;
    rpb_packet   waiting[$];
    int          rewound[$];
    int          requests;
    int          fill;
    int          taken;
    int          idle;
    int          open;
    logic [31:0] evictions;

    start_up();
    slow_timeouts();
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    model.evictions_possible = 1'b1;

    // Sent and never acknowledged: the 4 KB packet, one packet of each QP
    // to be rewound, and half the store in one-beat packets of QP 61
    peer_silent[60] = 1'b1;
    peer_silent[61] = 1'b1;
    held = queue_packet(8'd60, 4096);
    for (int q = 70; q < 78; q++) begin
      peer_silent[q] = 1'b1;
      void'(queue_packet(8'(q), 200));
    end
    for (int i = 0; i < pages / 2; i++)
      void'(queue_packet(8'd61, 32));
    wait_quiet(40);

    // The replay keeps the 4 KB packet pinned while QP 62 stores half the
    // store's pages. That is about 24 pages more than are free, so QPs 70
    // to 77 and the oldest packets of QP 61 are evicted, and none of QP 62.
    eg_hold_low = 1'b1;
    nak_taken(60);
    cycles(40);
    for (int i = 0; i < pages / 32; i++)
      void'(queue_packet(8'd62, 4096));
    for (int i = 0; i < 4000 && (in_queue.size() > 0 || in_current != null); i++)
      cycles(1);
    require(in_queue.size() == 0 && in_current == null, "QP 62's packets taken with egress held");
    cycles(100);
    eg_hold_low = 1'b0;
    wait_quiet(60);
    require(held.sends == 2, $sformatf("the 4 KB packet of QP 60 replayed whole once, sent %0d times",
                                       held.sends));
    config_read(REG_EVICTIONS, 1'b1);
    evictions = model.last_value(REG_EVICTIONS);
    $display("search head: %0d evictions with the 4 KB packet of QP 60 pinned, %0d pages", evictions,
             pages);
    require(evictions >= 32'd8, $sformatf("at least 8 evictions while egress was held, saw %0d",
                                          evictions));
    peer_silent[61] = 1'b0;
    ack_newest(61);
    wait_quiet(60);

    // A NAK at each evicted head gives eight rewinds, held by the host
    host_auto = 1'b0;
    requests = model.rewinds_seen;
    for (int q = 70; q < 78; q++)
      nak_head(q);
    wait_rewinds(requests, REWIND_SLOTS, 4000);
    cycles(400);
    for (int q = 70; q < 78; q++)
      if (model.qps[q].in_rewind)
        rewound.push_back(q);
    require(rewound.size() == REWIND_SLOTS && model.rewinds_seen == requests + REWIND_SLOTS,
            $sformatf("QPs 70 to 77 refetched and in rewind, saw %0d requests and %0d in rewind",
                      model.rewinds_seen - requests, rewound.size()));

    // QP 63 takes every descriptor left before the held packet's lap, and
    // eight more packets wait behind them
    peer_delay = 4;
    fill = DESCRIPTORS - int'(in_ring_packets);
    for (int i = 0; i < fill; i++)
      void'(queue_packet(8'd63, 64));
    for (int i = 0; i < 8; i++)
      waiting.push_back(queue_packet(8'd63, 64));
    last = waiting[$];
    taken = int'(in_ring_packets);
    idle = 0;
    while (idle < 1000 && last.accepted_at == 0) begin
      cycles(1);
      idle = int'(in_ring_packets) == taken ? idle + 1 : 0;
      taken = int'(in_ring_packets);
    end
    $display("search head: %0d packets taken since the reset, %0d QPs in rewind", taken,
             model.rewinds_active);
    require(taken >= DESCRIPTORS, $sformatf("%0d packets taken before ingress holds, saw %0d",
                                            DESCRIPTORS, taken));

    // Resends of the eight rewound QPs, behind QP 63's waiting packets
    host_auto = 1'b1;
    open = rewound.size();
    for (int i = 0; i < 20000 && (open > 0 || last.accepted_at == 0); i++) begin
      cycles(1);
      open = 0;
      foreach (rewound[k])
        open += int'(model.qps[rewound[k]].in_rewind);
    end
    taken = 0;
    foreach (waiting[k])
      taken += int'(waiting[k].accepted_at != 0);
    require(last.accepted_at != 0,
            $sformatf("QP 63's eight waiting packets taken within 20000 cycles of the resends, %0d not",
                      waiting.size() - taken));
    require(open == 0,
            $sformatf("the resends of the eight rewound QPs taken and their rewinds ended within 20000 cycles, %0d not",
                      open));
    if (open > 0 || last.accepted_at == 0)
      finish($sformatf("ingress stays held behind a full ring whose oldest packet, QP 60 PSN %h, is unacknowledged, with eight QPs in rewind and their resends offered",
                       held.psn));

    // Other QPs still going on
    for (int i = 0; i < 100; i++)
      last = queue_packet(8'd63, 64);
    for (int i = 0; i < 4000 && last.accepted_at == 0; i++)
      cycles(1);
    require(last.accepted_at != 0, "100 more packets of QP 63 taken after the rewinds");

    peer_delay = 40;
    peer_silent[60] = 1'b0;
    for (int q = 70; q < 78; q++)
      peer_silent[q] = 1'b0;
    drain();
    check_settled(pages, 0);
  endtask
