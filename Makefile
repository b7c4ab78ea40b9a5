include tb/bench.mk
.DEFAULT_GOAL := all

export DESIGN_NAME := daisy_lfe
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT := RVT LVT SLVT
export MACROS := fakeram_256x128 fakeram_256x64

RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/daisy_lfe_func.sdc

# REVISIONS
# The base runs clk at 925.9 ps. Revision B0 (REVISION=b0) lays the base's synthesized
# netlist out again at 892.9 ps in a build folder of its own, with its own clock tree
# and spare cells. Its settings follow those of the base, stage by stage.
REVISION ?= base
ifeq ($(REVISION),base)
export CLK_PERIOD_PS := 925.9
BUILD := build/flow
else ifeq ($(REVISION),b0)
export CLK_PERIOD_PS := 892.9
BUILD := build/b0
# Repairs and reports time the inputs of a gate one by one, as sign-off does.
TIMER_INPUTS := separate
else
$(error REVISION is base or b0)
endif
include tools/tools.mk
export THREADS

SUMS := $(BUILD)/sums
SYNTH_DIR := build/flow/synth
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
# Width of the fences that hold each selector's ingress registers at the west edge.
export INGRESS_FENCE_WIDTH := 10
export MIN_ROUTING_LAYER := M2
export MIN_CLK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER := M7
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
# The kit's hold-delay cells fall under the *xp* pattern above. The layout frees them, so
# that a hold fix is one delay cell rather than a chain of plain buffers.
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# CLOCK TREE
# From the tree on, hold is timed at the fast corner beside the slow one.
export CORNERS := slow fast
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE := 32
export CTS_MAX_SKEW := 15
# Sign-off allows 60 ps of clock slew at registers at the typical corner, which is
# about 70 ps at the slow one where the tree is built.
export CTS_MAX_SLEW := 70
# The tree builds its leads at the slow corner. A first tree assumes this ratio of slow
# to fast insertion delay, and a second one corrects it when the RAM lead at the fast
# corner is further than the tolerance from its aim.
export CTS_SLOW_OVER_FAST := 1.6
export CTS_LEAD_TOLERANCE := 5
export RAM_CLOCK_PIN := clk
export RAM_HOLD_COVER := 0.99
export RAM_SETUP_KEEP := 20
# Port registers are built at the mean arrival that the port budgets count from. An
# early lead buys input hold with ingress setup, which the ECO clock takes 11.6 ps of.
export INPUT_REGISTER_LEAD := 0
# The flow's timer reads hold as sign-off does, so hold repair aims at zero.
export HOLD_MARGIN := 0
# Hold margin of the repair at global route alone, empty for HOLD_MARGIN. At a margin of
# zero the router's repair there also pads ends that already meet hold (nearly all under
# 10 ps and half of those up to 20 ps), and a margin just below zero, such as -0.1, leaves
# them as they are.
export GROUTE_HOLD_MARGIN ?=
# Every repair keeps the 33 ps between the base and the ECO clock in hand, since the ECO
# may touch only 6% of the instances and none of the clock tree.
export SETUP_MARGIN := 33

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router. M2 and
# M3 keep more for pin access. At the platform's flat quarter, the mid channel's
# horizontal traffic overfilled 4,600 gcell edges and clock nets there ran three times
# their length; with these, 210 edges.
export ROUTING_ADJUSTMENT := M2-M3 0.3 M4-M7 0.1

# Rounds of timing repair on the routed design, each routed again.
export ROUTED_REPAIR_ROUNDS := 6

# Rows are filled after routing, decaps first, each with cells of its own threshold.
export FILL_CELLS := $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# The detailed route starts only when the global route passes the slack check, or its
# misses stand in the pending list.
PENDING := signoff/pending

# The base's tree stage reads the placed design.
CTS_FROM := placed
CTS_SCRIPT := flow/cts.tcl
CTS_SCAN_SCRIPT := flow/restitch.tcl

# REVISION B0
# B0 has no later clock to keep slack for. Its repairs aim at 25 ps, because the hold
# cells that the ingress inputs take once the tree stands cost their setup, and these
# are the tightest paths of the design.
ifeq ($(REVISION),b0)
export SETUP_MARGIN := 25

# SPARE CELLS
# Groups of spare cells for changes in metal alone, placed after global placement so
# that every register has a group within the reach. The kit has no mux cell, so the AO22
# with one of the group's inverters on its select stands for one.
SPARES_STAGE := spares
export SPARE_GROUP := INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
export SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_R
export SPARE_REACH_UM := 20
# The spare flops stay off the scan chains until a change in metal uses one, so the
# scan checks pass them by name.
SPARE_SCAN_EXCLUDE := spare_*

# CLOCK TREE
# B0's own tree: a trunk from the pin to a hub at the middle of the die, and the builder
# below it with large buffers and clusters. The derivation is in the specification
# (Revision B0, B0's tree).
CTS_FROM := spares
CTS_SCRIPT := flow/cts_b0.tcl
CTS_SCAN_SCRIPT := flow/restitch_b0.tcl
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_TRUNK_BUFFER := BUFx24_ASAP7_75t_SL
export CTS_TRUNK_STAGES := 1
export CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE := 64
export CTS_CLUSTER_DIAMETER := 40
export CTS_BUFFER_DISTANCE := 155
# With a skew limit of 15 ps the builder held 41 ps of the tree back as a reserve and
# delayed every sink by it. A limit of 40 ps stays within the port registers' 5% of the
# period about the mean and the clock check's 60 ps.
export CTS_MAX_SKEW := 40
export CTS_TRUNK_LAYERS := M5:M7
# The tree's inner nets keep off M4, whose pitch and resistance suit the short signal
# wires, while its leaf nets route as signals do.
export MIN_CLK_ROUTING_LAYER := M5

