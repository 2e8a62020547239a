// ----------------------------------------------------------------------------
// fakeram7_256x32.sv  Behavioural model of the 256x32 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // An unknown address or write enable would hide a corrupted word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert ((^{we_in, addr_in}) !== 1'bx)
        else $error("fakeram7_256x32: unknown we_in or addr_in with ce_in high");
    end
  end

endmodule
