# ============================================================================
# pdn.tcl : well taps and power grid
# ============================================================================

source flow/common.tcl

load_stage macros
run_hook pdn

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are already cut around the macros, so no halo is asked for here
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

# M5 straps run over the whole block, macros included, and are the supply
# pins that the top level joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Macro supplies are M4 bars, joined to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
