# ============================================================================
# bench.mk : builds and runs the top-level testbench
# ============================================================================

SIM_VERILATOR ?= verilator
BENCH_DIR     ?= build/bench
BENCH_JOBS    ?= 4
PERIOD_NS     ?= 0.941

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
DESIGN_JSON := designs/greenling_a2a.json
RTL_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BENCH_FILES := tb/models/fakeram_256x128.sv \
               model/a2a_ref_pkg.sv \
               tb/greenling_a2a_tb.sv

# One entry a run, as the sign-off bench lists them
BENCH_RUNS  := workload small stalls withhold errors timeout core_reset cfg_reset skew registers slots flow

# The clock gate wrapper instantiates a kit cell, whose model is read at run time
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
                   --top-module greenling_a2a_tb -j $(BENCH_JOBS) $(CELL_MODELS)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(BENCH_DIR)/obj/greenling_a2a_tb: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(SIM_VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj \
	  -o greenling_a2a_tb $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_DIR)/obj/greenling_a2a_tb

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only when its last line is BENCH PASS; the simulator's own
# closing report lines start with "- " and are left out
define bench_run
	@start=$$(date +%s.%N); \
	$(BENCH_DIR)/obj/greenling_a2a_tb +test=$(1) $(2) +period_ns=$(PERIOD_NS) \
	  > $(BENCH_DIR)/$(1).log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1); \
	grep '^FIGURE' $(BENCH_DIR)/$(1).log | sed 's/^/  /'; \
	printf '%-12s %6.2f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$$last"; \
	test "$$last" = "BENCH PASS" || (grep -m3 'BENCH FAIL' $(BENCH_DIR)/$(1).log; false)
endef

bench: $(BENCH_DIR)/obj/greenling_a2a_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-one TEST=$$run || status=1; \
	done; \
	exit $$status

bench-one: $(BENCH_DIR)/obj/greenling_a2a_tb
	$(call bench_run,$(TEST),$(ARGS))

# ----------------------------------------------------------------------------
# Workload at the lowest slot count, outside the sign-off bench
# ----------------------------------------------------------------------------
SLOTS8_DIR := $(BENCH_DIR)/slots8

$(SLOTS8_DIR)/a2a_pkg.sv: rtl/a2a_pkg.sv
	mkdir -p $(SLOTS8_DIR)
	sed 's/\(localparam int OPEN_SLOTS *= *\)[0-9]*;/\18;/' $< > $@
	grep -q 'OPEN_SLOTS *= *8;' $@

$(SLOTS8_DIR)/obj/greenling_a2a_tb: $(SLOTS8_DIR)/a2a_pkg.sv $(RTL_FILES) $(BENCH_FILES)
	$(SIM_VERILATOR) $(VERILATOR_FLAGS) --Mdir $(SLOTS8_DIR)/obj -o greenling_a2a_tb \
	  $(SLOTS8_DIR)/a2a_pkg.sv $(filter-out rtl/a2a_pkg.sv,$(RTL_FILES)) $(BENCH_FILES) \
	  > $(SLOTS8_DIR)/build.log 2>&1 || (tail -40 $(SLOTS8_DIR)/build.log; false)

workload-slots8: $(SLOTS8_DIR)/obj/greenling_a2a_tb
	$(SLOTS8_DIR)/obj/greenling_a2a_tb +test=workload +period_ns=$(PERIOD_NS) > $(SLOTS8_DIR)/workload.log 2>&1; \
	grep '^FIGURE' $(SLOTS8_DIR)/workload.log; \
	test "$$(grep -v '^- ' $(SLOTS8_DIR)/workload.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Workload with W back-pressure, outside the sign-off bench
# ----------------------------------------------------------------------------
# Each setting holds axi_wready low in that percentage of cycles, drawn
# independently, and leaves the rest of the workload as it is. The goals
# are not checked in these runs, but every other check of the bench is, and
# a run fails without its BENCH PASS line or any of its three figures.
W_LOW_PCTS       ?= 1 2 5
BACKPRESSURE_DIR := $(BENCH_DIR)/backpressure

backpressure: $(BENCH_DIR)/obj/greenling_a2a_tb
	@mkdir -p $(BACKPRESSURE_DIR); \
	status=0; \
	for pct in $(W_LOW_PCTS); do \
	  log=$(BACKPRESSURE_DIR)/workload_w_low_$$pct.log; \
	  $(BENCH_DIR)/obj/greenling_a2a_tb +test=workload +w_ready_low_pct=$$pct \
	    +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  figures=$$(grep -c '^FIGURE \(read_beat\|write_beat\|link_word\)_pct ' $$log); \
	  echo "axi_wready low in $$pct% of cycles"; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	  if [ "$$last" != "BENCH PASS" ] || [ "$$figures" != 3 ]; then \
	    echo "  FAIL: $$figures of 3 figures, last line: $$last"; \
	    grep -m3 'BENCH FAIL' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Slice loopback, outside the sign-off bench
# ----------------------------------------------------------------------------
# The slice's own test: eight port slices with every link looped back. It
# runs in four states, so its check for unknown control outputs can act, and
# a run passes on its line "slice loopback: 1 passed, 0 failed". A run's
# plusargs follow its test name, joined by +.
ifeq ($(origin simulate),undefined)
include tools/tools.mk
endif

SLICE_JSON          := designs/a2a_port_slice.json
SLICE_RTL_FILES     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON))
SLICE_LOOPBACK_TB   := tests/slice/slice_loopback_tb.sv
SLICE_LOOPBACK_DIR  := build/slice_loopback
SLICE_LOOPBACK_RUNS := base abort reset errors bypass_take bypass_open withhold \
                       base+stall=30 errors+stall=30+stall_longest=12 \
                       withhold+stall=30 reset+stall=30+stall_longest=12

slice-loopback: SIM_THREADS = 2
slice-loopback: $(SLICE_RTL_FILES) tb/models/fakeram_256x128.sv $(SLICE_LOOPBACK_TB)
	@mkdir -p $(SLICE_LOOPBACK_DIR)
	@printf '%s\n' $(SLICE_RTL_FILES) tb/models/fakeram_256x128.sv $(CELL_MODELS) $(SLICE_LOOPBACK_TB) \
	  > $(SLICE_LOOPBACK_DIR)/files.f
	@failed=0; \
	for run in $(SLICE_LOOPBACK_RUNS); do \
	  log=$(SLICE_LOOPBACK_DIR)/$$(echo $$run | tr '+=' '__').log; \
	  $(call simulate,$(SLICE_LOOPBACK_DIR)/files.f,slice_loopback_tb) \
	    +test=$$(echo $$run | sed 's/+/ +/g') > $$log 2>&1 || true; \
	  verdict=$$(grep '^slice loopback:' $$log | tail -n 1); \
	  printf '%-36s %s\n' $$run "$${verdict:-no verdict}"; \
	  if [ "$$verdict" != "slice loopback: 1 passed, 0 failed" ]; then \
	    grep -m5 'ERROR' $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then \
	  echo "SLICE LOOPBACK PASS"; \
	else \
	  echo "SLICE LOOPBACK FAIL: $$failed runs failed"; \
	  exit 1; \
	fi

.PHONY: bench bench-build bench-one workload-slots8 backpressure slice-loopback
