// ----------------------------------------------------------------------------
// rpb_tb_restart.svh  Replay requests against the engine's own starts
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=restart
  // --------------------------------------------------------------------------

  // PSNs of the data frames of one QP, in the order that they start
  logic [7:0]  frame_qp   = '0;
  logic [23:0] frame_psns[$];
  bit          frame_open = 1'b0;

  always @(posedge mac_clk)
    if (mac_rst_n && eg_tvalid && eg_tready) begin
      if (!frame_open && !eg_mgmt && !eg_abort && eg_tdata[31:24] == frame_qp)
        frame_psns.push_back(eg_tdata[23:0]);
      frame_open = !eg_tlast;
    end

  function automatic string psn_list(logic [23:0] psns[$]);
    string text;
    text = "";
    foreach (psns[i])
      text = {text, $sformatf(" %h", psns[i])};
    return psns.size() == 0 ? " none" : text;
  endfunction

  // The PSNs from first to last
  function automatic void psn_range(logic [23:0] first, logic [23:0] last,
                                    ref logic [23:0] psns[$]);
    logic [23:0] psn;
    psn = first;
    psns.push_back(psn);
    while (psn != last) begin
      psn = psn_add(psn, 1);
      psns.push_back(psn);
    end
  endfunction

  // NAK of a given PSN, waited for until its handshake
  task automatic nak_psn_taken(logic [7:0] qp, logic [23:0] psn);
    longint handshakes;
    handshakes = ack_handshakes;
    push_ack(1'b1, qp, psn, 0);
    for (int i = 0; i < 400 && ack_handshakes == handshakes; i++)
      @(posedge core_clk);
    require(ack_handshakes != handshakes, $sformatf("NAK %h of QP %0d taken", psn, qp));
  endtask

  // ACK that leaves the newest keep packets of the QP outstanding
  task automatic ack_leaving(logic [7:0] qp, int keep);
    rpb_qp_state s;
    s = model.qps[qp];
    push_raw({30'd0, ACK_TYPE, qp, psn_add(s.newest_low(), -keep)});
    wait_quiet(8);
  endtask

  // Waits until the frames include the expected ones, then for egress to
  // settle, so that a frame sent twice is seen as well
  task automatic wait_frames(int count, int limit);
    for (int i = 0; i < limit && frame_psns.size() < count; i++)
      @(posedge core_clk);
    wait_quiet(8);
  endtask

  // The last frame of the NAK's PSN starts the replay, and the replay must
  // reach the QP's newest packet in PSN order
  function automatic bit replayed_from(logic [23:0] from, logic [23:0] newest);
    logic [23:0] tail[$];
    int          last;
    last = -1;
    foreach (frame_psns[i])
      if (frame_psns[i] == from)
        last = i;
    if (last < 0)
      return 1'b0;
    for (int i = last; i < frame_psns.size(); i++)
      tail.push_back(frame_psns[i]);
    return psn_dist(from, newest) + 1 == tail.size() && tail[$] == newest;
  endfunction

  // A NAK of una + retired retires that many packets of the QP, whose walk
  // brings the replay request to the engine about one cycle later for each.
  // A one-beat packet taken offset cycles after the NAK's handshake is stored
  // and announced, and must leave after the two packets that the NAK sends
  // again. The QP keeps two packets outstanding from one trial to the next.
  task automatic nak_walk_trial(logic [7:0] qp, int retired, int offset);
    rpb_qp_state s;
    rpb_packet   late;
    logic [23:0] expected[$];
    logic [23:0] from;
    s = model.qps[qp];
    for (int i = s.live.size(); i < retired + 2; i++)
      void'(queue_packet(qp, 32 + 32 * (i % 3)));
    wait_quiet(8);
    frame_qp = qp;
    frame_psns.delete();
    from = psn_add(s.una, retired);
    nak_psn_taken(qp, from);
    cycles(offset);
    late = queue_packet(qp, 32);
    psn_range(from, psn_add(late.psn, -1), expected);
    expected.push_back(late.psn);
    wait_frames(expected.size(), 300);
    require(frame_psns == expected,
            $sformatf("QP %0d, NAK of %h retiring %0d, packet %h taken %0d cycles after it: frames%s, saw%s",
                      qp, from, retired, late.psn, offset, psn_list(expected),
                      psn_list(frame_psns)));
  endtask

  // The holder QP's 2 KB packet is replayed, which keeps the FIFO write port
  // for 64 cycles, so that the packets queued behind it are stored unsent
  // and the engine then streams them. A NAK of the streamed QP that retires
  // one packet is taken offset cycles after the holder's NAK, so that over
  // the sweep its replay request meets every cycle of the stream and its
  // end. With a waiter, a NAK of the next QP taken while the stream runs
  // makes the engine yield after 32 of its 34 one-beat packets.
  task automatic stop_trial(logic [7:0] qp, logic [7:0] holder, int offset, bit waiter);
    rpb_qp_state s;
    rpb_packet   last;
    logic [23:0] from;
    longint      start;
    string       stream;
    s = model.qps[qp];
    stream = waiter ? "stream of 34 packets" : "1 KB stream";
    nak_taken(holder);
    start = core_cycles;
    cycles(8);
    if (waiter) begin
      for (int i = 0; i < 34; i++)
        last = queue_packet(qp, 32);
      while (core_cycles < start + 84)
        @(posedge core_clk);
      push_head_nak(8'(qp + 1));
    end else begin
      last = queue_packet(qp, 1024);
    end
    while (core_cycles < start + offset)
      @(posedge core_clk);
    frame_qp = qp;
    frame_psns.delete();
    from = psn_add(s.una, 1);
    nak_psn_taken(qp, from);
    for (int i = 0; i < 400 && !replayed_from(from, last.psn); i++)
      @(posedge core_clk);
    wait_quiet(8);
    require(replayed_from(from, last.psn),
            $sformatf("QP %0d, NAK of %h %0d cycles into the %s: replay from %h to %h, saw%s",
                      qp, from, offset, stream, from,
                      last.psn, psn_list(frame_psns)));
    if (waiter)
      ack_leaving(qp, 2);
  endtask

  // The NAK of the QP's one packet p0 starts its replay, an ACK of p0 taken
  // ack_offset cycles after the NAK retires it while it streams, and two
  // packets taken new_offset cycles after the ACK become the new head and
  // its successor. Both are announced while the engine still streams p0,
  // and both must leave once.
  task automatic retired_chain_trial(logic [7:0] qp, int ack_offset, int new_offset, int stall);
    rpb_packet head;
    rpb_packet first;
    rpb_packet second;
    head = queue_packet(qp, 1969);
    wait_quiet(8);
    eg_stall = stall;
    nak_taken(qp);
    cycles(ack_offset);
    ack_newest(qp);
    cycles(new_offset);
    first  = queue_packet(qp, 21);
    second = queue_packet(qp, 64);
    for (int i = 0; i < 6000 && second.sends == 0; i++)
      @(posedge core_clk);
    eg_stall = 0;
    wait_quiet(8);
    require(head.sends == 2 && first.sends == 1 && second.sends == 1,
            $sformatf("QP %0d, ACK %0d cycles into the replay of %h, packets %h and %h taken %0d cycles later: sent %0d, %0d and %0d times, expected 2, 1 and 1",
                      qp, ack_offset, head.psn, first.psn, second.psn, new_offset, head.sends,
                      first.sends, second.sends));
    ack_newest(qp);
    wait_quiet(8);
  endtask

  // As above with a sent packet p1 behind p0, so that the engine finds p1
  // retired at the end of p0 and reloads the QP record. Two packets taken
  // new_offset cycles after the ACK become the new head and its successor,
  // and over the sweep the head write of the first meets the reload.
  task automatic reload_trial(logic [7:0] qp, int new_offset, int stall);
    rpb_packet head;
    rpb_packet behind;
    rpb_packet first;
    rpb_packet second;
    head   = queue_packet(qp, 1969);
    behind = queue_packet(qp, 32);
    wait_quiet(8);
    eg_stall = stall;
    nak_taken(qp);
    cycles(8);
    ack_newest(qp);
    cycles(new_offset);
    first  = queue_packet(qp, 21);
    second = queue_packet(qp, 64);
    for (int i = 0; i < 6000 && second.sends == 0; i++)
      @(posedge core_clk);
    eg_stall = 0;
    wait_quiet(8);
    require(first.sends == 1 && second.sends == 1,
            $sformatf("QP %0d, ACK of %h 8 cycles into the replay of %h, packets %h and %h taken %0d cycles later: sent %0d and %0d times, expected 1 and 1",
                      qp, behind.psn, head.psn, first.psn, second.psn, new_offset, first.sends,
                      second.sends));
    ack_newest(qp);
    wait_quiet(8);
  endtask

  task automatic run_restart();
    int walk_lengths[3] = '{1, 4, 16};
    int ack_offsets[4]  = '{4, 8, 16, 32};
    start_up();
    slow_timeouts();

    // New packets announced while an ACK retires the replayed chain
    peer_silent[82] = 1'b1;
    foreach (ack_offsets[k])
      retired_chain_trial(8'd82, ack_offsets[k], 6, 0);
    retired_chain_trial(8'd82, 8, 6, 850);
    peer_silent[82] = 1'b0;

    // New packets announced while the replay reloads a retired chain
    peer_silent[84] = 1'b1;
    for (int offset = 0; offset < 72; offset++)
      reload_trial(8'd84, offset, 0);
    for (int offset = 0; offset < 600; offset += 8)
      reload_trial(8'd84, offset, 850);
    peer_silent[84] = 1'b0;

    // Packets taken while a NAK walks its retired packets
    peer_silent[33] = 1'b1;
    foreach (walk_lengths[k])
      for (int offset = 0; offset <= walk_lengths[k] + 10; offset++)
        nak_walk_trial(8'd33, walk_lengths[k], offset);
    ack_newest(33);
    wait_quiet(8);
    peer_silent[33] = 1'b0;

    // Replay requests at the end of a stream and at a yield
    peer_silent[209] = 1'b1;
    peer_silent[210] = 1'b1;
    peer_silent[211] = 1'b1;
    void'(queue_packet(8'd209, 2048));
    void'(queue_packet(8'd210, 64));
    void'(queue_packet(8'd210, 64));
    void'(queue_packet(8'd211, 64));
    wait_quiet(8);
    for (int offset = 84; offset < 109; offset++)
      stop_trial(8'd210, 8'd209, offset, 1'b0);
    for (int offset = 88; offset < 113; offset++)
      stop_trial(8'd210, 8'd209, offset, 1'b1);
    ack_newest(209);
    ack_newest(210);
    ack_newest(211);
    wait_quiet(8);
    peer_silent[209] = 1'b0;
    peer_silent[210] = 1'b0;
    peer_silent[211] = 1'b0;

    drain();
    check_settled(pages, 0);
  endtask
