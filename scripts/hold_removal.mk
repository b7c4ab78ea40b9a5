# HOLD BUFFER REMOVAL
# Each hold buffer of a routed revision is timed without it, and each delay cell that
# repair sized from a plain buffer is timed with that buffer back, at the fast corner on
# sign-off's parasitics, in both modes. A cell is still needed when some hold endpoint
# that it feeds would fall below its bar. A first-order estimate decides the clear cases
# among the hold buffers, and every buffer whose estimate is less than REMOVAL_MARGIN_PS
# above its bar, with a sample of the others, is taken out and timed again. Every delay
# cell is timed exactly. The ECO revision: REMOVAL_REVISION=eco
# REMOVAL_DEF=build/eco/results/final.def REMOVAL_NETLIST=build/eco/results/final.v
# REMOVAL_SPEF=build/signoff/daisy_lfe_eco/parasitics REMOVAL_PERIOD_PS=892.9.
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

# HOLD BARS
# The specification holds the ingress inputs to more than +7.4 ps of hold at FF, so every
# endpoint that these ports reach must keep that much at FF. Every other endpoint, and
# every endpoint at another corner, must stay at zero or above, since the constraints'
# 8 ps of hold uncertainty is already in the slack.
REMOVAL_INGRESS_PORTS := ing_valid[*] ing_key[*] ing_tag[*]
REMOVAL_INGRESS_BAR_PS := 7.4
removal_bar = $(if $(filter FF,$(1)),$(REMOVAL_INGRESS_BAR_PS),0)

# DELAY CELLS
# A delay cell whose name does not start with hold was sized by repair from a plain
# buffer, which the stage netlists show. One that was a delay cell from the start is
# judged against the smallest buffer that the flow's don't-use list leaves, of its own
# threshold.
REMOVAL_STAGE_NETLISTS := placed cts grouted routed
REMOVAL_PLAIN_BUFFER := BUFx2

# The estimate is meant to read low. On the base it read at most 2.3 ps above the exact
# re-time of a hold buffer at the fast corner, and 5.9 ps at the slow one, on a path
# through the buffer. A delay cell needs no new parasitics, so every one is timed exactly
# (the 2,086 of the base in about 40 s a mode), and its estimate is only checked. There it
# read at most 4.0 ps above the exact slack.
REMOVAL_MARGIN_PS := 10
REMOVAL_SAMPLE := 100

# At most this share of the hold buffers and delay cells together may be unneeded.
REMOVAL_MAX_UNNEEDED_PCT := 20

# A change of any of these times every cell again.
REMOVAL_SETTINGS := $(REMOVAL_PERIOD_PS) $(REMOVAL_INGRESS_PORTS) $(REMOVAL_INGRESS_BAR_PS) \
  $(REMOVAL_PLAIN_BUFFER) $(DONT_USE_CELLS) $(REMOVAL_MARGIN_PS) $(REMOVAL_SAMPLE)
$(REMOVAL_DIR)/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(REMOVAL_SETTINGS)' | cmp -s - $@ || echo '$(REMOVAL_SETTINGS)' > $@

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

# CELLS
# The hold buffers and delay cells of the revision's netlist, each with its change (taken
# out, or the plain buffer put back) and the stage that added or sized it.
$(REMOVAL_DIR)/cells.tsv: $(REMOVAL_NETLIST) $(REMOVAL_STAGE_NETLISTS:%=$(REMOVAL_STAGES)/%.v) \
  scripts/hold_removal.py $(REMOVAL_DIR)/settings.txt
	$(PIN) python3 scripts/hold_removal.py cells --netlist $(REMOVAL_NETLIST) \
	  --stages $(foreach stage,$(REMOVAL_STAGE_NETLISTS),$(stage)=$(REMOVAL_STAGES)/$(stage).v) \
	  --plain-buffer $(REMOVAL_PLAIN_BUFFER) --dont-use $(foreach pattern,$(DONT_USE_CELLS),'$(pattern)') --out $@

REMOVAL_TIMER = $(PIN) openroad -threads $(THREADS) -no_init -exit flow/hold_removal.tcl
REMOVAL_ENV = PLATFORM_DIR=$(abspath $(REMOVAL_PLATFORM)) CLK_PERIOD_PS=$(REMOVAL_PERIOD_PS) \
  REMOVAL_DEF=$(abspath $(REMOVAL_DEF)) REMOVAL_CELLS=$(REMOVAL_DIR)/cells.tsv \
  REMOVAL_INGRESS_PORTS='$(REMOVAL_INGRESS_PORTS)'

# A mode $(1) at a corner $(2): the estimate of every cell, the cells near their bar with
# their parasitics cut out, and their exact re-time.
define removal_mode
$(REMOVAL_DIR)/$(1)_$(2).estimate.tsv: $(REMOVAL_DEF) $(REMOVAL_SPEF)/$(2).spef constraints/$(DESIGN_NAME)_$(1).sdc \
  flow/common.tcl flow/hold_removal.tcl $(REMOVAL_PLATFORM)/lib/NLDM/.done $(REMOVAL_DIR)/cells.tsv
	@mkdir -p $(REMOVAL_DIR)
	$(REMOVAL_ENV) REMOVAL_MODE=$(1) REMOVAL_CORNER=$(2) REMOVAL_SPEF=$(abspath $(REMOVAL_SPEF))/$(2).spef \
	  REMOVAL_INGRESS_BAR_PS=$(call removal_bar,$(2)) \
	  REMOVAL_SDC=constraints/$(DESIGN_NAME)_$(1).sdc REMOVAL_OUT=$(REMOVAL_DIR)/$(1)_$(2) $(REMOVAL_TIMER) \
	  > $(REMOVAL_DIR)/$(1)_$(2).estimate.log 2>&1 || { tail -20 $(REMOVAL_DIR)/$(1)_$(2).estimate.log; exit 1; }