# PORT BUFFERS
# An input port whose nearest cell stands farther than this from its pin gets a buffer
# at the pin once the tree stands. The ingress ports' cells stand beside their fences,
# up to 22 um away.
export PORT_BUFFER_REACH_UM := 25
export PORT_BUFFER_CELL := BUFx4_ASAP7_75t_R
CTS_OWN_SETTINGS := $(CTS_TRUNK_BUFFER) $(CTS_TRUNK_STAGES) $(CTS_TRUNK_LAYERS) $(CTS_CLUSTER_DIAMETER) \
  $(CTS_BUFFER_DISTANCE) $(PORT_BUFFER_REACH_UM) $(PORT_BUFFER_CELL)

# INGRESS HOLD
# The ingress registers are repaired to this much hold above the others, the hand-off's
# bar of 7.4 ps rounded up. The routed rounds add the timer margin below to it.
export INGRESS_HOLD_MARGIN := 8
export POST_READ_TCL := $(CURDIR)/tools/hooks/post_read_b0.tcl
POST_READ_SOURCES := flow/ingress_hold.tcl
POST_READ_SETTINGS := $(INGRESS_HOLD_MARGIN)

# HOLD CENSUS
# B0's census times its own layout on its own sign-off parasitics.
REMOVAL_REVISION := b0
REMOVAL_SPEF := build/signoff/$(DESIGN_NAME)_b0/parasitics

# HOLD REPAIR ON THE ROUTED LAYOUT
# Hold is repaired once, by the routed rounds on extracted wires, since most buffers that
# the earlier repairs put in on estimated wires were not needed once routed. At a margin
# of zero the repair also pads ends that already meet hold, and a margin just below zero
# leaves them alone. The routed rounds then read every clock with 3 ps more hold
# uncertainty, because on the routed layout sign-off read up to 2.4 ps less hold than the
# router's timer. The delay cells serve hold repair alone, or placement and setup repair
# take them as small buffers.
export HOLD_REPAIR_STAGES := routed
export HOLD_MARGIN := -0.1
HOLD_TIMER_MARGIN := 3
export DELAY_CELLS_FOR_HOLD := 1
endif

ifeq ($(REVISION),b0)
$(SUMS)/route.sum $(RESULTS_DIR)/routed.odb: private export HOLD_TIMER_MARGIN := $(HOLD_TIMER_MARGIN)
endif

# GDS
# The RAMs come with no layout and stay black boxes.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# NETLISTS
# Taps, fill and decaps have no function and stay out of each stage's netlist.
export PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# PICTURE
IMAGE_RESOLUTION := 0.25

.PHONY: all synth units floorplan pdn scan place cts groute route image check-floorplan check-slack check-vt \
  check-clocks equiv early signoff clean FORCE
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
  $(TOOL_VERSIONS) $(DONT_USE_CELLS) $(HOLD_CELLS) $(PHYSICAL_CELLS) $(DELAY_CELLS_FOR_HOLD) $(HOLD_REPAIR_STAGES)

$(SUMS)/synth.sum: FORCE
	$(call input_sum,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES) $(STAGE_SETTINGS))

$(SUMS)/floorplan.sum: FORCE | $(NETLIST)
	$(call input_sum,$(NETLIST) $(FUNC_SDC) flow/common.tcl flow/floorplan.tcl flow/floorplan.py \
	  flow/pins.py flow/floorplan.toml $(POST_READ_TCL) $(POST_READ_SOURCES),$(STAGE_SETTINGS) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(POST_READ_SETTINGS))

$(SUMS)/pdn.sum: FORCE | $(RESULTS_DIR)/floorplan.odb
	$(call input_sum,$(RESULTS_DIR)/floorplan.def flow/common.tcl flow/pdn.tcl,$(STAGE_SETTINGS))

$(SUMS)/scan.sum: FORCE | $(RESULTS_DIR)/pdn.odb
	$(call input_sum,$(RESULTS_DIR)/pdn.def flow/common.tcl flow/scan.tcl,$(STAGE_SETTINGS) $(SCAN_EXCLUDE))

$(SUMS)/place.sum: FORCE | $(RESULTS_DIR)/scan.odb
	$(call input_sum,$(RESULTS_DIR)/scan.def $(FUNC_SDC) flow/common.tcl flow/place.tcl flow/stitch.tcl \
	  $(POST_READ_TCL) $(POST_READ_SOURCES) $(POST_PLACE_TCL),$(STAGE_SETTINGS) $(PLACE_DENSITY) $(INGRESS_FENCE_WIDTH) $(SYNC_FIRST_STAGE) \
	  $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_MARGIN) $(POST_READ_SETTINGS))

$(SUMS)/spares.sum: FORCE | $(RESULTS_DIR)/placed.odb
	$(call input_sum,$(RESULTS_DIR)/placed.def flow/common.tcl flow/spares.tcl,$(STAGE_SETTINGS) \
	  $(SPARE_GROUP) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_REACH_UM))

$(SUMS)/cts.sum: FORCE | $(RESULTS_DIR)/$(CTS_FROM).odb
	$(call input_sum,$(RESULTS_DIR)/$(CTS_FROM).def $(FUNC_SDC) flow/common.tcl $(CTS_SCRIPT) flow/clock_report.tcl \
	  $(CTS_SCAN_SCRIPT) $(RESULTS_DIR)/floorplan_plan.json $(POST_READ_TCL) $(POST_READ_SOURCES) $(POST_CTS_TCL),$(STAGE_SETTINGS) \
	  $(CORNERS) $(CTS_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) \
	  $(CTS_MAX_SLEW) $(CTS_SLOW_OVER_FAST) $(CTS_LEAD_TOLERANCE) $(RAM_CLOCK_PIN) $(RAM_HOLD_COVER) \
	  $(RAM_SETUP_KEEP) $(INPUT_REGISTER_LEAD) $(HOLD_MARGIN) $(SETUP_MARGIN) $(SYNC_FIRST_STAGE) $(CTS_OWN_SETTINGS) $(POST_READ_SETTINGS))

