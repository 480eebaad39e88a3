# ============================================================================
# greenling_a2a.func.sdc : top level, functional mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 941
set cfg_period  4000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift off and sends each reset through its
# synchronizer, so neither test control is timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# A scan input reaches only the scan input of its chain's first flop, which
# this mode does not select. The shift mode times these ports.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Port environment and variation
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set link_inputs  [get_ports {link_tx_ready link_rx_valid link_rx_first link_rx_data}]
set link_outputs [get_ports {link_tx_valid link_tx_first link_tx_data}]

set core_inputs [get_ports {
  axi_arready axi_rvalid axi_rid axi_rresp axi_rlast
  axi_awready axi_wready axi_bvalid axi_bid axi_bresp
  cmd_valid cmd_send_base cmd_land_base cmd_chunks cmd_tag
}]
set core_outputs [get_ports {
  axi_arvalid axi_araddr axi_arid axi_arlen axi_arsize axi_arburst axi_rready
  axi_awvalid axi_awaddr axi_awid axi_awlen axi_awsize axi_awburst
  axi_wvalid axi_wstrb axi_wlast axi_bready
  cmd_ready cmd_done_valid cmd_done_tag cmd_done_status
}]

set cfg_inputs  [get_ports {reg_req reg_write reg_addr reg_wdata}]
set cfg_outputs [get_ports {reg_ack reg_rdata}]

# Scan chain 0 holds the register block's flops, every other chain is clk_core
set cfg_scan_chain 0
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $cfg_scan_chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_inputs  [concat $core_inputs  [get_ports $core_scan_in]]
set core_outputs [concat $core_outputs [get_ports $core_scan_out]]
set cfg_inputs   [concat $cfg_inputs   [get_ports "scan_in\[$cfg_scan_chain\]"]]
set cfg_outputs  [concat $cfg_outputs  [get_ports "scan_out\[$cfg_scan_chain\]"]]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set link_budget  612
set rdata_budget 424
set wdata_budget 424
set core_budget  [expr {0.40 * $core_period}]

# Link layers
set_input_delay  {*}$core_outside -max $link_budget $link_inputs
set_input_delay  {*}$core_outside -min 0            $link_inputs
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0            $link_outputs

# AXI data
set_input_delay  {*}$core_outside -max $rdata_budget [get_ports axi_rdata]
set_input_delay  {*}$core_outside -min 0             [get_ports axi_rdata]
set_output_delay {*}$core_outside -max $wdata_budget [get_ports axi_wdata]
set_output_delay {*}$core_outside -min 0             [get_ports axi_wdata]

# AXI control, command port, scan
set_input_delay  {*}$core_outside -max $core_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ----------------------------------------------------------------------------
# clk_cfg ports
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_budget  [expr {0.40 * $cfg_period}]

set_input_delay  {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0           $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0           $cfg_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ----------------------------------------------------------------------------
set sync_bound $core_period

# The clocks are asynchronous, and every path between them but the held
# configuration below ends at the first stage of an a2a_sync. Each is bounded
# to one core period from the launching clock pin, which keeps the handshake
# latency that a2a_config_copy counts on. Hold is not checked because the
# clocks have no edge relation.
set_max_delay  $sync_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay  $sync_bound -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

# Configuration copy
set config_settle_cycles 2
set config_bus_bound     [expr {$config_settle_cycles * $core_period}]

# The held registers of the register block cross without a synchronizer.
# They stop loading a config cycle before the acknowledge rises, and the core
# loads its copy config_settle_cycles + 1 core cycles after the acknowledge
# leaves its synchronizer. A bound of config_settle_cycles core periods thus
# leaves over a config cycle for setup, uncertainty and the clock latencies
# that the bound ignores. config_settle_cycles follows SETTLE_CYCLES in
# a2a_config_copy.
set held_registers [get_cells -hierarchical *register_block*held_*]
if {![llength $held_registers]} {
  error "no held configuration registers: the copy bound would cover every path into clk_core"
}
set_max_delay $config_bus_bound -ignore_clock_latency -from $held_registers -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_bound $core_period

# Both resets change at any time and reach only the first stage of an
# a2a_reset_sync, so they have no port budget. The bound keeps each pin within
# one core period of that stage, as for the other synchronizer inputs, and
# hold is not checked against a clock that the reset does not follow.
set_max_delay  $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
