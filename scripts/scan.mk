# SCAN SHIFT
SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= $(RESULTS_DIR)/placed.v
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_FAULT_CHAIN ?= 5

# The kit models its flops as sequential tables, which a two-state simulator evaluates
# at once, so a bit could pass two flops on one edge. The shift therefore runs in the
# four-state simulator.
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(DESIGN_NAME) --chains $(SCAN_CHAINS) \
  --cell-models $(SCAN_CELL_MODELS) --ram-models $(wildcard rtl/models/*.sv) --simulator "$(FOUR_STATE_SIM)"

.PHONY: scan-shift scan-shift-fault

scan-shift: $(RESULTS_DIR)/placed.odb
	$(SCAN_SHIFT) --build $(SCAN_BUILD)

# The same check on a copy of the netlist with one chain cut halfway. It must fail on
# that chain and on no other.
scan-shift-fault: $(RESULTS_DIR)/placed.odb
	@mkdir -p $(SCAN_BUILD)/fault
	$(SCAN_SHIFT) --build $(SCAN_BUILD)/fault --break-chain $(SCAN_FAULT_CHAIN) > $(SCAN_BUILD)/fault/check.log; \
	  cat $(SCAN_BUILD)/fault/check.log; \
	  grep -q "^FAIL chain $(SCAN_FAULT_CHAIN):" $(SCAN_BUILD)/fault/check.log \
	  && [ "$$(grep -c '^FAIL chain' $(SCAN_BUILD)/fault/check.log)" = 1 ] \
	  || { echo "scan-shift-fault: the cut in chain $(SCAN_FAULT_CHAIN) was not found"; exit 1; }