$(SUMS)/groute.sum: FORCE | $(RESULTS_DIR)/cts.odb
	$(call input_sum,$(RESULTS_DIR)/cts.def $(FUNC_SDC) flow/common.tcl flow/groute.tcl flow/clock_report.tcl \
	  $(POST_READ_TCL) $(POST_READ_SOURCES),$(STAGE_SETTINGS) $(CORNERS) $(CTS_WIRE_LAYER) $(HOLD_MARGIN) $(GROUTE_HOLD_MARGIN) $(SETUP_MARGIN) \
	  $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(POST_READ_SETTINGS))

$(SUMS)/route.sum: FORCE | $(RESULTS_DIR)/grouted.odb
	$(call input_sum,$(RESULTS_DIR)/grouted.def $(FUNC_SDC) flow/common.tcl flow/route.tcl flow/clock_report.tcl \
	  $(POST_READ_TCL) $(POST_READ_SOURCES),$(STAGE_SETTINGS) $(CORNERS) $(CTS_WIRE_LAYER) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) \
	  $(MAX_ROUTING_LAYER) $(HOLD_MARGIN) $(SETUP_MARGIN) $(ROUTED_REPAIR_ROUNDS) $(POST_READ_SETTINGS) $(HOLD_TIMER_MARGIN))

$(SUMS)/final.sum: FORCE | $(RESULTS_DIR)/routed.odb
	$(call input_sum,$(RESULTS_DIR)/routed.def $(FUNC_SDC) flow/common.tcl flow/final.tcl flow/clock_report.tcl \
	  $(POST_READ_TCL) $(POST_READ_SOURCES),$(STAGE_SETTINGS) $(CORNERS) $(CTS_WIRE_LAYER) $(FILL_CELLS) $(POST_READ_SETTINGS))

# SYNTHESIS
# B0 takes the base's netlist as it stands, since synthesis at its own clock would give
# another one.
synth: $(NETLIST)
ifeq ($(REVISION),b0)
$(NETLIST):
	$(MAKE) --no-print-directory REVISION=base synth
else
$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) TOP=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" \
	  SDC=$(FUNC_SDC) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
endif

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

spares: $(RESULTS_DIR)/spares.odb
$(RESULTS_DIR)/spares.odb: $(SUMS)/spares.sum
	$(PNR) flow/spares.tcl > $(BUILD)/logs/spares.log 2>&1 || { tail -20 $(BUILD)/logs/spares.log; exit 1; }
	@sha256sum < $(RESULTS_DIR)/placed.def > $(RESULTS_DIR)/spares.from
	@grep -h "^spares:" $(BUILD)/logs/spares.log

cts: $(RESULTS_DIR)/cts.odb
$(RESULTS_DIR)/cts.odb: $(SUMS)/cts.sum
	$(PNR) $(CTS_SCRIPT) > $(BUILD)/logs/cts.log 2>&1 || { tail -20 $(BUILD)/logs/cts.log; exit 1; }
	@sha256sum < $(RESULTS_DIR)/$(CTS_FROM).def > $(RESULTS_DIR)/cts.from
	@grep -h "^cts:\|^restitch:" $(BUILD)/logs/cts.log
	@cat $(REPORTS_DIR)/cts.figures.txt $(REPORTS_DIR)/cts.clock.txt

groute: $(RESULTS_DIR)/grouted.odb
comma := ,
$(RESULTS_DIR)/grouted.odb: $(SUMS)/groute.sum
	@echo "groute: hold repair $(if $(and $(HOLD_REPAIR_STAGES),$(if $(filter groute,$(HOLD_REPAIR_STAGES)),,none)),none$(comma) left to $(HOLD_REPAIR_STAGES),margin $(or $(GROUTE_HOLD_MARGIN),$(HOLD_MARGIN)) ps)"
	$(PNR) flow/groute.tcl > $(BUILD)/logs/groute.log 2>&1 || { tail -20 $(BUILD)/logs/groute.log; exit 1; }
	@sha256sum < $(RESULTS_DIR)/cts.def > $(RESULTS_DIR)/grouted.from
	@cat $(REPORTS_DIR)/grouted.figures.txt

route: $(RESULTS_DIR)/final.gds $(REPORTS_DIR)/final.png $(REPORTS_DIR)/final_units.png
$(RESULTS_DIR)/routed.odb: $(SUMS)/route.sum
	python3 scripts/check_slack.py --reports $(REPORTS_DIR) --stage grouted --pending $(PENDING) \
	  $(if $(HOLD_REPAIR_STAGES),--hold-from $(firstword $(HOLD_REPAIR_STAGES)))
	$(PNR) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -20 $(BUILD)/logs/route.log; exit 1; }
	@sha256sum < $(RESULTS_DIR)/grouted.def > $(RESULTS_DIR)/routed.from
	@cat $(REPORTS_DIR)/routed.figures.txt

$(RESULTS_DIR)/final.odb: $(SUMS)/final.sum
	$(PNR) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || { tail -20 $(BUILD)/logs/final.log; exit 1; }
	@sha256sum < $(RESULTS_DIR)/routed.def > $(RESULTS_DIR)/final.from
	@cat $(REPORTS_DIR)/final.figures.txt $(REPORTS_DIR)/final.clock.txt

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb flow/gds.py
	$(PIN) python3 flow/gds.py --def $(RESULTS_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --blackbox $(MACROS) --out $@

$(REPORTS_DIR)/final.png: $(RESULTS_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/final.def IMAGE_FILE=$@ \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/final_image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/final_image.log; exit 1; }

# Cells coloured by unit, with the RAMs, the mid channel and the ports.
$(REPORTS_DIR)/final_units.png: $(RESULTS_DIR)/final.odb flow/units_image.py
	$(PIN) python3 flow/units_image.py --def $(RESULTS_DIR)/final.def --plan $(RESULTS_DIR)/floorplan_plan.json \
	  --lef $(CELL_LEFS) --out $@

# PICTURE
image: $(REPORTS_DIR)/placed.png
$(REPORTS_DIR)/placed.png: $(RESULTS_DIR)/placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/placed.def IMAGE_FILE=$@ \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/image.log; exit 1; }

