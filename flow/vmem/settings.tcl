# ============================================================================
# settings.tcl : implementation settings of vmem
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice enters as a hardened block. A module named like a library cell
# is taken as that cell, so the slice's RTL is not built here.
set macros          {vmem_slice}
set cell_vts        {LVT RVT SLVT}
set slvt_share_max  0.32
set reset_ports     {rst_n hresetn}

# The reset synchronizers and the reset pipeline have an asynchronous
# reset. They need DFFASRHQN, which has no scan twin, so it stays usable
# here and the scan stage leaves those flops off the chains.
set no_twin         {DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# Clock gates of the DC family take 75 to 110 ps of enable setup at SS,
# against 35 to 45 ps for ICGx1 to ICGx5. Repair had sized the request
# slots' gates into ICGx6p67DC, whose enables from the request ports then
# missed by 6 ps, so the top's stages leave that family out.
set slow_gates      {ICGx*DC_*}
set async_flop      DFFASRHQNx1

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# The top reads the LEF and the per-corner Liberty that the routed slice's
# abstract stage writes. SLICE_VIEWS points elsewhere.
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
} else {
  set slice_views [file join [file dirname $::env(FLOW_BUILD)] vmem_slice abstract]
}

proc macro_lef {master} {
  return $::slice_views/$master.lef
}

