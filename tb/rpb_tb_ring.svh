// ----------------------------------------------------------------------------
// rpb_tb_ring.svh  Age ring refilled after a retire behind its wrap
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=ring_retire
  // --------------------------------------------------------------------------

  // QP 90 sends 1,032 one-beat packets that pass straight through and are
  // never acknowledged, so most of them are evicted and the ring fills
  // with live descriptors. An ACK then retires the oldest ones up to the
  // fourth packet that still held pages when the ring filled, which frees
  // few places at the ring's head and many behind its wrap. Fewer than
  // 1,024 packets are then in flight, so every packet must be taken.
  task automatic run_ring_retire();
    rpb_packet sent[$];
    int        taken;
    int        idle;
    int        ack_point;
    int        expected;
    longint    handshakes;
    logic [31:0] live_seen;

    start_up();
    slow_timeouts();
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    model.evictions_possible = 1'b1;

    peer_silent[90] = 1'b1;
    for (int i = 0; i < DESCRIPTORS + 8; i++)
      sent.push_back(queue_packet(8'd90, rand_range(1, 32)));

    // Until ingress has taken nothing for 1,000 cycles
    taken = 0;
    idle = 0;
    while (idle < 1000 && taken < sent.size()) begin
      int now;
      cycles(1);
      now = model.packets_accepted;
      idle = now == taken ? idle + 1 : 0;
      taken = now;
    end
    $display("ring retire: %0d packets of QP 90 taken before ingress holds, %0d pages", taken,
             pages);
    require(taken >= DESCRIPTORS, $sformatf("%0d packets in flight before ingress holds, saw %0d",
                                             DESCRIPTORS, taken));

    ack_point = DESCRIPTORS - pages + 4;
    expected = sent.size() - ack_point;
    handshakes = ack_handshakes;
    push_raw({30'd0, ACK_TYPE, 8'd90, sent[ack_point - 1].psn});
    for (int i = 0; i < 400 && ack_handshakes == handshakes; i++)
      cycles(1);
    require(ack_handshakes != handshakes, $sformatf("ACK of QP 90 PSN %h taken", sent[ack_point - 1].psn));

    // The retire walk takes about two cycles a descriptor
    for (int i = 0; i < 6000 && sent[$].accepted_at == 0; i++)
      cycles(1);
    if (sent[$].accepted_at == 0) begin
      taken = 0;
      foreach (sent[i])
        taken += int'(sent[i].accepted_at != 0);
      finish($sformatf("expected: every packet of QP 90 taken after the ACK of packet %0d (PSN %h) leaves %0d in flight, %0d of %0d taken",
                       ack_point, sent[ack_point - 1].psn, expected, taken, sent.size()));
    end

    // Every descriptor past the ACK still live, evicted or not, once the
    // retire walk has ended, which can be well after the last packet is
    // taken
    config_read(REG_LIVE_DESCRIPTORS, 1'b1);
    live_seen = model.last_value(REG_LIVE_DESCRIPTORS);
    for (int i = 0; i < 128 && live_seen != 32'(expected); i++) begin
      cycles(32);
      config_read(REG_LIVE_DESCRIPTORS, 1'b1);
      live_seen = model.last_value(REG_LIVE_DESCRIPTORS);
    end
    require(live_seen == 32'(expected),
            $sformatf("LIVE_DESCRIPTORS %0d after the ACK of packet %0d of %0d, saw %0d",
                      expected, ack_point, sent.size(), live_seen));

    peer_silent[90] = 1'b0;
    ack_newest(90);
    drain();
    check_settled(pages, 0);
  endtask
