# ============================================================================
# vmem.tcl : floorplan and scan targets of the top
# ============================================================================

# Outline: about 1.6 times as wide as tall
proc outline_check {width height} {
  set ratio [expr {$width / $height}]
  verdict [expr {$ratio >= 1.55 && $ratio <= 1.65}] outline \
    [format "%.2f x %.2f um, %.2f to 1, target about 1.6 (1.55 to 1.65)" $width $height $ratio]
}

# Slices: south row mirrored about x, north row upright
set check_macro_count 8
set check_orients     {vmem_slice {R0 MX MY R180}}
set check_orient_of   {}
for {set slice 0} {$slice < 4} {incr slice} {
  dict set check_orient_of "u_slice$slice" {MX R180}
  dict set check_orient_of "u_slice[expr {$slice + 4}]" {R0 MY}
}
set check_halo        0.2
set check_channel_max 12.0

# Pins and layers
set check_pin_layers  {M4 M5 M6 M7}
set check_top_layer   M7

# Scan: eight chains through the slices, two of core and one of fabric flops
set check_chains      11

proc pin_side {name} {
  switch -glob -- $name {
    ld*      {return east}
    clk      -
    hclk     -
    rst_n    -
    scan_*   {return north}
    default  {return west}
  }
}

# Columns, rows and the plain channels between columns
proc level_checks {} {
  global check_channel_max
  set boxes {}
  for {set slice 0} {$slice < 8} {incr slice} {
    set inst [[block] findInst "u_slice$slice"]
    if {$inst eq "NULL"} {
      verdict 0 "slice $slice" "instance not found"
      return
    }
    lappend boxes [$inst getBBox]
  }
  for {set column 0} {$column < 4} {incr column} {
    set south [lindex $boxes $column]
    set north [lindex $boxes [expr {$column + 4}]]
    verdict [expr {[$south xMin] == [$north xMin] && [$south yMax] < [$north yMin]}] "column $column" \
      "slice $column below slice [expr {$column + 4}] in one column"
  }
  for {set column 0} {$column < 3} {incr column} {
    set gap [um [expr {[[lindex $boxes [expr {$column + 1}]] xMin] - [[lindex $boxes $column] xMax]}]]
    verdict [expr {$gap > 0 && $gap <= $check_channel_max}] "channel $column" \
      [format "%.2f um, at most %.1f" $gap $check_channel_max]
  }
}

# Load-data ports in port order from south to north, ports 4 to 7 in the
# northernmost 80 um of the east edge
proc pin_order_checks {} {
  global pin_place
  set die [[block] getDieArea]
  set order 1
  set previous -1.0
  set corner 1
  for {set port 0} {$port < 8} {incr port} {
    set low 1e9
    set high -1e9
    foreach name [dict keys $pin_place] {
      if {[string match "ld${port}_*" $name]} {
        set y [lindex [dict get $pin_place $name] 2]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
      }
    }
    if {$low < $previous} {
      set order 0
    }
    if {$port >= 4 && $low < [um [$die yMax]] - 80.0} {
      set corner 0
    }
    set previous $high
  }
  verdict $order load_port_order "ld0 to ld7 from south to north"
  verdict $corner load_port_corner "ld4 to ld7 within the northernmost 80 um"
}

# No chain may end on the first stage of a synchronizer
proc chain_end_check {chain last} {
  if {$chain >= 8} {
    verdict [expr {![string match "*sync*stage1*" $last]}] "chain $chain end" "last flop $last"
  }
}
