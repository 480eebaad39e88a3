# ============================================================================
# a2a_port_slice.flow.sdc : port slice, layout with test controls free
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period 941

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Layout leaves scan_en free, so that the scan shift paths get hold repair
# beside the functional ones. It changes only around a shift, whose clock runs
# at 10 ns, so it is bounded from the pin in place of a port budget
# (the slice takes 4 ns of the 6 ns that shift mode leaves inside the block), and its hold is not checked.
set test_control_bound 4000
set_max_delay  $test_control_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# No logic of the slice reads test_mode, so layout holds it at its functional value
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment and variation
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The staging banks have only a typical view, so they carry twice the derate
set staging_banks [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $staging_banks
set_timing_derate -cell_delay -late  1.10 $staging_banks

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set link_inputs  [get_ports {link_tx_ready link_rx_valid link_rx_first link_rx_data}]
set link_outputs [get_ports {link_tx_valid link_tx_first link_tx_data}]

set partition_inputs [get_ports {
  rst_n phase
  xchg_active xchg_number xchg_rank xchg_chunks
  open_valid open_step open_dest open_src
  fetch_ready staged_valid staged_stage
  rwr_valid rwr_parity rwr_addr rwr_data
  strd_valid strd_addr txlane_data
  lwr_valid lwr_addr lwr_data
  wrow_ready
  lrd_valid lrd_parity lrd_addr
  wdone_valid wdone_stage
}]
set scan_inputs [get_ports scan_in]
set partition_outputs [get_ports {
  open_ready sent_valid sent_step
  fetch_valid fetch_dest fetch_chunk fetch_stage
  txreq_valid txreq_addr strd_data
  rxlane_valid rxlane_addr rxlane_data
  wrow_valid wrow_stage wrow_row wrow_src wrow_chunk wrow_round wrow_last
  lrd_data
  err_crc err_protocol
  scan_out
}]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The link pins sit below the top's north band, which takes 5% of the cycle
# for its port buffer and wire on top of the link layers' 612 ps.
set link_top_share [expr {0.05 * $core_period}]
set link_budget    [expr {612 + $link_top_share}]

# A path between slices through the top gives 20% of the cycle to the
# launching slice, 65% to the top and 15% to the capturing slice.
set input_budget  [expr {0.85 * $core_period}]
set output_budget [expr {0.80 * $core_period}]

# Each input from the top or another slice leaves a register there, 21 ps
# at least after its clock at FF. Timed flat, every slice register behind
# such an input holds at least 22.6 ps more than this slice's own check
# with 21 ps gives it (run slice_route_4), so the budget counts 35 ps.
# The top's hold check against the slice's Liberty and flat timing time
# the actual paths.
set launch_minimum 35

# The top's synthesis times the slices' link outputs by their arcs, and
# where one leaves the top short of the cycle it builds the whole top for a
# slower clock. A link_tx_valid 12 ps later at SS than before left it 20 ps
# short, and the top then missed setup on its own paths by up to 24 ps (run
# top_route_14). Layout therefore keeps the link outputs 65 ps inside their
# budget, which binds on link_tx_valid alone. At 80 ps that path stopped
# 15 ps short with every cell on it SLVT, and the repair left other paths
# failing (run slice_route_8).
set link_output_reserve 65

# Link port
set_input_delay  {*}$outside -max $link_budget $link_inputs
set_input_delay  {*}$outside -min 0            $link_inputs
set_output_delay {*}$outside -max [expr {$link_budget + $link_output_reserve}] $link_outputs
set_output_delay {*}$outside -min 0            $link_outputs

# Top and other slices
set_input_delay  {*}$outside -max $input_budget   $partition_inputs
set_input_delay  {*}$outside -min $launch_minimum $partition_inputs
set_output_delay {*}$outside -max $output_budget  $partition_outputs
set_output_delay {*}$outside -min 0               $partition_outputs

# Scan chains reach the slice from the block's pins through the top's gate
set_input_delay  {*}$outside -max $input_budget $scan_inputs
set_input_delay  {*}$outside -min 0             $scan_inputs

# Scan inputs change only around a shift at 10 ns, and the top gates them
# with scan_en, so layout bounds them like scan_en in place of the partition
# budget. Their hold stays, and the shift mode times them against the shift
# clock. The scan outputs keep the partition budget, which the functional
# mode checks.
set_max_delay $test_control_bound -from $scan_inputs

# ----------------------------------------------------------------------------
# Slice index
# ----------------------------------------------------------------------------
# The top ties slice_index to each slice's own number, so it never changes.
# It has no port budget, and its paths only need to settle within one core
# period of the pin, with no hold check.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports slice_index]
set_false_path -hold -from [get_ports slice_index]
