# ============================================================================
# late_eco.tcl : trials and setup repair of the late ECO
# ============================================================================

# A trial is taken back with its wiring, parasitics and constraints
proc trial_open {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}

# Setup repair inside the ECO's fence. Registers are never copied, since
# the register count is frozen. Cells may move along late paths but the
# die is not placed again.
set ::late_setup_options {-skip_placing_again -copy_registers off}
