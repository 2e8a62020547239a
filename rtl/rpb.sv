// ----------------------------------------------------------------------------
// rpb.sv  Transmit replay buffer, top level
// ----------------------------------------------------------------------------

module rpb
  import rpb_pkg::*;
#(
  parameter int BANK_PAIRS = 8
) (
  input  logic                  core_clk,
  input  logic                  mac_clk,
  input  logic                  dma_clk,
  input  logic                  scan_clk,
  input  logic                  core_rst_n,
  input  logic                  mac_rst_n,
  input  logic                  dma_rst_n,

  // West ingress
  input  logic                  in_tvalid,
  output logic                  in_tready,
  input  logic [255:0]          in_tdata,
  input  logic [31:0]           in_tkeep,
  input  logic                  in_tlast,
  input  logic [7:0]            in_qp,
  input  logic [23:0]           in_psn,
  input  logic [15:0]           in_len,
  input  logic [63:0]           in_haddr,
  input  logic                  in_cfg,

  // South ACK input
  input  logic                  ack_valid,
  output logic                  ack_ready,
  // Bits 63:34 of an ACK record are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           ack_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // South refetch output
  output logic                  rf_valid,
  input  logic                  rf_ready,
  output logic [127:0]          rf_data,

  // East egress
  output logic                  eg_tvalid,
  input  logic                  eg_tready,
  output logic [255:0]          eg_tdata,
  output logic [31:0]           eg_tkeep,
  output logic                  eg_tlast,
  output logic                  eg_mgmt,
  output logic                  eg_abort,

  // Test
  input  logic                  scan_mode,
  input  logic                  scan_en,
  // The scan chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clock;
  logic mac_clock;
  logic dma_clock;
  logic core_reset_n;
  logic mac_reset_n;
  logic dma_reset_n;

  rpb_clock_mux u_core_clock_mux (
    .clock      (core_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (core_clock)
  );

  rpb_clock_mux u_mac_clock_mux (
    .clock      (mac_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (mac_clock)
  );

  rpb_clock_mux u_dma_clock_mux (
    .clock      (dma_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (dma_clock)
  );

  rpb_reset_sync u_core_reset_sync (
    .clock        (core_clock),
    .reset_in_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .reset_out_n  (core_reset_n)
  );

  rpb_reset_sync u_mac_reset_sync (
    .clock        (mac_clock),
    .reset_in_n   (mac_rst_n),
    .scan_mode    (scan_mode),
    .reset_out_n  (mac_reset_n)
  );

  rpb_reset_sync u_dma_reset_sync (
    .clock        (dma_clock),
    .reset_in_n   (dma_rst_n),
    .scan_mode    (scan_mode),
    .reset_out_n  (dma_reset_n)
  );

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // Configuration
  logic [8:0]            backlog_limit;
  logic [7:0]            round_steps;
  logic [2:0]            timeout_rounds;
  logic [2:0]            retry_limit;
  logic                  config_valid;
  logic [47:0]           config_request;
  logic                  config_ready;
  logic                  mgmt_valid;
  logic [127:0]          mgmt_data;
  logic                  mgmt_ready;
  logic                  event_valid;
  qp_t                   event_qp;
  psn_t                  event_psn;
  logic                  event_ready;
  logic                  dropped_ack;
  logic                  discarded_packet;
  logic                  refetch_issued;

  // Staging store
  logic                  store_write_valid;
  logic [PAIR_BITS-1:0]  store_write_pair;
  logic [ROW_BITS-1:0]   store_write_row;
  logic [BEAT_BITS-1:0]  store_write_data;
  logic                  store_write_ready;
  logic                  store_read_valid;
  logic [PAIR_BITS-1:0]  store_read_pair;
  logic [ROW_BITS-1:0]   store_read_row;
  logic [BEAT_BITS-1:0]  store_read_data;
  logic                  store_read_data_valid;
  // Status of the datapath units that the control does not need
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]            store_hold_count;
  logic                  mac_in_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  // Egress
  logic                  pass_request;
  logic                  pass_free;
  logic                  pass_valid;
  logic [BEAT_BITS-1:0]  pass_data;
  logic [KEEP_BITS-1:0]  pass_keep;
  logic                  pass_last;
  logic                  pass_ready;
  logic                  replay_out_valid;
  logic [BEAT_BITS-1:0]  replay_out_data;
  logic [KEEP_BITS-1:0]  replay_out_keep;
  logic                  replay_out_last;
  logic                  replay_out_ready;
  logic                  fifo_write_valid;
  logic [BEAT_BITS-1:0]  fifo_write_data;
  logic [KEEP_BITS-1:0]  fifo_write_keep;
  logic                  fifo_write_last;
  logic                  fifo_write_mgmt;
  logic                  fifo_write_ready;

  // Refetch
  logic                  refetch_valid;
  refetch_t              refetch_request;
  logic                  refetch_ready;
  logic                  dma_in_reset;

  // Descriptor table
  desc_t                 alloc_desc;
  logic                  ring_full;
  logic                  alloc_take;
  logic                  alloc_unsent;
  logic                  record_write_valid;
  desc_t                 record_write_desc;
  record_t               record_write_data;
  logic                  record_write_ready;
  logic                  link_valid;
  desc_t                 link_desc;
  desc_t                 link_next;
  logic                  desc_read_valid;
  logic                  desc_read_claim;
  logic                  desc_read_direct;
  logic                  replay_issue_base;
  logic                  replay_issue_guess;
  logic                  replay_issue_open;
  logic                  replay_issue_start;
  logic                  replay_issue_fast;
  logic                  replay_issue_arriving;
  logic                  replay_issue_held;
  desc_t                 desc_read_desc;
  record_t               desc_read_data;
  desc_t                 flag_desc;
  logic [4:0]            flag_word [3];
  logic                  flag_live;
  logic                  flag_pages;
  desc_t                 flag_next;
  logic                  flag_next_valid;
  logic                  flag_next_after;
  logic                  replay_unsent_clear;
  desc_t                 replay_unsent_desc;
  logic                  retire_valid;
  desc_t                 retire_desc;
  qp_t                   retire_qp;
  desc_t                 retire_next_desc;
  desc_t                 retire_next;
  logic                  retire_next_valid;
  logic                  pin_ingress_valid;
  desc_t                 pin_ingress_desc;
  qp_t                   pin_ingress_qp;
  logic [2:0]            pin_replay_valid;
  desc_t                 pin_replay_desc [3];
  logic [10:0]           live_count;

  // Walks
  logic                  walk_read_valid;
  desc_t                 walk_read_desc;
  logic                  walk_read_grant;
  page_t                 walk_read_page;
  len_t                  walk_read_len;
  desc_t                 walk_flag_desc;
  logic                  retire_pages;
  logic                  cursor_pages;
  logic                  retire_last;
  // Ingress judges a sent report by its tail array, not by this flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  sent_next_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  walk_unsent;
  logic                  pages_clear_valid;
  desc_t                 pages_clear_desc;
  logic [5:0]            walk_busy_valid;
  desc_t                 walk_busy_desc [6];
  logic                  evict_request;
  logic                  evict_valid;
  desc_t                 evict_desc;
  logic                  evict_take;
  logic                  ring_evict;
  logic                  evict_wanted;
  logic                  free_valid;
  page_t                 free_page;
  logic                  walk_pages_valid;
  logic [4:0]            walk_page_count;
  logic                  reclaim_ready;

  // Pages
  logic                  page_ready;
  page_t                 page;
  logic                  page_take;
  logic [8:0]            free_count;
  logic                  link_write_valid;
  page_t                 link_write_page;
  page_t                 link_write_next;
  desc_t                 link_write_owner;
  logic                  link_write_ready;
  logic                  link_read_valid;
  page_t                 link_read_page;
  page_t                 link_read_next;

  // QP table
  logic                  clearing;
  logic                  qp_ack_read_valid;
  qp_t                   qp_ack_read_qp;
  qp_record_t            qp_ack_read_data;
  logic                  qp_scan_read_valid;
  logic                  qp_scan_read_urgent;
  qp_t                   qp_scan_read_qp;
  logic                  qp_scan_read_grant;
  // QP records are read whole, and each reader takes its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  qp_record_t            qp_scan_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  qp_replay_read_valid;
  qp_t                   qp_replay_read_qp;
  logic                  qp_replay_read_grant;
  logic                  qp_replay_read_urgent;
  qp_record_t            qp_replay_read_data;
  logic                  qp_ack_write_valid;
  logic                  qp_ack_write_trim;
  qp_t                   qp_ack_write_qp;
  qp_record_t            qp_ack_write_data;
  logic                  qp_replay_write_valid;
  qp_t                   qp_replay_write_qp;
  qp_record_t            qp_replay_write_data;
  logic [1:0]            qp_replay_write_fields;
  logic                  qp_replay_write_ready;
  logic                  qp_pass_write_valid;
  qp_t                   qp_pass_write_qp;
  logic [10:0]           qp_pass_write_next_low;
  logic                  qp_pass_write_ready;
  logic                  qp_pass_push_valid;
  qp_t                   qp_pass_push_qp;
  logic [10:0]           qp_pass_push_next_low;

  // Ingress, ACK/NAK unit and replay engine
  logic                  head_valid;
  qp_t                   head_qp;
  desc_t                 head_desc;
  psn_t                  head_psn;
  logic                  head_ready;
  logic                  linking_valid;
  qp_t                   linking_qp;
  logic                  notify_valid;
  qp_t                   notify_qp;
  desc_t                 notify_desc;
  logic                  notify_ready;
  logic                  sent_valid;
  qp_t                   sent_qp;
  desc_t                 sent_desc;
  qp_t                   pending_qp;
  logic                  pending;
  logic                  replay_pending;
  qp_t                   quiet_qp;
  logic                  quiet;
  logic                  serving_valid;
  qp_t                   serving_qp;
  logic [10:0]           serving_next_low;
  qp_t                   ahead_qp;
  logic                  replay_ahead;
  logic                  engine_idle;
  logic                  rewind_valid;
  qp_t                   rewind_qp;
  psn_t                  rewind_psn;
  logic                  rewind_accept;
  logic                  rewind_full;
  logic                  wait_accept;
  logic                  sent_pages_valid;
  logic [4:0]            sent_pages;
  logic                  probe_valid;
  qp_t                   probe_qp;
  logic                  request_valid;
  qp_t                   request_qp;
  desc_t                 request_head;
  logic                  request_head_valid;
  logic                  request_fast;
  logic                  flush_request_valid;
  qp_t                   flush_request_qp;
  logic                  flush_request_trim;
  logic                  flush_request_single;
  logic                  flush_request_ready;
  logic                  flush_done;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  rpb_ingress #(
    .BANK_PAIRS (BANK_PAIRS)
  ) u_ingress (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .clearing            (clearing),
    .in_tvalid           (in_tvalid),
    .in_tready           (in_tready),
    .in_tdata            (in_tdata),
    .in_tkeep            (in_tkeep),
    .in_tlast            (in_tlast),
    .in_qp               (in_qp),
    .in_psn              (in_psn),
    .in_len              (in_len),
    .in_haddr            (in_haddr),
    .in_cfg              (in_cfg),
    .config_valid        (config_valid),
    .config_request      (config_request),
    .config_ready        (config_ready),
    .store_write_valid   (store_write_valid),
    .store_write_pair    (store_write_pair),
    .store_write_row     (store_write_row),
    .store_write_data    (store_write_data),
    .store_write_ready   (store_write_ready),
    .pass_request        (pass_request),
    .pass_free           (pass_free),
    .pass_valid          (pass_valid),
    .pass_data           (pass_data),
    .pass_keep           (pass_keep),
    .pass_last           (pass_last),
    .pass_ready          (pass_ready),
    .alloc_desc          (alloc_desc),
    .ring_full           (ring_full),
    .alloc_take          (alloc_take),
    .alloc_unsent        (alloc_unsent),
    .record_write_valid  (record_write_valid),
    .record_write_desc   (record_write_desc),
    .record_write_data   (record_write_data),
    .record_write_ready  (record_write_ready),
    .link_valid          (link_valid),
    .link_desc           (link_desc),
    .link_next           (link_next),
    .pin_valid           (pin_ingress_valid),
    .pin_desc            (pin_ingress_desc),
    .pin_qp              (pin_ingress_qp),
    .page_ready          (page_ready),
    .page                (page),
    .page_take           (page_take),
    .link_write_valid    (link_write_valid),
    .link_write_page     (link_write_page),
    .link_write_next     (link_write_next),
    .link_write_owner    (link_write_owner),
    .link_write_ready    (link_write_ready),
    .head_valid          (head_valid),
    .head_qp             (head_qp),
    .head_desc           (head_desc),
    .head_psn            (head_psn),
    .head_ready          (head_ready),
    .linking_valid       (linking_valid),
    .linking_qp          (linking_qp),
    .retire_valid        (retire_valid),
    .retire_qp           (retire_qp),
    .retire_last         (retire_last),
    .replay_valid        (request_valid),
    .replay_qp           (request_qp),
    .notify_valid        (notify_valid),
    .notify_qp           (notify_qp),
    .notify_desc         (notify_desc),
    .notify_ready        (notify_ready),
    .sent_valid          (sent_valid),
    .sent_qp             (sent_qp),
    .sent_desc           (sent_desc),
    .pending_qp          (pending_qp),
    .pending             (pending || replay_pending),
    .rewind_valid        (rewind_valid),
    .rewind_qp           (rewind_qp),
    .rewind_psn          (rewind_psn),
    .rewind_accept       (rewind_accept),
    .rewind_full         (rewind_full),
    .wait_accept         (wait_accept),
    .pass_write_valid    (qp_pass_write_valid),
    .pass_write_qp       (qp_pass_write_qp),
    .pass_write_next_low (qp_pass_write_next_low),
    .pass_write_ready    (qp_pass_write_ready),
    .backlog_limit       (backlog_limit),
    .walk_pages_valid    (walk_pages_valid),
    .walk_pages          (walk_page_count),
    .sent_pages_valid    (sent_pages_valid),
    .sent_pages          (sent_pages),
    .discard_pulse       (discarded_packet)
  );

  rpb_page_alloc #(
    .BANK_PAIRS (BANK_PAIRS)
  ) u_page_alloc (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .page_ready    (page_ready),
    .page          (page),
    .page_take     (page_take),
    .free_valid    (free_valid),
    .free_page     (free_page),
    .evict_request (evict_request),
    .free_count    (free_count)
  );

  rpb_store #(
    .BANK_PAIRS (BANK_PAIRS)
  ) u_store (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .write_valid     (store_write_valid),
    .write_pair      (store_write_pair),
    .write_row       (store_write_row),
    .write_data      (store_write_data),
    .write_ready     (store_write_ready),
    .read_valid      (store_read_valid),
    .read_pair       (store_read_pair),
    .read_row        (store_read_row),
    .read_data       (store_read_data),
    .read_data_valid (store_read_data_valid),
    .hold_count      (store_hold_count)
  );

  rpb_desc_table u_desc_table (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .alloc_desc          (alloc_desc),
    .ring_full           (ring_full),
    .alloc_take          (alloc_take),
    .alloc_unsent        (alloc_unsent),
    .record_write_valid  (record_write_valid),
    .record_write_desc   (record_write_desc),
    .record_write_data   (record_write_data),
    .record_write_ready  (record_write_ready),
    .link_valid          (link_valid),
    .link_desc           (link_desc),
    .link_next           (link_next),
    .replay_read_valid   (desc_read_valid),
    .replay_read_claim   (desc_read_claim),
    .replay_read_direct  (desc_read_direct),
    .issue_base          (replay_issue_base),
    .issue_guess         (replay_issue_guess),
    .issue_open          (replay_issue_open),
    .issue_start         (replay_issue_start),
    .issue_fast          (replay_issue_fast),
    .issue_arriving      (replay_issue_arriving),
    .issue_held          (replay_issue_held),
    .replay_read_desc    (desc_read_desc),
    .replay_read_data    (desc_read_data),
    .walk_read_valid     (walk_read_valid),
    .walk_read_desc      (walk_read_desc),
    .walk_read_grant     (walk_read_grant),
    .walk_read_page      (walk_read_page),
    .walk_read_len       (walk_read_len),
    .retire_valid        (retire_valid),
    .retire_desc         (retire_desc),
    .pages_clear_valid   (pages_clear_valid),
    .pages_clear_desc    (pages_clear_desc),
    .replay_unsent_clear (replay_unsent_clear),
    .replay_unsent_desc  (replay_unsent_desc),
    .replay_flag_desc    (flag_desc),
    .replay_flag_word    (flag_word),
    .replay_live         (flag_live),
    .replay_pages        (flag_pages),
    .replay_next         (flag_next),
    .replay_next_valid   (flag_next_valid),
    .replay_next_after   (flag_next_after),
    .retire_next_desc    (retire_next_desc),
    .retire_next         (retire_next),
    .retire_next_valid   (retire_next_valid),
    .walk_flag_desc      (walk_flag_desc),
    .retire_pages        (cursor_pages),
    .walk_unsent         (walk_unsent),
    .sent_desc           (sent_desc),
    .sent_next_valid     (sent_next_valid),
    .evict_request       (evict_request),
    .evict_valid         (evict_valid),
    .evict_desc          (evict_desc),
    .evict_take          (evict_take),
    .ring_evict          (ring_evict),
    .rewind_full         (rewind_full),
    .pin_ingress_valid   (pin_ingress_valid),
    .pin_ingress_desc    (pin_ingress_desc),
    .pin_replay_valid    (pin_replay_valid),
    .pin_replay_desc     (pin_replay_desc),
    .walk_busy_valid     (walk_busy_valid),
    .walk_busy_desc      (walk_busy_desc),
    .live_count          (live_count)
  );

  rpb_qp_table u_qp_table (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .clearing            (clearing),
    .ack_read_valid      (qp_ack_read_valid),
    .ack_read_qp         (qp_ack_read_qp),
    .ack_read_data       (qp_ack_read_data),
    .scan_read_valid     (qp_scan_read_valid),
    .scan_read_urgent    (qp_scan_read_urgent),
    .scan_read_qp        (qp_scan_read_qp),
    .scan_read_grant     (qp_scan_read_grant),
    .scan_read_data      (qp_scan_read_data),
    .replay_read_valid   (qp_replay_read_valid),
    .replay_read_qp      (qp_replay_read_qp),
    .replay_read_grant   (qp_replay_read_grant),
    .replay_read_data    (qp_replay_read_data),
    .ack_write_valid     (qp_ack_write_valid),
    .ack_write_qp        (qp_ack_write_qp),
    .ack_write_data      (qp_ack_write_data),
    .replay_write_valid  (qp_replay_write_valid),
    .replay_write_qp     (qp_replay_write_qp),
    .replay_write_data   (qp_replay_write_data),
    .replay_write_fields (qp_replay_write_fields),
    .replay_write_ready  (qp_replay_write_ready),
    .pass_write_valid    (qp_pass_write_valid),
    .pass_write_qp       (qp_pass_write_qp),
    .pass_write_next_low (qp_pass_write_next_low),
    .pass_write_ready    (qp_pass_write_ready),
    .pass_push_valid     (qp_pass_push_valid),
    .pass_push_qp        (qp_pass_push_qp),
    .pass_push_next_low  (qp_pass_push_next_low)
  );

  // The store asks for an eviction when it has no page left, the age ring
  // when its tail is blocked behind a head that holds pages
  assign evict_wanted = evict_request || ring_evict;

  rpb_page_link u_page_link (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .replay_link_valid  (link_read_valid),
    .replay_link_page   (link_read_page),
    .replay_link_next   (link_read_next),
    .link_write_valid   (link_write_valid),
    .link_write_page    (link_write_page),
    .link_write_next    (link_write_next),
    .link_write_owner   (link_write_owner),
    .link_write_ready   (link_write_ready),
    .reclaim_valid      (retire_valid && retire_pages),
    .reclaim_desc       (retire_desc),
    .reclaim_ready      (reclaim_ready),
    .pin_replay_valid   (pin_replay_valid),
    .pin_replay_desc    (pin_replay_desc),
    .walk_read_valid    (walk_read_valid),
    .walk_read_desc     (walk_read_desc),
    .walk_read_grant    (walk_read_grant),
    .walk_read_page     (walk_read_page),
    .walk_read_len      (walk_read_len),
    .walk_flag_desc     (walk_flag_desc),
    .walk_unsent        (walk_unsent),
    .pages_clear_valid  (pages_clear_valid),
    .pages_clear_desc   (pages_clear_desc),
    .walk_busy_valid    (walk_busy_valid),
    .walk_busy_desc     (walk_busy_desc),
    .evict_request      (evict_wanted),
    .evict_valid        (evict_valid),
    .evict_desc         (evict_desc),
    .evict_take         (evict_take),
    .free_valid         (free_valid),
    .free_page          (free_page),
    .unsent_pages_valid (walk_pages_valid),
    .unsent_pages       (walk_page_count)
  );

  rpb_ack_nak u_ack_nak (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .clearing            (clearing),
    .ack_valid           (ack_valid),
    .ack_ready           (ack_ready),
    .ack_data            (ack_data[33:0]),
    .round_steps         (round_steps),
    .timeout_rounds      (timeout_rounds),
    .retry_limit         (retry_limit),
    .dropped_ack         (dropped_ack),
    .event_valid         (event_valid),
    .event_qp            (event_qp),
    .event_psn           (event_psn),
    .event_ready         (event_ready),
    .qp_read_valid       (qp_ack_read_valid),
    .qp_read_qp          (qp_ack_read_qp),
    .qp_read_data        (qp_ack_read_data),
    .scan_read_valid     (qp_scan_read_valid),
    .scan_read_urgent    (qp_scan_read_urgent),
    .replay_read_urgent  (qp_replay_read_urgent),
    .replay_read_qp      (qp_replay_read_qp),
    .scan_read_qp        (qp_scan_read_qp),
    .scan_read_grant     (qp_scan_read_grant),
    .scan_read_next_low  (qp_scan_read_data.next_low),
    .scan_read_una       (qp_scan_read_data.una[10:0]),
    .scan_read_state     (qp_scan_read_data.state),
    .qp_write_valid      (qp_ack_write_valid),
    .qp_write_trim       (qp_ack_write_trim),
    .qp_write_qp         (qp_ack_write_qp),
    .qp_write_data       (qp_ack_write_data),
    .replay_write_valid    (qp_replay_write_valid && qp_replay_write_ready && qp_replay_write_fields[1]),
    .replay_write_qp       (qp_replay_write_qp),
    .replay_write_next_low (qp_replay_write_data.next_low),
    .pass_write_valid    (qp_pass_push_valid),
    .pass_write_qp       (qp_pass_push_qp),
    .pass_write_next_low (qp_pass_push_next_low),
    .retire_valid        (retire_valid),
    .retire_desc         (retire_desc),
    .retire_qp           (retire_qp),
    .retire_last         (retire_last),
    .retire_next_desc    (retire_next_desc),
    .retire_next         (retire_next),
    .retire_next_valid   (retire_next_valid),
    .retire_next_pages   (cursor_pages),
    .retire_pages        (retire_pages),
    .reclaim_ready       (reclaim_ready),
    .link_valid          (link_valid),
    .link_desc           (link_desc),
    .pages_clear_valid   (pages_clear_valid),
    .pages_clear_desc    (pages_clear_desc),
    .linking_valid       (linking_valid),
    .linking_qp          (linking_qp),
    .receiving_valid     (pin_ingress_valid),
    .receiving_qp        (pin_ingress_qp),
    .pending_qp          (pending_qp),
    .replay_pending      (replay_pending),
    .head_valid          (head_valid),
    .head_qp             (head_qp),
    .head_desc           (head_desc),
    .head_psn            (head_psn),
    .head_ready          (head_ready),
    .engine_idle         (engine_idle),
    .serving_valid       (serving_valid),
    .serving_qp          (serving_qp),
    .serving_next_low    (serving_next_low),
    .ahead_qp            (ahead_qp),
    .replay_ahead        (replay_ahead),
    .probe_valid         (probe_valid),
    .probe_qp            (probe_qp),
    .request_valid       (request_valid),
    .request_qp          (request_qp),
    .request_head        (request_head),
    .request_head_valid  (request_head_valid),
    .request_fast        (request_fast),
    .flush_request_valid (flush_request_valid),
    .flush_request_qp    (flush_request_qp),
    .flush_request_trim  (flush_request_trim),
    .flush_request_single (flush_request_single),
    .flush_request_ready (flush_request_ready),
    .flush_done          (flush_done),
    .quiet_qp            (quiet_qp),
    .quiet               (quiet)
  );

  rpb_replay #(
    .BANK_PAIRS (BANK_PAIRS)
  ) u_replay (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .probe_valid         (probe_valid),
    .probe_qp            (probe_qp),
    .probe_record        (qp_ack_read_data),
    .request_valid       (request_valid),
    .request_qp          (request_qp),
    .request_head        (request_head),
    .request_head_valid  (request_head_valid),
    .request_fast        (request_fast),
    .flush_request_valid (flush_request_valid),
    .flush_request_qp    (flush_request_qp),
    .flush_request_trim  (flush_request_trim),
    .flush_request_single (flush_request_single),
    .flush_request_ready (flush_request_ready),
    .flush_done          (flush_done),
    .quiet_qp            (quiet_qp),
    .quiet               (quiet),
    .ack_write_valid     (qp_ack_write_valid),
    .ack_write_qp        (qp_ack_write_qp),
    .ack_write_trim      (qp_ack_write_trim),
    .pass_write_valid    (qp_pass_write_valid && qp_pass_write_ready),
    .pass_write_qp       (qp_pass_write_qp),
    .pass_write_next_low (qp_pass_write_next_low),
    .engine_idle         (engine_idle),
    .serving_valid       (serving_valid),
    .serving_qp          (serving_qp),
    .serving_next_low    (serving_next_low),
    .ahead_qp            (ahead_qp),
    .replay_ahead        (replay_ahead),
    .notify_valid        (notify_valid),
    .notify_qp           (notify_qp),
    .notify_desc         (notify_desc),
    .notify_ready        (notify_ready),
    .pending_qp          (pending_qp),
    .pending             (pending),
    .sent_valid          (sent_valid),
    .sent_qp             (sent_qp),
    .sent_desc           (sent_desc),
    .rewind_valid        (rewind_valid),
    .rewind_qp           (rewind_qp),
    .rewind_psn          (rewind_psn),
    .rewind_accept       (rewind_accept),
    .rewind_full         (rewind_full),
    .wait_accept         (wait_accept),
    .sent_pages_valid    (sent_pages_valid),
    .sent_pages          (sent_pages),
    .qp_read_valid       (qp_replay_read_valid),
    .qp_read_qp          (qp_replay_read_qp),
    .qp_read_grant       (qp_replay_read_grant),
    .qp_read_urgent      (qp_replay_read_urgent),
    .qp_read_data        (qp_replay_read_data),
    .qp_write_valid      (qp_replay_write_valid),
    .qp_write_qp         (qp_replay_write_qp),
    .qp_write_data       (qp_replay_write_data),
    .qp_write_fields     (qp_replay_write_fields),
    .qp_write_ready      (qp_replay_write_ready),
    .desc_read_valid     (desc_read_valid),
    .desc_read_claim     (desc_read_claim),
    .desc_read_direct    (desc_read_direct),
    .issue_base          (replay_issue_base),
    .issue_guess         (replay_issue_guess),
    .issue_open          (replay_issue_open),
    .issue_start         (replay_issue_start),
    .issue_fast          (replay_issue_fast),
    .issue_arriving      (replay_issue_arriving),
    .issue_held          (replay_issue_held),
    .desc_read_desc      (desc_read_desc),
    .desc_read_data      (desc_read_data),
    .flag_desc           (flag_desc),
    .flag_word           (flag_word),
    .flag_live           (flag_live),
    .flag_pages          (flag_pages),
    .flag_next           (flag_next),
    .flag_next_valid     (flag_next_valid),
    .flag_next_after     (flag_next_after),
    .unsent_clear_valid  (replay_unsent_clear),
    .unsent_clear_desc   (replay_unsent_desc),
    .pin_valid           (pin_replay_valid),
    .pin_desc            (pin_replay_desc),
    .retire_valid        (retire_valid),
    .retire_desc         (retire_desc),
    .evict_take          (evict_take),
    .evict_desc          (evict_desc),
    .link_read_valid     (link_read_valid),
    .link_read_page      (link_read_page),
    .link_read_next      (link_read_next),
    .store_read_valid    (store_read_valid),
    .store_read_pair     (store_read_pair),
    .store_read_row      (store_read_row),
    .store_read_data     (store_read_data),
    .store_read_data_valid (store_read_data_valid),
    .out_valid           (replay_out_valid),
    .out_data            (replay_out_data),
    .out_keep            (replay_out_keep),
    .out_last            (replay_out_last),
    .out_ready           (replay_out_ready),
    .refetch_valid       (refetch_valid),
    .refetch_request     (refetch_request),
    .refetch_ready       (refetch_ready),
    .dma_in_reset        (dma_in_reset),
    .refetch_issued      (refetch_issued)
  );

  rpb_egress_arb u_egress_arb (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .mgmt_valid   (mgmt_valid),
    .mgmt_data    (mgmt_data),
    .mgmt_ready   (mgmt_ready),
    .replay_valid (replay_out_valid),
    .replay_data  (replay_out_data),
    .replay_keep  (replay_out_keep),
    .replay_last  (replay_out_last),
    .replay_ready (replay_out_ready),
    .pass_request (pass_request),
    .pass_free    (pass_free),
    .pass_valid   (pass_valid),
    .pass_data    (pass_data),
    .pass_keep    (pass_keep),
    .pass_last    (pass_last),
    .pass_ready   (pass_ready),
    .write_valid  (fifo_write_valid),
    .write_data   (fifo_write_data),
    .write_keep   (fifo_write_keep),
    .write_last   (fifo_write_last),
    .write_mgmt   (fifo_write_mgmt),
    .write_ready  (fifo_write_ready)
  );

  rpb_egress_fifo u_egress_fifo (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .write_valid       (fifo_write_valid),
    .write_ready       (fifo_write_ready),
    .write_data        (fifo_write_data),
    .write_keep        (fifo_write_keep),
    .write_last        (fifo_write_last),
    .write_mgmt        (fifo_write_mgmt),
    .mac_in_reset_core (mac_in_reset),
    .mac_clock         (mac_clock),
    .mac_reset_n       (mac_reset_n),
    .eg_tvalid         (eg_tvalid),
    .eg_tready         (eg_tready),
    .eg_tdata          (eg_tdata),
    .eg_tkeep          (eg_tkeep),
    .eg_tlast          (eg_tlast),
    .eg_mgmt           (eg_mgmt),
    .eg_abort          (eg_abort)
  );

  rpb_refetch_fifo u_refetch_fifo (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .request_valid    (refetch_valid),
    .request_ready    (refetch_ready),
    .request_data     (refetch_request),
    .dma_in_reset     (dma_in_reset),
    .dma_clock        (dma_clock),
    .dma_reset_n      (dma_reset_n),
    .rf_valid         (rf_valid),
    .rf_ready         (rf_ready),
    .rf_data          (rf_data)
  );

  rpb_config u_config (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .request_valid    (config_valid),
    .request          (config_request),
    .request_ready    (config_ready),
    .flush_valid      (event_valid),
    .flush_qp         (event_qp),
    .flush_psn        (event_psn),
    .flush_ready      (event_ready),
    .mgmt_valid       (mgmt_valid),
    .mgmt_data        (mgmt_data),
    .mgmt_ready       (mgmt_ready),
    .backlog_limit    (backlog_limit),
    .round_steps      (round_steps),
    .timeout_rounds   (timeout_rounds),
    .retry_limit      (retry_limit),
    .dropped_ack      (dropped_ack),
    .discarded_packet (discarded_packet),
    .eviction         (evict_take),
    .refetch          (refetch_issued),
    .free_pages       (free_count),
    .live_descriptors (live_count)
  );

endmodule
