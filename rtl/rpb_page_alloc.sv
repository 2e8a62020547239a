// ----------------------------------------------------------------------------
// rpb_page_alloc.sv  Free-page bitmap and two-page ready queue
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

  localparam int PAGES = 32 * BANK_PAIRS;

  logic [PAGES-1:0] bitmap;
  logic [PAGES-1:0] above;
  logic [PAGES-1:0] masked;
  logic [PAGES-1:0] masked_prefix;
  logic [PAGES-1:0] whole_prefix;
  logic [PAGES-1:0] chosen_prefix;
  logic [PAGES-1:0] chosen_bits;
  logic [PAGES-1:0] pick_onehot;
  logic [PAGES-1:0] free_onehot;
  logic             pick_found;
  logic             pick;
  page_t            pick_page;

  // Prefix OR towards higher pages, as a log tree
  function automatic logic [PAGES-1:0] prefix_or(input logic [PAGES-1:0] bits);
    logic [PAGES-1:0] result;
    result = bits;
    for (int shift = 1; shift < PAGES; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // Lowest free page above the last one picked, else the lowest free page
  assign masked        = bitmap & above;
  assign masked_prefix = prefix_or(masked);
  assign whole_prefix  = prefix_or(bitmap);
  assign chosen_prefix = masked_prefix[PAGES-1] ? masked_prefix : whole_prefix;
  assign chosen_bits   = masked_prefix[PAGES-1] ? masked : bitmap;
  assign pick_onehot   = chosen_bits & ~(chosen_prefix << 1);
  assign pick_found    = whole_prefix[PAGES-1];

  always_comb begin
    pick_page = '0;
    for (int p = 0; p < PAGES; p++) begin
      if (pick_onehot[p]) begin
        pick_page = pick_page | page_t'(p);
      end
    end
  end

  always_comb begin
    free_onehot = '0;
    free_onehot[free_page[$clog2(PAGES)-1:0]] = free_valid;
  end

  // --------------------------------------------------------------------------
  // Ready queue
  // --------------------------------------------------------------------------

  logic [1:0] ready_count;
  page_t      ready_page [2];

  assign pick       = pick_found && (ready_count != 2'd2 || page_take);
  assign page_ready = ready_count != 2'd0;
  assign page       = ready_page[0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bitmap      <= '1;
      above       <= '1;
      ready_count <= 2'd0;
    end else begin
      bitmap <= (bitmap & ~(pick ? pick_onehot : '0)) | free_onehot;
      if (pick) begin
        above <= chosen_prefix << 1;
      end
      ready_count <= ready_count + 2'(pick) - 2'(page_take);
    end
  end

  always_ff @(posedge clock) begin
    if (page_take) begin
      ready_page[0] <= ready_count == 2'd2 ? ready_page[1] : pick_page;
      ready_page[1] <= pick_page;
    end else if (pick) begin
      if (ready_count == 2'd0) begin
        ready_page[0] <= pick_page;
      end else begin
        ready_page[1] <= pick_page;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eviction request and free count
  // --------------------------------------------------------------------------

  assign evict_request = !pick_found && ready_count == 2'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_count <= 9'(PAGES);
    end else begin
      free_count <= free_count + 9'(free_valid) - 9'(page_take);
    end
  end

endmodule
