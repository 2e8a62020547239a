// ----------------------------------------------------------------------------
// rpb_tb_race.svh  Rewind entered while packets of its QP stream in
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=rewind_race
  // --------------------------------------------------------------------------

  int race_tries    = 0;
  int race_covered  = 0;
  int race_escaped  = 0;

  // One try on QP qp. Its one sent packet is evicted by a silent filler,
  // then short packets of the QP come in back to back, and a NAK at the
  // evicted head is raised once count of them have been taken. The NAK
  // leads to a refetch of the head, so no packet of the QP taken at a later
  // edge than the NAK may ever leave: those stored before the rewind are
  // retired with the request and the later ones are discarded. Only the
  // host's resend of them may be sent.
  task automatic race_try(logic [7:0] qp, int count, int length, logic [7:0] filler);
    rpb_packet head;
    rpb_packet stream[$];
    int        rewinds;
    longint    nak_cycle;
    longint    request_cycle;
    rpb_packet later[$];
    logic [31:0] discarded;
    int        stored;
    bit        covered;
    int        after;
    int        escaped;
    string     sent_list;

    peer_silent[qp]     = 1'b1;
    peer_silent[filler] = 1'b1;
    head = queue_packet(qp, 200);
    wait_quiet(40);
    for (int i = 0; i < pages + 8; i++)
      void'(queue_packet(filler, 32));
    wait_quiet(60);
    ack_newest(filler);
    wait_quiet(100);

    // Stream of short packets, with the NAK raised inside it
    config_read(REG_DISCARDED_PACKETS, 1'b1);
    discarded = model.last_value(REG_DISCARDED_PACKETS);
    rewinds = model.rewinds_seen;
    for (int i = 0; i < count + 100; i++)
      stream.push_back(queue_packet(qp, length));
    for (int i = 0; i < 2000 && stream[count - 1].accepted_at == 0; i++)
      @(posedge core_clk);
    nak_taken(qp);
    nak_cycle = model.qps[qp].nak_at;
    for (int i = 0; i < 4000 && model.rewinds_seen == rewinds; i++)
      @(posedge core_clk);
    request_cycle = model.qps[qp].last_request_at;
    require(model.rewinds_seen == rewinds + 1 && model.qps[qp].rewind_psn == head.psn,
            $sformatf("QP %0d: a refetch of the evicted head PSN %h after its NAK", qp, head.psn));

    // Host resend, then every packet acknowledged
    for (int i = 0; i < 8000 && (model.qps[qp].in_rewind || host_pending[qp]
                                 || in_queue.size() > 0 || in_current != null); i++)
      @(posedge core_clk);
    wait_quiet(100);
    require(!model.qps[qp].in_rewind, $sformatf("QP %0d: the rewind ended by the host's resend", qp));
    peer_silent[qp]     = 1'b0;
    peer_silent[filler] = 1'b0;
    ack_newest(qp);
    wait_quiet(60);
    config_read(REG_DISCARDED_PACKETS, 1'b1);
    discarded = model.last_value(REG_DISCARDED_PACKETS) - discarded;

    after = 0;
    escaped = 0;
    sent_list = "";
    foreach (stream[i])
      if (stream[i].accepted_at > nak_cycle) begin
        after++;
        later.push_back(stream[i]);
        if (stream[i].sends > 0) begin
          escaped++;
          sent_list = {sent_list, $sformatf(" %h", stream[i].psn)};
        end
      end

    // The packets taken after the NAK are stored until the rewind begins
    // and discarded from then on. When the last stored one and the first
    // discarded one were taken back to back, a first beat of the QP was
    // leaving ingress in the cycle in which the rewind was entered.
    stored = after - int'(discarded);
    covered = stored > 0 && stored < after
              && later[stored].accepted_at - later[stored - 1].accepted_at == beats_of(length);
    race_tries++;
    race_covered += int'(covered);
    race_escaped += int'(escaped > 0);
    $display("QP %0d: NAK after %0d packets of %0d bytes, request %0d cycles after it, %0d packets taken after the NAK, %0d discarded, %0d sent, rewind met a stream without gaps: %0b",
             qp, count, length, request_cycle - nak_cycle, after, discarded, escaped, covered);
    require(escaped == 0,
            $sformatf("QP %0d: no packet taken after the NAK at the evicted head PSN %h sent, saw%s sent ahead of the resend",
                      qp, head.psn, sent_list));
  endtask

  task automatic run_rewind_race();
    start_up();
    slow_timeouts();
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    model.evictions_possible = 1'b1;

    // Packets of two to four beats, since the rewind waits for a packet
    // boundary of its QP, which the next first beat crosses
    for (int i = 0; i < 12; i++)
      race_try(8'(40 + i), 4 + i, 33 + 8 * i, 8'd203);
    // A block may also hold the rewind until the stream ends, so the
    // meetings are counted and not required
    $display("rewind race: %0d tries, %0d with the rewind begun inside a stream without gaps, %0d with a packet sent",
             race_tries, race_covered, race_escaped);
    drain();
    check_settled(pages, 0);
  endtask
