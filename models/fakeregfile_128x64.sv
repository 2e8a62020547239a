// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv  Behavioural model of the 128x64 two-port register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, old data on a same-edge write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // An unknown address or mask would hide a corrupted word
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      assert ((^{waddr_in, wmask_in}) !== 1'bx)
        else $error("fakeregfile_128x64: unknown waddr_in or wmask_in with wen_in high");
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      assert ((^raddr_in) !== 1'bx)
        else $error("fakeregfile_128x64: unknown raddr_in with ren_in high");
    end
  end

endmodule
