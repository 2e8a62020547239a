# ----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit and libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set threads      $::env(THREADS)
set build_dir    $::env(FLOW_BUILD)

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours  {R L SL}
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R

# Each macro master and the store it serves
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64}

# Cells the layout steps may not add: the thinnest cells, the scan flops
# (placed only by the swap), and flops without a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL at eight pairs. Other pair counts size
# the core from the synthesized area: cells, taps and macros over the core.
set frozen_pairs     8
set frozen_die       {354.78 222.48}
set core_utilization 0.63
set die_aspect       1.6
set core_margin      2.16

# Rows and M4 tracks meet every 2.16 um, so macros are placed on that grid
# and keep their pins on track and their edges on row boundaries.
set row_height   0.27
set site_width   0.054
set macro_grid_y 2.16

# Rows are cut this far around each macro. Pieces narrower than a few cells,
# as between pairs that stand back to back, are dropped.
set macro_halo    0.54
set row_min_width 1.08

# Pin-side strip of each macro kept free of logic for hold buffers
set pin_keepout 2.16

# Shared pin channel between the two macros of a pair, and between the two
# egress FIFO stacks. Each bank's 267 pins need a V4 landing and an M5 jog
# to an M6 track beside the macro, and a few hold buffers a pin.
set channel_width 5.4

# Gap between the store row and the logic band, and between the lookup
# macros' groups
set group_gap 2.16

