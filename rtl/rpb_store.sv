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
  logic [255:0] pair_read [8];

  logic         lookup_valid;
  logic [2:0]   lookup_pair;
  logic [7:0]   lookup_row;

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

    logic [1:0]   count;
    logic [7:0]   head_row;
    logic [255:0] head_data;
    logic [7:0]   tail_row;
    logic [255:0] tail_data;
    logic         push;
    logic         pop;

    logic         forward_head;
    logic         forward_tail;

    // Macro port
    assign read_select = read_valid && (read_pair == 3'(pair));
    assign write_take  = write_valid && (write_pair == 3'(pair)) && (count != 2'd2);
    assign queue_busy  = (count != 2'd0);
    assign port_write  = queue_busy || write_take;
    assign port_row    = queue_busy ? head_row  : write_row;
    assign port_data   = queue_busy ? head_data : write_data;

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

    // Write-hold queue, head is the oldest entry. A cycle without a read
    // writes the head, and a new write then joins behind it, so the held
    // writes reach the macro in arrival order.
    assign pop  = queue_busy && !read_select;
    assign push = write_take && (read_select || queue_busy);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        count <= 2'd0;
      end else if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end

    always_ff @(posedge clock) begin
      if (pop && count == 2'd2) begin
        head_row  <= tail_row;
        head_data <= tail_data;
      end else if (push && (count == 2'd0 || pop)) begin
        head_row  <= write_row;
        head_data <= write_data;
      end
      if (push && !pop && count == 2'd1) begin
        tail_row  <= write_row;
        tail_data <= write_data;
      end
    end

    // Forwarding, newest entry first
    assign forward_tail = (count == 2'd2) && (tail_row == lookup_row);
    assign forward_head = queue_busy && (head_row == lookup_row);

    always_comb begin
      if (forward_tail) begin
        pair_read[pair] = tail_data;
      end else if (forward_head) begin
        pair_read[pair] = head_data;
      end else begin
        pair_read[pair] = macro_data;
      end
    end

    assign held[pair] = count;
  end

  for (genvar pair = BANK_PAIRS; pair < 8; pair++) begin : g_absent
    assign held[pair]      = 2'd2;
    assign pair_read[pair] = '0;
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

  always_ff @(posedge clock) begin
    if (read_valid) begin
      lookup_pair <= read_pair;
      lookup_row  <= read_row;
    end
    if (lookup_valid) begin
      read_data <= pair_read[lookup_pair];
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
