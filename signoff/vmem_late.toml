# ============================================================================
# vmem_late.toml : sign-off configuration of the late revision of the top
# ============================================================================

include = "signoff/vmem_late.limits.toml"
design  = "$build/vmem_late/design.json"

# A run on another build folder sets it by -D build=FOLDER. The revision
# names the folder of the layout, so -D revision=vmem times the base's
# layout against the late limits. The design description is design.json
# with the late flow's settings and constraints, written into the build
# folder by make design-vmem_late, which final-vmem_late, margins-vmem_late
# and signoff-late run as well.
[vars]
build    = "build"
revision = "vmem_late"

# The ECO changes no function, so the base's synthesized netlist stands
[files]
synth = "$build/vmem/synth/vmem.v"
def   = "$build/$revision/final/vmem.def"
gds   = "$build/$revision/final/vmem.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed top, and keeps its logic, clock
# tree, outline and every pin but those of load-data ports 4 to 7
[frozen]
start  = "$build/vmem/eco/vmem.def"
keep   = ["logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["ld4_*", "ld5_*", "ld6_*", "ld7_*"]
reason = "the late change moves load-data ports 4 to 7, in order, to the east half of the north edge"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vmem_late/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vmem_late/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The slice is the base's, unchanged, and placed eight times. Its views are
# those that the slice's own sign-off run (build/signoff/vmem_slice, run by
# signoff/vmem_slice.toml) judged.
[[macro]]
name = "vmem_slice"
lef  = "$build/vmem_slice/abstract/vmem_slice.lef"
gds  = "$build/vmem_slice/final/vmem_slice.gds"
lib  = { SS = "$build/vmem_slice/abstract/vmem_slice_SS.lib", TT = "$build/vmem_slice/abstract/vmem_slice_TT.lib", FF = "$build/vmem_slice/abstract/vmem_slice_FF.lib" }

# The slice's memories, for the models that the testbench runs.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

# The RTL ties the slices' chain inputs low. In layout they join the chains,
# and while scan_en is low no slice reads them.
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in layout, and the RTL ties scan_out low"

# SEQ is handled like NONSEQ and IDLE like BUSY, so only htrans[1] selects
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave has no burst logic, so htrans[1] alone tells a transfer from IDLE and BUSY"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The functional mode holds scan_en low, so no slice flip-flop takes its
# scan input, and the constraints make scan_in into the slices false there
# (each level's equivalence proof holds scan_en low). The slices' timing
# model checks their chain inputs without that condition.
[[crossing]]
scheme = "static"
from   = ["scan_in*"]
to     = ["u_slice*.scan_in*"]
modes  = ["func"]
reason = "scan_in is not read in the functional mode, where scan_en is held low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_slave.cross_request*"]
to     = ["u_register_file.u_request_sync.stage1*"]
reason = "register request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.cross_ack*", "u_register_file.core_up*"]
to     = ["u_control_slave.u_ack_sync.stage1*", "u_control_slave.u_core_sync.stage1*"]
reason = "acknowledge and core-up levels back to the fabric side"

[[crossing]]
scheme = "qualified"
from   = ["u_control_slave.cross_addr*", "u_control_slave.cross_write*", "u_control_slave.cross_wdata*"]
reason = "held with the request and read only once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.cross_rdata*"]
reason = "held before the acknowledge rises and taken only once the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["scan_shift"]
reason = "both resets are held inactive while the chains shift"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each slice counts with the power of its own run, macros included.
[power]
mode     = "func"
workload = "test=workload"
