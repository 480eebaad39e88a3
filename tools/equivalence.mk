# ============================================================================
# equivalence.mk : proofs of the top and its late revision
# ============================================================================

.PHONY: eq-all eq-top eq-late-base eq-late-rtl \
        eq-faults eq-fault-top eq-fault-late-base eq-fault-late-rtl

EQ_BUILD        := $(BUILD)/equivalence
# The files of each proof that the hand-off keeps
HANDOFF_EQ_FILES := job.yaml verdict.txt report.json eqcheck.log
EQ_FAULTS       := $(EQ_BUILD)/faults
EQ_TOP_NETLIST  ?= $(BUILD)/greenling_a2a/final/final.v
EQ_LATE_NETLIST ?= $(BUILD)/greenling_a2a_late/final/final.v
EQ_BUDGET_S     ?= 600

# The late revision is proved against the RTL of this checkout unless a
# patched copy is given
EQ_LATE_SOURCE  ?= $(SOURCE_ROOT)
EQ_LATE_RTL      = $(addprefix $(EQ_LATE_SOURCE)/,$(call design_files,greenling_a2a))

# ----------------------------------------------------------------------------
# Proof of one top netlist
# ----------------------------------------------------------------------------
# The slices are boxes compared at their pins, from the reference's box list
# against the RTL and from the slice's timing view against a netlist.
# $(call prove_top,NAME,GOLDEN KIND,GOLDEN,NETLIST,RTL FOLDER)
prove_top = $(TOOLS_DIR)equivalence_top.sh $(2) '$(3)' $(4) $(EQ_BUILD)/$(1) greenling_a2a \
  '$(call design_clocks,greenling_a2a)' a2a_port_slice '$(SLICE_LIB)' $(TOP_BUILD)/synth/stages \
  $(PLATFORM_DIR) $(5) $(EQ_BUDGET_S)

# A fault must end as not equal (exit 1); equal or no answer fails the target
# $(call expect_not_equal,COMMANDS)
expect_not_equal = status=0; { $(1); } || status=$$?; \
  if [ $$status -ne 1 ]; then echo "deliberate fault not found: exit $$status, expected 1"; exit 1; fi; \
  echo "deliberate fault found (exit 1)"

eq-all: eq-top eq-late-base eq-late-rtl

# ----------------------------------------------------------------------------
# Routed base top against the RTL
# ----------------------------------------------------------------------------
eq-top:
	$(call prove_top,top,rtl,$(TOP_RTL),$(EQ_TOP_NETLIST),$(SOURCE_ROOT)/rtl)

# ----------------------------------------------------------------------------
# Late revision against the base netlist and against the RTL
# ----------------------------------------------------------------------------
eq-late-base:
	$(call prove_top,late_base,netlist,$(EQ_TOP_NETLIST),$(EQ_LATE_NETLIST),$(SOURCE_ROOT)/rtl)

eq-late-rtl:
	$(call prove_top,late_rtl,rtl,$(EQ_LATE_RTL),$(EQ_LATE_NETLIST),$(EQ_LATE_SOURCE)/rtl)

# ----------------------------------------------------------------------------
# Each proof on a copy with one deliberate gate fault
# ----------------------------------------------------------------------------
eq-faults: eq-fault-top eq-fault-late-base eq-fault-late-rtl

eq-fault-top:
	mkdir -p $(EQ_FAULTS)
	$(TOOLS_DIR)fault_netlist.py $(EQ_TOP_NETLIST) $(EQ_FAULTS)/top.v
	$(call expect_not_equal,$(call prove_top,top_fault,rtl,$(TOP_RTL),$(EQ_FAULTS)/top.v,$(SOURCE_ROOT)/rtl))

eq-fault-late-base:
	mkdir -p $(EQ_FAULTS)
	$(TOOLS_DIR)fault_netlist.py $(EQ_LATE_NETLIST) $(EQ_FAULTS)/late.v
	$(call expect_not_equal,$(call prove_top,late_base_fault,netlist,$(EQ_TOP_NETLIST),$(EQ_FAULTS)/late.v,$(SOURCE_ROOT)/rtl))

eq-fault-late-rtl:
	mkdir -p $(EQ_FAULTS)
	$(TOOLS_DIR)fault_netlist.py $(EQ_LATE_NETLIST) $(EQ_FAULTS)/late.v
	$(call expect_not_equal,$(call prove_top,late_rtl_fault,rtl,$(EQ_LATE_RTL),$(EQ_FAULTS)/late.v,$(EQ_LATE_SOURCE)/rtl))
