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
  input  logic          replay_read_claim,
  input  logic          replay_read_direct,
  input  logic          issue_base,
  input  logic          issue_guess,
  input  logic          issue_open,
  input  logic          issue_start,
  input  logic          issue_fast,
  input  logic          issue_arriving,
  input  logic          issue_held,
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

  // Flag and chain reads
  input  desc_t         replay_flag_desc,
  input  logic [4:0]    replay_flag_word [3],
  output logic          replay_live,
  output logic          replay_pages,
  output desc_t         replay_next,
  output logic          replay_next_valid,
  output logic          replay_next_after,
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
  output logic          ring_evict,
  input  logic          rewind_full,

  // Pinned descriptors and walks in progress
  input  logic          pin_ingress_valid,
  input  desc_t         pin_ingress_desc,
  input  logic [2:0]    pin_replay_valid,
  input  desc_t         pin_replay_desc [3],
  input  logic [5:0]    walk_busy_valid,
  input  desc_t         walk_busy_desc [6],

  output logic [10:0]   live_count
);

  localparam int BANKS = 4;

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  // Requests registered for the flag arrays
  logic  alloc_q;
  desc_t alloc_q_desc;
  logic  alloc_q_unsent;
  logic  link_q;
  desc_t link_q_desc;
  desc_t link_q_next;
  logic  pages_q;
  desc_t pages_q_desc;
  logic  replay_unsent_q;
  desc_t replay_unsent_q_desc;

  // The tail and the counters take an allocation a cycle late, from
  // alloc_q, so nothing but flops follows the ingress decision. The tail
  // is the first descriptor that the flag arrays do not show yet.
  logic [10:0] head;
  logic [10:0] head_plus_one;
  logic [10:0] tail;
  logic [10:0] tail_plus_one;
  logic [10:0] tail_plus_two;
  logic [10:0] tail_q;
  logic [10:0] search;
  logic        head_advance;
  logic [10:0] used;
  logic        retire_q;
  desc_t       retire_q_desc;

  assign alloc_desc = alloc_q ? tail_plus_one[9:0] : tail[9:0];

  // The head passes evicted descriptors that are still live, so the tail
  // can meet one. It steps over it without an allocation, holding ingress
  // for that cycle, and the descriptor comes round to the head again. It
  // steps only while a free place lies ahead before the head's lap, since a
  // stepped-over descriptor that is retired later stays inside the ring
  // until the head reaches it.
  logic       tail_step;
  logic       tail_skip;
  logic       tail_stepped;
  logic [2:0] tail_live;
  logic       live_here;
  logic       live_after;
  logic       live_now;
  logic       free_ahead_any;

  assign tail_step = alloc_q || tail_skip;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail          <= '0;
      tail_plus_one <= 11'd1;
      tail_plus_two <= 11'd2;
    end else if (tail_step) begin
      tail          <= tail_plus_one;
      tail_plus_one <= tail_plus_two;
      tail_plus_two <= tail_plus_two + 11'd1;
    end
  end

  function automatic logic [10:0] step(input logic [10:0] count, input logic up, input logic down);
    logic [10:0] result;
    case ({up, down})
      2'b10:   result = count + 11'd1;
      2'b01:   result = count - 11'd1;
      default: result = count;
    endcase
    return result;
  endfunction

  // Occupancy less the allocation in alloc_q. The counts one above and one
  // below are kept in flops as well, so the head advance, which comes late,
  // only selects among them.
  logic [10:0] used_up;
  logic [10:0] used_down;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      used      <= '0;
      used_up   <= 11'd1;
      used_down <= '1;
    end else if (tail_step && !head_advance) begin
      used      <= used_up;
      used_up   <= used_up + 11'd1;
      used_down <= used;
    end else if (!tail_step && head_advance) begin
      used      <= used_down;
      used_up   <= used;
      used_down <= used_down - 11'd1;
    end
  end

  // Live flags of the next three ring places, a cycle old, are read
  // further down. A flag can only have been cleared since, and a place
  // ahead of the tail is never allocated meanwhile, so an old flag at most
  // costs a cycle of hold. The step takes the retires of the last two
  // cycles off the flag, or the tail would step over each descriptor of a
  // retire walk just before its retire.
  assign live_here  = tail_stepped ? tail_live[1] : tail_live[0];
  assign live_after = tail_stepped ? tail_live[2] : tail_live[1];
  assign tail_skip  = !alloc_q && live_now && !used[10] && free_ahead_any;

  assign ring_full = used[10] || (used == 11'd1023 && alloc_q)
                  || (alloc_q ? live_after : live_here);

  // Descriptors allocated and not yet retired
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      retire_q   <= 1'b0;
      live_count <= '0;
    end else begin
      retire_q   <= retire_valid;
      live_count <= step(live_count, alloc_q, retire_q);
    end
  end

  always_ff @(posedge clock) begin
    retire_q_desc <= retire_desc;
  end

  // The same retire a cycle later, for flags read a cycle before
  logic  retire_qq;
  desc_t retire_qq_desc;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      retire_qq <= 1'b0;
    end else begin
      retire_qq <= retire_q;
    end
    retire_qq_desc <= retire_q_desc;
  end

  // --------------------------------------------------------------------------
  // Flag updates, one cycle after their requests
  // --------------------------------------------------------------------------

  // Allocations, retires, links, page clears and unsent clears reach the
  // 1,024-entry arrays from flops, so their decoders and clock-gate enables
  // start a cycle. Every read of the arrays below takes the pending update
  // into account, so the delay is not seen outside.

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      alloc_q         <= 1'b0;
      link_q          <= 1'b0;
      pages_q         <= 1'b0;
      replay_unsent_q <= 1'b0;
    end else begin
      alloc_q         <= alloc_take;
      link_q          <= link_valid;
      pages_q         <= pages_clear_valid;
      replay_unsent_q <= replay_unsent_clear;
    end
  end

  always_ff @(posedge clock) begin
    alloc_q_desc         <= alloc_desc;
    alloc_q_unsent       <= alloc_unsent;
    link_q_desc          <= link_desc;
    link_q_next          <= link_next;
    pages_q_desc         <= pages_clear_desc;
    replay_unsent_q_desc <= replay_unsent_desc;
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
  logic [DESCS-1:0] link_select;

  always_comb begin
    alloc_select         = '0;
    retire_select        = '0;
    pages_select         = '0;
    replay_unsent_select = '0;
    link_select          = '0;
    alloc_select[alloc_q_desc]                 = alloc_q;
    retire_select[retire_q_desc]               = retire_q;
    pages_select[pages_q_desc]                 = pages_q;
    replay_unsent_select[replay_unsent_q_desc] = replay_unsent_q;
    link_select[link_q_desc]                   = link_q;
  end

  // The flags are kept inverted: the flops have only an inverted output, so
  // the read muxes then need no inverter per bit.
  logic [DESCS-1:0] live_inverted;
  logic [DESCS-1:0] pages_inverted;
  logic [DESCS-1:0] unsent_inverted;
  logic [DESCS-1:0] next_valid_inverted;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      live_inverted  <= '1;
      pages_inverted <= '1;
    end else begin
      live_inverted  <= ~((live & ~retire_select) | alloc_select);
      pages_inverted <= ~((pages & ~pages_select) | alloc_select);
    end
  end

  // Written at every allocation before they are read, so they take no reset
  always_ff @(posedge clock) begin
    unsent_inverted     <= ~((unsent & ~replay_unsent_select & ~alloc_select)
                           | (alloc_select & {DESCS{alloc_q_unsent}}));
    next_valid_inverted <= ~((next_valid & ~alloc_select) | link_select);
  end

  assign live       = ~live_inverted;
  assign pages      = ~pages_inverted;
  assign unsent     = ~unsent_inverted;
  assign next_valid = ~next_valid_inverted;

  // Next pointers, one clock gate per descriptor instead of an enable mux,
  // kept inverted as the flags are
  desc_t link_q_next_inverted;

  assign link_q_next_inverted = ~link_q_next;

  for (genvar d = 0; d < DESCS; d++) begin : g_next
    logic gated_clock;

    rpb_clock_gate u_gate (
      .clock       (clock),
      .enable      (link_select[d]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    desc_t value_inverted;

    always_ff @(posedge gated_clock) begin
      value_inverted <= link_q_next_inverted;
    end

    assign next[d*DESC_BITS +: DESC_BITS] = ~value_inverted;
  end

  // Reads of the next pointers are trees of 2-way selections among slices at
  // constant places, a word of 32 descriptors first and then its entry, so
  // that no shifter across the whole array is built
  localparam int NEXT_WORD = 32;

  function automatic logic [NEXT_WORD*DESC_BITS-1:0] next_word(input logic [4:0] word);
    logic [DESCS*DESC_BITS-1:0] level;
    level = next;
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < (DESCS / NEXT_WORD) >> (b + 1); i++) begin
        level[i*NEXT_WORD*DESC_BITS +: NEXT_WORD*DESC_BITS] =
          word[b] ? level[(2*i + 1)*NEXT_WORD*DESC_BITS +: NEXT_WORD*DESC_BITS]
                  : level[2*i*NEXT_WORD*DESC_BITS +: NEXT_WORD*DESC_BITS];
      end
    end
    return level[NEXT_WORD*DESC_BITS-1:0];
  endfunction

  function automatic desc_t word_entry(input logic [NEXT_WORD*DESC_BITS-1:0] value,
                                       input logic [4:0] entry);
    logic [NEXT_WORD*DESC_BITS-1:0] level;
    level = value;
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < NEXT_WORD >> (b + 1); i++) begin
        level[i*DESC_BITS +: DESC_BITS] =
          entry[b] ? level[(2*i + 1)*DESC_BITS +: DESC_BITS] : level[2*i*DESC_BITS +: DESC_BITS];
      end
    end
    return level[DESC_BITS-1:0];
  endfunction

  // Flag and chain reads, with the pending updates
  function automatic logic hit(input logic valid, input desc_t pending, input desc_t desc);
    return valid && pending == desc;
  endfunction


  // The replay flag read takes two cycles: the word of 32 descriptors is
  // registered first, and its entry is picked in the next cycle. The updates
  // that reached the arrays after the word was taken, and the pending ones,
  // are applied to the entry in their order.
  localparam int FLAG_WORD = 32;

  logic [FLAG_WORD-1:0]           flag_word_live;
  logic [FLAG_WORD-1:0]           flag_word_pages;
  logic [FLAG_WORD-1:0]           flag_word_next_valid;
  logic [FLAG_WORD*DESC_BITS-1:0] flag_word_next;
  logic [FLAG_WORD-1:0]           flag_word_after;
  logic [FLAG_WORD-1:0]           flag_entry;
  desc_t                          flag_desc_q;
  desc_t                          flag_after_q;
  logic                           alloc_old;
  logic                           retire_old;
  logic                           pages_old;
  logic                           link_old;
  desc_t                          link_qq_next;

  // The flags and the low and high halves of the next pointers take their
  // word select from copies of the index of their own, and the entry is
  // picked from a one-hot register, to keep the fan-out of each select low.
  localparam int HALF = DESC_BITS / 2;

  logic [FLAG_WORD*DESC_BITS-1:0] next_low_word;
  logic [FLAG_WORD*DESC_BITS-1:0] next_high_word;

  assign next_low_word  = next_word(replay_flag_word[0]);
  assign next_high_word = next_word(replay_flag_word[1]);

  // Whether each next pointer of the word names the descriptor that follows
  // the read one in the ring is compared as the word is taken, so that the
  // replay engine's guess check picks a flag and meets no compare
  desc_t flag_after;

  assign flag_after = replay_flag_desc + 1'b1;

  always_ff @(posedge clock) begin
    logic [4:0] word;
    word = replay_flag_word[2];
    flag_word_live       <= live[word*FLAG_WORD +: FLAG_WORD];
    flag_word_pages      <= pages[word*FLAG_WORD +: FLAG_WORD];
    flag_word_next_valid <= next_valid[word*FLAG_WORD +: FLAG_WORD];
    for (int e = 0; e < FLAG_WORD; e++) begin
      flag_word_next[e*DESC_BITS +: HALF]        <= next_low_word[e*DESC_BITS +: HALF];
      flag_word_next[e*DESC_BITS + HALF +: HALF] <= next_high_word[e*DESC_BITS + HALF +: HALF];
      flag_word_after[e] <= {next_high_word[e*DESC_BITS + HALF +: HALF], next_low_word[e*DESC_BITS +: HALF]}
                            == flag_after;
    end
    flag_entry           <= FLAG_WORD'(1) << replay_flag_desc[4:0];
    flag_desc_q          <= replay_flag_desc;
    flag_after_q         <= flag_after;
  end

  // Updates that reach the arrays as the word is taken, matched at once
  always_ff @(posedge clock) begin
    alloc_old  <= hit(alloc_q, alloc_q_desc, replay_flag_desc);
    retire_old <= hit(retire_q, retire_q_desc, replay_flag_desc);
    pages_old  <= hit(pages_q, pages_q_desc, replay_flag_desc);
    link_old   <= hit(link_q, link_q_desc, replay_flag_desc);
  end

  // Copies of the pending updates' descriptors for the compares of the
  // flag reads, away from the 1,024-way decoders
  desc_t alloc_hit_desc;
  desc_t retire_hit_desc;
  desc_t pages_hit_desc;

  always_ff @(posedge clock) begin
    alloc_hit_desc  <= alloc_desc;
    retire_hit_desc <= retire_desc;
    pages_hit_desc  <= pages_clear_desc;
  end

  always_ff @(posedge clock) begin
    link_qq_next <= link_q_next;
  end

  always_comb begin
    logic       live_entry;
    logic       after_entry;
    logic       pages_entry;
    logic       next_valid_entry;
    desc_t      next_entry;
    logic       alloc_new;
    logic       link_new;
    alloc_new        = hit(alloc_q, alloc_hit_desc, flag_desc_q);
    link_new         = hit(link_q, link_q_desc, flag_desc_q);

    // Entry of the word
    next_entry = '0;
    for (int e = 0; e < FLAG_WORD; e++) begin
      next_entry = next_entry | ({DESC_BITS{flag_entry[e]}} & flag_word_next[e*DESC_BITS +: DESC_BITS]);
    end

    // Updates written to the arrays since the word was taken
    live_entry       = (|(flag_word_live & flag_entry) && !retire_old) || alloc_old;
    pages_entry      = (|(flag_word_pages & flag_entry) && !pages_old) || alloc_old;
    next_valid_entry = (|(flag_word_next_valid & flag_entry) && !alloc_old) || link_old;
    next_entry       = link_old ? link_qq_next : next_entry;

    after_entry = link_old ? link_qq_next == flag_after_q : |(flag_word_after & flag_entry);

    // Pending updates
    replay_next_after = link_new ? link_q_next == flag_after_q : after_entry;
    replay_live       = (live_entry || alloc_new) && !hit(retire_q, retire_hit_desc, flag_desc_q);
    replay_pages      = (pages_entry || alloc_new) && !hit(pages_q, pages_hit_desc, flag_desc_q);
    replay_next_valid = (next_valid_entry && !alloc_new) || link_new;
    replay_next       = link_new ? link_q_next : next_entry;
  end

  // The retire walk's read is of the arrays alone, so nothing but its
  // address reaches the 1,024-way selections. The walk applies the pending
  // link and pages clear of its descriptor itself, beside the read, and never
  // reads a descriptor that is being allocated.
  assign retire_next       = word_entry(next_word(retire_next_desc[9:5]), retire_next_desc[4:0]);
  assign retire_next_valid = next_valid[retire_next_desc];
  assign retire_pages      = pages[retire_next_desc];

  // The sent report's flag is read as the replay flags are, a word in one
  // cycle and its entry in the next, and ingress takes it then
  logic [FLAG_WORD-1:0] sent_word;
  logic [FLAG_WORD-1:0] sent_entry;
  desc_t                sent_desc_q;
  logic                 sent_alloc_old;
  logic                 sent_link_old;

  always_ff @(posedge clock) begin
    sent_word      <= next_valid[sent_desc[9:5]*FLAG_WORD +: FLAG_WORD];
    sent_entry     <= FLAG_WORD'(1) << sent_desc[4:0];
    sent_desc_q    <= sent_desc;
    sent_alloc_old <= hit(alloc_q, alloc_q_desc, sent_desc);
    sent_link_old  <= hit(link_q, link_q_desc, sent_desc);
  end

  always_comb begin
    logic next_valid_entry;
    next_valid_entry = (|(sent_word & sent_entry) && !sent_alloc_old) || sent_link_old;
    sent_next_valid  = (next_valid_entry && !hit(alloc_q, alloc_hit_desc, sent_desc_q))
                    || hit(link_q, link_q_desc, sent_desc_q);
  end

  // Flags read in the previous cycle cover the descriptors below tail_q,
  // and the head and the search never pass it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail_q <= '0;
    end else begin
      tail_q <= tail;
    end
  end

  // Flags in words of 32 descriptors
  localparam int WORD  = 32;
  localparam int WORDS = DESCS / WORD;

  logic [DESCS-1:0] settled;
  logic [DESCS-1:0] holding;
  logic [WORD-1:0]  settled_word [WORDS];
  logic [WORD-1:0]  holding_word [WORDS];
  logic [WORD-1:0]  unsent_word [WORDS];
  logic [WORD-1:0]  live_word [WORDS];

  // The head passes a descriptor once its pages are gone. One that is
  // evicted stays live while its QP may still read it, for a pending
  // refetch among others, and the tail steps over it.
  assign settled = ~pages;
  assign holding = live & pages;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign settled_word[w] = settled[w*WORD +: WORD];
    assign holding_word[w] = holding[w*WORD +: WORD];
    assign unsent_word[w]  = unsent[w*WORD +: WORD];
    assign live_word[w]    = live[w*WORD +: WORD];
  end

  // The walk's unsent flag, in the cycle after its index, from the word read
  // into flops and a pending replay clear
  logic [WORD-1:0] walk_word;
  logic [4:0]      walk_bit;
  logic            walk_cleared;

  always_ff @(posedge clock) begin
    walk_word    <= unsent_word[walk_flag_desc[9:5]];
    walk_bit     <= walk_flag_desc[4:0];
    walk_cleared <= hit(replay_unsent_q, replay_unsent_q_desc, walk_flag_desc);
  end

  assign walk_unsent = walk_word[walk_bit] && !walk_cleared;

  // Live flags of the tail and the two places after it
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail_stepped <= 1'b0;
    end else begin
      tail_stepped <= tail_step;
    end
    tail_live <= {live[tail_plus_two[9:0]], live[tail_plus_one[9:0]], live[tail[9:0]]};
  end

  // --------------------------------------------------------------------------
  // Head advance over descriptors that hold no pages
  // --------------------------------------------------------------------------

  // The head's word and the one after it are read into flops, and the
  // advance picks its flag from them in the next cycle. A flag that is a
  // cycle old is safe, because a descriptor in the ring only ever loses
  // its pages.
  logic [WORD-1:0] head_word;
  logic [WORD-1:0] head_word_after;
  logic [WORD-1:0] head_entry;
  logic [4:0]      head_word_index;
  logic            head_crossed;
  logic            head_flag;
  logic            head_walked;

  // A copy of the head's word index drives the wide word selects
  always_ff @(posedge clock) begin
    head_word       <= settled_word[head_word_index];
    head_word_after <= settled_word[head_word_index + 5'd1];
  end

  // Live flags of the same words, for the count of free places ahead of
  // the tail
  logic [WORD-1:0] head_live_word;
  logic [WORD-1:0] head_live_word_after;

  always_ff @(posedge clock) begin
    head_live_word       <= live_word[head_word_index];
    head_live_word_after <= live_word[head_word_index + 5'd1];
  end

  // The head's entry is a one-hot register that turns with every advance
  assign head_flag = head_crossed ? |(head_word_after & head_entry) : |(head_word & head_entry);

  always_comb begin
    head_walked = 1'b0;
    for (int w = 0; w < 6; w++) begin
      if (walk_busy_valid[w] && walk_busy_desc[w] == head[9:0]) begin
        head_walked = 1'b1;
      end
    end
  end

  assign head_advance = head_flag && head != tail_q && !head_walked;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head            <= '0;
      head_plus_one   <= 11'd1;
      head_word_index <= '0;
      head_entry      <= WORD'(1);
      head_crossed    <= 1'b0;
    end else begin
      if (head_advance) begin
        head            <= head_plus_one;
        head_plus_one   <= head_plus_one + 11'd1;
        head_word_index <= head_plus_one[9:5];
        head_entry      <= {head_entry[WORD-2:0], head_entry[WORD-1]};
      end
      head_crossed    <= head_advance && head[4:0] == 5'd31;
    end
  end

  // --------------------------------------------------------------------------
  // Free places ahead of the tail
  // --------------------------------------------------------------------------

  // The places from the tail up to the head's lap have all been passed by
  // the head, so each is free or holds an evicted descriptor that is still
  // live. The count of free ones is kept exactly. The live flags of the
  // head and the tail are a cycle old, so the retires of this cycle and the
  // one before are taken off them. A place that the head passes is counted
  // a cycle later, from a flop.
  logic [10:0] free_ahead;
  logic        head_live;
  logic        head_passed;
  logic        head_passed_live;
  logic        head_passed_free;
  logic [9:0]  retire_offset;
  logic        retire_ahead;

  assign head_live = (head_crossed ? |(head_live_word_after & head_entry) : |(head_live_word & head_entry))
                  && !hit(retire_qq, retire_qq_desc, head[9:0])
                  && !hit(retire_q, retire_q_desc, head[9:0]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_passed <= 1'b0;
    end else begin
      head_passed <= head_advance;
    end
    head_passed_live <= head_live;
  end

  assign head_passed_free = head_passed && !head_passed_live;
  assign live_now = live_here
                 && !hit(retire_qq, retire_qq_desc, tail[9:0])
                 && !hit(retire_q, retire_q_desc, tail[9:0]);

  assign retire_offset = retire_q_desc - tail[9:0];
  assign retire_ahead  = retire_q && {1'b0, retire_offset} + used < 11'd1024;

  always_ff @(posedge clock) begin
    logic [10:0] count;
    if (!reset_n) begin
      free_ahead     <= 11'd1024;
      free_ahead_any <= 1'b1;
    end else begin
      count = free_ahead
            + 11'(head_passed_free) + 11'(retire_ahead)
            - 11'(alloc_q);
      free_ahead     <= count;
      free_ahead_any <= count != 11'd0;
    end
  end

  // A tail that cannot move while free places lie inside the ring, behind a
  // head that holds pages, and while every rewind entry is in use, asks for
  // the head's eviction, one at a time. Otherwise a descriptor of a QP whose
  // refetch waits for a rewind entry would hold ingress for good, since the
  // entries free only with packets from ingress.
  logic        ring_blocked;
  logic        ring_holes;
  logic        ring_evict_pending;
  desc_t       ring_evict_desc;
  logic        ring_evict_walked;
  logic [11:0] ring_places;

  assign ring_blocked = used[10] || (live_now && !alloc_q && !free_ahead_any);
  assign ring_places  = 12'(live_count) + 12'(free_ahead);
  assign ring_holes   = ring_places < 12'd1024;

  always_comb begin
    ring_evict_walked = 1'b0;
    for (int w = 0; w < 6; w++) begin
      if (walk_busy_valid[w] && walk_busy_desc[w] == ring_evict_desc) begin
        ring_evict_walked = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_evict         <= 1'b0;
      ring_evict_pending <= 1'b0;
    end else begin
      if (evict_take && ring_evict) begin
        ring_evict_pending <= 1'b1;
      end else if (head_advance || (ring_evict_desc != head[9:0] && !ring_evict_walked)) begin
        ring_evict_pending <= 1'b0;
      end
      ring_evict <= ring_blocked && ring_holes && !head_flag && rewind_full && !ring_evict_pending
                 && !(evict_take && ring_evict);
    end
  end

  always_ff @(posedge clock) begin
    if (evict_take) begin
      ring_evict_desc <= evict_desc;
    end
  end

  // --------------------------------------------------------------------------
  // Eviction search from the oldest descriptor that still holds pages
  // --------------------------------------------------------------------------

  // The search's word is read into a flop, and the step and the offer take
  // their flag from it in the next cycle. An offer is therefore taken up to
  // two cycles after its flag was read. That is safe, because a retired
  // descriptor blocks eviction from the reclaim queue, and an eviction walk
  // keeps the walker busy, until the flags show the change.
  logic [WORD-1:0]  search_word;
  logic             search_word_valid;
  logic             search_flag;
  logic             search_flag_valid;
  logic             search_in_ring;
  logic             search_lost;
  logic             search_pinned;
  logic             search_passed;
  logic             pin_released;
  logic             search_restart;
  logic             search_step;
  logic             offer_valid;
  desc_t            offer_desc;
  logic             evict_wanted;

  assign evict_wanted = evict_request || ring_evict;

  // Pinned by ingress or by the replay engine
  function automatic logic pinned(input logic ingress_valid, input desc_t ingress_desc,
                                  input logic [2:0] replay_valid, input desc_t replay_desc [3],
                                  input desc_t desc);
    logic result;
    result = ingress_valid && ingress_desc == desc;
    for (int p = 0; p < 3; p++) begin
      if (replay_valid[p] && replay_desc[p] == desc) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  assign search_flag       = search_word[search[4:0]];
  assign search_flag_valid = search_word_valid && search != tail_q;
  assign search_pinned     = pinned(pin_ingress_valid, pin_ingress_desc, pin_replay_valid,
                                    pin_replay_desc, search[9:0]);
  assign search_in_ring    = search != tail;
  assign search_step       = search_in_ring
                          && ((search_flag_valid && (!search_flag || (evict_wanted && search_pinned)))
                           || (evict_take && offer_desc == search[9:0]));

  // A pinned descriptor that still holds pages stays behind the search. A
  // search that passed one starts again from the head as soon as a pin of
  // the previous cycle is gone, so that each offer is the oldest descriptor
  // that holds pages and is pinned by nothing. The head has passed every
  // descriptor before the oldest that holds pages, so the new search is
  // short. A pin that only moves to another of the four places also starts
  // it again, which costs those few cycles and nothing else. The offer in
  // hand is not taken in that cycle.
  logic       pin_ingress_valid_q;
  desc_t      pin_ingress_desc_q;
  logic [2:0] pin_replay_valid_q;
  desc_t      pin_replay_desc_q [3];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pin_ingress_valid_q <= 1'b0;
      pin_replay_valid_q  <= '0;
    end else begin
      pin_ingress_valid_q <= pin_ingress_valid;
      pin_replay_valid_q  <= pin_replay_valid;
    end
  end

  always_ff @(posedge clock) begin
    pin_ingress_desc_q <= pin_ingress_desc;
    pin_replay_desc_q  <= pin_replay_desc;
  end

  always_comb begin
    pin_released = pin_ingress_valid_q
                && (!pin_ingress_valid || pin_ingress_desc != pin_ingress_desc_q);
    for (int p = 0; p < 3; p++) begin
      if (pin_replay_valid_q[p] && (!pin_replay_valid[p] || pin_replay_desc[p] != pin_replay_desc_q[p])) begin
        pin_released = 1'b1;
      end
    end
  end

  assign search_restart = search_passed && pin_released;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      search_passed <= 1'b0;
    end else if (search_lost || search_restart) begin
      search_passed <= 1'b0;
    end else if (search_in_ring && search_flag_valid && search_flag && evict_wanted && search_pinned) begin
      search_passed <= 1'b1;
    end
  end

  // Registered a cycle late: the search only falls behind the head over
  // descriptors that are free, and then no offer is made from them. The
  // search never passes the tail, so an offset above 1,024 means lost.
  logic [10:0] search_offset;

  assign search_offset = search - head;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      search_lost <= 1'b0;
    end else begin
      search_lost <= search_offset[10] && search_offset[9:0] != 10'd0;
    end
  end

  always_ff @(posedge clock) begin
    search_word <= holding_word[search[9:5]];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      search            <= '0;
      search_word_valid <= 1'b0;
      offer_valid       <= 1'b0;
      offer_desc        <= '0;
    end else begin
      offer_valid       <= 1'b0;
      offer_desc        <= search[9:0];
      search_word_valid <= 1'b1;
      if (search_lost || search_restart) begin
        search            <= head;
        search_word_valid <= 1'b0;
      end else if (search_step) begin
        search            <= search + 11'd1;
        search_word_valid <= search[4:0] != 5'd31;
      end else begin
        offer_valid <= search_in_ring && search_flag_valid && search_flag && evict_wanted
                    && !search_pinned;
      end
    end
  end

  // The offer is a cycle old, so the pins are checked again as it is taken,
  // and it waits while a released pin starts the search again. A descriptor
  // retired in this cycle goes to the reclaim queue with its pages, so it is
  // not also evicted.
  assign evict_desc  = offer_desc;
  assign evict_valid = offer_valid && !pinned(pin_ingress_valid, pin_ingress_desc, pin_replay_valid,
                                              pin_replay_desc, offer_desc)
                    && !search_restart
                    && !(retire_valid && retire_desc == offer_desc);

  // --------------------------------------------------------------------------
  // Record banks
  // --------------------------------------------------------------------------

  logic [1:0] write_bank;
  logic [1:0] replay_bank;
  logic [1:0] walk_bank;

  // The replay engine's read decision, made again here from its flop terms
  // and the flags of this cycle, drives the macro enables
  logic replay_flags_whole;
  logic replay_taken;
  logic replay_issue;

  assign replay_flags_whole = replay_live && replay_pages;
  assign replay_taken       = issue_start && !(issue_fast && !replay_flags_whole)
                           && (issue_arriving ? replay_flags_whole : issue_held);
  assign replay_issue       = replay_read_direct
                           || (issue_base && (!issue_guess || (replay_next_valid && replay_next_after))
                               && (issue_open || replay_taken));

  assign write_bank  = record_write_desc[1:0];
  assign replay_bank = replay_read_desc[1:0];
  assign walk_bank   = walk_read_desc[1:0];

  // Held records are kept inverted, as the flags are
  record_t          record_write_inverted;
  logic [BANKS-1:0] hold_full;
  logic [BANKS-1:0] walk_grant_bank;
  logic [BANKS-1:0] forward_hit;
  logic [127:0]     bank_read_data [BANKS];
  logic [127:0]     bank_hold_data [BANKS];

  assign record_write_inverted = ~record_write_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic           replay_here;
    logic           replay_claimed;
    logic           write_here;
    logic           walk_here;
    logic           hold_valid;
    logic [7:0]     hold_row;
    logic [127:0]   hold_data;
    logic [127:0]   hold_data_inverted;
    logic           drain;
    logic           enable;
    logic           write_enable;
    logic [7:0]     address;
    logic           gated_clock;

    assign replay_here    = replay_issue && replay_bank == 2'(b);
    assign replay_claimed = replay_read_claim && replay_bank == 2'(b);
    assign write_here  = record_write_valid && record_write_ready && write_bank == 2'(b);
    assign walk_here   = walk_read_valid    && walk_bank == 2'(b);

    // Every record write is held first, so the macro's write pins see only
    // flops. Replay reads go first, then the held write, then the walk, which
    // reads only while nothing is held, so it never sees an old record. The
    // bank is kept for a replay claim even when the flags then cancel the
    // read, so that only the enable waits for them.
    assign drain = !replay_claimed && hold_valid;

    assign walk_grant_bank[b] = walk_here && !replay_claimed && !hold_valid;

    assign hold_full[b] = hold_valid;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        hold_valid <= 1'b0;
      end else begin
        if (write_here) begin
          hold_valid <= 1'b1;
        end else if (drain) begin
          hold_valid <= 1'b0;
        end
      end
    end

    // The record is taken whenever the hold is free, so the ingress decision
    // reaches only its valid flop
    rpb_clock_gate u_gate (
      .clock       (clock),
      .enable      (!hold_valid),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      hold_row           <= record_write_desc[9:2];
      hold_data_inverted <= record_write_inverted;
    end

    assign hold_data = ~hold_data_inverted;

    assign enable       = replay_here || drain || walk_grant_bank[b];
    assign write_enable = drain;
    assign address      = replay_claimed ? replay_read_desc[9:2]
                        : drain       ? hold_row
                        :               walk_read_desc[9:2];

    rpb_sram_sp256x128 u_ram (
      .clock        (clock),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (hold_data),
      .read_data    (bank_read_data[b])
    );

    // Forwarding of the held record, or of the record written in the same cycle
    assign forward_hit[b] = (hold_valid && hold_row == replay_read_desc[9:2])
                         || (write_here && record_write_desc[9:2] == replay_read_desc[9:2]);

    assign bank_hold_data[b] = hold_data;
  end

  assign record_write_ready = !hold_full[write_bank];
  assign walk_read_grant    = walk_grant_bank[walk_bank];

  // Read data select in the cycle after the read, from one-hot flops, one
  // copy for each 32-bit slice to keep their fan-out low on this hop. They
  // follow the claim, since the data of a claim without a read are unused.
  localparam int SLICES = 4;

  logic [BANKS-1:0] replay_macro_q [SLICES];
  logic [BANKS-1:0] replay_hold_q [SLICES];
  logic [1:0]       walk_bank_q;

  always_ff @(posedge clock) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        replay_macro_q[s][b] <= replay_read_claim && replay_bank == 2'(b) && !forward_hit[b];
        replay_hold_q[s][b]  <= replay_read_claim && replay_bank == 2'(b) && forward_hit[b];
      end
    end
    walk_bank_q <= walk_bank;
  end

  always_comb begin
    replay_read_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        replay_read_data[s*32 +: 32] = replay_read_data[s*32 +: 32]
                                     | ({32{replay_macro_q[s][b]}} & bank_read_data[b][s*32 +: 32])
                                     | ({32{replay_hold_q[s][b]}}  & bank_hold_data[b][s*32 +: 32]);
      end
    end
  end

  assign walk_read_page = bank_read_data[walk_bank_q][111:104];
  assign walk_read_len  = bank_read_data[walk_bank_q][100:88];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clock) begin
    if (reset_n === 1'b1) begin
      assert (replay_issue === replay_read_valid)
        else $error("rpb_desc_table: replay read decision differs from the engine's");
    end
  end

endmodule
