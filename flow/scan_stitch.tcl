# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# The flops are split into equal chains by x, west to east. Each chain
# climbs the west half of its column in bands and comes back down the east
# half, so that it starts and ends near the spine edge where its ports are.

set band 5.4

set flops {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [um $x] [um $y]]
  }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
set size  [expr {int(ceil($count / double($scan_chains)))}]

# Chain order handed to test, by position from the scan input
set order_file [open $build/place/scan_chains.txt w]
puts $order_file "# chain position instance"

proc band_order {flops band upward} {
  set keyed {}
  foreach flop $flops {
    set row [expr {int([lindex $flop 2] / $band)}]
    set x   [lindex $flop 1]
    lappend keyed [list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] [lindex $flop 0]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  set half   [expr {[llength $column] / 2}]
  set order  [concat [band_order [lrange $column 0 [expr {$half - 1}]] $band 1] \
                     [band_order [lrange $column $half end] $band 0]]

  set in_term  [[block] findBTerm "$scan_in_port\[$chain\]"]
  set out_term [[block] findBTerm "$scan_out_port\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${scan_in_port}_$chain"]
    $in_term connect $net
  }

  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    puts $order_file [format "%-3d %-6d %s" $chain $position $name]
    incr position
  }

  # The RTL ties the scan output low; the tie goes once nothing else uses it
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_term connect $net
  puts "scan_stitch: chain $chain [llength $order] flops"
}
close $order_file
