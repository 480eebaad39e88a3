# ============================================================================
# greenling_a2a.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/greenling_a2a.limits.toml"
design  = "designs/greenling_a2a.json"
patience = 4

[files]
synth = "build/greenling_a2a/synth/synth.v"
def   = "build/greenling_a2a/final/final.def"
gds   = "build/greenling_a2a/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/greenling_a2a.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/greenling_a2a.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
