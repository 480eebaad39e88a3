# ============================================================================
# a2a_port_slice.toml : sign-off configuration of the port slice
# ============================================================================

include = "signoff/a2a_port_slice.limits.toml"
design  = "designs/a2a_port_slice.json"
patience = 2

[files]
synth = "build/a2a_port_slice/synth/synth.v"
def   = "build/a2a_port_slice/final/final.def"
gds   = "build/a2a_port_slice/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/a2a_port_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/a2a_port_slice.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
