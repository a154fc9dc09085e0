# ============================================================================
# scan_shift.sdc : scan shift constraints of vmem, late revision
# ============================================================================

# The late change leaves the shift mode as the base has it
source [file join [file dirname [info script]] .. vmem scan_shift.sdc]
