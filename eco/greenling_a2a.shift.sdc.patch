# ============================================================================
# greenling_a2a.shift.sdc.patch : late revision, scan shift mode
# ============================================================================

--- a/greenling_a2a.shift.sdc
+++ b/greenling_a2a.shift.sdc
@@ -1,5 +1,5 @@
 # ============================================================================
-# greenling_a2a.shift.sdc : top level, scan shift mode
+# greenling_a2a.shift.sdc : late revision, scan shift mode
 # ============================================================================
 
 # Units are those of the ASAP7 Liberty: ps and fF.
@@ -75,6 +75,10 @@
 set cfg_outside  [at_mean_arrival clk_cfg]
 set shift_budget [expr {0.40 * $shift_period}]
 
+# R and W data stay in the core groups, because 40% of the shift period is
+# a longer outside delay than the functional 518 ps. The late revision
+# changes no shift budget.
+
 set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
 set_input_delay  {*}$core_outside -min 0             $core_inputs
 set_output_delay {*}$core_outside -max $shift_budget $core_outputs
