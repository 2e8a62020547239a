{
  "top": "rpb",
  "files": [
    "rtl/rpb_pkg.sv",
    "rtl/rpb.sv",
    "rtl/rpb_ack_nak.sv",
    "rtl/rpb_clock_gate.sv",
    "rtl/rpb_clock_mux.sv",
    "rtl/rpb_config.sv",
    "rtl/rpb_desc_table.sv",
    "rtl/rpb_egress_arb.sv",
    "rtl/rpb_egress_fifo.sv",
    "rtl/rpb_ingress.sv",
    "rtl/rpb_page_alloc.sv",
    "rtl/rpb_page_link.sv",
    "rtl/rpb_qp_table.sv",
    "rtl/rpb_refetch_fifo.sv",
    "rtl/rpb_replay.sv",
    "rtl/rpb_reset_sync.sv",
    "rtl/rpb_sram_rf128x64.sv",
    "rtl/rpb_sram_rf64x64.sv",
    "rtl/rpb_sram_sp256x128.sv",
    "rtl/rpb_sram_sp256x32.sv",
    "rtl/rpb_store.sv",
    "rtl/rpb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "mac_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "dma_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpb_tb",
    "files": [
      "model/rpb_model_pkg.sv",
      "tb/rpb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=search_head",
      "+test=throughput +then=evict_order",
      "+test=ack_edges",
      "+test=refetch +then=rewind_race",
      "+test=pinned +then=config",
      "+test=flush +then=ring_retire",
      "+test=reset_each",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=notify",
      "+test=rewind +then=pending_ring",
      "+test=restart",
      "+test=waiting_ring +then=waiting_backlog"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rpb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rpb_func.sdc",
      "constraints/rpb_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