# CHECKS
# The last stage reached is checked, since the tree stage orders the scan chains anew.
check-floorplan: $(RESULTS_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings flow/floorplan.toml --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(RESULTS_DIR)/floorplan.def --placed $(RESULTS_DIR)/$(LAST_STAGE).def \
	  --scan-exclude '$(SCAN_EXCLUDE)' $(SPARE_SCAN_EXCLUDE:%='%') --first-stage '$(SYNC_FIRST_STAGE)' \
	  --chains $(SCAN_CHAINS) --routing-layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# The scan chains of the last stage traced from port to port, with their clock leaf
# changes and wire. The spare flops stay off the chains.
.PHONY: check-scan-order
check-scan-order: $(RESULTS_DIR)/placed.odb
	python3 scripts/check_scan_order.py --def $(RESULTS_DIR)/$(LAST_STAGE).def --chains $(SCAN_CHAINS) \
	  --first-stage '$(SYNC_FIRST_STAGE)' $(SPARE_SCAN_EXCLUDE:%=--spare '%')

# The floorplan check on a copy of the spared design in which one spare flop has lost
# its spare name. It must fail on the scan flops and on nothing else.
SPARES_PLANTED := $(BUILD)/spares_planted
.PHONY: check-floorplan-spares-planted spares-list
check-floorplan-spares-planted: $(RESULTS_DIR)/spares.odb
	@mkdir -p $(SPARES_PLANTED)
	python3 scripts/plant_spare.py --def $(RESULTS_DIR)/spares.def --pattern '$(SPARE_SCAN_EXCLUDE)' \
	  --out $(SPARES_PLANTED)/spares.def
	python3 scripts/check_floorplan.py --settings flow/floorplan.toml --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(RESULTS_DIR)/floorplan.def --placed $(SPARES_PLANTED)/spares.def \
	  --scan-exclude '$(SCAN_EXCLUDE)' '$(SPARE_SCAN_EXCLUDE)' --first-stage '$(SYNC_FIRST_STAGE)' \
	  --chains $(SCAN_CHAINS) --routing-layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  > $(SPARES_PLANTED)/check.log; cat $(SPARES_PLANTED)/check.log; \
	  grep -q "^FAIL scan flops:" $(SPARES_PLANTED)/check.log \
	  && [ "$$(grep -c '^FAIL [a-z]' $(SPARES_PLANTED)/check.log)" = 1 ] \
	  || { echo "$@: the renamed spare flop was not found"; exit 1; }

# The hand-off list of the spares, whose every group must hold the whole mix.
SPARE_MIX = $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_GROUP)
spares-list: $(RESULTS_DIR)/final.odb
	@mkdir -p $(BUILD)/handoff
	python3 scripts/spares_list.py $(RESULTS_DIR)/final.def --mix $(SPARE_MIX) \
	  --out $(BUILD)/handoff/$(DESIGN_NAME)_spares.tsv

# The last stage reached is the furthest one that was built from the present result of
# the stage before it: each stage after placement keeps the hash of the DEF it read.
LAYOUT_STAGES := placed $(SPARES_STAGE) cts grouted routed final
LAST_STAGE = $(shell last=placed; for stage in $(wordlist 2,9,$(LAYOUT_STAGES)); do \
  [ -f $(RESULTS_DIR)/$$stage.from ] && sha256sum < $(RESULTS_DIR)/$$last.def | cmp -s - $(RESULTS_DIR)/$$stage.from \
  || break; last=$$stage; done; echo $$last)

check-slack: $(RESULTS_DIR)/placed.odb
	python3 scripts/check_slack.py --reports $(REPORTS_DIR) --stage $(LAST_STAGE) --pending $(PENDING)

# The specification caps SLVT at 35% of the cells. Taps, fill and decaps are not counted.
MAX_SLVT_PCT := 35
check-vt: $(RESULTS_DIR)/placed.odb
	python3 scripts/check_vt.py $(RESULTS_DIR)/$(LAST_STAGE).def --max-slvt-pct $(MAX_SLVT_PCT) \
	  --physical $(PHYSICAL_CELLS)

# The clock tree's own aims: skew and insertion delay over every register and RAM of a
# clock, and the RAM clocks close to their drivers.
CLOCK_MAX_SKEW := 60
CLOCK_MAX_INSERTION := $(if $(filter b0,$(REVISION)),330,420)
RAM_LEAD_RANGE := -10 50
check-clocks: $(RESULTS_DIR)/placed.odb
	@test "$(LAST_STAGE)" != placed || { echo "check-clocks: no clock tree has been built"; exit 1; }
	python3 scripts/check_clocks.py $(REPORTS_DIR)/$(LAST_STAGE).clock.txt --max-skew-ps $(CLOCK_MAX_SKEW) \
	  --max-insertion-ps $(CLOCK_MAX_INSERTION) --ram-lead-ps $(RAM_LEAD_RANGE)

# HOLD CENSUS
# The hold buffers of the last stage by class of path, binding corner and the stage that
# added them, timed on the parasitics of the last sign-off run.
CENSUS_DIR := $(BUILD)/census
CENSUS_SPEF ?= build/signoff/$(DESIGN_NAME)/parasitics
.PHONY: hold-census
hold-census: $(RESULTS_DIR)/placed.odb
	@mkdir -p $(CENSUS_DIR)
	CENSUS_DEF=$(RESULTS_DIR)/$(LAST_STAGE).def CENSUS_FILE=$(CENSUS_DIR)/hold.tsv \
	  CENSUS_SPEF="slow $(CENSUS_SPEF)/SS.spef fast $(CENSUS_SPEF)/FF.spef" \
	  $(PIN) openroad -no_init -exit flow/hold_census.tcl > $(CENSUS_DIR)/census.log 2>&1 \
	  || { tail -20 $(CENSUS_DIR)/census.log; exit 1; }
	python3 scripts/hold_census.py $(CENSUS_DIR)/hold.tsv \
	  --stages $(foreach stage,cts grouted routed,$(stage)=$(RESULTS_DIR)/$(stage).v)

# EQUIVALENCE
# The last netlist of the flow against the RTL. The RAMs are compared at their pins,
# scan is held off, and the scan outputs are left out of both designs.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET := 300

EQUIV_ARGS = --top $(DESIGN_NAME) --stages $(SYNTH_DIR)/stages --platform $(PLATFORM_DIR) --macros $(MACROS) \
  --clocks clk hclk --resets rst_n=0 hresetn=0 --constants scan_en=0 test_mode=0 --remove-outputs scan_out \
  --budget $(EQUIV_BUDGET) --threads $(THREADS) $(RTL_FILES)

equiv: $(RESULTS_DIR)/placed.odb
	$(EQUIV) --netlist $(RESULTS_DIR)/$(LAST_STAGE).v --run $(EQUIV_DIR) $(EQUIV_ARGS)

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)$(if $(filter b0,$(REVISION)),_b0).toml
early: $(RESULTS_DIR)/$(CTS_FROM).odb
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/results/$(CTS_FROM).def

# ECO REVISION
# The second stepping runs clk at 892.9 ps. A round times the database before it on that
# database's sign-off parasitics, moves the cells of the failing paths one threshold
# faster and writes its own database. Thresholds share a footprint, so no cell moves and
# no wire changes. Round 1 starts from the routed base; a later round is given the
# round before it and that round's sign-off parasitics.
ECO_PERIOD_PS := 892.9
ECO_ROUND ?= 1
ECO_FROM ?= $(RESULTS_DIR)/final.odb
ECO_FROM_DEF ?= $(RESULTS_DIR)/final.def
ECO_SPEF ?= build/signoff/$(DESIGN_NAME)/parasitics
ECO_BUILD := $(dir $(BUILD))eco
ECO_DIR := $(ECO_BUILD)/round$(ECO_ROUND)
ECO_RESULTS := $(ECO_BUILD)/results
# Cells on a fast-corner hold path with less slack than this are left as they are.
ECO_HOLD_KEEP := 10
# A round takes on every endpoint under this setup slack, about 1% of the period, so that
# the revision does not stand on paths that meet by a picosecond or two.
ECO_SETUP_TARGET := 10
MAX_TOUCHED_PCT := 6

.PHONY: eco check-eco
eco: $(ECO_RESULTS)/final.gds

# A round runs again when the content of its database, its parasitics, its scripts or its
# settings changes.
$(ECO_DIR)/inputs.sum: FORCE | $(ECO_FROM)
	$(call input_sum,$(ECO_FROM_DEF) $(RESULTS_DIR)/final.def $(ECO_SPEF)/SS.spef $(ECO_SPEF)/FF.spef $(FUNC_SDC) \
	  flow/common.tcl flow/signoff_session.tcl flow/explore_timing.tcl scripts/eco_choose.py,$(STAGE_SETTINGS) $(ECO_PERIOD_PS) \
	  $(ECO_SETUP_TARGET) $(ECO_HOLD_KEEP) $(MAX_TOUCHED_PCT) $(MAX_SLVT_PCT))

$(ECO_DIR)/round.sum: FORCE | $(ECO_DIR)/edits.tsv
	$(call input_sum,$(ECO_DIR)/edits.tsv $(ECO_FROM_DEF) $(FUNC_SDC) flow/common.tcl flow/eco_round.tcl flow/gds.py,\
	  $(STAGE_SETTINGS) $(ECO_PERIOD_PS))

$(ECO_DIR)/edits.tsv: $(ECO_DIR)/inputs.sum
	@mkdir -p $(ECO_DIR)/timing
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) EXPLORE_DEF=$(ECO_FROM_DEF) EXPLORE_SPEF_DIR=$(ECO_SPEF) \
	  EXPLORE_OUT=$(ECO_DIR)/timing EXPLORE_CHECK=setup EXPLORE_CORNER=slow EXPLORE_SLACK_PS=$(ECO_SETUP_TARGET) \
	  $(PIN) openroad -no_init -exit flow/explore_timing.tcl > $(ECO_DIR)/setup.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/setup.log; exit 1; }
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) EXPLORE_DEF=$(ECO_FROM_DEF) EXPLORE_SPEF_DIR=$(ECO_SPEF) \
	  EXPLORE_OUT=$(ECO_DIR)/timing EXPLORE_CHECK=hold EXPLORE_CORNER=fast EXPLORE_SLACK_PS=$(ECO_HOLD_KEEP) \
	  $(PIN) openroad -no_init -exit flow/explore_timing.tcl > $(ECO_DIR)/hold.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/hold.log; exit 1; }
	python3 scripts/eco_choose.py --setup $(ECO_DIR)/timing/setup_SS_$(ECO_PERIOD_PS).endpoints.tsv \
	  --hold $(ECO_DIR)/timing/hold_FF_$(ECO_PERIOD_PS).endpoints.tsv --def $(ECO_FROM_DEF) \
	  --base-def $(RESULTS_DIR)/final.def --setup-target-ps $(ECO_SETUP_TARGET) --hold-keep-ps $(ECO_HOLD_KEEP) \
	  --max-touched-pct $(MAX_TOUCHED_PCT) \
	  --max-slvt-pct $(MAX_SLVT_PCT) --out $@

