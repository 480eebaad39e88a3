# ============================================================================
# a2a_port_slice.toml : sign-off configuration of the port slice
# ============================================================================

include = "signoff/a2a_port_slice.limits.toml"
design  = "designs/a2a_port_slice.json"
patience = 2

# A run may read another build folder: signoff run ... -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/a2a_port_slice/synth/synth.v"
def   = "$build/a2a_port_slice/final/final.def"
gds   = "$build/a2a_port_slice/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/a2a_port_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/a2a_port_slice.shift.sdc"]

# Boundary budgets of the slice: the link pins take the top's budget plus the
# north band, and every other pin meets the top through its 65% share.
[[timing.port]]
name      = ["link_*"]
modes     = ["func"]
input_ns  = [0.0, 0.659]
output_ns = [0.0, 0.659]

[[timing.port]]
name      = ["link_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.047]
output_ns = [0.0, 4.047]

# Every other input leaves a register in the top or in another slice. Its
# minimum delay of 35 ps (3.72% of the period) is taken from flat timing of
# the assembled design, as the constraints document derives in its slice
# port budgets; make slice-input-margin checks it on every build.
[[timing.port]]
name       = ["*"]
input_pct  = [3.72, 85]
output_pct = [0, 80]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# The top ties slice_index to each slice's own number, and the slice samples
# it into index_q once out of reset, so it never changes while it is read.
[[crossing]]
scheme = "static"
from   = ["slice_index"]
reason = "tied at the top to the slice's number, constant while the core runs"

# The slice's clock gates take scan_en as their test enable, and it has no
# other test logic. test_mode stays on the port list so that the slice's
# scan ports match the top's.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no test logic in the slice reads the test mode; its clock gates are opened by scan_en"
