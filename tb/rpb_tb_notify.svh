// ----------------------------------------------------------------------------
// rpb_tb_notify.svh  New packets of a QP that the replay engine serves
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=notify
  // --------------------------------------------------------------------------

  // Waits for the handshake of the NAK that was just raised
  task automatic nak_taken(int qp);
    longint handshakes;
    handshakes = ack_handshakes;
    nak_head(qp);
    for (int i = 0; i < 400 && ack_handshakes == handshakes; i++)
      @(posedge core_clk);
    require(ack_handshakes != handshakes, $sformatf("NAK of QP %0d taken", qp));
  endtask

  // The replay of a 4 KB packet stalls with egress held, so the engine is
  // still reading it while later packets of its QP arrive. The first of them
  // sets the engine's cursor, and each one after it meets a valid cursor.
  // The engine can run at most 80 beats ahead of the port (the FIFO, its
  // output register and the engine's own buffer), so fewer than 48 of the
  // replayed beats at the port mean that the engine is still on the packet.
  // Ingress is taken to notify within 64 cycles of a packet's last beat.
  task automatic notify_behind_stalled_replay(logic [7:0] qp, int gap, int count, int hold,
                                              output bit hit);
    rpb_packet held;
    rpb_packet later[$];
    longint    replay_beats;
    bit        taken;
    peer_silent[qp] = 1'b1;
    held = queue_packet(qp, 4096);
    wait_quiet(24);
    eg_hold_low = 1'b1;
    nak_taken(qp);
    replay_beats = eg_data_beats;
    cycles(4);
    for (int i = 0; i < count; i++) begin
      later.push_back(queue_packet(qp, 32 + 32 * (i % 3)));
      cycles(gap);
    end
    for (int i = 0; i < 400 && (in_queue.size() > 0 || in_current != null); i++)
      @(posedge core_clk);
    taken = in_queue.size() == 0 && in_current == null;
    cycles(64 + hold);
    hit = taken && eg_data_beats - replay_beats < 48;
    eg_hold_low = 1'b0;
    wait_quiet(24);

    require(held.sends == 2, $sformatf("QP %0d: the stalled packet sent once and replayed once",
                                       qp));
    foreach (later[i])
      require(later[i].sends == 1,
              $sformatf("QP %0d: packet %0d of %0d taken behind the stalled replay sent once, saw %0d",
                        qp, i + 1, count, later[i].sends));
    ack_newest(qp);
    wait_quiet(24);
    peer_silent[qp] = 1'b0;
  endtask

  // The same without the stall: a 512-byte packet is replayed while two
  // packets of its QP arrive at each cycle from the NAK to past the end of
  // the replay, so that the second notification meets the cursor that the
  // first set, around the engine's decision that the chain has ended.
  task automatic notify_around_chain_end(logic [7:0] qp, int offset, int gap);
    rpb_packet held;
    rpb_packet first;
    rpb_packet second;
    peer_silent[qp] = 1'b1;
    held = queue_packet(qp, 512);
    wait_quiet(24);
    nak_taken(qp);
    cycles(offset);
    first = queue_packet(qp, 32);
    cycles(gap);
    second = queue_packet(qp, 32);
    wait_quiet(24);
    require(held.sends == 2 && first.sends == 1 && second.sends == 1,
            $sformatf("QP %0d: replay and two new packets at offset %0d and gap %0d sent %0d, %0d and %0d times",
                      qp, offset, gap, held.sends, first.sends, second.sends));
    ack_newest(qp);
    wait_quiet(24);
    peer_silent[qp] = 1'b0;
  endtask

  // Round-robin turns with as many QPs of 36 one-page packets as the store
  // holds beside a replayed 4 KB packet, so that nothing is evicted: three
  // QPs at 128 pages, four at 256. No QP is served for more than 32 packets
  // in a row while another still has packets to send.
  task automatic turns_within_store(logic [7:0] replayed);
    int served[$];
    int left[QPS];
    int run;
    int longest;
    for (int k = 0; k < 4 && (k + 1) * 36 + 16 + 4 <= pages; k++)
      served.push_back(8 + 64 * k);
    peer_silent[replayed] = 1'b1;
    void'(queue_packet(replayed, 4096));
    wait_quiet(24);
    eg_hold_low = 1'b1;
    nak_taken(replayed);
    cycles(60);
    for (int i = 0; i < 36; i++)
      foreach (served[k])
        void'(queue_packet(8'(served[k]), 32));
    for (int i = 0; i < 4000 && (in_queue.size() > 0 || in_current != null); i++)
      @(posedge core_clk);
    cycles(8);
    eg_frame_log.delete();
    eg_logging = 1'b1;
    eg_hold_low = 1'b0;
    wait_quiet(48);
    eg_logging = 1'b0;

    foreach (served[k])
      left[served[k]] = 36;
    require(eg_frame_log.size() == 1 + 36 * served.size() && eg_frame_log[0] == replayed,
            $sformatf("the replay of QP %0d and then %0d packets left, saw %0d frames",
                      replayed, 36 * served.size(), eg_frame_log.size() - 1));
    longest = 0;
    run = 0;
    for (int i = 1; i < eg_frame_log.size(); i++) begin
      bit waiting;
      run = i > 1 && eg_frame_log[i] == eg_frame_log[i - 1] ? run + 1 : 1;
      if (left[eg_frame_log[i]] > 0)
        left[eg_frame_log[i]]--;
      waiting = 1'b0;
      foreach (served[k])
        waiting |= served[k] != eg_frame_log[i] && left[served[k]] > 0;
      if (waiting && run > longest)
        longest = run;
    end
    $display("service turns of %0d QPs with 36 packets each in %0d pages: longest %0d packets while another waited",
             served.size(), pages, longest);
    require(longest <= 32, $sformatf("QP served %0d packets in a row while another waited",
                                     longest));
    ack_newest(replayed);
    foreach (served[k])
      ack_newest(served[k]);
    wait_quiet(24);
    peer_silent[replayed] = 1'b0;
  endtask

  task automatic run_notify();
    int hits;
    start_up();
    slow_timeouts();

    // Notifications while the engine is held in the middle of a replay
    hits = 0;
    for (int gap = 0; gap < 4; gap++) begin
      bit hit;
      notify_behind_stalled_replay(8'(40 + gap), gap, 2 + gap, 8 * gap, hit);
      hits += int'(hit);
    end
    require_at_least("new packets behind a stalled replay of their QP", hits, 4);
    drain();
    check_settled(pages, 0);

    // Notifications around the end of a replay, at every cycle
    for (int offset = 0; offset < 40; offset++)
      notify_around_chain_end(8'(48 + offset % 8), offset, offset % 3);
    drain();
    check_settled(pages, 0);

    // Turns of QPs whose packets all fit in the store
    turns_within_store(8'd70);
    drain();
    check_settled(pages, 0);
  endtask
