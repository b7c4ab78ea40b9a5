include tools/tools.mk
include tb/bench.mk
.DEFAULT_GOAL := all

export DESIGN_NAME := daisy_lfe
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT := RVT LVT SLVT
export MACROS := fakeram_256x128 fakeram_256x64
export CLK_PERIOD_PS := 925.9
export THREADS

RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/daisy_lfe_func.sdc

BUILD := build/flow
SUMS := $(BUILD)/sums
SYNTH_DIR := $(BUILD)/synth
UNITS_DIR := $(BUILD)/units
export RESULTS_DIR := $(CURDIR)/$(BUILD)/results
export REPORTS_DIR := $(CURDIR)/$(BUILD)/reports
export NETLIST := $(CURDIR)/$(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE := $(CURDIR)/$(FUNC_SDC)
export FLOW_DIR := $(CURDIR)/flow

# FLOORPLAN
export FLOORPLAN_SETTINGS := $(CURDIR)/flow/floorplan.toml
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25

# SCAN
# The reset synchronizers stay plain flops, and no chain may end on the first stage of
# a synchronizer.
export SCAN_EXCLUDE := u_reset_sync.*
export SYNC_FIRST_STAGE := *.meta*
SCAN_CHAINS := 16

# PLACEMENT
export PLACE_DENSITY := 0.65
export MIN_ROUTING_LAYER := M2
export MIN_CLK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER := M7
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# NETLISTS
# Taps, fill and decaps have no function and stay out of each stage's netlist.
export PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# PICTURE
IMAGE_RESOLUTION := 0.25

.PHONY: all synth units floorplan pdn scan place image check-floorplan check-slack equiv early clean FORCE
all: place image check-floorplan

# INPUT SUMS
# A stage runs again when the content of its inputs changes, whatever their dates: each
# stage keeps a hash of its inputs and settings, rewritten only when that differs.
define input_sum
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

STAGE_SETTINGS := $(DESIGN_NAME) $(PLATFORM_DIR) $(ASAP7_USE_VT) $(MACROS) $(CLK_PERIOD_PS) \
  $(TOOL_VERSIONS) $(DONT_USE_CELLS) $(PHYSICAL_CELLS)

$(SUMS)/synth.sum: FORCE
	$(call input_sum,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES) $(STAGE_SETTINGS))

$(SUMS)/floorplan.sum: FORCE | $(NETLIST)
	$(call input_sum,$(NETLIST) $(FUNC_SDC) flow/common.tcl flow/floorplan.tcl flow/floorplan.py \
	  flow/pins.py flow/floorplan.toml $(POST_READ_TCL),$(STAGE_SETTINGS) $(TAP_CELL_NAME) $(TAP_DISTANCE))

$(SUMS)/pdn.sum: FORCE | $(RESULTS_DIR)/floorplan.odb
	$(call input_sum,$(RESULTS_DIR)/floorplan.def flow/common.tcl flow/pdn.tcl,$(STAGE_SETTINGS))

$(SUMS)/scan.sum: FORCE | $(RESULTS_DIR)/pdn.odb
	$(call input_sum,$(RESULTS_DIR)/pdn.def flow/common.tcl flow/scan.tcl,$(STAGE_SETTINGS) $(SCAN_EXCLUDE))

$(SUMS)/place.sum: FORCE | $(RESULTS_DIR)/scan.odb
	$(call input_sum,$(RESULTS_DIR)/scan.def $(FUNC_SDC) flow/common.tcl flow/place.tcl flow/stitch.tcl \
	  $(POST_READ_TCL) $(POST_PLACE_TCL),$(STAGE_SETTINGS) $(PLACE_DENSITY) $(SYNC_FIRST_STAGE) \
	  $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) TOP=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" \
	  SDC=$(FUNC_SDC) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# Cells and area of each unit, from a run that keeps the units apart. The layout takes
# the flat netlist of the rule above.
UNITS := lfe_ingress lfe_range_select lfe_selector lfe_arbiter lfe_request_xbar lfe_return_path \
  lfe_fill lfe_epoch lfe_regs lfe_regs_clk lfe_counters
