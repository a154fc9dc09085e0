# ============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ============================================================================

source flow/common.tcl

load_stage pins
run_hook scan

set scan_enable_net [[[block] findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: port $scan_enable drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has extra pins, so each flop is rebuilt under its own name with
# the same connections and placement guide. The scan input stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [[block] getInsts] {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base flavour]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    continue
  }
  set twin  [[[block] getDataBase] findMaster [dict get $scan_twins $base]$flavour]
  set name  [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

# Flops left without a twin would break the chains
set plain 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master]} {
    puts "scan_swap: $master [$inst getName] has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan_swap: $plain flops without a scan twin"
}
puts "scan_swap: $swapped flops swapped"

global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage scan
