# ============================================================================
# greenling_a2a.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/greenling_a2a.limits.toml"
design  = "designs/greenling_a2a.json"
patience = 4

# A run may read another build folder: signoff run ... -D build=PATH, and
# the slice's views from elsewhere with -D slice_views=PATH (CI gives the
# placed slice's abstract, build/a2a_port_slice/abstract)
[vars]
build       = "build"
slice_views = "build/a2a_port_slice/views"

[files]
synth = "$build/greenling_a2a/synth/synth.v"
def   = "$build/greenling_a2a/final/final.def"
gds   = "$build/greenling_a2a/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/greenling_a2a.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/greenling_a2a.shift.sdc"]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "a2a_port_slice"
lef  = "$slice_views/a2a_port_slice.lef"
gds  = "$build/a2a_port_slice/final/final.gds"
lib  = { slow = "$slice_views/a2a_port_slice_SS.lib", typical = "$slice_views/a2a_port_slice_TT.lib", fast = "$slice_views/a2a_port_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