units: $(UNITS_DIR)/cells.txt
$(UNITS_DIR)/cells.txt: $(SUMS)/synth.sum
	@mkdir -p $(UNITS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(UNITS_DIR) TOP=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" \
	  SDC=$(FUNC_SDC) KEEP_UNITS="$(UNITS)" $(SYNTH) > $(UNITS_DIR)/synth.log 2>&1 \
	  || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	@printf "%-18s %9s %9s %11s\n" unit instances cells "area um2"
	@awk '/^=== / { module = $$2 } \
	  / cells$$/ { cells[module] += $$1; area[module] += $$2 } \
	  /fakeram/ { cells[module] -= $$1; area[module] -= $$2 } \
	  /^ +[0-9]+ +- +lfe_/ { count[$$3] += $$1 } \
	  END { for (m in count) { unit = m; sub(/[$$].*/, "", unit); n[unit] += count[m]; \
	      c[unit] += count[m] * cells[m]; a[unit] += count[m] * area[m] } \
	    for (u in n) printf "%-18s %9d %9d %11.1f\n", u, n[u], c[u], a[u] }' \
	  $(UNITS_DIR)/cells.txt | sort

# LAYOUT
floorplan: $(RESULTS_DIR)/floorplan.odb
$(RESULTS_DIR)/floorplan.odb: $(SUMS)/floorplan.sum
	@mkdir -p $(BUILD)/logs
	$(PNR) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^pins:" $(BUILD)/logs/floorplan.log

pdn: $(RESULTS_DIR)/pdn.odb
$(RESULTS_DIR)/pdn.odb: $(SUMS)/pdn.sum
	$(PNR) flow/pdn.tcl > $(BUILD)/logs/pdn.log 2>&1 || { tail -20 $(BUILD)/logs/pdn.log; exit 1; }

scan: $(RESULTS_DIR)/scan.odb
$(RESULTS_DIR)/scan.odb: $(SUMS)/scan.sum
	$(PNR) flow/scan.tcl > $(BUILD)/logs/scan.log 2>&1 || { tail -20 $(BUILD)/logs/scan.log; exit 1; }
	@grep -h "^scan:" $(BUILD)/logs/scan.log

place: $(RESULTS_DIR)/placed.odb
$(RESULTS_DIR)/placed.odb: $(SUMS)/place.sum
	$(PNR) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -20 $(BUILD)/logs/place.log; exit 1; }
	@grep -h "^stitch:" $(BUILD)/logs/place.log
	@cat $(REPORTS_DIR)/placed.slack.txt $(REPORTS_DIR)/placed.vt.txt

# PICTURE
image: $(REPORTS_DIR)/placed.png
$(REPORTS_DIR)/placed.png: $(RESULTS_DIR)/placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/placed.def IMAGE_FILE=$@ \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/image.log; exit 1; }

# CHECKS
check-floorplan: $(RESULTS_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings flow/floorplan.toml --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(RESULTS_DIR)/floorplan.def --placed $(RESULTS_DIR)/placed.def \
	  --scan-exclude '$(SCAN_EXCLUDE)' --first-stage '$(SYNC_FIRST_STAGE)' --chains $(SCAN_CHAINS) \
	  --routing-layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# The last stage reached is the furthest one whose result is newer than that of the
# stage before it, so the results of an older run never count.
LAYOUT_STAGES := placed cts grouted routed final
LAST_STAGE = $(shell last=placed; for stage in $(wordlist 2,9,$(LAYOUT_STAGES)); do \
  [ $(RESULTS_DIR)/$$stage.odb -nt $(RESULTS_DIR)/$$last.odb ] || break; last=$$stage; done; echo $$last)

check-slack: $(RESULTS_DIR)/placed.odb
	python3 scripts/check_slack.py --reports $(REPORTS_DIR) --stage $(LAST_STAGE) --pending signoff/pending

# EQUIVALENCE
# The last netlist of the flow against the RTL. The RAMs are compared at their pins,
# scan is held off, and the scan outputs are left out of both designs.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET := 300

equiv: $(RESULTS_DIR)/placed.odb
	$(EQUIV) --top $(DESIGN_NAME) --netlist $(RESULTS_DIR)/$(LAST_STAGE).v --stages $(SYNTH_DIR)/stages \
	  --run $(EQUIV_DIR) --platform $(PLATFORM_DIR) --macros $(MACROS) --clocks clk hclk \
	  --resets rst_n=0 hresetn=0 --constants scan_en=0 test_mode=0 --remove-outputs scan_out \
	  --budget $(EQUIV_BUDGET) --threads $(THREADS) $(RTL_FILES)

early: $(RESULTS_DIR)/placed.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/results/placed.def

clean:
	rm -rf $(BUILD)

FORCE:
