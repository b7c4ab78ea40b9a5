# HOLD BUFFER REMOVAL
# Each hold buffer of a routed revision is timed without it, at the fast corner on
# sign-off's parasitics, in both modes. A buffer is still needed when some hold endpoint
# that it feeds would fall below zero. A first-order estimate decides the clear cases, and
# every buffer whose estimate is below REMOVAL_MARGIN_PS, with a sample above it, is taken
# out and timed again. The ECO revision: REMOVAL_REVISION=eco REMOVAL_DEF=build/eco/results/final.def
# REMOVAL_NETLIST=build/eco/results/final.v REMOVAL_SPEF=build/signoff/daisy_lfe_eco/parasitics
# REMOVAL_PERIOD_PS=892.9.
REMOVAL_REVISION ?= base
REMOVAL_DEF ?= $(RESULTS_DIR)/final.def
REMOVAL_NETLIST ?= $(RESULTS_DIR)/final.v
REMOVAL_SPEF ?= build/signoff/$(DESIGN_NAME)/parasitics
REMOVAL_PERIOD_PS ?= $(CLK_PERIOD_PS)
REMOVAL_STAGES ?= $(RESULTS_DIR)
REMOVAL_MODES ?= func shift
# Sign-off times hold at the slow corner too. On the released base each of the 188 buffers
# that it needs there is also needed at the fast corner (REMOVAL_CORNERS="FF SS").
REMOVAL_CORNERS ?= FF
REMOVAL_BASE := $(BUILD)/removal
REMOVAL_DIR := $(REMOVAL_BASE)/$(REMOVAL_REVISION)

# The estimate is meant to read low. On the base it read at most 2.3 ps above the exact
# re-time at the fast corner, and 5.9 ps at the slow one, on a path through the buffer.
REMOVAL_MARGIN_PS := 10
REMOVAL_SAMPLE := 100

