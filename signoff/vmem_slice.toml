# ============================================================================
# vmem_slice.toml : sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/vmem_slice.limits.toml"
design  = "designs/vmem_slice.json"

# The build folder can be moved with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/vmem_slice/synth/vmem_slice.v"
def   = "$build/vmem_slice/final/vmem_slice.def"
gds   = "$build/vmem_slice/final/vmem_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vmem_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vmem_slice/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's share of each path across the slice's edge, as derived in the
# functional constraints. The slice keeps the rest of 694 ps. Inputs from
# the top's registers change no sooner than 20 ps after the clock.
[[timing.port]]
name     = ["bc_*", "xb_*", "reg_sel", "reg_bank", "reg_clear"]
modes    = ["func"]
input_ns = [0.020, 0.500]          # into the slice's input registers

[[timing.port]]
name     = ["rt_grant"]
modes    = ["func"]
input_ns = [0.020, 0.600]          # the crossbar's pick, registered beside the pin

[[timing.port]]
name      = ["rt_valid", "rt_port", "rt_next_valid", "rt_next_port"]
modes     = ["func"]
output_ns = [0.0, 0.550]           # candidates that the crossbar arbitrates on

[[timing.port]]
name     = ["rst"]
modes    = ["func"]
input_ns = [0.020, 0.357]          # fans out to every register

[[timing.port]]
name      = ["deq_pulse", "rt_tag", "rt_data", "ld_*", "reg_rdata", "reg_rvalid"]
modes     = ["func"]
output_ns = [0.0, 0.500]           # from slice registers

[[timing.port]]
name       = ["scan*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["bc_*", "xb_*", "reg_sel", "reg_bank", "reg_clear", "rst", "rt_grant"]
modes      = ["scan_shift"]
input_pct  = [0.2, 40.0]           # from the top's registers, as in func

[[timing.port]]
name       = ["*"]
modes      = ["scan_shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in layout, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The slice is tested where it stands in the top's testbench, so its
# activity comes from the sustained workload there.
[power]
mode     = "func"
workload = "test=workload"
