// ----------------------------------------------------------------------------
// rpb_tb_ingress.svh  Ingress against rewinds and replays of its QP
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Ingress cases of test=notify
  // --------------------------------------------------------------------------

  // One trial of a packet x of 424 bytes (14 beats) taken while a NAK at
  // una replays its QP, whose two 64-byte packets have been sent. The NAK
  // is raised offset cycles after x is queued, or before it when offset is
  // negative. Whichever comes first, the QP's frames from then on must end
  // with the two packets and then x, with x also sent ahead of them when it
  // passed straight through.
  task automatic pass_during_nak_trial(logic [7:0] qp, int offset, output longint distance,
                                       output bit passed);
    rpb_packet sent[2];
    rpb_packet x;
    int        naks;
    int        frames;
    foreach (sent[i])
      sent[i] = queue_packet(qp, 64);
    wait_quiet(24);
    eg_uid_log.delete();
    eg_logging = 1'b1;
    naks = model.naks_taken;
    if (offset < 0) begin
      nak_head(qp);
      cycles(-offset);
      x = queue_packet(qp, 424);
    end else begin
      x = queue_packet(qp, 424);
      cycles(offset);
      nak_head(qp);
    end
    wait_quiet(32);
    eg_logging = 1'b0;
    require(model.naks_taken == naks + 1, $sformatf("QP %0d: NAK at offset %0d taken", qp, offset));
    distance = model.qps[qp].nak_at - x.accepted_at;
    passed = eg_uid_log.size() > 0 && eg_uid_log[0] == x.uid;
    frames = eg_uid_log.size();
    require(frames == (passed ? 4 : 3) && eg_uid_log[frames - 3] == sent[0].uid
            && eg_uid_log[frames - 2] == sent[1].uid && eg_uid_log[frames - 1] == x.uid,
            $sformatf("QP %0d: NAK taken %0d cycles after x (%s) is followed by PSN %h, %h and x, saw %0d frames, x sent %0d times",
                      qp, distance, passed ? "passed" : "stored", sent[0].psn, sent[1].psn,
                      frames, x.sends));
    ack_newest(qp);
    wait_quiet(24);
  endtask

  // The NAK swept from before x's first beat to after its last, so that
  // the engine ends the QP's chain before, while and after x links
  task automatic pass_during_nak_sweep(logic [7:0] qp);
    int passed_before;
    peer_silent[qp] = 1'b1;
    passed_before = 0;
    for (int offset = -4; offset < 20; offset++) begin
      longint distance;
      bit     passed;
      pass_during_nak_trial(qp, offset, distance, passed);
      passed_before += int'(passed && distance >= 0 && distance < 14);
    end
    require_at_least("packets passed with the NAK taken before their last beat", passed_before, 8);
    peer_silent[qp] = 1'b0;
  endtask

  // A replay of QP 12 holds the FIFO write port with egress stopped, so
  // that the packets of the QP under test are stored unsent. The QP's head
  // has been evicted, and the first beat of its next packet waits in
  // ingress for a hold that only the refetch's rewind releases. After the
  // NAK of that QP the MAC takes beats again, and the rewind must still be
  // entered: a refetch request of the QP names its una, and the packets
  // behind the held one are taken.
  task automatic hold_port();
    eg_hold_low = 1'b1;
    nak_taken(12);
    cycles(100);
  endtask

  task automatic rewind_behind_hold(logic [7:0] qp, string hold);
    int        rewinds;
    rpb_packet last;
    rewinds = model.rewinds_seen;
    nak_taken(qp);
    eg_hold_low = 1'b0;
    for (int i = 0; i < 4000 && model.rewinds_seen == rewinds; i++)
      cycles(1);
    for (int q = 0; q < QPS; q++)
      peer_silent[q] = 1'b0;
    require(model.rewinds_seen > rewinds,
            $sformatf("a refetch of QP %0d within 4000 cycles of its NAK, with a first beat held by %s",
                      qp, hold));

    // Without the refetch nothing but a core reset ends the hold in time
    if (model.rewinds_seen == rewinds) begin
      #(0.2);
      pulse_resets(1'b1, 1'b0, 1'b0, CORE_RESET_MIN, 0.0, 0.0);
      wait_core_ready();
      slow_timeouts();
      return;
    end

    last = in_queue.size() > 0 ? in_queue[$] : in_current;
    for (int i = 0; i < 20000 && last != null && last.accepted_at == 0; i++)
      cycles(1);
    require(last == null || last.accepted_at != 0,
            $sformatf("QP %0d: the packets behind the held first beat taken after the refetch", qp));
    drain();
    check_settled(pages, 0);
  endtask

  // Held by the backlog: four 4 KB packets of QP 10 behind its evicted
  // head, of which the first three are over BACKLOG_LIMIT at 40 pages
  task automatic rewind_behind_backlog();
    rpb_packet fourth;
    config_write(REG_BACKLOG_LIMIT, 32'd40);
    peer_silent[10] = 1'b1;
    peer_silent[11] = 1'b1;
    peer_silent[12] = 1'b1;
    for (int i = 0; i < 10; i++)
      void'(queue_packet(8'd10, 200));
    wait_quiet(24);
    for (int i = 0; i < pages / 16 - 1; i++)
      void'(queue_packet(8'd11, 4096));
    void'(queue_packet(8'd12, 4096));
    wait_quiet(24);
    hold_port();
    for (int i = 0; i < 4; i++)
      fourth = queue_packet(8'd10, 4096);
    for (int i = 0; i < 2000 && fourth.accepted_at == 0; i++)
      cycles(1);
    cycles(100);
    require(fourth.accepted_at != 0 && in_current == fourth && !in_tready,
            "QP 10: the fourth 4 KB packet held after its first beat by the backlog");
    rewind_behind_hold(8'd10, "the backlog");
  endtask

  // Held by the ring: QP 20 takes every descriptor but the one of QP 12's
  // packet
  task automatic rewind_behind_ring();
    int taken;
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    peer_silent[12] = 1'b1;
    peer_silent[20] = 1'b1;
    for (int i = 0; i < 1000; i++)
      void'(queue_packet(8'd20, 32));
    wait_quiet(24);
    void'(queue_packet(8'd12, 4096));
    wait_quiet(24);
    hold_port();
    for (int i = 0; i < 40; i++)
      void'(queue_packet(8'd20, 32));
    taken = -1;
    for (int i = 0; i < 50 && model.packets_accepted != taken; i++) begin
      taken = model.packets_accepted;
      cycles(200);
    end
    require(in_queue.size() > 0 && !in_tready,
            "QP 20: a packet held after its first beat with every descriptor in use");
    rewind_behind_hold(8'd20, "the ring");
  endtask

  task automatic ingress_cases();
    // Packet passed while a NAK at una replays its QP
    pass_during_nak_sweep(8'd34);
    drain();
    check_settled(pages, 0);

    // Rewind offered while a first beat of the QP waits for a hold
    model.evictions_possible = 1'b1;
    rewind_behind_backlog();
    rewind_behind_ring();
  endtask