# TIMER VIEWS
# OpenSTA passes no clock edge through a clock gate whose enable or SE is held at 1, so
# the registers behind it would go untimed in scan shift, where sign-off times them. The
# timer reads a copy of the views without the when condition of the gates' clock arc.
REMOVAL_PLATFORM := $(REMOVAL_BASE)/platform
$(REMOVAL_PLATFORM)/lib/NLDM/.done:
	@mkdir -p $(dir $@)
	ln -sfn $(PLATFORM_DIR)/lef $(REMOVAL_PLATFORM)/lef
	for lib in $(PLATFORM_DIR)/lib/NLDM/*; do ln -sf $$lib $(dir $@); done
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*.lib; do \
	  rm $(dir $@)$$(basename $$lib); \
	  sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $$lib > $(dir $@)$$(basename $$lib); done
	touch $@

REMOVAL_TIMER = $(PIN) openroad -threads $(THREADS) -no_init -exit flow/hold_removal.tcl
REMOVAL_ENV = PLATFORM_DIR=$(abspath $(REMOVAL_PLATFORM)) CLK_PERIOD_PS=$(REMOVAL_PERIOD_PS) \
  REMOVAL_DEF=$(abspath $(REMOVAL_DEF))

# A mode $(1) at a corner $(2): the estimate of every buffer, the buffers below the margin
# with their parasitics cut out, and their exact re-time.
define removal_mode
$(REMOVAL_DIR)/$(1)_$(2).estimate.tsv: $(REMOVAL_DEF) $(REMOVAL_SPEF)/$(2).spef constraints/$(DESIGN_NAME)_$(1).sdc \
  flow/common.tcl flow/hold_removal.tcl $(REMOVAL_PLATFORM)/lib/NLDM/.done
	@mkdir -p $(REMOVAL_DIR)
	$(REMOVAL_ENV) REMOVAL_MODE=$(1) REMOVAL_CORNER=$(2) REMOVAL_SPEF=$(abspath $(REMOVAL_SPEF))/$(2).spef \
	  REMOVAL_SDC=constraints/$(DESIGN_NAME)_$(1).sdc REMOVAL_OUT=$(REMOVAL_DIR)/$(1)_$(2) $(REMOVAL_TIMER) \
	  > $(REMOVAL_DIR)/$(1)_$(2).estimate.log 2>&1 || { tail -20 $(REMOVAL_DIR)/$(1)_$(2).estimate.log; exit 1; }

$(REMOVAL_DIR)/$(1)_$(2).candidates.tsv: $(REMOVAL_DIR)/$(1)_$(2).estimate.tsv scripts/hold_removal.py
	rm -rf $(REMOVAL_DIR)/$(1)_$(2).pieces
	$(PIN) python3 scripts/hold_removal.py prepare --estimate $$< --spef $(REMOVAL_SPEF)/$(2).spef \
	  --margin-ps $(REMOVAL_MARGIN_PS) --sample $(REMOVAL_SAMPLE) --pieces $(REMOVAL_DIR)/$(1)_$(2).pieces --out $$@

$(REMOVAL_DIR)/$(1)_$(2).exact.tsv: $(REMOVAL_DIR)/$(1)_$(2).candidates.tsv
	$(REMOVAL_ENV) REMOVAL_MODE=$(1) REMOVAL_CORNER=$(2) REMOVAL_SPEF=$(abspath $(REMOVAL_SPEF))/$(2).spef \
	  REMOVAL_SDC=constraints/$(DESIGN_NAME)_$(1).sdc REMOVAL_OUT=$(REMOVAL_DIR)/$(1)_$(2) REMOVAL_EXACT=$$< \
	  REMOVAL_PIECES=$(REMOVAL_DIR)/$(1)_$(2).pieces $(REMOVAL_TIMER) \
	  > $(REMOVAL_DIR)/$(1)_$(2).exact.log 2>&1 || { tail -20 $(REMOVAL_DIR)/$(1)_$(2).exact.log; exit 1; }
endef
$(foreach mode,$(REMOVAL_MODES),$(foreach corner,$(REMOVAL_CORNERS),$(eval $(call removal_mode,$(mode),$(corner)))))
REMOVAL_RUNS := $(foreach mode,$(REMOVAL_MODES),$(REMOVAL_CORNERS:%=$(mode)_%))
REMOVAL_TAG := $(shell echo $(REMOVAL_CORNERS) | tr ' ' _)

# The stage that added each buffer is read from the base's stage netlists, since the
# ECO revision only swaps thresholds.
.PHONY: hold-removal
hold-removal: $(REMOVAL_RUNS:%=$(REMOVAL_DIR)/%.exact.tsv)
	python3 scripts/hold_removal.py census $(foreach run,$(REMOVAL_RUNS),--mode \
	  $(run)=$(REMOVAL_DIR)/$(run).estimate.tsv,$(REMOVAL_DIR)/$(run).exact.tsv) \
	  --netlist $(REMOVAL_NETLIST) --stages $(foreach stage,cts grouted routed,$(REMOVAL_STAGES)/$(stage).v) \
	  --margin-ps $(REMOVAL_MARGIN_PS) --summary $(REMOVAL_DIR)/census_$(REMOVAL_TAG).txt \
	  --table $(REMOVAL_DIR)/census_$(REMOVAL_TAG).tsv $(if $(REMOVAL_EXPECT),--expect-needed $(REMOVAL_EXPECT))

# PLANTED CASE
# The routed base with one hold delay cell taken out, whose partner in the same chain
# (to a tag RAM write input) is not needed alone on the released layout but must be
# counted as needed once the first cell is gone. The census fails if it is not.
PLANTED_BUFFER := hold25535
PLANTED_NEEDED := hold36309
PLANTED_DESIGN := $(REMOVAL_BASE)/planted/design
.PHONY: hold-removal-planted
hold-removal-planted: $(REMOVAL_BASE)/base/func_FF.estimate.tsv
	$(PIN) python3 scripts/hold_removal.py bypass --estimate $< --def $(REMOVAL_DEF) --netlist $(REMOVAL_NETLIST) \
	  --spef FF=$(REMOVAL_SPEF)/FF.spef --buffer $(PLANTED_BUFFER) --out $(PLANTED_DESIGN)
	$(MAKE) --no-print-directory hold-removal REMOVAL_REVISION=planted REMOVAL_MODES=func REMOVAL_CORNERS=FF \
	  REMOVAL_DEF=$(PLANTED_DESIGN)/final.def REMOVAL_NETLIST=$(PLANTED_DESIGN)/final.v REMOVAL_SPEF=$(PLANTED_DESIGN) \
	  REMOVAL_EXPECT=$(PLANTED_NEEDED)
