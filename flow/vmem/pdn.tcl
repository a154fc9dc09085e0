# ============================================================================
# pdn.tcl : top taps and M8/M9 power grid over the slices
# ============================================================================

source flow/common.tcl

load_stage macros
run_hook pdn

set die_height [um [[[block] getDieArea] yMax]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are already cut around the slices
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and M5 straps serve the top's own rows in the strips and the spine
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# M8 pairs stand on one pitch over both slice rows, and a few in the spine
# serve its own cells. Over the bus bands they are cut back to the strips
# further down.
set core_y0      [um [[[block] getCoreArea] yMin]]
set spine_y0     [um [[[[block] findInst u_slice0] getBBox] yMax]]
set spine_y1     [um [[[[block] findInst u_slice4] getBBox] yMin]]
set slice_height [um [[[[block] findInst u_slice0] getBBox] dy]]
set band_south   [expr {$spine_y0 - $bus_band}]
set band_north   [expr {$spine_y1 + $bus_band}]
set pair_height  [expr {2 * $upper_width + $upper_spacing}]

# Pairs on a pitch from die height first to last. The tool counts
# -number_of_straps in pairs, and the offset from the core's edge.
proc m8_pairs {first last pitch} {
  set count [expr {int(floor(($last - $first - $::pair_height) / $pitch + 1e-6)) + 1}]
  add_pdn_stripe -grid core -layer M8 -width $::upper_width -spacing $::upper_spacing \
    -pitch $pitch -offset [expr {$first - $::core_y0}] -number_of_straps $count
  return $count
}

# First centre on a row's pitch that clears a height by one spacing
proc m8_above {phase height} {
  set clear [expr {$height + $::upper_spacing + $::upper_width / 2}]
  return [expr {$phase + ceil(($clear - $phase) / $::m8_pitch - 1e-6) * $::m8_pitch}]
}

# Sign-off feeds each slice strap's share of the slice's current in at the
# strap's mid-height, so a cluster of narrow straps in VSS VDD VSS VDD order
# is centred there in each row. Every rail gets a stack 0.65 um to one
# side of the mid-height and one 1.95 um to the other.
proc mid_cluster {middle} {
  set first [expr {$middle - ($::cluster_pairs - 0.5) * ($::cluster_width + $::cluster_spacing)}]
  add_pdn_stripe -grid core -layer M8 -width $::cluster_width -spacing $::cluster_spacing \
    -pitch [expr {2 * ($::cluster_width + $::cluster_spacing)}] \
    -offset [expr {$first - $::core_y0}] -number_of_straps $::cluster_pairs
  return [expr {$middle - $first + $::cluster_width / 2}]
}

set mid_south [expr {$spine_y0 - $slice_height / 2}]
set mid_north [expr {$spine_y1 + $slice_height / 2}]
set reach     [mid_cluster $mid_south]
mid_cluster $mid_north

set phase_south [expr {$m8_pitch / 2}]
set phase_north [expr {$spine_y1 + $m8_pitch / 2}]
set south [m8_pairs $phase_south [expr {$mid_south - $reach - $upper_spacing}] $m8_pitch]
incr south [m8_pairs [m8_above $phase_south [expr {$mid_south + $reach}]] $spine_y0 $m8_pitch]
set north [m8_pairs $phase_north [expr {$mid_north - $reach - $upper_spacing}] $m8_pitch]
incr north [m8_pairs [m8_above $phase_north [expr {$mid_north + $reach}]] $die_height $m8_pitch]

set spine_pitch [expr {($spine_y1 - $spine_y0) / $spine_pairs}]
set sparse [m8_pairs [expr {$spine_y0 + ($spine_pitch - $pair_height) / 2}] $spine_y1 $spine_pitch]
puts "pdn: M8 pairs, $south over the south row, $north over the north row, $sparse in the spine"
puts [format "pdn: M8 clusters at %.3f and %.3f um" $mid_south $mid_north]

# Cells at the north feet of the channels stand 6 um above the spine's top
# VSS strap, which left them at 1.28% on VSS. A VSS strap at the spine's
# north edge serves them. Blockages further down cut it back to the
# channels, so that its stacks keep off the slices' pin edges.
set foot_y [expr {$spine_y1 - $foot_inset}]
add_pdn_stripe -grid core -layer M8 -width $cluster_width -pitch $m8_pitch \
  -offset [expr {$foot_y - $core_y0}] -nets VSS -number_of_straps 1

# The strips carry most of the top's current on 12 um of width each. M7
# pairs confined to the strips join every rail to M8 there, and over the
# bands they are the only way up. They sit between the M5 pairs on the
# same pitch, since a stack onto an M7 strap that overlaps an M5 strap was
# left out by pdngen. Offsets count from the core's lower left corner.
proc strip_m7 {x0 x1} {
  set first [expr {$::strap_offset + $::strip_m7_shift}]
  set first [expr {$first + ceil(($x0 + $::strip_m7_width / 2 - $first) / $::strap_pitch - 1e-6) \
    * $::strap_pitch}]
  set pair  [expr {1.5 * $::strip_m7_width + $::strip_m7_spacing}]
  set pairs [expr {int(floor(($x1 - $first - $pair) / $::strap_pitch + 1e-6)) + 1}]
  add_pdn_stripe -grid core -layer M7 -width $::strip_m7_width -spacing $::strip_m7_spacing \
    -pitch $::strap_pitch -offset $first -number_of_straps $pairs
  return $pairs
}

set core    [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set west_x1 [um [[[[block] findInst u_slice0] getBBox] xMin]]
set east_x0 [um [[[[block] findInst u_slice3] getBBox] xMax]]
set west_pairs [strip_m7 0.0 [expr {$west_x1 - $core_x0 - $slice_halo}]]
set east_pairs [strip_m7 [expr {$east_x0 - $core_x0 + $slice_halo}] [expr {$core_x1 - $core_x0}]]
puts "pdn: M7 pairs, $west_pairs in the west strip, $east_pairs in the east strip"

add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Slice grids
# ----------------------------------------------------------------------------

# The slices' M5 straps are their supply pins. Stacks join them to every M8
# strap that crosses them, so the M8 pitch alone sets their density.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_rows

# ----------------------------------------------------------------------------
# Bus bands
# ----------------------------------------------------------------------------

# Blockages held while pdngen runs keep the buses' M6 free. On M8 over the
# slice columns they cut the band pairs back to the strips, and they stop
# one M8 spacing short of the spine, or pdngen cuts the spine's edge straps
# too. On M6 along the strips' M5 pairs they keep those pairs from stacking
# up to the segments, so that the segments reach M7 only. The strips'
# rails keep their stacks to M5 and M7.
set m6 [[ord::get_db_tech] findLayer M6]
set m8 [[ord::get_db_tech] findLayer M8]
set bands [list $band_south $spine_y0 $spine_y1 $band_north]
set blockages {}
foreach {y0 y1} [list $band_south [expr {$spine_y0 - $upper_spacing}] \
  [expr {$spine_y1 + $upper_spacing}] $band_north] {
  lappend blockages [odb::dbObstruction_create [block] $m8 [dbu $west_x1] [dbu $y0] \
    [dbu $east_x0] [dbu $y1]]
}

# The foot strap is blocked outside the channels and the reach beside them
set foot_x0 $core_x0
foreach left {u_slice0 u_slice1 u_slice2} right {u_slice1 u_slice2 u_slice3} {
  set foot_x1 [expr {[um [[[[block] findInst $left] getBBox] xMax]] - $foot_reach}]
  lappend blockages [odb::dbObstruction_create [block] $m8 [dbu $foot_x0] \
    [dbu [expr {$foot_y - $cluster_width / 2}]] [dbu $foot_x1] \
    [dbu [expr {$foot_y + $cluster_width / 2}]]]
  set foot_x0 [expr {[um [[[[block] findInst $right] getBBox] xMin]] + $foot_reach}]
}
lappend blockages [odb::dbObstruction_create [block] $m8 [dbu $foot_x0] \
  [dbu [expr {$foot_y - $cluster_width / 2}]] [dbu $core_x1] \
  [dbu [expr {$foot_y + $cluster_width / 2}]]]

set pair_width [expr {2 * $strap_width + $strap_spacing}]
for {set x [expr {$core_x0 + $strap_offset - $strap_width / 2}]} {$x < $core_x1} \
  {set x [expr {$x + $strap_pitch}]} {
  if {$x > $west_x1 && $x + $pair_width < $east_x0} {
    continue
  }
  foreach {y0 y1} $bands {
    lappend blockages [odb::dbObstruction_create [block] $m6 [dbu [expr {$x - $strap_spacing}]] \
      [dbu $y0] [dbu [expr {$x + $pair_width + $strap_spacing}]] [dbu $y1]]
  }
}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
