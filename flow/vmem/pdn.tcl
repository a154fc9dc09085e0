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

# M8 straps over the slice rows stand on the slices' supply pins. Each
# slice strap's pins are pads where the top feeds it, every 10.8 um along
# its whole length, bus bands included, and the M8 strap of the pad's rail
# over each pad takes its stack. Fed over the outer half alone, as in run
# R15, the strap's 3.86 ohm per um left the slices' cells at the pin edge
# some 280 mV short of their supply. A pad's centre gives the strap's place and its
# length the strap's width. Both rows face the spine with the slices' pin
# edge, so one list of pads serves both.
set core_y0      [um [[[block] getCoreArea] yMin]]
set spine_y0     [um [[[[block] findInst u_slice0] getBBox] yMax]]
set spine_y1     [um [[[[block] findInst u_slice4] getBBox] yMin]]
set slice_height [um [[[[block] findInst u_slice0] getBBox] dy]]
set band_south   [expr {$spine_y0 - $bus_band}]
set band_north   [expr {$spine_y1 + $bus_band}]
set pair_height  [expr {2 * $upper_width + $upper_spacing}]

# Pads of a supply pin of the slice, as centre and length along the strap,
# counted from the pin edge
proc slice_pads {net} {
  set master [[ord::get_db] findMaster $::slice_master]
  set mterm  [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    error "pdn: the slice has no supply pin $net"
  }
  set pads [dict create]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set centre [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      dict set pads $centre [um [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  if {![dict size $pads]} {
    error "pdn: the slice's $net pin has no M5 pad"
  }
  return $pads
}

# The pin edge is the slice's lower edge, which the south row turns to its
# top. The pads of the two rails stand in pairs, one strap width and one
# spacing apart, and each pair gets a pair of straps over the row. pdngen
# drops a strap that comes within its spacing rules of another call's, so
# pairs on one step go into one call.
set rows [list $spine_y0 -1 $spine_y1 1]
set pads {}
foreach net {VDD VSS} {
  dict for {centre length} [slice_pads $net] {
    lappend pads [list $centre $net $length]
  }
}
proc m8_group {group step} {
  lassign [lindex $group 0] y nets width
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $::upper_spacing \
    -pitch [expr {$step > 0 ? $step : $::m8_pitch}] -nets $nets \
    -offset [expr {$y - $::core_y0}] -number_of_straps [llength $group]
}
set m8_straps 0
foreach {edge sense} $rows {
  set straps [lsort -real -index 0 [lmap pad $pads {
    list [expr {$edge + $sense * [lindex $pad 0]}] [lindex $pad 1] [lindex $pad 2]
  }]]
  if {[llength $straps] % 2} {
    error "pdn: the slice's VDD and VSS pads do not pair"
  }
  set pairs {}
  foreach {lower upper} $straps {
    lassign $lower y0 net0 width
    lassign $upper y1 net1 width1
    if {$net0 eq $net1 || $width != $width1 || abs($y1 - $y0 - $width - $upper_spacing) > 1e-3} {
      error "pdn: pads at [format %.3f $y0] and [format %.3f $y1] um do not pair"
    }
    lappend pairs [list $y0 [list $net0 $net1] $width]
  }
  # Chains of pairs on the shortest step go into one call each
  set shortest {}
  foreach lower [lrange $pairs 0 end-1] upper [lrange $pairs 1 end] {
    set gap [expr {[lindex $upper 0] - [lindex $lower 0]}]
    if {$shortest eq "" || $gap < $shortest} {
      set shortest $gap
    }
  }
  set group {}
  set step  0
  foreach pair $pairs {
    if {[llength $group]} {
      set last [lindex $group end]
      if {[lindex $pair 1] ne [lindex $last 1] || [lindex $pair 2] != [lindex $last 2]
          || abs([lindex $pair 0] - [lindex $last 0] - $shortest) > 1e-3} {
        m8_group $group $step
        incr m8_straps [expr {2 * [llength $group]}]
        set group {}
        set step  0
      } else {
        set step $shortest
      }
    }
    lappend group $pair
  }
  m8_group $group $step
  incr m8_straps [expr {2 * [llength $group]}]
}

set spine_pitch [expr {($spine_y1 - $spine_y0) / $spine_pairs}]
set count [expr {int(floor(($spine_y1 - $spine_y0 - $pair_height) / $spine_pitch + 1e-6)) + 1}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
  -pitch $spine_pitch -offset [expr {$spine_y0 + ($spine_pitch - $pair_height) / 2 - $core_y0}] \
  -number_of_straps $count
puts "pdn: $m8_straps M8 straps over the slice rows, $count pairs in the spine"

# The spine's north rows and the cells at the north feet of the channels
# stand up to 6 um above the spine's top VSS strap, which left the feet
# at 1.28% on VSS and, in run R33, a cluster of the broadcast bus's
# buffers under slice 6's pin edge at 1.23%. A VSS strap along the
# spine's north edge, over the slices' pin edges as well, serves them.
# Its stacks stand on the top's M5 straps, from M5 to M8; the slices'
# pins are on M3.
set foot_y [expr {$spine_y1 - $foot_inset}]
add_pdn_stripe -grid core -layer M8 -width $foot_width -pitch $m8_pitch \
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

# Blockages held while pdngen runs keep the buses' M6 free. On M6 along
# the top's own M5 pairs in the strips and the channels they keep those
# pairs from stacking up to M8 in the bands, so that they reach M7 only.
# The strips' rails keep their stacks to M5 and M7. Over the slices the
# stacks stand only on the slices' pads.
set m6 [[ord::get_db_tech] findLayer M6]
set m8 [[ord::get_db_tech] findLayer M8]
set bands [list $band_south $spine_y0 $spine_y1 $band_north]
set blockages {}

set pair_width [expr {2 * $strap_width + $strap_spacing}]
set slice_spans {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_spans [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  }
}
for {set x [expr {$core_x0 + $strap_offset - $strap_width / 2}]} {$x < $core_x1} \
  {set x [expr {$x + $strap_pitch}]} {
  set over_slice 0
  foreach span $slice_spans {
    if {$x + $pair_width > [lindex $span 0] && $x < [lindex $span 1]} {
      set over_slice 1
    }
  }
  if {$over_slice} {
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
