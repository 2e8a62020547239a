// ----------------------------------------------------------------------------
// rpb_desc_table.sv  Descriptor records, age ring and flags
// ----------------------------------------------------------------------------

module rpb_desc_table
  import rpb_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_en,

  // Allocation at the tail
  output desc_t         alloc_desc,
  output logic          ring_full,
  input  logic          alloc_take,
  input  logic          alloc_unsent,

  // Record write at the last beat
  input  logic          record_write_valid,
  input  desc_t         record_write_desc,
  input  record_t       record_write_data,
  output logic          record_write_ready,

  // Chain link
  input  logic          link_valid,
  input  desc_t         link_desc,
  input  desc_t         link_next,

  // Replay record read, data in the next cycle
  input  logic          replay_read_valid,
  input  desc_t         replay_read_desc,
  output record_t       replay_read_data,

  // Walk record read, data in the cycle after the grant
  input  logic          walk_read_valid,
  input  desc_t         walk_read_desc,
  output logic          walk_read_grant,
  output page_t         walk_read_page,
  output len_t          walk_read_len,

  // Flag updates
  input  logic          retire_valid,
  input  desc_t         retire_desc,
  input  logic          pages_clear_valid,
  input  desc_t         pages_clear_desc,
  input  logic          replay_unsent_clear,
  input  desc_t         replay_unsent_desc,
  input  logic          walk_unsent_clear,
  input  desc_t         walk_unsent_desc,

  // Flag and chain reads
  input  desc_t         replay_flag_desc,
  output logic          replay_live,
  output logic          replay_pages,
  output desc_t         replay_next,
  output logic          replay_next_valid,
  input  desc_t         retire_next_desc,
  output desc_t         retire_next,
  output logic          retire_next_valid,
  output logic          retire_pages,
  input  desc_t         walk_flag_desc,
  output logic          walk_unsent,
  input  desc_t         sent_desc,
  output logic          sent_next_valid,

  // Eviction candidate
  input  logic          evict_request,
  output logic          evict_valid,
  output desc_t         evict_desc,
  input  logic          evict_take,

  // Pinned descriptors and walks in progress
  input  logic          pin_ingress_valid,
  input  desc_t         pin_ingress_desc,
  input  logic [2:0]    pin_replay_valid,
  input  desc_t         pin_replay_desc [3],
  input  logic [4:0]    walk_busy_valid,
  input  desc_t         walk_busy_desc [5],

  output logic [10:0]   live_count
);

  localparam int BANKS = 4;

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  logic [10:0] head;
  logic [10:0] tail;
  logic [10:0] search;
  logic [10:0] occupancy;

  assign occupancy  = tail - head;
  assign ring_full  = occupancy[10];
  assign alloc_desc = tail[9:0];

  // Descriptors allocated and not yet retired
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      live_count <= '0;
    end else begin
      live_count <= live_count + 11'(alloc_take) - 11'(retire_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Per-descriptor flags
  // --------------------------------------------------------------------------

  logic [DESCS-1:0] live;
  logic [DESCS-1:0] pages;
  logic [DESCS-1:0] unsent;
  logic [DESCS-1:0] next_valid;
  logic [DESCS*DESC_BITS-1:0] next;

  logic [DESCS-1:0] alloc_select;
  logic [DESCS-1:0] retire_select;
  logic [DESCS-1:0] pages_select;
  logic [DESCS-1:0] replay_unsent_select;
  logic [DESCS-1:0] walk_unsent_select;
  logic [DESCS-1:0] link_select;

  always_comb begin
    alloc_select         = '0;
    retire_select        = '0;
    pages_select         = '0;
    replay_unsent_select = '0;
    walk_unsent_select   = '0;
    link_select          = '0;
    alloc_select[tail[9:0]]                 = alloc_take;
    retire_select[retire_desc]              = retire_valid;
    pages_select[pages_clear_desc]          = pages_clear_valid;
    replay_unsent_select[replay_unsent_desc] = replay_unsent_clear;
    walk_unsent_select[walk_unsent_desc]    = walk_unsent_clear;
    link_select[link_desc]                  = link_valid;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      live  <= '0;
      pages <= '0;
    end else begin
      live  <= (live & ~retire_select) | alloc_select;
      pages <= (pages & ~pages_select) | alloc_select;
    end
  end

  // Written at every allocation before they are read, so they take no reset
  always_ff @(posedge clock) begin
    unsent     <= (unsent & ~replay_unsent_select & ~walk_unsent_select & ~alloc_select)
                | (alloc_select & {DESCS{alloc_unsent}});
    next_valid <= (next_valid & ~alloc_select) | link_select;
  end

  // Next pointers, one clock gate per descriptor instead of an enable mux
  for (genvar d = 0; d < DESCS; d++) begin : g_next
    logic gated_clock;

    rpb_clock_gate u_gate (
      .clock       (clock),
      .enable      (link_select[d]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    desc_t value;

    always_ff @(posedge gated_clock) begin
      value <= link_next;
    end

    assign next[d*DESC_BITS +: DESC_BITS] = value;
  end

  // Flag and chain reads
  assign replay_live       = live[replay_flag_desc];
  assign replay_pages      = pages[replay_flag_desc];
  assign replay_next       = next[replay_flag_desc*DESC_BITS +: DESC_BITS];
  assign replay_next_valid = next_valid[replay_flag_desc];
  assign retire_next       = next[retire_next_desc*DESC_BITS +: DESC_BITS];
  assign retire_next_valid = next_valid[retire_next_desc];
  assign retire_pages      = pages[retire_next_desc];
  assign walk_unsent       = unsent[walk_flag_desc];
  assign sent_next_valid   = next_valid[sent_desc];

  // --------------------------------------------------------------------------
  // Head advance over retired descriptors that hold no pages
  // --------------------------------------------------------------------------

  logic [DESCS-1:0] settled;
  logic             head_settled;
  logic             head_walked;
  logic             head_advance;

  assign settled      = ~live & ~pages;
  assign head_settled = settled[head[9:0]];
  always_comb begin
    head_walked = 1'b0;
    for (int w = 0; w < 5; w++) begin
      if (walk_busy_valid[w] && walk_busy_desc[w] == head[9:0]) begin
        head_walked = 1'b1;
      end
    end
  end
  assign head_advance = occupancy != 11'd0 && head_settled && !head_walked;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (head_advance) begin
        head <= head + 11'd1;
      end
      if (alloc_take) begin
        tail <= tail + 11'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eviction search from the oldest descriptor that still holds pages
  // --------------------------------------------------------------------------

  logic [DESCS-1:0] holding;
  logic             search_holding;
  logic             search_in_ring;
  logic             search_lost;
  logic             search_pinned;
  logic [10:0]      search_offset;
  logic             offer_valid;
  desc_t            offer_desc;

  assign holding        = live & pages;
  assign search_holding = holding[search[9:0]];
  assign search_offset  = search - head;
  assign search_in_ring = search != tail;
  assign search_lost    = search_offset > occupancy;
  // Pinned by ingress or by the replay engine
  function automatic logic pinned(input desc_t desc);
    logic result;
    result = pin_ingress_valid && pin_ingress_desc == desc;
    for (int p = 0; p < 3; p++) begin
      if (pin_replay_valid[p] && pin_replay_desc[p] == desc) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  assign search_pinned = pinned(search[9:0]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      search      <= '0;
      offer_valid <= 1'b0;
      offer_desc  <= '0;
    end else begin
      offer_valid <= 1'b0;
      offer_desc  <= search[9:0];
      if (search_lost) begin
        search <= head;
      end else if (search_in_ring) begin
        if (!search_holding || (evict_request && search_pinned)) begin
          search <= search + 11'd1;
        end else if (evict_take && offer_desc == search[9:0]) begin
          search <= search + 11'd1;
        end else begin
          offer_valid <= evict_request && !search_pinned;
        end
      end
    end
  end

  // The offer is a cycle old, so the pins are checked again as it is taken.
  // A descriptor retired in this cycle goes to the reclaim queue with its
  // pages, so it is not also evicted.
  assign evict_desc  = offer_desc;
  assign evict_valid = offer_valid && !pinned(offer_desc)
                    && !(retire_valid && retire_desc == offer_desc);

  // --------------------------------------------------------------------------
  // Record banks
  // --------------------------------------------------------------------------

  logic [1:0] write_bank;
  logic [1:0] replay_bank;
  logic [1:0] walk_bank;

  assign write_bank  = record_write_desc[1:0];
  assign replay_bank = replay_read_desc[1:0];
  assign walk_bank   = walk_read_desc[1:0];

  logic [BANKS-1:0] hold_full;
  logic [BANKS-1:0] walk_grant_bank;
  logic [BANKS-1:0] forward_hit;
  logic [BANKS-1:0] forward_slot;
  logic [127:0]     bank_read_data [BANKS];
  logic [127:0]     bank_hold_data [BANKS][2];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic           replay_here;
    logic           write_here;
    logic           walk_here;
    logic [1:0]     hold_valid;
    logic           hold_head;
    logic [7:0]     hold_row [2];
    logic [127:0]   hold_data [2];
    logic           drain;
    logic           direct;
    logic           push;
    logic           push_slot;
    logic           enable;
    logic           write_enable;
    logic [7:0]     address;
    logic [127:0]   write_data;

    assign replay_here = replay_read_valid  && replay_bank == 2'(b);
    assign write_here  = record_write_valid && record_write_ready && write_bank == 2'(b);
    assign walk_here   = walk_read_valid    && walk_bank == 2'(b);

    // Replay read, then held writes, then a new write, then the walk
    assign drain  = !replay_here && hold_valid != 2'b00;
    assign direct = !replay_here && hold_valid == 2'b00 && write_here;
    assign push   = write_here && !direct;

    assign walk_grant_bank[b] = walk_here && !replay_here && hold_valid == 2'b00 && !write_here;

    assign hold_full[b] = hold_valid == 2'b11;

    // The new entry goes to the free slot, or behind the head when both are free
    assign push_slot = hold_valid[hold_head] ? !hold_head : hold_head;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        hold_valid <= 2'b00;
        hold_head  <= 1'b0;
      end else begin
        if (drain) begin
          hold_valid[hold_head] <= 1'b0;
          hold_head             <= !hold_head;
        end
        if (push) begin
          hold_valid[push_slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (push) begin
        hold_row[push_slot]  <= record_write_desc[9:2];
        hold_data[push_slot] <= record_write_data;
      end
    end

    assign enable       = replay_here || drain || direct || walk_grant_bank[b];
    assign write_enable = !replay_here && (drain || direct);
    assign address      = replay_here ? replay_read_desc[9:2]
                        : drain       ? hold_row[hold_head]
                        : direct      ? record_write_desc[9:2]
                        :               walk_read_desc[9:2];
    assign write_data   = drain ? hold_data[hold_head] : record_write_data;

    rpb_sram_sp256x128 u_ram (
      .clock        (clock),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_read_data[b])
    );

    // Forwarding of a held record, or of the record written in the same cycle
    always_comb begin
      forward_hit[b]  = 1'b0;
      forward_slot[b] = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (hold_valid[e] && hold_row[e] == replay_read_desc[9:2] && !forward_hit[b]) begin
          forward_hit[b]  = 1'b1;
          forward_slot[b] = 1'(e);
        end
      end
      if (push && record_write_desc[9:2] == replay_read_desc[9:2]) begin
        forward_hit[b]  = 1'b1;
        forward_slot[b] = push_slot;
      end
    end

    assign bank_hold_data[b][0] = hold_data[0];
    assign bank_hold_data[b][1] = hold_data[1];
  end

  assign record_write_ready = !hold_full[write_bank];
  assign walk_read_grant    = walk_grant_bank[walk_bank];

  // Read data select in the cycle after the read
  logic [1:0] replay_bank_q;
  logic       replay_forward_q;
  logic       replay_slot_q;
  logic [1:0] walk_bank_q;

  always_ff @(posedge clock) begin
    replay_bank_q    <= replay_bank;
    replay_forward_q <= replay_read_valid && forward_hit[replay_bank];
    replay_slot_q    <= forward_slot[replay_bank];
    walk_bank_q      <= walk_bank;
  end

  assign replay_read_data = replay_forward_q ? bank_hold_data[replay_bank_q][replay_slot_q]
                                             : bank_read_data[replay_bank_q];
  assign walk_read_page = bank_read_data[walk_bank_q][111:104];
  assign walk_read_len  = bank_read_data[walk_bank_q][100:88];

endmodule
