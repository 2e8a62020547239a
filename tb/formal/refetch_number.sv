// ----------------------------------------------------------------------------
// refetch_number.sv  Refetch request number properties of the refetch FIFO
// ----------------------------------------------------------------------------

module refetch_number #(
  parameter int      TAG_RESET = 0
) (
  input logic        core_clock,
  input logic        dma_clock,
  input logic        core_rst_n,
  input logic        dma_rst_n,
  input logic        request_valid,
  input logic [95:0] request_rest,
  input logic        rf_ready
);

  logic         core_reset_n;
  logic         dma_reset_n;
  logic         request_ready;
  logic         dma_in_reset;
  logic         rf_valid;
  logic [127:0] rf_data;
  logic [15:0]  taken;

  rpb_reset_sync u_core_reset_sync (
    .clock        (core_clock),
    .reset_in_n   (core_rst_n),
    .scan_mode    (1'b0),
    .reset_out_n  (core_reset_n)
  );

  rpb_reset_sync u_dma_reset_sync (
    .clock        (dma_clock),
    .reset_in_n   (dma_rst_n),
    .scan_mode    (1'b0),
    .reset_out_n  (dma_reset_n)
  );

  // Each request carries in its low 16 bits the count of requests taken
  // before it since the core reset, modulo 65,536
  rpb_refetch_fifo dut (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (1'b0),
    .request_valid    (request_valid && core_reset_n),
    .request_ready    (request_ready),
    .request_data     ({request_rest, taken}),
    .dma_in_reset     (dma_in_reset),
    .dma_clock        (dma_clock),
    .dma_reset_n      (dma_reset_n),
    .rf_valid         (rf_valid),
    .rf_ready         (rf_ready),
    .rf_data          (rf_data)
  );

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      taken <= 16'(TAG_RESET);
    end else if (request_valid && request_ready) begin
      taken <= taken + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Properties, at every handshake on the refetch port
  // --------------------------------------------------------------------------

  logic        handshake;
  logic [15:0] number;

  assign handshake = rf_valid && rf_ready;
  assign number    = rf_data[127:112];

  // The request number is the count of requests taken before it since the
  // core reset, past 65,535 as well, and a request offered again after a
  // DMA reset keeps it
  always @(posedge dma_clock) begin
    if (handshake) begin
      assert (number == rf_data[15:0]);
    end
  end

endmodule

// ASAP7 clock gate: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
