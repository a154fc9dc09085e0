# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)

foreach lef [kit_lefs $cell_vts] {
  read_lef $lef
}
foreach master $macros {
  read_lef [macro_lef $master]
}
read_def $::env(FLOW_DEF)

# Cells, macros and pins, without supply straps and placement regions
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  $::env(FLOW_IMAGE)
