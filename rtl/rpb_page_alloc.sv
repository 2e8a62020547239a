// ----------------------------------------------------------------------------
// rpb_page_alloc.sv  Free-page bitmap and ready queue
// ----------------------------------------------------------------------------

module rpb_page_alloc
  import rpb_pkg::*;
#(
  parameter int BANK_PAIRS = 8
) (
  input  logic        clock,
  input  logic        reset_n,

  // Ready page for ingress
  output logic        page_ready,
  output page_t       page,
  input  logic        page_take,

  // Pages freed by the walks, one a cycle
  input  logic        free_valid,
  input  page_t       free_page,

  // No page anywhere: ask for an eviction
  output logic        evict_request,
  output logic [8:0]  free_count
);

  localparam int PAGES      = 32 * BANK_PAIRS;
  localparam int HALF       = PAGES / 2;
  localparam int INDEX_BITS = $clog2(HALF);
  localparam int READY      = 3;

  // Lowest set bit as {found, index}, by a tree of two-way choices
  function automatic logic [INDEX_BITS:0] first_set(input logic [HALF-1:0] bits);
    logic                  node_valid [2*HALF];
    logic [INDEX_BITS-1:0] node_index [2*HALF];
    for (int i = 0; i < HALF; i++) begin
      node_valid[HALF + i] = bits[i];
      node_index[HALF + i] = INDEX_BITS'(i);
    end
    for (int n = HALF - 1; n >= 1; n--) begin
      node_valid[n] = node_valid[2*n] || node_valid[2*n + 1];
      node_index[n] = node_valid[2*n] ? node_index[2*n] : node_index[2*n + 1];
    end
    return {node_valid[1], node_index[1]};
  endfunction

  // --------------------------------------------------------------------------
  // Two half bitmaps, even and odd pages
  // --------------------------------------------------------------------------

  // A pick is found in one cycle and cleared in the next. The two halves take
  // turns cycle by cycle, so each half's loop spans two cycles and the pair
  // still gives a page every cycle while both have pages.
  logic                  pending_valid;
  logic                  pending_half;
  logic [INDEX_BITS-1:0] pending_index;
  logic                  turn;

  logic [1:0]            half_found;
  logic [INDEX_BITS-1:0] half_index [2];
  logic [HALF-1:0]       half_next [2];
  logic [1:0]            half_empty;

  logic [1:0]            ready_count;
  logic                  taken;
  logic                  room;
  logic                  pick;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [HALF-1:0]       bitmap;
    logic [HALF-1:0]       above;
    logic [INDEX_BITS:0]   masked_first;
    logic [INDEX_BITS:0]   whole_first;
    logic [HALF-1:0]       clear_bits;
    logic [HALF-1:0]       free_bits;
    logic                  clearing;

    // Lowest free page above the last one picked, else the lowest free page
    assign masked_first  = first_set(bitmap & above);
    assign whole_first   = first_set(bitmap);
    assign half_found[h] = whole_first[INDEX_BITS];
    assign half_index[h] = masked_first[INDEX_BITS] ? masked_first[INDEX_BITS-1:0]
                                                     : whole_first[INDEX_BITS-1:0];

    // Clear of the pick made in the previous cycle, and the page freed now
    assign clearing = pending_valid && pending_half == 1'(h);

    always_comb begin
      clear_bits = '0;
      free_bits  = '0;
      clear_bits[pending_index] = clearing;
      free_bits[free_page[INDEX_BITS:1]] = free_valid && free_page[0] == 1'(h);
    end

    assign half_next[h]  = (bitmap & ~clear_bits) | free_bits;
    assign half_empty[h] = bitmap == '0;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        bitmap <= '1;
        above  <= '1;
      end else begin
        bitmap <= half_next[h];
        if (clearing) begin
          for (int i = 0; i < HALF; i++) begin
            above[i] <= i > int'(pending_index);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick: the half whose turn it is
  // --------------------------------------------------------------------------

  assign room = {1'b0, ready_count} - 3'(taken) + 3'(pending_valid) < 3'(READY);
  assign pick = room && half_found[turn];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      turn          <= 1'b0;
    end else begin
      pending_valid <= pick;
      turn          <= !turn;
    end
  end

  always_ff @(posedge clock) begin
    pending_half  <= turn;
    pending_index <= half_index[turn];
  end

  // --------------------------------------------------------------------------
  // Ready queue
  // --------------------------------------------------------------------------

  // A take is registered and leaves the queue a cycle later, so the take
  // decision of ingress ends at one flop. Until then the queue shows the
  // entry behind the taken one.
  page_t ready_page [READY];
  page_t pending_page;

  assign pending_page = page_t'({pending_index, pending_half});
  assign page_ready   = ready_count > 2'(taken);
  assign page         = taken ? ready_page[1] : ready_page[0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      taken       <= 1'b0;
      ready_count <= 2'd0;
    end else begin
      taken       <= page_take;
      ready_count <= ready_count - 2'(taken) + 2'(pending_valid);
    end
  end

  // Entries shift down past the taken one, and the new page lands behind
  // the last
  always_ff @(posedge clock) begin
    for (int e = 0; e < READY; e++) begin
      if (e + int'(taken) < int'(ready_count)) begin
        ready_page[e] <= ready_page[(e + int'(taken)) % READY];
      end else if (pending_valid && e + int'(taken) == int'(ready_count)) begin
        ready_page[e] <= pending_page;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eviction request and free count
  // --------------------------------------------------------------------------

  // Asked for only when no page is anywhere in the allocator. The empty flag
  // is taken from the bitmap before this cycle's clear, so it can only be
  // late by a cycle, never early.
  logic bitmap_empty;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bitmap_empty <= 1'b0;
    end else begin
      bitmap_empty <= &half_empty && !free_valid;
    end
  end

  assign evict_request = bitmap_empty && !pending_valid && ready_count == 2'(taken);

  // Counted a cycle late, from flops
  logic freed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      freed      <= 1'b0;
      free_count <= 9'(PAGES);
    end else begin
      freed <= free_valid;
      case ({freed, taken})
        2'b10:   free_count <= free_count + 9'd1;
        2'b01:   free_count <= free_count - 9'd1;
        default: free_count <= free_count;
      endcase
    end
  end

endmodule