# The corner is that of the caller's loop over corners, else the slow one
proc macro_liberty {master} {
  set corner SS
  if {[uplevel 1 {info exists corner}]} {
    set corner [uplevel 1 {set corner}]
  }
  return $::slice_views/${master}_$corner.lib
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing_corners  {SS FF}
set clock_rc_layer  M6

# Signal wires are estimated from the extraction rules before routing.
# M6's figure read the broadcast paths 31 ps inside the period at the clock
# tree and 157 ps outside it on routed wires, so repair ahead of routing
# never buffered the buses across the die, and the routed stages ran at
# 1.1 ns per mm. The rules read 123 ps short on the same tree.
set estimate_from_rules 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Strips around the slice array, in um. The die follows from these and the
# slice's outline, and each height is a whole number of rows.
set slice_master    vmem_slice
set west_strip      12.0
set north_strip     5.0

# The east strip holds the 520 load-data registers and takes the wires
# that run to them from every slice's load pins
set east_strip      12.0

# The spine takes the height that brings the die to about 1.6 to 1. At
# 16.2 um each half crossbar spread over some 200 um of spine, so its
# return words crossed the columns. At 35.37 um the spine's own nets still
# climbed over the slices on M7 and needed more tracks at the pin edges
# than exist, and the router left shorts there. 8.64 um more keeps the
# phase of the rows and of the M4 and M6 tracks.
set spine_height    44.01
set column_channel  8.0
set margin_sites    4
set margin_rows     1

# Column c of row r holds slice 4r + c. The south row is flipped about x
# so that every pin edge faces the spine, and columns 1 and 3 are flipped
# about y as well, so that the return pins of each column pair face the
# channel between them, where its half crossbar stands.
set slice_orient {
  0 MX   1 R180  2 MX   3 R180
  4 R0   5 MY    6 R0   7 MY
}

# Rows are cut back this far from every slice edge
set slice_halo      0.54

# Slices stand on a grid of 0.144 um, the common multiple of the M3 and
# M5 track pitches, so that unflipped copies have every pin on track
set slice_grid      0.144

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set tap_distance    25.0
set rail_width      0.018

# M5 straps join the rails in the strips, the channels and the spine
set strap_width     0.120
set strap_spacing   0.072
set strap_pitch     2.700
set strap_offset    0.750

# M7 pairs in the west and east strips only, on the M5 pitch and shifted
# into the gap between M5 pairs
set strip_m7_width   0.544
set strip_m7_spacing 0.544
set strip_m7_shift   0.900

# M8 and M9 cover the die. M8 runs along x over the slices' M5 straps,
# one pair of straps over each pair of the slices' supply pads, so the
# slices' pads set where and how densely the stacks reach them (every
# 10.8 um along each strap, bus bands included). The spine takes five
# pairs, and M9 pairs stand on the pads' pitch.
set upper_width     1.600
set upper_spacing   1.000
set m8_pitch        10.800
set spine_pairs     5

# The bands beside the spine carry the top's buses on M6: in run R15 they
# used 50 to 72% of M6's tracks within 15 um of the spine and under 10%
# beyond 30 um. The top's own M5 pairs in the strips and channels reach
# M8 only outside them. The foot strap below is narrow.
set foot_width      0.800
set bus_band        64.0

# VSS strap along the spine's north edge, across the die. pdngen dropped
# the strap at 1.4 um from the top spine pair and keeps it at 1.8 um.
set foot_inset      0.900

# M9 pairs on the M8 pitch hold the M8 run from any slice strap to its
# rail's M9 strap to 5.4 um or less, and put both rails over each strip
set m9_pitch        10.800

# Cut pitches above M6. Without them pdngen's arrays break the V6 and V7
# spacing rules and the M8 to M9 cut rule.
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# Stacks from M5 to M8 keep 8 rows of cuts, which holds their M6 patch to
# 614 nm against the 640 nm limit on its height
set stack_rows      8

# M8 and M9 carry no resistance in the platform; these are the extraction
# rules' values in ohm per um
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_h    {M4 M6}
set pin_layers_v    {M5 M7}
set pin_spacing     2
set pin_corner      1.0
set pin_gap         1.0
set clock_port      clk

# Load-data ports 4 to 7, their pins and registers take this stretch at
# the north end of the east edge
set load_north_span 80.0

# rst_n enters on the north edge at this x, where its wire to the load-data
# ports' synchronizer is 762 um less x long and its wire to the request
# ports' is 289 um more, so that both meet their assertion bounds
set reset_pin       rst_n
set reset_pin_x     190.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out

# Chains 0 to 7 pass through slices 0 to 7, chains 8 and 9 take the top's
# core flops and chain 10 its fabric flops
set slice_chains    2
set core_chains     {8 9}
set fabric_chain    10
set core_clock      clk
set fabric_clock    hclk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Registers that drive the load-data ports stand beside their pins in the
# east strip, so that ports 4 to 7 have their registers and clock leaves in
# the north span from the start. So do the gates and buffers that drive
# the ports that a reset synchronizer gates. The core and fabric reset
# synchronizers stand in the west strip beside the control slave and
# those of the request and load-data ports near the middle of their ports,
# in a gap between port groups. These cells are held during global placement
# and repair, and legalized with the rest.
set port_registers  {ld*_valid ld*_data*}
set gated_ports     {ld*_valid req*_ready}
set reset_places {
  u_core_reset_sync         {west 294.8}
  u_reset_pipeline.running  {west 293.7}
  u_request_reset_sync      {west 143.0}
  u_fabric_reset_sync       {pin hresetn}
  u_load_reset_sync         {east 232.0}
}

# rst_n reaches every flip-flop that it clears on repeaters of its own,
# one wire for each group below, down the pin's column to the north strip,
# along it to the group's strip and down that strip, evenly spaced at most
# this far apart. The pin's buffer drives only the first repeater of each
# wire. Buffers, repeaters and synchronizers are kept from repair and, once
# legal, from moving.
set reset_wires {
  core     {u_core_reset_sync u_reset_pipeline.running}
  request  {u_request_reset_sync}
  load     {u_load_reset_sync}
}
set reset_repeater  BUFx12f_ASAP7_75t_SL
set reset_spacing   100.0

# The request and load-data ports' gates hang on trunks of this buffer.
# Each gate takes its strongest SLVT drive and drives a port buffer of its
# own, and a copy of the gate on its own buffer drives the core's loads.
set port_reset_units   {u_request_reset_sync u_load_reset_sync}
set reset_trunk_buffer BUFx16f_ASAP7_75t_SL
set reset_core_buffer  BUFx6f_ASAP7_75t_SL
set port_gate_buffer   BUFx12f_ASAP7_75t_SL

# Clock nets keep to the layers that their wires are estimated on
set signal_layers   M2-M7
set clock_layers    M6-M7
set place_density   0.70
set port_buffers    1
set max_fanout      24
set setup_margin    0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The slices stay on the register tree. Their clock pins are sinks with
# the insertion delay of their views, so the tree clocks them that much
# ahead of the top's registers. The tree is built of the slice's SLVT
# buffers. With LVT buffers the top's latency at SS was 0.38 ns, so the
# 5% derates cost a port path 38 ps, and the skew across the hierarchy
# grew at SS alone (102.8 ps against 66 to 69 ps at TT and FF).
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer      BUFx12f_ASAP7_75t_SL
set cts_cluster_size     24
set cts_cluster_diameter 30
set cts_tool_options     {}
set hold_margin          10

# The stage scripts of the clock tree repair each mode with its own
# constraints, so scan_en stays held wherever the functional file is read.
# Left free there, its paths to every scan and clock-gate pin were timed at
# the functional period and missed by 900 ps.
set flow_free_ports      {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments  {M2 0.30 M3 0.20 M4 0.20 M5 0.20 M6 0.10 M7 0.10}
set route_iterations   64
set route_setup_margin 20

# Long nets that stay late on global routes may take up to twice the
# least width on M4 and above, where tracks are free beside them. The
# broadcast wires ran at 0.9 ns per mm, against 0.33 for the best wires.
set late_net_width     2

# Repair on extracted wires. Setup repair aims 20 ps past the period,
# because the nets that the repair touches are routed again after it, and
# one path from a slice to the launch unit lost 23 ps on its new wires.
set eco_setup_margin   20
set eco_flavour_ends   300
set eco_hold_margin    5

# After the eco's detailed route, the layout is extracted again as
# sign-off extracts it, and cells change threshold flavour only, which
# keeps every place and wire. Ends below the trim margin get faster cells
# on their worst paths, then clock cells of other flavours on their clock
# paths, in three sweeps; the two dequeue-pulse ends of slice 3 had met with
# 20 ps before the eco's nets were routed again and missed by 6 ps at
# sign-off (run R15). The margin leaves room for the final stage and
# sign-off, which time one corner a session.
set eco_trim_margin    10
set trim_extraction    openroad
set trim_sweeps        3

# At the trim's end SLVT cells whose outputs keep this slack (ps) as LVT go
# back to LVT while the share is over a point under its limit
set slvt_recover_slack 20

# Registers on port paths must stay within 5% of the period of the
# registers' mean clock arrival at sign-off (35.7 ps). The tree has no
# bound of its own on that offset: the load-data registers of port 7 came
# out at +36.8 ps (run R15), +21.7 ps on placement estimates. Port
# registers later than this bound get faster flavours on their clock path,
# from the leaf up, while every port register stays within it.
set port_offset_max    28
