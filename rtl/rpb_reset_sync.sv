// ----------------------------------------------------------------------------
// rpb_reset_sync.sv  Reset synchronizer for both edges
// ----------------------------------------------------------------------------

module rpb_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass two flops, so every register with a
  // synchronous reset, and every port mask, sees the reset at the same edge,
  // two edges after the pin. An asynchronous assertion would reach some of
  // them inside the setup window of an edge and others a cycle later.
  always_ff @(posedge clock) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // Held inactive in scan shift, where the synchronizers are off the chains
  assign reset_out_n = stage2 | scan_mode;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The registers that take this reset synchronously must see it fall only
  // at an edge of their clock. A fall between the falling and the rising
  // edge reaches some of them in the setup window of that rising edge.
  logic reset_at_fall;

  always @(negedge clock) begin
    reset_at_fall <= reset_out_n;
  end

  always @(posedge clock) begin
    if (reset_in_n === 1'b0 && scan_mode === 1'b0) begin
      assert (!(reset_out_n === 1'b0 && reset_at_fall === 1'b1))
        else $error("rpb_reset_sync: reset fell between the edges of its clock");
    end
  end

endmodule
