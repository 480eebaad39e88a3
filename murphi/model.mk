# ============================================================================
# model.mk : build and run the Murphi models
# ============================================================================

MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT     ?= $(if $(BUILD),$(BUILD)/model,build/model)
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16 -std=gnu11
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# --------------------------------------------------------------------------
# One run: name, model, constant edits, expected verdict
# --------------------------------------------------------------------------
define model_run
$(MODEL_OUT)/$(1).m: $(MODEL_SRC)/$(2).m
	mkdir -p $(MODEL_OUT)
	sed $(3) $$< > $$@
	$(if $(filter 2,$(words $(3))),true,! cmp -s $$< $$@)

$(MODEL_OUT)/$(1): $(MODEL_OUT)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

$(MODEL_OUT)/$(1).result: $(MODEL_OUT)/$(1) $(MODEL_SRC)/run_model.sh
	sh $(MODEL_SRC)/run_model.sh $$< $(MODEL_SECONDS) $(4) > $$@.tmp || (cat $$@.tmp; exit 1)
	mv $$@.tmp $$@
	cat $$@

MODEL_RESULTS += $(MODEL_OUT)/$(1).result
endef

set_const = -e 's/^\(  $(1) *\): [0-9]*;/\1: $(2);/'

RESET_RUN = $(call set_const,RESETS,1) $(call set_const,EXCHANGES,3) $(call set_const,CHUNKS,1)

# --------------------------------------------------------------------------
# Message model
# --------------------------------------------------------------------------
$(eval $(call model_run,exchange,exchange,-e '',pass))
$(eval $(call model_run,exchange_one_slot,exchange,$(call set_const,OPEN_SLOTS,1) $(call set_const,WINDOW,1),pass))
$(eval $(call model_run,exchange_lowest_fetch,exchange,$(call set_const,LOWEST_FETCH,1),pass))
$(eval $(call model_run,exchange_reset,exchange,$(RESET_RUN),pass))

# Rules as first written, each of which the model must reject
$(eval $(call model_run,exchange_idle_drop,exchange,$(call set_const,IDLE_CREDITS,0) $(call set_const,CHUNKS,1),"deadlock"))
$(eval $(call model_run,exchange_no_barrier,exchange,$(RESET_RUN) $(call set_const,RESET_BARRIER,0),"deadlock"))
$(eval $(call model_run,exchange_parity_tag,exchange,$(RESET_RUN) $(call set_const,TAG_VALUES,2) $(call set_const,FIRST_TAG,1),"early credits overflow"))

# A credit word waits for a full word, which a pool of fewer chunks never grants
$(eval $(call model_run,exchange_small_pool,exchange,$(call set_const,POOL_CHUNKS,1),"deadlock"))

# --------------------------------------------------------------------------
# Slot pipeline model
# --------------------------------------------------------------------------
$(eval $(call model_run,slot_pipeline,slot_pipeline,-e '',pass))
$(eval $(call model_run,slot_no_add_bypass,slot_pipeline,$(call set_const,ADD_BYPASS,0),"credits neither lost nor used twice"))
$(eval $(call model_run,slot_no_open_bypass,slot_pipeline,$(call set_const,OPEN_BYPASS,0),"deadlock"))

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
.PHONY: model model-clean
model: $(MODEL_RESULTS)
	cat $(MODEL_RESULTS) > $(MODEL_OUT)/summary.txt

model-clean:
	rm -rf $(MODEL_OUT)
