// ----------------------------------------------------------------------------
// rpb_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module rpb_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Held inactive in scan shift, where the synchronizers are off the chains
  assign reset_out_n = stage2 | scan_mode;

endmodule
