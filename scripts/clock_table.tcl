# ============================================================================
# clock_table.tcl : mean clock arrival at the registers of a final layout
# ============================================================================

source flow/common.tcl

set corner $::env(FLOW_CORNER)
set clock_tree_built 1
read_db $::env(CLOCK_DB)
read_timing_views $corner
read_extracted $::env(CLOCK_SPEF) $corner

# The constraints' own procedures give the arrival that the port budgets
# count from, and the register that stands for it
set channel [open $::env(CLOCK_TABLE) w]
puts $channel [join {clock corner mean_arrival_ps reference} \t]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  puts $channel [join [list $clock $corner [format %.1f [mean_clock_arrival $clock]] \
    [get_full_name $reference]] \t]
}
close $channel