$(REMOVAL_DIR)/$(1)_$(2).candidates.tsv: $(REMOVAL_DIR)/$(1)_$(2).estimate.tsv scripts/hold_removal.py
	rm -rf $(REMOVAL_DIR)/$(1)_$(2).pieces
	$(PIN) python3 scripts/hold_removal.py prepare --estimate $$< --spef $(REMOVAL_SPEF)/$(2).spef \
	  --margin-ps $(REMOVAL_MARGIN_PS) --sample $(REMOVAL_SAMPLE) --every-delay-cell \
	  --pieces $(REMOVAL_DIR)/$(1)_$(2).pieces --out $$@

$(REMOVAL_DIR)/$(1)_$(2).exact.tsv: $(REMOVAL_DIR)/$(1)_$(2).candidates.tsv
	$(REMOVAL_ENV) REMOVAL_MODE=$(1) REMOVAL_CORNER=$(2) REMOVAL_SPEF=$(abspath $(REMOVAL_SPEF))/$(2).spef \
	  REMOVAL_INGRESS_BAR_PS=$(call removal_bar,$(2)) \
	  REMOVAL_SDC=constraints/$(DESIGN_NAME)_$(1).sdc REMOVAL_OUT=$(REMOVAL_DIR)/$(1)_$(2) REMOVAL_EXACT=$$< \
	  REMOVAL_PIECES=$(REMOVAL_DIR)/$(1)_$(2).pieces $(REMOVAL_TIMER) \
	  > $(REMOVAL_DIR)/$(1)_$(2).exact.log 2>&1 || { tail -20 $(REMOVAL_DIR)/$(1)_$(2).exact.log; exit 1; }
endef
$(foreach mode,$(REMOVAL_MODES),$(foreach corner,$(REMOVAL_CORNERS),$(eval $(call removal_mode,$(mode),$(corner)))))
REMOVAL_RUNS := $(foreach mode,$(REMOVAL_MODES),$(REMOVAL_CORNERS:%=$(mode)_%))
REMOVAL_TAG := $(shell echo $(REMOVAL_CORNERS) | tr ' ' _)

# The census writes its whole summary before it fails on the target or an expectation.
.PHONY: hold-removal
hold-removal: $(REMOVAL_RUNS:%=$(REMOVAL_DIR)/%.exact.tsv)
	$(PIN) python3 scripts/hold_removal.py census $(foreach run,$(REMOVAL_RUNS),--mode \
	  $(run)=$(REMOVAL_DIR)/$(run).estimate.tsv,$(REMOVAL_DIR)/$(run).exact.tsv) \
	  --cells $(REMOVAL_DIR)/cells.tsv --margin-ps $(REMOVAL_MARGIN_PS) \
	  --max-unneeded-pct $(REMOVAL_MAX_UNNEEDED_PCT) --summary $(REMOVAL_DIR)/census_$(REMOVAL_TAG).txt \
	  --table $(REMOVAL_DIR)/census_$(REMOVAL_TAG).tsv $(if $(REMOVAL_EXPECT),--expect-needed $(REMOVAL_EXPECT)) \
	  $(if $(REMOVAL_EXPECT_BAR),--expect-bar $(REMOVAL_EXPECT_BAR))

# PLANTED CASES
# A copy of the revision with one hold delay cell taken out, whose partner in the same
# chain (to a tag RAM write input) is not needed alone on the released layout but must be
# counted as needed once the first cell is gone. The copy keeps the port buffer of
# ing_key[126], a delay cell that the clock tree stage sized from an LVT BUFx2. With that
# buffer back, skid_key_q[62] of selector 1 is left at +3.3 ps on the released layout, so
# the census must count it as needed by the ingress bar alone. The copy is judged on these
# cells, not on the share of unneeded cells.
PLANTED_BUFFER := hold25535
PLANTED_NEEDED := hold36309
PLANTED_INGRESS := input19485
PLANTED_REVISION := $(REMOVAL_REVISION)_planted
PLANTED_DESIGN := $(REMOVAL_BASE)/$(PLANTED_REVISION)/design
.PHONY: hold-removal-planted
hold-removal-planted: $(REMOVAL_DIR)/func_FF.estimate.tsv
	$(PIN) python3 scripts/hold_removal.py bypass --estimate $< --def $(REMOVAL_DEF) --netlist $(REMOVAL_NETLIST) \
	  --spef FF=$(REMOVAL_SPEF)/FF.spef --buffer $(PLANTED_BUFFER) --out $(PLANTED_DESIGN)
	$(MAKE) --no-print-directory hold-removal REMOVAL_REVISION=$(PLANTED_REVISION) REMOVAL_MODES=func \
	  REMOVAL_CORNERS=FF REMOVAL_DEF=$(PLANTED_DESIGN)/final.def REMOVAL_NETLIST=$(PLANTED_DESIGN)/final.v \
	  REMOVAL_SPEF=$(PLANTED_DESIGN) REMOVAL_EXPECT=$(PLANTED_NEEDED) REMOVAL_EXPECT_BAR=$(PLANTED_INGRESS) \
	  REMOVAL_MAX_UNNEEDED_PCT=100
