# TIMER AGREEMENT
# The router's timer against sign-off's (OpenSTA) on one revision and sign-off's own
# parasitics: worst slack and the worst endpoints of each reading, setup and hold at SS
# and FF, each within the bound. The hook under test is AGREEMENT_HOOK, and the released
# flow's own is tools/hooks/post_read.tcl.
# Revision B0 has a build folder of its own, so it is timed with REVISION=b0, and the base
# and the ECO revision without. The revision follows REVISION unless it is given, and a
# revision that does not match the build folder stops the agreement.
AGREEMENT_REVISION ?= $(if $(filter b0,$(REVISION)),b0,base)
ifneq ($(filter timer-agreement build/agreement/%,$(MAKECMDGOALS)),)
ifneq ($(filter b0,$(AGREEMENT_REVISION)),$(filter b0,$(REVISION)))
$(error AGREEMENT_REVISION=b0 goes with REVISION=b0, and base or eco with REVISION=base)
endif
endif
AGREEMENT_BOUND := 2
AGREEMENT_WORST := 20
AGREEMENT_ENDPOINTS := 400
AGREEMENT_DIR := build/agreement/$(AGREEMENT_REVISION)
AGREEMENT_TEST := $(AGREEMENT_DIR)/$(basename $(notdir $(AGREEMENT_HOOK)))
AGREEMENT_DEF := $(if $(filter eco,$(AGREEMENT_REVISION)),$(ECO_RESULTS),$(RESULTS_DIR))/final.def
AGREEMENT_SPEF := $(if $(filter eco,$(AGREEMENT_REVISION)),$(ECO_HANDOFF_SPEF),$(if $(filter b0,$(AGREEMENT_REVISION)),$(B0_SPEF),$(HANDOFF_SPEF)))
AGREEMENT_PERIOD := $(if $(filter eco,$(AGREEMENT_REVISION)),$(ECO_PERIOD_PS),$(CLK_PERIOD_PS))
AGREEMENT_INPUTS := $(AGREEMENT_DEF) $(AGREEMENT_SPEF)/SS.spef $(AGREEMENT_SPEF)/FF.spef $(FUNC_SDC) \
  flow/common.tcl flow/signoff_session.tcl flow/timer_compare.tcl
agreement_session = CLK_PERIOD_PS=$(AGREEMENT_PERIOD) AGREEMENT_CORNER=$(2) AGREEMENT_DEF=$(AGREEMENT_DEF) \
  AGREEMENT_SPEF_DIR=$(AGREEMENT_SPEF) AGREEMENT_ENDPOINTS=$(AGREEMENT_ENDPOINTS) AGREEMENT_OUT=$(1)

.PHONY: timer-agreement
timer-agreement: $(foreach corner,slow fast,$(AGREEMENT_DIR)/signoff/$(corner).done $(AGREEMENT_TEST)/$(corner).done)
	python3 scripts/compare_paths.py --reference $(AGREEMENT_DIR)/signoff --test $(AGREEMENT_TEST) \
	  --names setup_SS hold_SS setup_FF hold_FF --worst $(AGREEMENT_WORST) --bound-ps $(AGREEMENT_BOUND) \
	  --table $(AGREEMENT_TEST)/agreement.txt

$(AGREEMENT_DIR)/signoff/%.done: $(AGREEMENT_INPUTS)
	@mkdir -p $(dir $@)
	$(call agreement_session,$(dir $@),$*) POST_READ_TCL= AGREEMENT_TCL= $(TIMER) flow/timer_compare.tcl \
	  > $(dir $@)$*.log 2>&1 || { tail -20 $(dir $@)$*.log; exit 1; }
	touch $@

$(AGREEMENT_TEST)/%.done: $(AGREEMENT_INPUTS) $(AGREEMENT_HOOK)
	@mkdir -p $(dir $@)
	$(call agreement_session,$(dir $@),$*) AGREEMENT_TCL=$(AGREEMENT_HOOK) $(FLOW_TIMER) flow/timer_compare.tcl \
	  > $(dir $@)$*.log 2>&1 || { tail -20 $(dir $@)$*.log; exit 1; }
	touch $@