$(ECO_RESULTS)/final.gds: $(ECO_DIR)/round.sum
	@mkdir -p $(ECO_RESULTS)
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_FROM=$(abspath $(ECO_FROM)) ECO_EDITS=$(abspath $(ECO_DIR)/edits.tsv) \
	  RESULTS_DIR=$(abspath $(ECO_DIR)/results) REPORTS_DIR=$(abspath $(ECO_DIR)/reports) \
	  $(PNR) flow/eco_round.tcl > $(ECO_DIR)/round.log 2>&1 || { tail -20 $(ECO_DIR)/round.log; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/round.log
	@cat $(ECO_DIR)/reports/final.figures.txt
	$(PIN) python3 flow/gds.py --def $(ECO_DIR)/results/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --blackbox $(MACROS) --out $(ECO_DIR)/results/final.gds
	cp $(addprefix $(ECO_DIR)/results/final.,odb def v) $(ECO_RESULTS)/
	cp $(ECO_DIR)/results/final.gds $@

# The flow's own extraction of the routed base, for a round run where sign-off has not
# run (in CI). Its via resistances are the technology LEF's, not sign-off's.
FLOW_PARASITICS := $(BUILD)/parasitics
.PHONY: flow-parasitics
flow-parasitics: $(FLOW_PARASITICS)/SS.spef
$(FLOW_PARASITICS)/SS.spef: $(RESULTS_DIR)/final.odb flow/parasitics.tcl
	PARASITICS_DIR=$(abspath $(FLOW_PARASITICS)) $(PNR) flow/parasitics.tcl > $(BUILD)/logs/parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/parasitics.log; exit 1; }

# What the frozen comparison of sign-off leaves out: the instances touched over all
# rounds against the specification's cap, the RAMs and the power grid.
# After sign-off of the ECO revision, ECO_FROZEN_REPORT names its report, whose frozen
# figures must agree with the count here.
ECO_FROZEN_REPORT ?=
check-eco:
	python3 scripts/check_eco.py --base $(RESULTS_DIR)/final.def --eco $(ECO_RESULTS)/final.def \
	  --max-touched-pct $(MAX_TOUCHED_PCT) $(if $(ECO_FROZEN_REPORT),--frozen-report $(ECO_FROZEN_REPORT))
	python3 scripts/check_vt.py $(ECO_RESULTS)/final.def --max-slvt-pct $(MAX_SLVT_PCT) --physical $(PHYSICAL_CELLS)
	$(EQUIV) --netlist $(ECO_RESULTS)/final.v --run $(ECO_BUILD)/equiv $(EQUIV_ARGS)

# HAND-OFF
# Views of both routed revisions for the chip, each in a hand-off folder of its own:
# GDS, abstract LEF, a Liberty view and constraints for each mode at every corner,
# netlist and SPEF. Sign-off's port delays count from a register's clock arrival, which
# differs by corner, so the hand-off constraints hold them as numbers, measured on
# sign-off's parasitics. The sign-off run leaves those in its own folder, and its single
# set of extraction rules makes them the same at every corner.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SPEF ?= build/signoff/$(DESIGN_NAME)/parasitics
ECO_HANDOFF_SPEF ?= build/signoff/$(DESIGN_NAME)_eco/parasitics
B0_SPEF := build/signoff/$(DESIGN_NAME)_b0/parasitics
TIMER := $(PIN) openroad -threads $(THREADS) -no_init -exit
spef_name = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# The hand-off constraints are held to sign-off's at every port. Both are written to
# 0.0001 ps, and the timer keeps times in single precision, whose step is 0.0002 ps at
# the 2.5 ns of hclk.
HANDOFF_SDC_BOUND := 0.01

# The views are held to flat timing of the block at every port, 5 ps either way. A view
# that reads more slack than the block hides a miss from the chip, and one that reads
# less makes the chip add buffers that no path needs.
HANDOFF_VIEW_ABOVE := 5
HANDOFF_VIEW_BELOW := 5

# In each folder, for a mode $(6) and a corner $(7): sign-off's constraints as the
# timer reads them, with the clock arrivals at their reference registers and the slack
# at every port, the hand-off constraints written from them, and the slack with those.
define handoff_constraints
$(3)/work/$(6)_$(7).signoff.sdc $(3)/work/$(6)_$(7).references.tsv $(3)/work/$(6)_$(7).signoff.tsv &: \
  $(2)/final.gds $(4)/$(call spef_name,$(7)).spef constraints/$(DESIGN_NAME)_$(6).sdc $(HANDOFF_TIMING)
	@mkdir -p $(3)/work
	CLK_PERIOD_PS=$(5) SIGNOFF_MODE=$(6) HANDOFF_CORNER=$(7) HANDOFF_DEF=$(2)/final.def \
	  HANDOFF_SPEF=$(4)/$(call spef_name,$(7)).spef SDC_FILE=constraints/$(DESIGN_NAME)_$(6).sdc \
	  HANDOFF_SLACK=$(3)/work/$(6)_$(7).signoff.tsv HANDOFF_RAW_SDC=$(3)/work/$(6)_$(7).signoff.sdc \
	  HANDOFF_REFERENCES=$(3)/work/$(6)_$(7).references.tsv $(TIMER) flow/handoff_timing.tcl \
	  > $(3)/work/$(6)_$(7).signoff.log 2>&1 || { tail -20 $(3)/work/$(6)_$(7).signoff.log; exit 1; }

