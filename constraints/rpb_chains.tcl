# ----------------------------------------------------------------------------
# rpb_chains.tcl  Clock domain of each scan chain
# ----------------------------------------------------------------------------

# Chain i runs from scan_in[i] to scan_out[i] and holds flops of one domain only.
set scan_chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    mac_clk
    dma_clk
}
