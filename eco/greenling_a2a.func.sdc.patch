# ============================================================================
# greenling_a2a.func.sdc.patch : late revision, functional mode
# ============================================================================

--- a/greenling_a2a.func.sdc
+++ b/greenling_a2a.func.sdc
@@ -1,5 +1,5 @@
 # ============================================================================
-# greenling_a2a.func.sdc : top level, functional mode
+# greenling_a2a.func.sdc : late revision, functional mode
 # ============================================================================
 
 # Units are those of the ASAP7 Liberty: ps and fF.
@@ -80,8 +80,8 @@
 set core_outside [at_mean_arrival clk_core]
 
 set link_budget  612
-set rdata_budget 424
-set wdata_budget 424
+set rdata_budget 518
+set wdata_budget 518
 set core_budget  [expr {0.40 * $core_period}]
 
 # Link layers
