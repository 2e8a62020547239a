// ----------------------------------------------------------------------------
// rpb_refetch_fifo.sv  Refetch request FIFO from core_clk to dma_clk
// ----------------------------------------------------------------------------

module rpb_refetch_fifo (
  // Core side
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [111:0] request_data,
  output logic         dma_in_reset,

  // DMA side
  input  logic         dma_clock,
  input  logic         dma_reset_n,
  output logic         rf_valid,
  input  logic         rf_ready,
  output logic [127:0] rf_data
);

  // Cycles of the DMA side's pointer restore after its reset
  localparam logic [2:0] RESTORE_LAST = 3'd7;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] to_binary(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // Crossing state
  logic [127:0] entry [4];
  logic [2:0]   write_gray;
  logic [2:0]   freed_gray;
  logic [2:0]   delivered_gray;
  logic         reader_active;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic [2:0]  write_pointer;
  logic [15:0] request_number;
  logic [2:0]  delivered_gray_core;
  logic [2:0]  delivered_gray_settled;
  logic        dma_reset_n_core;
  logic        reader_active_core;
  logic        full;
  logic        request_take;

  // The DMA reset is seen at once, and the pointer restore that follows it
  // through the reader's own flag.
  rpb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_dma_state_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (dma_reset_n),
    .data_out (dma_reset_n_core)
  );

  rpb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_reader_state_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (reader_active),
    .data_out (reader_active_core)
  );

  rpb_sync #(.WIDTH(3), .RESET_VALUE(3'd0)) u_read_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (delivered_gray),
    .data_out (delivered_gray_core)
  );

  assign dma_in_reset  = !dma_reset_n_core || !reader_active_core;
  assign full          = (write_gray == {~freed_gray[2:1], freed_gray[0]});
  assign request_ready = !dma_in_reset && !full;
  assign request_take  = request_valid && request_ready;

  // The freed pointer follows the DMA side only while that side is active.
  // It takes the pointer one flop after the synchronizer, so a pointer that
  // changes as the DMA side enters reset is never taken.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer          <= 3'd0;
      request_number         <= 16'd0;
      write_gray             <= 3'd0;
      delivered_gray_settled <= 3'd0;
      freed_gray             <= 3'd0;
    end else begin
      delivered_gray_settled <= delivered_gray_core;
      if (!dma_in_reset) begin
        freed_gray <= delivered_gray_settled;
      end
      if (request_take) begin
        write_pointer  <= write_pointer + 3'd1;
        request_number <= request_number + 16'd1;
        write_gray     <= to_gray(write_pointer + 3'd1);
      end
    end
  end

  // Entries and the output register are clock-gated instead of taking an
  // enable in front of every bit
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         gated_clock;
    logic [127:0] value;

    rpb_clock_gate u_gate (
      .clock       (clock),
      .enable      (request_take && write_pointer[1:0] == 2'(e)),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= {request_number, request_data};
    end

    assign entry[e] = value;
  end

  // --------------------------------------------------------------------------
  // DMA side
  // --------------------------------------------------------------------------

  logic [2:0]   write_gray_dma;
  logic [2:0]   write_gray_settled;
  logic [2:0]   freed_gray_dma;
  logic         core_reset_n_dma;
  logic         core_in_reset_dma;
  logic [2:0]   delivered;
  logic [2:0]   fetch_pointer;
  logic [2:0]   restore_count;
  logic         stale;
  logic         handshake;
  logic         output_free;
  logic         available;
  logic         load;
  logic         offer_valid;
  logic [127:0] request_out;

  rpb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_state_sync (
    .clock    (dma_clock),
    .reset_n  (dma_reset_n),
    .data_in  (reset_n),
    .data_out (core_reset_n_dma)
  );

  rpb_sync #(.WIDTH(3), .RESET_VALUE(3'd0)) u_write_pointer_sync (
    .clock    (dma_clock),
    .reset_n  (dma_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_dma)
  );

  rpb_sync #(.WIDTH(3), .RESET_VALUE(3'd0)) u_freed_pointer_sync (
    .clock    (dma_clock),
    .reset_n  (dma_reset_n),
    .data_in  (freed_gray),
    .data_out (freed_gray_dma)
  );

  assign core_in_reset_dma = !core_reset_n_dma;

  // The valid is masked by the synchronized reset, so that no request is
  // taken at the edge where the register clears.
  assign rf_valid      = offer_valid && dma_reset_n;

  // A request presented across a core reset is stale: its handshake moves
  // no pointer, because the core side has restarted from entry 0.
  assign handshake     = rf_valid && rf_ready;
  assign output_free   = !rf_valid || rf_ready;

  // Next states of the offer, so that the entry to fetch is a flop. Its
  // select reaches 128 multiplexers at the core side's entries, across the
  // die from the port.
  logic       offer_next;
  logic       stale_next;
  logic [2:0] delivered_next;

  assign offer_next = load || (offer_valid && !rf_ready);
  assign stale_next = (stale || core_in_reset_dma) && offer_valid && !rf_ready;

  always_comb begin
    delivered_next = delivered;
    if (core_in_reset_dma) begin
      delivered_next = 3'd0;
    end else if (!reader_active) begin
      delivered_next = to_binary(freed_gray_dma);
    end else if (handshake && !stale) begin
      delivered_next = delivered + 3'd1;
    end
  end

  // The write pointer is used one flop after the synchronizer, so that a
  // pointer cleared by a core reset is never used before the reset is seen.
  assign available = (to_gray(fetch_pointer) != write_gray_settled);
  assign load      = output_free && available && reader_active && !core_in_reset_dma;

  always_ff @(posedge dma_clock) begin
    if (!dma_reset_n) begin
      offer_valid        <= 1'b0;
      stale              <= 1'b0;
      write_gray_settled <= 3'd0;
      delivered          <= 3'd0;
      fetch_pointer      <= 3'd0;
      delivered_gray     <= 3'd0;
      restore_count      <= 3'd0;
      reader_active      <= 1'b0;
    end else begin
      write_gray_settled <= write_gray_dma;
      offer_valid        <= offer_next;
      stale              <= stale_next;
      delivered          <= delivered_next;
      fetch_pointer      <= delivered_next + {2'd0, offer_next && !stale_next};

      // After its own reset the DMA side restarts from the core side's freed
      // pointer, which stays still while this side is inactive, so every
      // request not yet taken is offered again.
      if (core_in_reset_dma) begin
        delivered_gray <= 3'd0;
      end else if (!reader_active) begin
        delivered_gray <= freed_gray_dma;
      end else if (handshake && !stale) begin
        delivered_gray <= to_gray(delivered + 3'd1);
      end

      if (!reader_active) begin
        restore_count <= restore_count + 3'd1;
        if (restore_count == RESTORE_LAST) begin
          reader_active <= 1'b1;
        end
      end
    end
  end

  // Entries are read across the clocks only after the synchronized write
  // pointer shows them written, and stay still until they are freed.
  assign request_out = entry[fetch_pointer[1:0]];

  logic output_clock;

  rpb_clock_gate u_output_gate (
    .clock       (dma_clock),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rf_data <= request_out;
  end

endmodule
