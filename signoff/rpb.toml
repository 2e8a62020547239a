# ----------------------------------------------------------------------------
# rpb.toml  Sign-off configuration of the rpb level
# ----------------------------------------------------------------------------

include = ["signoff/rpb.limits.toml", "signoff/power.toml"]
design  = "design.json"

# The RTL reading alone took over 15 minutes on a loaded machine in run 5,
# and the timing audit of func at SS passed 120 minutes in run 11
patience = 3

# Flow results, from the folder that -D flow= names
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rpb.v"
def   = "$flow/10_eco.def"
gds   = "$flow/rpb.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpb_shift.sdc"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]", "ack_data[39]",
    "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]",
    "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]",
    "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]",
    "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]",
]
reason = "bits 63:34 of an ACK record are ignored (doc/interface.rst, section 3)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.read_gray", "u_egress_fifo.write_gray", "u_refetch_fifo.delivered_gray",
          "u_refetch_fifo.freed_gray", "u_refetch_fifo.reader_active", "u_refetch_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and the refetch reader's state, each taken by a two-flop synchronizer of the reading clock"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2", "u_dma_reset_sync.stage2", "u_mac_reset_sync.stage2"]
reason = "each domain's synchronized reset state, taken into the other domains by two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_refetch_fifo.g_entry[*].value"]
to     = ["u_refetch_fifo.rf_data"]
reason = "refetch FIFO words, read on dma_clk only once the synchronized write pointer shows them"

# Each reset pin is taken by the first flop of its own domain's two-flop
# synchronizer and reaches no other register (specification, section 5.2)
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "core reset pin, taken by the core domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["mac_rst_n"]
reason = "MAC reset pin, taken by the MAC domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["dma_rst_n"]
reason = "DMA reset pin, taken by the DMA domain's two-flop synchronizer"

# ----------------------------------------------------------------------------
# Macros: the kit's views, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into 16 chains after placement"

# ----------------------------------------------------------------------------
# Port budgets that the specification leaves to the constraints
# ----------------------------------------------------------------------------

# Clocks and resets
[[timing.port]]
name   = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in func, on their chain's clock: 40% of its period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Shift: the functional ports keep their budgets in picoseconds, the scan
# ports take 40% of the scan_clk period
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ack_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rf_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "eg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Hand-off views, committed for integration
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rpb.lef"
built     = "build/views/rpb.lef"

[[rebuilt]]
committed = "views/rpb_*.lib"
built     = "build/views/rpb_*.lib"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# A cumulative ACK of p must retire nothing past p, because p + 1 is still
# unacknowledged and may have to be sent again
[[fault]]
patch = "tests/faults/ack_retires_past_una.patch"
fails = "bench:run/test=ack_edges"

# The replay engine must move on after 32 packets of one QP when another
# waits, so one busy QP cannot hold the egress port
[[fault]]
patch = "tests/faults/replay_quota_40.patch"
fails = "bench:run/test=notify"

# A supply net in two pieces must fail the routed check of the test command
[[fault]]
name    = "routed_split_supply"
patch   = "tests/faults/routed_split_supply.patch"
command = "make test-check-routed"
says    = "FAIL supplies: 1 supply nets not in one piece"
