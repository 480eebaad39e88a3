# ============================================================================
# greenling_a2a_late.toml : sign-off configuration of the late revision
# ============================================================================

include = "signoff/greenling_a2a.limits.toml"
design  = "designs/greenling_a2a.json"
patience = 4

# The late revision is the base top's routed database after the ECO of
# eco/eco.mk, with the same RTL and synthesized netlist. Its constraints are
# the base's with eco/*.sdc.patch applied (make constraints-late).
[vars]
build       = "build"
slice_views = "build/a2a_port_slice/views"

[files]
synth = "$build/greenling_a2a/synth/synth.v"
def   = "$build/greenling_a2a_late/final/final.def"
gds   = "$build/greenling_a2a_late/final/final.gds"

[[mode]]
name = "func"
sdc  = ["$build/greenling_a2a_late/constraints/greenling_a2a.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/greenling_a2a_late/constraints/greenling_a2a.shift.sdc"]

# ----------------------------------------------------------------------------
# Late port budgets
# ----------------------------------------------------------------------------
# R and W data take 518 ps of outside delay. The locked entries of 424 ps
# for axi_rdata* and axi_wdata* match first and bind, so these two cannot.
# The late constraints hold 518 ps, and make check-late-budgets reads it
# from them on every bit (eco/late_budgets.tcl).
[[timing.port]]
name     = ["axi_rdata*"]
modes    = ["func"]
input_ns = [0.0, 0.518]

[[timing.port]]
name      = ["axi_wdata*"]
modes     = ["func"]
output_ns = [0.0, 0.518]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# What the ECO may change
# ----------------------------------------------------------------------------
# The start is the routed base revision. Logic, clock tree, outline and
# every pin are kept, but for the W channel's pins, which the ECO moves from
# the south edge to the east edge.
[frozen]
start  = "$build/greenling_a2a/final/final.def"
keep   = ["ports", "logic", "clock_tree", "outline", "pins"]
except = ["axi_wdata*", "axi_wstrb*", "axi_wvalid", "axi_wready", "axi_wlast"]
reason = "the W channel's pins move to the east edge, where the chip top's router now stands"

# At most 20% of the top's instances may be added or moved. The start's
# count is the final count less the added cells plus the removed ones.
[[goal]]
figure = "eco_touched_pct"
value  = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 20

# ----------------------------------------------------------------------------
# As in the base revision
# ----------------------------------------------------------------------------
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
