# ============================================================================
# settings.tcl : implementation settings of vmem_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set macros          {fakeram_256x64 fakeregfile_64x64}
set cell_vts        {LVT RVT SLVT}
set slvt_share_max  0.32
set reset_ports     {rst}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at both corners from the clock tree on
set timing_corners  {SS FF}

# Clock wires are estimated on the layer that the tree will use
set clock_rc_layer  M5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die in um, core margin in sites and rows. Synthesis gives 3,735 um2 of
# cells beside 5,852 um2 of macros, so a core of 113.94 by 135.54 um
# (502 rows of core) starts at 62% utilization.
set die_width       115.020
set die_height      136.620
set margin_sites    10
set margin_rows     2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Bank macros stand upright in facing pairs, one bank to a pair, flush
# with the north and west core edges. Column c, row r holds bank 2r + c.
set bank_master     fakeram_256x64
set pin_channel     12.0

# The first and last pins lie 0.05 um from a macro's ends, so abutted rows
# leave their access vias too close to the neighbour's obstruction
set bank_row_gap    0.480
set bank_pairs      {{0 0 0} {1 1 0} {2 0 1} {3 1 1}}
set block_halo      {2.0 3.0}

# Only the first 42 um of the strip beside the bank block take cells,
# counted from the block's south edge. A soft blockage covers the rest.
set strip_depth     42.0

# A short row in each pin channel, at the bank clock pins, holds the
# macros' clock buffers. It starts 0.2 um before the first strap pair that
# lies 0.5 um or more inside the channel, and spans one strap pitch and more.
set clock_row_width     6.000
set clock_row_lead      0.200
set clock_row_clearance 0.500

# Return buffer, pins facing west into its own channel
set return_master   fakeregfile_64x64
set return_lift     10.0
set return_channel  5.0
set return_halo     1.5

# Macro rows snap to the M4 track pitch, which puts their pins on tracks
set macro_grid      0.048

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set tap_distance    25.0
set rail_width      0.018
set strap_width     0.120
set strap_spacing   0.072
set strap_pitch     5.400
set strap_offset    1.500

# The top feeds each M5 strap from its M8 straps, one stack of each rail
# every feed pitch along the strap's whole length. A strap of 0.12 um has
# 3.86 ohm per um in sign-off's figures: fed only over the half away from
# the pin edge, as the top's grid of run R15 fed it, the cells at the pin
# edge would be some 280 mV short. The supply pins are the feed pads alone,
# short pieces of every strap centred where the top lands its stacks, so
# that the slice's drop analysis takes its supply only there, and the
# top's takes the slice's current in there. Centres count from the pin
# edge, in um; the pads are as long as the top's M8 straps are wide.
set feed_pitch      10.800
set feed_first      {VDD 5.400 VSS 2.800}
set feed_length     1.600
set feed_margin     0.500

# Straps over the return buffer take its current in a few places. With
# feeds on the pitch alone its supply node read 1.49% on VDD in a trial of
# the slice's drop analysis with the supply on the pads; with feeds at half
# the pitch over these macros, 0.84% (0.66% elsewhere in the slice).
set feed_dense_masters {fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spine edge groups, west to east: name, lane order and fields of each.
# Return lanes put the west column's banks (0 and 2) first.
set pin_edge        bottom
set pin_layers      {M3 M5}
set pin_layers_side {M4}
set pin_spacing     2
set pin_corner      1.0
set pin_gap         1.0
set pin_groups {
  broadcast {0 1 2 3 4 5 6 7} {bc_valid bc_bank bc_store bc_row bc_tag bc_data}
  return    {0 2 1 3}         {rt_valid rt_port rt_tag rt_data rt_next_valid rt_next_port
                               rt_grant deq_pulse}
  load      {0}               {xb_valid xb_tag xb_data ld_valid ld_data}
  control   {0}               {reg_sel reg_bank reg_clear reg_rdata reg_rvalid rst scan_en
                               scan_in scan_out}
}

# The clock enters in the gap after the broadcast group, near the middle
set clock_port      clk
set clock_after     broadcast

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     2
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M5
set clock_layers    M4-M5
set place_density   0.65
set port_buffers    1
set max_fanout      24
set setup_margin    0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer      BUFx12f_ASAP7_75t_SL
set cts_cluster_size     24
set cts_cluster_diameter 30
set cts_tool_options     {}
set macro_clock_pins     {clk wclk rclk}
set macro_clock_buffer   BUFx12f_ASAP7_75t_SL
set flow_free_ports      {scan_en}
set hold_margin          10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments  {M2 0.30 M3 0.25 M4 0.25 M5 0.25}
set route_iterations   64

# Extraction read the long SRAM input wires of the north row 40 ps slower
# than the global routes did, so repair on global routes aims that far on.
set route_setup_margin 40

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Setup is aimed at 0, and hold repair pads only the ends that miss by
# 2 ps. Padding every near end to 10 ps added 900 buffers, and their routes
# pushed a north-row SRAM input 30 ps late.
set eco_setup_margin 0
set eco_hold_margin  2

# Ends still short after the repair whose cells are made faster
set eco_upsize_ends  300

# After the eco's detailed route, ends below this margin (ps) get faster
# flavours on their worst paths, on the routed layout extracted again.
# The slice closes on the router's own extraction, which reads 9% more
# capacitance than OpenROAD's, the one sign-off takes.
set eco_trim_margin  3
set trim_extraction  router
set trim_sweeps      1
