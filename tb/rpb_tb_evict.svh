// ----------------------------------------------------------------------------
// rpb_tb_evict.svh  Eviction order once a replay lets go
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // test=evict_order
  // --------------------------------------------------------------------------

  // Reads EVICTIONS and FREE_PAGES once traffic has stopped
  task automatic read_store(output logic [31:0] evictions, output logic [31:0] free_pages);
    config_post(OP_READ, REG_EVICTIONS, 32'd0);
    config_post(OP_READ, REG_FREE_PAGES, 32'd0);
    config_wait(1'b1);
    evictions  = model.last_value(REG_EVICTIONS);
    free_pages = model.last_value(REG_FREE_PAGES);
  endtask

  // A 4 KB packet of QP 70 is the oldest that holds pages. Its replay, held
  // by the MAC, pins it when the store first runs out, so a one-page packet
  // of QP 71 goes instead. Once the replay has ended it is the oldest again
  // and pinned by nothing, so the next eviction must take its 16 pages, and
  // a NAK of it must then become a refetch.
  task automatic run_evict_order();
    rpb_packet   oldest;
    rpb_packet   second;
    rpb_packet   last;
    int          fill;
    int          requests;
    logic [31:0] evictions;
    logic [31:0] free_pages;
    logic [127:0] request;

    start_up();
    slow_timeouts();
    config_write(REG_BACKLOG_LIMIT, 32'd511);
    model.evictions_possible = 1'b1;
    peer_silent[70] = 1'b1;
    peer_silent[71] = 1'b1;
    peer_silent[72] = 1'b1;

    // Oldest packet, sent once
    oldest = queue_packet(8'd70, 4096);
    wait_quiet(40);
    read_store(evictions, free_pages);
    require(free_pages == 32'(pages - 16),
            $sformatf("FREE_PAGES %0d with the 4 KB packet of QP 70 stored, saw %0d", pages - 16,
                      free_pages));

    // One-page packets until two pages are free
    fill = pages - 16 - 2;
    for (int i = 0; i < fill; i++)
      void'(queue_packet(8'd71, 256));
    wait_quiet(40);
    read_store(evictions, free_pages);
    $display("evict order: %0d packets of QP 71 sent, EVICTIONS %0d, FREE_PAGES %0d", fill,
             evictions, free_pages);
    require(evictions == 32'd0, $sformatf("EVICTIONS 0 with 2 pages free, saw %0d", evictions));
    require(free_pages == 32'd2, $sformatf("FREE_PAGES 2 after %0d packets of QP 71, saw %0d", fill,
                                           free_pages));

    // Replay of the 4 KB packet held at the FIFO
    eg_hold_low = 1'b1;
    nak_taken(70);
    cycles(300);

    // Last two pages taken while the replay pins the 4 KB packet
    void'(queue_packet(8'd72, 256));
    second = queue_packet(8'd72, 256);
    for (int i = 0; i < 2000 && second.accepted_at == 0; i++)
      cycles(1);
    require(second.accepted_at != 0, "QP 72's two packets taken with egress held");
    cycles(100);

    // The responses wait behind the replay, so the MAC is let go first
    config_post(OP_READ, REG_EVICTIONS, 32'd0);
    config_post(OP_READ, REG_FREE_PAGES, 32'd0);
    eg_hold_low = 1'b0;
    config_wait(1'b1);
    evictions  = model.last_value(REG_EVICTIONS);
    free_pages = model.last_value(REG_FREE_PAGES);
    $display("evict order: with the 4 KB packet pinned, EVICTIONS %0d, FREE_PAGES %0d", evictions,
             free_pages);
    require(evictions == 32'd1 && free_pages == 32'd1,
            $sformatf("EVICTIONS 1 and FREE_PAGES 1 with the 4 KB packet of QP 70 pinned, saw %0d and %0d",
                      evictions, free_pages));
    wait_quiet(60);
    require(oldest.sends == 2,
            $sformatf("the 4 KB packet of QP 70 sent twice once its replay has ended, sent %0d times",
                      oldest.sends));

    // One more page wanted, with nothing pinned
    last = queue_packet(8'd72, 256);
    for (int i = 0; i < 2000 && last.accepted_at == 0; i++)
      cycles(1);
    require(last.accepted_at != 0, "QP 72's third packet taken");
    wait_quiet(40);
    cycles(100);
    read_store(evictions, free_pages);
    $display("evict order: after the replay, EVICTIONS %0d, FREE_PAGES %0d", evictions,
             free_pages);
    require(evictions == 32'd2 && free_pages == 32'd16,
            $sformatf("EVICTIONS 2 and FREE_PAGES 16 once the 4 KB packet of QP 70 is evicted, saw %0d and %0d",
                      evictions, free_pages));

    // NAK of the evicted packet
    requests = model.rewinds_seen;
    nak_taken(70);
    wait_rewinds(requests, 1, 4000);
    request = model.qps[70].last_request;
    require(model.rewinds_seen == requests + 1 && model.qps[70].have_request
            && request[7:0] == 8'd70 && request[31:8] == oldest.psn,
            $sformatf("a refetch request of QP 70 PSN %h after its NAK, saw %0d requests",
                      oldest.psn, model.rewinds_seen - requests));
    wait_quiet(60);
    require(oldest.sends == 2,
            $sformatf("the 4 KB packet of QP 70 not sent again from the store after the NAK, sent %0d times",
                      oldest.sends));

    for (int q = 70; q < 73; q++)
      peer_silent[q] = 1'b0;
    drain();
    check_settled(pages, 0);
  endtask
