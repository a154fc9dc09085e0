# ============================================================================
# pin_table.tcl : pin placement table of a final database
# ============================================================================

read_db $::env(PIN_DB)

set top   $::env(PIN_TOP)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

if {[$block getName] ne $top} {
  error "pin_table: the database holds [$block getName], not $top"
}

# ----------------------------------------------------------------------------
# Port order
# ----------------------------------------------------------------------------

# Ports follow the module header of the RTL, and a bus follows its bits
# from 0 up
set header {}
foreach file $::env(PIN_RTL) {
  set text [read [set channel [open $file]]]
  close $channel
  if {[regexp -indices "\\mmodule\\s+$top\\M" $text found]} {
    set text   [string range $text [lindex $found 1] end]
    set header [string range $text [string first ( $text] [string first ");" $text]]
    break
  }
}
if {$header eq {}} {
  error "pin_table: no module $top in $::env(PIN_RTL)"
}
set order [regexp -all -inline -line \
  {^\s*(?:input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)} $header]
set order [lmap {line name} $order {set name}]

# ----------------------------------------------------------------------------
# Pins of the database
# ----------------------------------------------------------------------------

proc edge_of {box die} {
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set rows [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [edge_of $box $die] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]]
    }
  }
  if {[llength $shapes] != 1} {
    error "pin_table: port $name has [llength $shapes] pin shapes, not one"
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  dict lappend rows $base [list [expr {$bit eq {} ? -1 : $bit}] $name \
    [string tolower [$term getIoType]] {*}[lindex $shapes 0]]
}

foreach base [dict keys $rows] {
  if {$base ni $order} {
    error "pin_table: port $base is in the database but not in the header of $top"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set channel [open $::env(PIN_TABLE) w]
puts $channel [join {port direction edge layer x_um y_um} \t]
foreach base $order {
  if {![dict exists $rows $base]} {
    error "pin_table: port $base of the header of $top has no pin"
  }
  foreach row [lsort -integer -index 0 [dict get $rows $base]] {
    lassign $row bit name direction layer edge x y
    puts $channel [join [list $name $direction $edge $layer $x $y] \t]
  }
}
close $channel
puts "pin_table: [llength [$block getBTerms]] ports of $top, signal pins to $::env(PIN_TABLE)"
