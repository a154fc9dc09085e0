# ============================================================================
# scan.tcl : top flops to scan twins, asynchronous-reset flops left off
# ============================================================================

source flow/common.tcl

load_stage pins
run_hook scan

set scan_enable_net [[[block] findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan: port $scan_enable drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flop is rebuilt as its twin under its own name, with the same
# connections and region. Scan inputs stay open until the chains are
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

# Flops with an asynchronous reset (the reset synchronizers and the reset
# pipeline) have no twin and stay off the chains. Any other flop left
# plain would break a chain.
set plain 0
set kept  0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $async_flop* $master]} {
    incr kept
  } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
    puts "scan: $master [$inst getName] has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain flops without a scan twin"
}
puts "scan: $swapped flops swapped, $kept asynchronous-reset flops left off the chains"

global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage scan
