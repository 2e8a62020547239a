// ----------------------------------------------------------------------------
// rpb_store.sv  Staging store bank pairs and write-hold queues
// ----------------------------------------------------------------------------

module rpb_store #(
  parameter int BANK_PAIRS = 8
) (
  input  logic         clock,
  input  logic         reset_n,

  // Write port
  input  logic         write_valid,
  input  logic [2:0]   write_pair,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic         write_ready,

  // Read port
  input  logic         read_valid,
  input  logic [2:0]   read_pair,
  input  logic [7:0]   read_row,
  output logic [255:0] read_data,
  output logic         read_data_valid,

  // Status
  output logic [4:0]   hold_count
);

  logic [1:0]   held [8];
  logic [255:0] pair_macro [8];
  logic [255:0] pair_forward [8];
  logic [7:0]   take_macro;

  logic         lookup_valid;
  logic [2:0]   lookup_pair;
  logic [7:0]   lookup_row;
  logic [255:0] read_next;

  // --------------------------------------------------------------------------
  // Bank pairs
  // --------------------------------------------------------------------------

  for (genvar pair = 0; pair < BANK_PAIRS; pair++) begin : g_pair
    logic         read_select;
    logic         write_take;
    logic         queue_busy;
    logic         port_write;
    logic [7:0]   port_row;
    logic [255:0] port_data;
    logic         enable;
    logic [7:0]   address;
    logic [255:0] macro_data;

    // Write-hold queue of two slots, head naming the older one
    logic [7:0]   slot_row [2];
    logic [255:0] slot_data [2];
    logic [1:0]   slot_valid;
    logic         head;
    logic         tail;
    logic         push;
    logic         pop;

    logic         picked;
    logic         forward_newer;
    logic         forward_older;
    logic [1:0]   take_slot;

    // Macro port
    assign read_select = read_valid && (read_pair == 3'(pair));
    assign queue_busy  = (slot_valid != 2'b00);
    assign write_take  = write_valid && (write_pair == 3'(pair)) && (slot_valid != 2'b11);
    assign port_write  = queue_busy || write_take;
    assign port_row    = queue_busy ? slot_row[head]  : write_row;
    assign port_data   = queue_busy ? slot_data[head] : write_data;

    // The read inputs arrive late from the descriptor macro, so they pass
    // only the pair decode and this mux on the way to the macro pins.
    assign enable  = read_select || port_write;
    assign address = read_select ? read_row : port_row;

    rpb_sram_sp256x128 u_bank_lo (
      .clock        (clock),
      .enable       (enable),
      .write_enable (!read_select),
      .address      (address),
      .write_data   (port_data[127:0]),
      .read_data    (macro_data[127:0])
    );

    rpb_sram_sp256x128 u_bank_hi (
      .clock        (clock),
      .enable       (enable),
      .write_enable (!read_select),
      .address      (address),
      .write_data   (port_data[255:128]),
      .read_data    (macro_data[255:128])
    );

    // A cycle without a read writes the head slot, and a new write then
    // joins behind it, so the held writes reach the macro in arrival order.
    // Every taken write is copied into the tail slot, so the late read
    // decision only sets the slot's valid bit and moves no data.
    assign tail = queue_busy ? !head : head;
    assign pop  = queue_busy && !read_select;
    assign push = write_take && (read_select || queue_busy);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        slot_valid <= 2'b00;
        head       <= 1'b0;
      end else begin
        if (pop) begin
          slot_valid[head] <= 1'b0;
          head             <= !head;
        end
        if (push) begin
          slot_valid[tail] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (write_take) begin
        slot_row[tail]  <= write_row;
        slot_data[tail] <= write_data;
      end
    end

    // Forwarding, newest slot first. The selects come from flops, so only
    // an AND and the OR across the pairs follow the macro's read data.
    assign picked        = (lookup_pair == 3'(pair));
    assign forward_newer = slot_valid[!head] && (slot_row[!head] == lookup_row);
    assign forward_older = slot_valid[head] && (slot_row[head] == lookup_row);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign take_slot[slot] = picked && ((head == 1'(slot)) ? (forward_older && !forward_newer) : forward_newer);
    end

    assign take_macro[pair]   = picked && !forward_newer && !forward_older;
    assign pair_macro[pair]   = macro_data;
    assign pair_forward[pair] = ({256{take_slot[0]}} & slot_data[0]) | ({256{take_slot[1]}} & slot_data[1]);

    assign held[pair] = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  end

  for (genvar pair = BANK_PAIRS; pair < 8; pair++) begin : g_absent
    assign held[pair]         = 2'd2;
    assign take_macro[pair]   = 1'b0;
    assign pair_macro[pair]   = '0;
    assign pair_forward[pair] = '0;
  end

  // --------------------------------------------------------------------------
  // Write ready and status
  // --------------------------------------------------------------------------

  assign write_ready = (held[write_pair] != 2'd2);

  always_comb begin
    hold_count = 5'd0;
    for (int pair = 0; pair < BANK_PAIRS; pair++) begin
      hold_count = hold_count + {3'd0, held[pair]};
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The forwarding compare runs in the cycle after the macro access, while
  // the queues still hold every write older than the read.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lookup_valid    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      lookup_valid    <= read_valid;
      read_data_valid <= lookup_valid;
    end
  end

  always_comb begin
    read_next = '0;
    for (int pair = 0; pair < 8; pair++) begin
      read_next = read_next | pair_forward[pair] | ({256{take_macro[pair]}} & pair_macro[pair]);
    end
  end

  always_ff @(posedge clock) begin
    lookup_pair <= read_pair;
    lookup_row  <= read_row;
    if (lookup_valid) begin
      read_data <= read_next;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clock) begin
    if (reset_n === 1'b1) begin
      if (read_valid === 1'b1) begin
        assert ({1'b0, read_pair} < 4'(BANK_PAIRS))
          else $error("rpb_store: read of pair %0d", read_pair);
      end
      if (write_valid === 1'b1) begin
        assert ({1'b0, write_pair} < 4'(BANK_PAIRS))
          else $error("rpb_store: write to pair %0d", write_pair);
      end
    end
  end

endmodule
