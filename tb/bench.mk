# BENCH SETTINGS
BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 3
BENCH_PERIOD_NS ?= 0.9259
BENCH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/models/*.sv))
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_BINARY := $(BENCH_BUILD)/verilated/Vdaisy_lfe_tb

.PHONY: bench cases xprop

# BENCH
# Each run is one entry of design.json, with the clock period appended last.
$(BENCH_BINARY): tb/daisy_lfe_tb.sv $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --top-module daisy_lfe_tb -Mdir $(@D) \
	  $(BENCH_CELLS) $(BENCH_RTL) tb/daisy_lfe_tb.sv > $(BENCH_BUILD)/verilate.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/verilate.log; exit 1; }

bench: $(BENCH_BINARY)
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs listed in design.json"; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-18s %s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# CASES
# The vectors in tests/cases are generated and committed, so a fresh copy must match them.
cases:
	@rm -rf $(BENCH_BUILD)/cases
	python3 model/gen_cases.py --out $(BENCH_BUILD)/cases
	diff -r $(BENCH_BUILD)/cases tests/cases > $(BENCH_BUILD)/cases.diff \
	  || { echo "cases: tests/cases differs from the generator's output"; head -5 $(BENCH_BUILD)/cases.diff; exit 1; }

# XPROP
# A four-state run of the simulator named in tools/tools.mk.
xprop:
	@test -n "$(FOUR_STATE_SIM)" || { echo "xprop: FOUR_STATE_SIM is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_CELLS) $(BENCH_RTL) tb/xprop_tb.sv > $(BENCH_BUILD)/xprop.f
	$(FOUR_STATE_SIM) -f $(BENCH_BUILD)/xprop.f --top xprop_tb +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_BUILD)/xprop.log 2>&1; status=$$?; \
	  grep -v '^\s*$$' $(BENCH_BUILD)/xprop.log | tail -3; \
	  [ $$status = 0 ] && grep -q '^XPROP PASS' $(BENCH_BUILD)/xprop.log