# Pins by edge and layer
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width    0.018
set rail_pitch    0.54
set strap_m5      {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set strap_m6      {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set strap_m7      {width 0.544 spacing 0.256 pitch 10.8 offset 2.7}
set mesh_m8       {width 1.6   spacing 1.0   pitch 5.2  offset 1.3}
set mesh_m9       {width 1.6   spacing 1.0   pitch 5.2  offset 1.3}

# The SRAM grids' own straps replace the core's above each macro. The M6
# straps are narrower, because M6 is the only horizontal signal layer over
# the store. The M7 straps start 1.6 um into the grid, so that every macro,
# the 8.36 um wide ones too, gets a strap of each net. The 8.36 um wide
# macros draw up to 30 uW/um2, seven times the store's density, so their
# straps are twice as dense.
set store_masters   {fakeram_256x128}
set small_masters   {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64}
set strap_m6_store  {width 0.16  spacing 0.16  pitch 10.8 offset 2.2}
set strap_m7_store  {width 0.544 spacing 0.256 pitch 10.8 offset 1.6}
set strap_m6_small  {width 0.16  spacing 0.16  pitch 5.4  offset 2.2}
set strap_m7_small  {width 0.544 spacing 0.256 pitch 5.4  offset 1.6}

# The core's M5 straps met the narrow macros' M4 supply pins once or twice
# for each net, and the drop in those straps and their V4 and V5 cuts was
# most of the 27 mV of run 8. Their own M5 straps stand at 2.16 um.
set strap_m5_small  {width 0.12  spacing 0.072 pitch 2.16 offset 0.3}

# Cut pitches that keep V6 and V7 at 45 nm and V8 at 57 nm
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m7_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# Resistance of the mesh layers, which the kit leaves at zero
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count 16

# Flops of the two-flop synchronizers and the reset synchronizers stay plain
set unscanned_patterns {u_*_reset_sync.* *_sync.stage1* *_sync.stage2*}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set port_buffer       BUFx4_ASAP7_75t_R
set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.60
set place_seed        1

# Depth of the band by the ACK pins that holds the ACK skid register
set skid_band         4.32

# Unit plan: where global placement starts each unit's registers, in um
# from the die's lower left corner. Ingress lies along the west edge by the
# in_* pins, the ACK/NAK unit, QP table, page allocator and page links in
# the lookup cluster's west half, the replay engine and configuration
# below the store's west half, the descriptor table east of the cluster
# and the egress FIFO's registers by the egress pins. The points are these
# units' centres in the placement of run 17. The store's write-hold queues
# and the refetch FIFO spread along the bank row and the south edge, and
# start where the placer puts them. An entry names a prefix, and the first
# that matches a register is taken.
#
# The retire walk's registers start beside the descriptor table's next
# flags, whose 1,024-way selection lies in the walk's one-cycle loop. From
# the ACK/NAK unit's point, trial 21c's placement left the loop's decision
# cells 100 um west of the selection, and the walk missed by 23.7 ps after
# the routed repair; from here trial 21d met it with 5.2 ps to spare.
set unit_plan {
    u_ingress              37  96
    u_ack_nak.cursor      238  76
    u_ack_nak.current     238  76
    u_ack_nak.remaining   238  76
    u_ack_nak.una_walked  238  76
    u_ack_nak.loaded      238  76
    u_ack_nak.skip_first  238  76
    u_ack_nak.kept_head   238  76
    u_ack_nak.link_seen   238  76
    u_ack_nak.clear_seen  238  76
    u_ack_nak              57  50
    u_qp_table             98  43
    u_page_alloc           53  20
    u_page_link           122  86
    u_replay               99  84
    u_config              108 116
    u_desc_table          271  67
    u_egress_fifo         339  99
}

# Area that setup repair may give for 1% of the period, in percent. At the
# stock 1.2 the placed repair stopped 236 ps short; at 10 it came within
# 10 ps for 1.4% more cell area.
set setup_area_per_period 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf nets hold four fifths of the tree's wire and run on M2 to M4, so the
# clock wire estimate takes M4 rather than the trunk's M6 and M7.
set clock_wire_layer      M4
set clock_port_buffer     BUFx12f_ASAP7_75t_SL
set clock_root_buffer     BUFx24_ASAP7_75t_SL
set clock_buffers         {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gate_cell       ICGx4_ASAP7_75t_SL

# A clock gate whose registers form two groups further apart than this, each
# of at least the second number, takes a copy for one group (um, registers).
# On run 19's placement 120 um copied 8 gates and 80 um 17; at 80 the tree
# grew two levels, and its latest register at global route was 25.7 ps later
# than at 120 (493.7 against 468.0 ps, 487.9 ps without copies).
set gate_copy_distance    120
set gate_copy_least       16
set clock_cluster_size    24

# Sink clusters at most this wide (um). Without a bound the builder's leaf
# stages drove 25 registers over some 60 um at 50 to 64 ps each. At 60 um
# the latest register came 14 ps sooner on run 21's placement (426.3
# against 412.3 ps) and 4 ps sooner on run 22's (435.2 against 430.8 ps),
# by the placement estimate with the trunks below.
set clock_cluster_diameter 60
set clock_buffer_distance 80

# A gate whose latest register is this much after the 99th percentile of the
# gated registers takes its clock from one level higher (ps)
set gate_lift_margin      8

# Trunk from each root to its tree's first branch: one buffer per step, its
# master and its layers
set clock_trunk_step      130
set clock_trunk_buffer    BUFx12f_ASAP7_75t_SL
set clock_trunk_layers    M6-M7

# At 30 ps the builder padded the early branches to keep back room for
# routing and took two levels more; 40 ps builds the same tree as any
# looser limit.
set clock_max_skew        40

# SRAM taps: first estimate of each lead at SS, the two buffers of a tap,
# its delay from a node beside the pin and per um of distance, how far from
# the pin a tree node may serve, the rounds of measuring, the least gain
# that moves a tap, the most taps on one net, how far a driver stands from
# its node toward the pin, and how far a flop counts as local
set sram_clock_lead    50
set tap_driver         BUFx24_ASAP7_75t_SL
set tap_buffer         BUFx12f_ASAP7_75t_SL
set tap_delay          55
set tap_wire_delay     0.3
set tap_node_reach     250
set tap_rounds         6
set tap_move_gain      3
set tap_net_limit      2
set tap_driver_step    15
set sram_local_reach   30

set hold_margin        10

# Delay buffers on the scan_clk branches into the shorter trees: the cell,
# its delay at SS and the most on one branch
set scan_branch_buffer BUFx2_ASAP7_75t_R
set scan_branch_step   20
set scan_branch_limit  12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Track share kept back from the global router, more on M2, which the pins
# and rails crowd
set route_adjustment        0.25
set route_layer_adjustments {M2 0.45 M3 0.3}

set route_seed       1
set route_iterations 64
set route_calls      3
set antenna_rounds   3

# Rounds of repair on extracted wires after routing
set eco_rounds       3

# SRAM leads on the routed wires: the clock check's tolerance, the error a
# tap is moved or resized at, the rounds, and the offset buffer masters to
# try. The aim is kept well inside the tolerance, because the routed repair
# and the sign-off extraction still move the leads by a few ps.
set sram_lead_tolerance 15
set tap_lead_aim        6
set tap_eco_rounds      6
set tap_buffer_choices  {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
                         BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# Decaps and fillers of each Vt, since a row's implant follows its cells.
# They are placed before detailed routing. After the repair on routed wires
# the gaps take fillers alone, because decap cells placed then can break
# spacing to the wires.
set filler_cells     {}
set eco_filler_cells {}
foreach vt $vt_flavours {
    foreach size {10 6 4 2 1} { lappend filler_cells DECAPx${size}_ASAP7_75t_$vt }
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    lappend eco_filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
