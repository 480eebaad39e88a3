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

# Reads and writes are single beats of whole 128-byte rows with fixed IDs on
# AR, so the burst fields, the AR ID, the last flag and the address bits
# below the row are tied by the AXI profile of the interface specification.
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]",
          "axi_arid*", "axi_arlen*", "axi_arsize*", "axi_arburst*",
          "axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_wlast"]
reason = "single-beat row transfers: row-aligned addresses and fixed burst fields, as the interface specification gives"

# Single-beat reads carry one ID and are always last, and the bases are row
# addresses, so their low seven bits are not read.
[[allow]]
what   = "unread_input"
names  = ["axi_rid*", "axi_rlast",
          "cmd_send_base[0]", "cmd_send_base[1]", "cmd_send_base[2]", "cmd_send_base[3]", "cmd_send_base[4]", "cmd_send_base[5]", "cmd_send_base[6]",
          "cmd_land_base[0]", "cmd_land_base[1]", "cmd_land_base[2]", "cmd_land_base[3]", "cmd_land_base[4]", "cmd_land_base[5]", "cmd_land_base[6]"]
reason = "single-beat reads with one ID, and row-aligned bases whose byte offset within the row is not used"


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The copy handshake crosses each way through an a2a_sync, and the config
# reset's synchronized level reaches the core through the same synchronizer
# as the acknowledge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_copy.copy_request", "u_register_block.copy_acknowledge", "u_config_reset_sync.stage2"]
reason = "copy request and acknowledge, and the config reset level, each through a two-stage a2a_sync"

# Each reset pin reaches only the first stage of its synchronizers, in
# functional mode. The stages have no clear, so a pin is sampled like any
# other asynchronous input, and test mode holds the synchronized resets off.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "sampled by the two stages of a2a_reset_sync on clk_core, whose synchronized level alone reaches logic"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_cfg_n"]
to     = ["u_config_reset_sync.stage1", "u_config_reset_core_sync.stage1"]
reason = "sampled by the two stages of an a2a_reset_sync on clk_cfg and of another on clk_core, whose synchronized levels alone reach logic"

# The held registers stop loading before the acknowledge rises and the core
# loads its copy only after the acknowledge has left its synchronizer.
[[crossing]]
scheme = "qualified"
from   = ["u_register_block.held_*"]
to     = ["u_config_copy.*"]
reason = "held configuration, loaded by the core only after the synchronized acknowledge"
