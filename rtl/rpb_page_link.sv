// ----------------------------------------------------------------------------
// rpb_page_link.sv  Page links and owners, reclaim and eviction walks
// ----------------------------------------------------------------------------

module rpb_page_link
  import rpb_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Replay link reads, next page in the following cycle
  input  logic        replay_link_valid,
  input  page_t       replay_link_page,
  output page_t       replay_link_next,

  // Ingress link writes
  input  logic        link_write_valid,
  input  page_t       link_write_page,
  input  page_t       link_write_next,
  input  desc_t       link_write_owner,
  output logic        link_write_ready,

  // Retired descriptors
  input  logic        reclaim_valid,
  input  desc_t       reclaim_desc,
  output logic        reclaim_ready,

  // Pinned by the replay engine
  input  logic [2:0]  pin_replay_valid,
  input  desc_t       pin_replay_desc [3],

  // Descriptor table
  output logic        walk_read_valid,
  output desc_t       walk_read_desc,
  input  logic        walk_read_grant,
  input  page_t       walk_read_page,
  input  len_t        walk_read_len,
  output desc_t       walk_flag_desc,
  input  logic        walk_unsent,
  output logic        pages_clear_valid,
  output desc_t       pages_clear_desc,
  output logic [5:0]  walk_busy_valid,
  output desc_t       walk_busy_desc [6],

  // Eviction
  input  logic        evict_request,
  input  logic        evict_valid,
  input  desc_t       evict_desc,
  output logic        evict_take,

  // Freed pages
  output logic        free_valid,
  output page_t       free_page,

  // Pages of an unsent packet leaving the backlog
  output logic        unsent_pages_valid,
  output logic [4:0]  unsent_pages
);

  localparam int RECLAIM_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Reclaim queue
  // --------------------------------------------------------------------------

  desc_t      reclaim_entry [RECLAIM_DEPTH];
  logic [2:0] reclaim_read;
  logic [2:0] reclaim_write;
  logic [3:0] reclaim_count;
  desc_t      reclaim_head;
  logic       reclaim_pop;
  logic       reclaim_pinned;

  logic       reclaim_push;
  desc_t      reclaim_push_desc;

  // A retired descriptor enters the queue a cycle after the retire, from a
  // flop. Until then it blocks eviction as a queued one does.
  assign reclaim_ready = reclaim_count + 4'(reclaim_push) < 4'(RECLAIM_DEPTH);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reclaim_push <= 1'b0;
    end else begin
      reclaim_push <= reclaim_valid && reclaim_ready;
    end
  end

  always_ff @(posedge clock) begin
    reclaim_push_desc <= reclaim_desc;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reclaim_read  <= '0;
      reclaim_write <= '0;
      reclaim_count <= '0;
    end else begin
      if (reclaim_push) begin
        reclaim_write <= reclaim_write + 3'd1;
      end
      if (reclaim_pop) begin
        reclaim_read <= reclaim_read + 3'd1;
      end
      reclaim_count <= reclaim_count + 4'(reclaim_push) - 4'(reclaim_pop);
    end
  end

  // The oldest entry is kept in its own flop, so the take decision and the
  // flag reads behind it start from a register.
  always_ff @(posedge clock) begin
    if (reclaim_pop) begin
      if (reclaim_count > 4'd1) begin
        reclaim_head <= reclaim_entry[reclaim_read + 3'd1];
      end else begin
        reclaim_head <= reclaim_push_desc;
      end
    end else if (reclaim_count == 4'd0) begin
      reclaim_head <= reclaim_push_desc;
    end
  end

  always_ff @(posedge clock) begin
    if (reclaim_push) begin
      reclaim_entry[reclaim_write] <= reclaim_push_desc;
    end
  end

  // A retired descriptor that the replay engine still holds waits
  always_comb begin
    reclaim_pinned = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (pin_replay_valid[p] && pin_replay_desc[p] == reclaim_head) begin
        reclaim_pinned = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Walk stages: A queues jobs for their record reads, R waits for the read
  // data, D registers them, P parks them while B frees the pages of a longer
  // packet
  // --------------------------------------------------------------------------

  logic [1:0]  a_valid;
  desc_t       a_desc [2];
  desc_t       take_desc;
  logic        a_room;
  logic        a_push;
  logic        a_pop;

  logic        arrive;
  desc_t       r_desc;

  logic        d_valid;
  desc_t       d_desc;
  logic        d_unsent;
  page_t       d_page;
  logic [4:0]  d_count;
  logic        d_to_park;
  logic [1:0]  held_jobs;

  logic        park_valid;
  desc_t       park_desc;
  logic        park_unsent;
  page_t       park_page;
  logic [4:0]  park_count;

  logic        b_valid;
  desc_t       b_desc;
  page_t       b_page;
  logic [4:0]  b_remaining;

  logic        start_from_park;
  logic        start_from_d;
  logic        start;
  desc_t       start_desc;
  logic        start_unsent;
  page_t       start_page;
  logic [4:0]  start_count;

  logic        take_reclaim;
  logic        take_evict;
  logic        walker_idle;

  assign a_room       = a_valid != 2'b11;
  assign walker_idle  = a_valid == 2'b00 && !arrive && !d_valid && !park_valid && !b_valid;
  assign take_reclaim = a_room && reclaim_count != 4'd0 && !reclaim_pinned;
  assign take_evict   = walker_idle && reclaim_count == 4'd0 && !reclaim_push
                     && evict_request && evict_valid;
  assign evict_take   = take_evict;
  assign reclaim_pop  = take_reclaim;

  assign take_desc = reclaim_count != 4'd0 ? reclaim_head : evict_desc;

  // Pages are cleared as the walk is taken, so the replay engine sees the
  // descriptor as evicted at once. The ring head is kept off it until the
  // walk ends. The retire walk queues only descriptors that hold pages.
  assign a_push            = take_reclaim || take_evict;
  assign pages_clear_valid = a_push;
  assign pages_clear_desc  = take_desc;

  // The unsent flag is asked for as the record read goes out, from a flop,
  // and comes back with the record. No one sends a descriptor once its walk
  // is taken, so the flag holds still.
  assign walk_flag_desc = a_desc[0];

  // Record read of the oldest job while D and P will have room for it. The
  // jobs in R, D and P, less the one starting now, stay within two.
  assign held_jobs       = 2'(arrive) + 2'(d_valid) + 2'(park_valid) - 2'(start);
  assign walk_read_valid = a_valid[0] && held_jobs < 2'd2;
  assign walk_read_desc  = a_desc[0];
  assign a_pop           = walk_read_valid && walk_read_grant;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      a_valid <= 2'b00;
      arrive  <= 1'b0;
    end else begin
      arrive <= a_pop;
      case ({a_push, a_pop})
        2'b10:   a_valid <= {a_valid[0], 1'b1};
        2'b01:   a_valid <= {1'b0, a_valid[1]};
        default: a_valid <= a_valid;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (a_pop) begin
      r_desc   <= a_desc[0];
    end
    case ({a_push, a_pop})
      2'b10: begin
        if (!a_valid[0]) begin
          a_desc[0] <= take_desc;
        end else begin
          a_desc[1] <= take_desc;
        end
      end
      2'b01: begin
        a_desc[0] <= a_desc[1];
      end
      2'b11: begin
        if (a_valid[1]) begin
          a_desc[0] <= a_desc[1];
          a_desc[1] <= take_desc;
        end else begin
          a_desc[0] <= take_desc;
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Link macro port: replay read, held write, walk read
  // --------------------------------------------------------------------------

  logic        hold_valid;
  page_t       hold_page;
  logic [31:0] hold_entry;
  logic [31:0] new_entry;
  logic        drain;
  logic        walk_link_read;
  logic        port_enable;
  logic        port_write;
  page_t       port_address;
  logic [31:0] port_write_data;
  // Bits 31:19 of a link entry are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every link write is held first and written in a later cycle without a
  // replay read, so the ingress decision ends at the hold flops. Ingress
  // writes a link at most once in eight beats.
  assign new_entry        = {13'd0, 1'b1, link_write_owner, link_write_next};
  assign link_write_ready = !hold_valid;
  assign drain            = !replay_link_valid && hold_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      if (link_write_valid && link_write_ready) begin
        hold_valid <= 1'b1;
      end else if (drain) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Taken whenever the hold is free, so the ingress decision reaches only
  // its valid flop
  always_ff @(posedge clock) begin
    if (!hold_valid) begin
      hold_page  <= link_write_page;
      hold_entry <= new_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B
  // --------------------------------------------------------------------------

  logic        link_arrive;
  logic        link_match;
  page_t       link_next_page;
  logic        b_done;
  logic        b_step;
  page_t       b_read_page;
  logic        b_want_read;

  assign start_from_park = !b_valid && park_valid;
  assign start_from_d    = !b_valid && !park_valid && d_valid;
  assign start           = start_from_park || start_from_d;
  assign start_desc      = start_from_park ? park_desc   : d_desc;
  assign start_unsent    = start_from_park ? park_unsent : d_unsent;
  assign start_page      = start_from_park ? park_page   : d_page;
  assign start_count     = start_from_park ? park_count  : d_count;

  // D moves on to P when a new record arrives behind it
  assign d_to_park = d_valid && !start_from_d && arrive;

  // The link read data name the next page and its owner
  assign link_next_page = link_read_data[7:0];
  assign link_match     = link_read_data[18] && link_read_data[17:8] == b_desc;
  assign b_step         = b_valid && link_arrive && link_match;
  assign b_done         = b_valid && link_arrive && (!link_match || b_remaining == 5'd1);

  // Next link read: the page just reached, or one whose read lost the port
  assign b_want_read = (start && start_count != 5'd1)
                    || (b_step && b_remaining != 5'd1)
                    || (b_valid && !link_arrive);
  assign b_read_page = start  ? start_page
                     : b_step ? link_next_page
                     :          b_page;

  assign walk_link_read = b_want_read && !replay_link_valid && !hold_valid;

  assign port_enable     = replay_link_valid || drain || walk_link_read;
  assign port_write      = !replay_link_valid && drain;
  assign port_address    = replay_link_valid ? replay_link_page
                         : drain             ? hold_page
                         :                     b_read_page;
  assign port_write_data = hold_entry;

  rpb_sram_sp256x32 u_ram (
    .clock        (clock),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_write_data),
    .read_data    (link_read_data)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      b_valid     <= 1'b0;
      link_arrive <= 1'b0;
      d_valid     <= 1'b0;
      park_valid  <= 1'b0;
    end else begin
      link_arrive <= walk_link_read;
      if (start) begin
        b_valid <= start_count != 5'd1;
      end else if (b_done) begin
        b_valid <= 1'b0;
      end
      if (arrive) begin
        d_valid <= 1'b1;
      end else if (start_from_d) begin
        d_valid <= 1'b0;
      end
      if (d_to_park) begin
        park_valid <= 1'b1;
      end else if (start_from_park) begin
        park_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (arrive) begin
      d_desc   <= r_desc;
      d_unsent <= walk_unsent;
      d_page   <= walk_read_page;
      d_count  <= pages_of(walk_read_len);
    end
    if (d_to_park) begin
      park_desc   <= d_desc;
      park_unsent <= d_unsent;
      park_page   <= d_page;
      park_count  <= d_count;
    end
    if (start) begin
      b_desc      <= start_desc;
      b_page      <= start_page;
      b_remaining <= start_count - 5'd1;
    end else if (b_step) begin
      b_page      <= link_next_page;
      b_remaining <= b_remaining - 5'd1;
    end
  end

  // Ring head protection while a walk may still free pages in a name
  assign walk_busy_valid   = {b_valid, park_valid, d_valid, arrive, a_valid};
  assign walk_busy_desc[0] = a_desc[0];
  assign walk_busy_desc[1] = a_desc[1];
  assign walk_busy_desc[2] = r_desc;
  assign walk_busy_desc[3] = d_desc;
  assign walk_busy_desc[4] = park_desc;
  assign walk_busy_desc[5] = b_desc;

  // Freed pages, the first from the record and the rest through the links
  assign free_valid  = start || b_step;
  assign free_page   = start ? start_page : link_next_page;
  assign unsent_pages_valid = start && start_unsent;
  assign unsent_pages       = start_count;

  // Replay link read data, forwarded from a held write
  logic  replay_forward_q;
  page_t replay_forward_page_q;

  always_ff @(posedge clock) begin
    replay_forward_q      <= replay_link_valid && hold_valid && hold_page == replay_link_page;
    replay_forward_page_q <= hold_entry[7:0];
  end

  assign replay_link_next = replay_forward_q ? replay_forward_page_q : link_read_data[7:0];

endmodule
