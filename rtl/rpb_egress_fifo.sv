// ----------------------------------------------------------------------------
// rpb_egress_fifo.sv  Egress FIFO from core_clk to mac_clk
// ----------------------------------------------------------------------------

module rpb_egress_fifo (
  // Core side
  input  logic         clock,
  input  logic         reset_n,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_keep,
  input  logic         write_last,
  input  logic         write_mgmt,
  output logic         mac_in_reset_core,

  // MAC side
  input  logic         mac_clock,
  input  logic         mac_reset_n,
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [255:0] eg_tdata,
  output logic [31:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic         eg_mgmt,
  output logic         eg_abort
);

  localparam int SLICES = 5;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // Entry: data, keep, last, management, abort and spare bits
  logic [64*SLICES-1:0] entry_in;
  logic [64*SLICES-1:0] entry_out;

  // Gray pointers that cross between the clocks
  logic [6:0] write_gray;
  logic [6:0] read_gray;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic [6:0] pointer_next;
  logic [6:0] write_address;
  logic       write_stored;
  logic [6:0] gray_next;
  logic [6:0] gray_after;
  logic [6:0] read_gray_core;
  logic [6:0] full_gray;
  logic       room_next;
  logic       mac_reset_n_core;
  logic       room;
  logic       packet_open;
  logic       dropping;
  logic       discard;
  logic       write_take;
  logic       write_store;

  rpb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_mac_state_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (mac_reset_n),
    .data_out (mac_reset_n_core)
  );

  rpb_sync #(.WIDTH(7), .RESET_VALUE(7'd0)) u_read_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  assign mac_in_reset_core = !mac_reset_n_core;

  // An accepted write is only registered, and the pointer takes it a cycle
  // later, so that the arbiter's late decision ends at one flop beside the
  // macros. The entry to write is the pointer plus that flop. The pointer
  // and its next two values are kept in flops, binary and Gray, so that
  // the flop only selects.
  assign write_address = write_stored ? pointer_next : write_pointer;

  // Room is a flop. It assumes a write in the cycle in which it is made, so
  // at most 63 of the 64 entries are used. The write address is 63 or 64
  // ahead of the read pointer when its Gray code, or the next one, equals
  // the read pointer's with the two top bits inverted.
  assign full_gray = {~read_gray_core[6:5], read_gray_core[4:0]};
  assign room_next = write_stored ? !(gray_next == full_gray || gray_after == full_gray)
                                  : !(write_gray == full_gray || gray_next == full_gray);

  // While the MAC side is in reset, the rest of an open packet is taken
  // and dropped, so that writing resumes at a packet boundary.
  assign discard     = dropping || (mac_in_reset_core && packet_open);
  assign write_ready = discard || (!mac_in_reset_core && room);
  assign write_take  = write_valid && write_ready;
  assign write_store = write_take && !discard;

  always_ff @(posedge clock) begin
    if (!reset_n || mac_in_reset_core) begin
      write_pointer <= 7'd0;
      pointer_next  <= 7'd1;
      write_stored  <= 1'b0;
      write_gray    <= to_gray(7'd0);
      gray_next     <= to_gray(7'd1);
      gray_after    <= to_gray(7'd2);
      room          <= 1'b0;
    end else begin
      write_pointer <= write_address;
      pointer_next  <= write_address + 7'd1;
      write_stored  <= write_store;
      write_gray    <= write_stored ? gray_next : write_gray;
      gray_next     <= write_stored ? gray_after : gray_next;
      gray_after    <= to_gray(write_address + 7'd2);
      room          <= room_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      dropping    <= 1'b0;
    end else begin
      if (write_take) begin
        packet_open <= !write_last;
      end
      dropping <= discard && !(write_take && write_last);
    end
  end

  assign entry_in = {29'd0, 1'b0, write_mgmt, write_last, write_keep, write_data};

  // The register files write the entry at the write address in every cycle
  // in which the FIFO has room, and the accepted write only moves the
  // pointer. The write enable then comes from flops beside the macros
  // instead of the arbiter's late decision at the west. The entry at the
  // address is not yet visible to the MAC side, so writes that are not
  // accepted are overwritten before they can be read.
  logic macro_write;

  assign macro_write = reset_n && !mac_in_reset_core && room;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [6:0] read_pointer;
  logic       fetch;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    rpb_sram_rf64x64 u_ram (
      .write_clock   (clock),
      .write_enable  (macro_write),
      .write_address (write_address[5:0]),
      .write_data    (entry_in[64*slice +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clock    (mac_clock),
      .read_enable   (fetch),
      .read_address  (read_pointer[5:0]),
      .read_data     (entry_out[64*slice +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // MAC side
  // --------------------------------------------------------------------------

  logic [6:0] write_gray_mac;
  logic       core_reset_n_mac;
  logic       core_in_reset_mac;
  logic       empty;
  logic       fetched;
  logic       frame_open;
  logic       frame_open_after;
  logic       frame_unfinished;
  logic       cut_pending;
  logic       handshake;
  logic       output_free;
  logic       abort_load;
  logic       beat_load;
  logic       output_valid;

  rpb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_state_sync (
    .clock    (mac_clock),
    .reset_n  (mac_reset_n),
    .data_in  (reset_n),
    .data_out (core_reset_n_mac)
  );

  rpb_sync #(.WIDTH(7), .RESET_VALUE(7'd0)) u_write_pointer_sync (
    .clock    (mac_clock),
    .reset_n  (mac_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_mac)
  );

  assign core_in_reset_mac = !core_reset_n_mac;
  assign empty = (read_gray == write_gray_mac);

  // Output register and frame state. The valid is masked by the
  // synchronized reset, so that no beat is taken at the edge where the
  // register clears.
  assign eg_tvalid        = output_valid && mac_reset_n;
  assign handshake        = eg_tvalid && eg_tready;
  assign output_free      = !eg_tvalid || eg_tready;
  assign frame_open_after = handshake ? !eg_tlast : frame_open;
  assign frame_unfinished = eg_tvalid ? !eg_tlast : frame_open;

  // A core reset ends an unfinished frame with one abort beat, after the
  // beat already presented has been taken.
  assign abort_load = output_free && (cut_pending || (core_in_reset_mac && frame_open_after));
  assign beat_load  = output_free && fetched && !core_in_reset_mac && !cut_pending;

  // The macro output is the stage ahead of the output register. A beat read
  // while the core side was entering reset is dropped there, because the
  // reset indication arrives at most one cycle after the pointer changes.
  assign fetch = !core_in_reset_mac && !empty && (!fetched || beat_load);

  always_ff @(posedge mac_clock) begin
    if (!mac_reset_n) begin
      read_pointer <= 7'd0;
      read_gray    <= 7'd0;
      fetched      <= 1'b0;
    end else if (core_in_reset_mac) begin
      read_pointer <= 7'd0;
      read_gray    <= 7'd0;
      fetched      <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 7'd1;
        read_gray    <= to_gray(read_pointer + 7'd1);
      end
      fetched <= fetch || (fetched && !beat_load);
    end
  end

  always_ff @(posedge mac_clock) begin
    if (!mac_reset_n) begin
      output_valid <= 1'b0;
      eg_tlast    <= 1'b0;
      eg_mgmt     <= 1'b0;
      eg_abort    <= 1'b0;
      frame_open  <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (abort_load) begin
        output_valid <= 1'b1;
        eg_tlast  <= 1'b1;
        eg_mgmt   <= 1'b0;
        eg_abort  <= 1'b1;
      end else if (beat_load) begin
        output_valid <= 1'b1;
        eg_tlast  <= entry_out[288];
        eg_mgmt   <= entry_out[289];
        eg_abort  <= 1'b0;
      end else if (handshake) begin
        output_valid <= 1'b0;
      end
      if (handshake) begin
        frame_open <= !eg_tlast;
      end
      if (abort_load) begin
        cut_pending <= 1'b0;
      end else if (core_in_reset_mac && frame_unfinished) begin
        cut_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge mac_clock) begin
    if (abort_load) begin
      eg_tdata <= '0;
      eg_tkeep <= '0;
    end else if (beat_load) begin
      eg_tdata <= entry_out[255:0];
      eg_tkeep <= entry_out[287:256];
    end
  end

  // The abort flag and spare bits of an entry are written as zero
  logic unused_entry_bits;
  assign unused_entry_bits = |entry_out[319:290];

endmodule