$(3)/$(DESIGN_NAME)_$(6)_$(7).sdc: $(3)/work/$(6)_$(7).signoff.sdc $(3)/work/$(6)_$(7).references.tsv \
  scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --written $(3)/work/$(6)_$(7).signoff.sdc \
	  --references $(3)/work/$(6)_$(7).references.tsv --constraints constraints/$(DESIGN_NAME)_$(6).sdc \
	  --layout $(patsubst $(CURDIR)/%,%,$(2))/final.def --parasitics $(4)/$(call spef_name,$(7)).spef \
	  --mode $(6) --corner $(7) --out $$@

$(3)/work/$(6)_$(7).handoff.tsv: $(3)/$(DESIGN_NAME)_$(6)_$(7).sdc $(2)/final.gds \
  $(4)/$(call spef_name,$(7)).spef $(HANDOFF_TIMING)
	HANDOFF_CORNER=$(7) HANDOFF_DEF=$(2)/final.def HANDOFF_SPEF=$(4)/$(call spef_name,$(7)).spef \
	  SDC_FILE=$(3)/$(DESIGN_NAME)_$(6)_$(7).sdc HANDOFF_SLACK=$$@ $(TIMER) flow/handoff_timing.tcl \
	  > $(3)/work/$(6)_$(7).handoff.log 2>&1 || { tail -20 $(3)/work/$(6)_$(7).handoff.log; exit 1; }
endef

# The Liberty view of a corner $(6), one router session each, from the functional
# hand-off constraints without the ports' driving cells, since the view would count a
# driving cell into every arc of its port. The slow session also writes the netlist and
# the abstract. The view then stands in a small top of its own and is timed with the
# same constraints as the flat block.
define handoff_view
$(3)/work/views_$(6).sdc: $(3)/$(DESIGN_NAME)_func_$(6).sdc
	{ echo "# $$< without the driving cells, for the timing views"; grep -v '^set_driving_cell' $$<; } > $$@

$(3)/$(DESIGN_NAME)_$(6).lib $(if $(filter slow,$(6)),$(3)/$(DESIGN_NAME).v $(3)/$(DESIGN_NAME).lef) &: \
  $(2)/final.gds $(3)/work/views_$(6).sdc $(4)/$(call spef_name,$(6)).spef flow/common.tcl flow/handoff.tcl \
  $(PRE_VIEWS_TCL)
	HANDOFF_CORNER=$(6) HANDOFF_DIR=$(abspath $(3)) RESULTS_DIR=$(abspath $(2)) SDC_FILE=$(3)/work/views_$(6).sdc \
	  HANDOFF_SPEF=$(4)/$(call spef_name,$(6)).spef $(PNR) flow/handoff.tcl \
	  > $(3)/work/views_$(6).log 2>&1 || { tail -20 $(3)/work/views_$(6).log; exit 1; }

$(3)/work/views_$(6).tsv: $(3)/$(DESIGN_NAME)_$(6).lib $(3)/$(DESIGN_NAME).v $(3)/$(DESIGN_NAME).lef \
  $(3)/$(DESIGN_NAME)_func_$(6).sdc flow/common.tcl flow/handoff_model.tcl flow/port_slack.tcl
	HANDOFF_CORNER=$(6) HANDOFF_NETLIST=$(3)/$(DESIGN_NAME).v HANDOFF_LEF=$(3)/$(DESIGN_NAME).lef \
	  HANDOFF_LIB=$(3)/$(DESIGN_NAME)_$(6).lib HANDOFF_MODEL_TOP=$(3)/work/views_$(6).v \
	  SDC_FILE=$(3)/$(DESIGN_NAME)_func_$(6).sdc HANDOFF_SLACK=$$@ $(TIMER) flow/handoff_model.tcl \
	  > $(3)/work/views_$(6).model.log 2>&1 || { tail -20 $(3)/work/views_$(6).model.log; exit 1; }
endef

# A revision $(1): its results $(2), hand-off folder $(3), sign-off parasitics $(4),
# clock period $(5) and, where given, an abstract $(6) that its own must equal in every
# pin and in the macro's size, origin and class.
define handoff_revision
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(1),$(2),$(3),$(4),$(5),$(mode),$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(1),$(2),$(3),$(4),$(5),$(corner))))

$(3)/$(DESIGN_NAME).gds: $(2)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(3)/$(DESIGN_NAME).spef: $(4)/SS.spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

HANDOFF_FILES += $(addprefix $(3)/$(DESIGN_NAME),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.sdc)))

# The hand-off constraints against sign-off's in every mode, and the views against the
# flat block, each with a table of the worst and the most different ports of each
# interface. Then each view read back in a fresh session and held to the RTL's ports, the
# abstract to the routed die and layers, and the timing views to their order of speed.
HANDOFF_TABLES += $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(3)/work/$(mode)_%.signoff.tsv) \
  $(HANDOFF_CORNERS:%=$(3)/work/$(mode)_%.handoff.tsv)) $(HANDOFF_CORNERS:%=$(3)/work/views_%.tsv)
HANDOFF_COMPARE += python3 scripts/compare_slack.py --title "$(1) constraints" --names sign-off hand-off \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--pair $(mode)-$(corner) \
  $(3)/work/$(mode)_$(corner).signoff.tsv $(3)/work/$(mode)_$(corner).handoff.tsv)) \
  --above-ps $(HANDOFF_SDC_BOUND) --below-ps $(HANDOFF_SDC_BOUND) --table $(3)/$(DESIGN_NAME)_constraints_check.txt \
  || failed="$$$$failed $(1)-constraints"; \
  python3 scripts/compare_slack.py --title "$(1) views" --names flat view \
  $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(3)/work/func_$(corner).handoff.tsv $(3)/work/views_$(corner).tsv) \
  --above-ps $(HANDOFF_VIEW_ABOVE) --below-ps $(HANDOFF_VIEW_BELOW) --table $(3)/$(DESIGN_NAME)_views_check.txt \
  || failed="$$$$failed $(1)-views";
