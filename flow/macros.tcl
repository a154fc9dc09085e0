# ============================================================================
# macros.tcl : bank and return-buffer macros and their keep-outs
# ============================================================================

source flow/common.tcl

load_stage floorplan
run_hook macros

set core    [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------------------

set bank_width  [um [[[[block] getDataBase] findMaster $bank_master] getWidth]]
set bank_height [um [[[[block] getDataBase] findMaster $bank_master] getHeight]]
set block_y0    [snap [expr {$core_y1 - 2 * $bank_height - $bank_row_gap}] $macro_grid]

# Pair columns abut exactly, back to back, from the west core edge. Only
# y is snapped: a sliver between abutting macros breaks M4 spacing.
set x $core_x0
foreach column {0 1} {
  set low_x($column)  $x
  set high_x($column) [expr {$x + $bank_width + $pin_channel}]
  set x [expr {$high_x($column) + $bank_width}]
}
set block_x1 $x

# The low macro is mirrored so that its pins face the high macro's
foreach inst [instances_of $bank_master] {
  if {![regexp {u_bank(\d+)\W+u_ram\W+u_ram_(lo|hi)$} [$inst getName] -> bank half]} {
    error "macros: $bank_master instance [$inst getName] is not a bank half"
  }
  set pair   [lsearch -index 0 -inline $bank_pairs $bank]
  set column [lindex $pair 1]
  set row    [lindex $pair 2]
  set y [expr {$block_y0 + $row * ($bank_height + $bank_row_gap)}]
  if {$half eq "lo"} {
    place_macro -macro_name [$inst getName] -location [list $low_x($column) $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $high_x($column) $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Return buffer
# ----------------------------------------------------------------------------

set return_inst   [lindex [instances_of $return_master] 0]
set return_width  [um [[$return_inst getMaster] getWidth]]
set return_height [um [[$return_inst getMaster] getHeight]]
set return_x      [snap [expr {$core_x1 - $return_width}] $macro_grid]
set return_y      [snap [expr {$core_y0 + $return_lift}] $macro_grid]

place_macro -macro_name [$return_inst getName] -location [list $return_x $return_y] \
  -orientation R0 -exact
$return_inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are removed under the whole bank block, its pin channels included,
# and under the return buffer with its channel, so that no cell and no tap
# lands where the macro pins are routed.
set block_halo_x [lindex $block_halo 0]
set block_halo_y [lindex $block_halo 1]
set keepouts [list \
  [list $core_x0 [expr {$block_y0 - $block_halo_y}] [expr {$block_x1 + $block_halo_x}] $core_y1] \
  [list [expr {$return_x - $return_channel}] [expr {$return_y - $return_halo}] \
        $core_x1 [expr {$return_y + $return_height + $return_halo}]]]

foreach row [[block] getRows] {
  set box    [$row getBBox]
  set row_y0 [um [$box yMin]]
  set row_y1 [um [$box yMax]]
  set pieces [list [list [um [$box xMin]] [um [$box xMax]]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$row_y1 <= $ky0 || $row_y0 >= $ky1} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 <= $kx0 || $px0 >= $kx1} {
        lappend cut $piece
        continue
      }
      if {$px0 < $kx0} {
        lappend cut [list $px0 $kx0]
      }
      if {$px1 > $kx1} {
        lappend cut [list $kx1 $px1]
      }
    }
    set pieces $cut
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [um [$box xMin]] [um [$box xMax]]]} {
    continue
  }
  set name    [$row getName]
  set rowsite [$row getSite]
  set orient  [$row getOrient]
  set pitch   [$rowsite getWidth]
  set origin  [$box xMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set x0    [expr {$origin + int(ceil(([dbu $px0] - $origin) / double($pitch))) * $pitch}]
    set sites [expr {int(([dbu $px1] - $x0) / $pitch)}]
    if {$sites > 0} {
      odb::dbRow_create [block] ${name}_$index $rowsite $x0 [$box yMin] $orient HORIZONTAL \
        $sites $pitch
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Clock rows
# ----------------------------------------------------------------------------

# The bank clock pins lie at the far end of the pin channels, up to 88 um
# from the nearest row, and a buffer at the channel mouth left the clock
# 100 ps late with a 260 ps slew. Each channel gets one short row at the
# height of each macro row's clock pins, and its two macros' clock buffers
# are placed there, one at each end. The row starts just before a strap
# pair and ends just after the next, so that each buffer sits under its
# own pair; 4 um of rail left 1.0% of drop on VSS.
set any_row     [lindex [[block] getRows] 0]
set row_site    [$any_row getSite]
set site_pitch  [$row_site getWidth]
set row_y_first [[$any_row getBBox] yMin]
set row_step    [dbu $row_height]
set first_index [expr {round(double($row_y_first - [dbu $core_y0]) / $row_step)}]
set first_flip  [expr {[$any_row getOrient] eq "MX"}]

set clock_rows {}
foreach inst [instances_of $bank_master] {
  if {![regexp {u_ram_hi$} [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm [lindex $macro_clock_pins 0]]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set column [expr {[um [[$inst getBBox] xMin]] > $high_x(0) + 1.0}]
  set channel_x0 [expr {$high_x($column) - $pin_channel}]
  set strap      [expr {$core_x0 + $strap_offset + $strap_pitch * \
    ceil(($channel_x0 + $clock_row_clearance - $core_x0 - $strap_offset) / $strap_pitch)}]
  set x0     [expr {[dbu [expr {$strap - $clock_row_lead}]] - [dbu $core_x0]}]
  set x0     [expr {[dbu $core_x0] + ($x0 / $site_pitch) * $site_pitch}]
  if {[um $x0] + $clock_row_width > $high_x($column)} {
    error "macros: clock row at [um $x0] does not fit its channel"
  }
  set sites  [expr {int([dbu $clock_row_width] / $site_pitch)}]
  set index  [expr {($pin_y - [dbu $core_y0]) / $row_step}]
  set y0     [expr {[dbu $core_y0] + $index * $row_step}]
  set flip   [expr {($index - $first_index + $first_flip) % 2}]
  set name   clock_row_[llength $clock_rows]
  odb::dbRow_create [block] $name $row_site $x0 $y0 [expr {$flip ? "MX" : "R0"}] HORIZONTAL \
    $sites $site_pitch
  lappend clock_rows $name
  puts [format "clock row %-12s %8.3f %8.3f  %d sites" $name [um $x0] [um $y0] $sites]
}

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------

# The strip beside the bank block reaches the rest of the slice only
# across its south end, since the macros close M2 to M4 to its west. Its
# far part is kept clear of cells by a soft blockage, so that fewer nets
# have to leave it than its end has tracks.
set strip_x0 [expr {$block_x1 + $block_halo_x}]
set strip_y1 [expr {$block_y0 + $strip_depth}]
if {$core_x1 - $strip_x0 > 0 && $strip_y1 < $core_y1} {
  create_blockage -region [list $strip_x0 $strip_y1 $core_x1 $core_y1] -soft
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

foreach inst [concat [instances_of $bank_master] [list $return_inst]] {
  set box [$inst getBBox]
  puts [format "macro %-28s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
save_stage macros
