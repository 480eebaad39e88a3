# ============================================================================
# greenling_a2a.flow.sdc.patch : late revision, layout constraints
# ============================================================================

--- a/greenling_a2a.flow.sdc
+++ b/greenling_a2a.flow.sdc
@@ -1,5 +1,5 @@
 # ============================================================================
-# greenling_a2a.flow.sdc : top level, layout with test controls free
+# greenling_a2a.flow.sdc : late revision, layout with test controls free
 # ============================================================================
 
 # Units are those of the ASAP7 Liberty: ps and fF.
@@ -83,8 +83,8 @@
 set core_outside [at_mean_arrival clk_core]
 
 set link_budget  612
-set rdata_budget 424
-set wdata_budget 424
+set rdata_budget 518
+set wdata_budget 518
 set core_budget  [expr {0.40 * $core_period}]
 
 # Link layers