HANDOFF_CHECK += $(PIN) python3 scripts/check_handoff.py --views $(3) --design $(DESIGN_NAME) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --rtl rtl/$(DESIGN_NAME).sv --def $(2)/final.def \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --top-signal-layer $(MAX_ROUTING_LAYER) \
  --supply-layer M9 $(if $(6),--reference-lef $(6)) || failed="$$$$failed $(1)-views-read";
endef

HANDOFF_TIMING := flow/common.tcl flow/handoff_timing.tcl flow/port_slack.tcl
ifeq ($(REVISION),b0)
# B0 keeps the base's outline and pins, so its abstract is held to the base's.
$(eval $(call handoff_revision,b0,$(RESULTS_DIR),$(BUILD)/handoff,$(B0_SPEF),$(CLK_PERIOD_PS),\
  build/flow/handoff/$(DESIGN_NAME).lef))
else
$(eval $(call handoff_revision,base,$(RESULTS_DIR),$(BUILD)/handoff,$(HANDOFF_SPEF),$(CLK_PERIOD_PS)))
$(eval $(call handoff_revision,eco,$(ECO_RESULTS),$(ECO_BUILD)/handoff,$(ECO_HANDOFF_SPEF),$(ECO_PERIOD_PS)))
endif

# Every comparison and check runs, and the target fails when any of them failed.
.PHONY: handoff handoff-compare check-handoff
handoff: $(HANDOFF_FILES)

handoff-compare: $(HANDOFF_TABLES) scripts/compare_slack.py
	@failed=""; $(HANDOFF_COMPARE) \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi

check-handoff: $(HANDOFF_TABLES) scripts/compare_slack.py scripts/check_handoff.py
	@failed=""; $(HANDOFF_CHECK) $(HANDOFF_COMPARE) \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi

# SIGN-OFF
# Both revisions: the base is signed off on its routed database, whose sign-off
# parasitics the ECO round then times, and the ECO revision is signed off on the last
# round. The project's own checks follow for both. Every step runs and the target fails
# when any of them failed. The hand-off takes a timer session for each view, mode and
# corner, and these run side by side. SIGNOFF_ARGS=--record renews the recorded figures
# in runs/signoff.csv, and SIGNOFF_ARGS=--release holds both runs to the release bars.
SIGNOFF_ARGS ?=
# Make runs a recipe line that names the MAKE variable even under -n, and this one runs
# sign-off, so the sub-makes are named through a variable of their own.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
signoff: route
	@failed=""; \
	$(PIN) signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(SIGNOFF_MAKE) eco || failed="$$failed eco"; \
	$(PIN) signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed signoff-eco"; \
	$(SIGNOFF_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(SIGNOFF_MAKE) check-slack || failed="$$failed check-slack"; \
	$(SIGNOFF_MAKE) check-vt || failed="$$failed check-vt"; \
	$(SIGNOFF_MAKE) check-clocks || failed="$$failed check-clocks"; \
	$(SIGNOFF_MAKE) scan-shift SCAN_NETLIST=$(RESULTS_DIR)/final.v || failed="$$failed scan-shift"; \
	$(SIGNOFF_MAKE) equiv || failed="$$failed equiv"; \
	$(SIGNOFF_MAKE) xprop || failed="$$failed xprop"; \
	$(SIGNOFF_MAKE) check-eco ECO_FROZEN_REPORT=build/signoff/$(DESIGN_NAME)_eco/report.json || failed="$$failed check-eco"; \
	$(SIGNOFF_MAKE) scan-shift SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_BUILD=$(ECO_BUILD)/scan || failed="$$failed scan-shift-eco"; \
	$(SIGNOFF_MAKE) -j $(THREADS) handoff THREADS=1 || failed="$$failed handoff"; \
	$(SIGNOFF_MAKE) -j $(THREADS) check-handoff THREADS=1 || failed="$$failed check-handoff"; \
	$(SIGNOFF_MAKE) signoff-b0 || failed="$$failed b0"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# Revision B0 from the base's netlist to GDS in its own folder, its sign-off, and then
# the project's checks of B0.
B0_MAKE = $(SIGNOFF_MAKE) REVISION=b0
.PHONY: b0 signoff-b0
b0:
	$(B0_MAKE) route

signoff-b0:
	@failed=""; \
	$(B0_MAKE) route || failed="$$failed route"; \
	$(PIN) signoff run signoff/$(DESIGN_NAME)_b0.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(B0_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(B0_MAKE) check-scan-order || failed="$$failed check-scan-order"; \
	$(B0_MAKE) check-floorplan-spares-planted || failed="$$failed check-floorplan-spares-planted"; \
	$(B0_MAKE) spares-list || failed="$$failed spares-list"; \
	$(B0_MAKE) check-slack || failed="$$failed check-slack"; \
	$(B0_MAKE) check-vt || failed="$$failed check-vt"; \
	$(B0_MAKE) check-clocks || failed="$$failed check-clocks"; \
	$(B0_MAKE) scan-shift SCAN_NETLIST=build/b0/results/final.v SCAN_BUILD=build/b0/scan || failed="$$failed scan-shift"; \
	$(B0_MAKE) equiv || failed="$$failed equiv"; \
	$(B0_MAKE) hold-removal || failed="$$failed hold-removal"; \
	$(B0_MAKE) -j $(THREADS) handoff THREADS=1 || failed="$$failed handoff"; \
	$(B0_MAKE) -j $(THREADS) check-handoff THREADS=1 || failed="$$failed check-handoff"; \
	if [ -n "$$failed" ]; then echo "signoff-b0: failed:$$failed"; exit 1; fi; echo "signoff-b0: every step passed"

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/scan.mk
include scripts/equiv_planted.mk
include formal/model.mk
include scripts/timer.mk
include scripts/hold_removal.mk
