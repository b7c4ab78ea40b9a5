# PLANTED FAULT
# A copy of the last netlist with the gate into the data pin of one register inverted,
# checked with the equivalence job's own settings. The target passes only when the job
# reports the copy as not equal, and fails on a proof, on no answer and on an error.
PLANTED_DIR := $(BUILD)/equiv_planted
# The AHB read data register is reset straight from hresetn, so the fault shows a few hclk
# cycles after reset. The same fault into a register without a reset (a next-hop bit) gave
# no answer.
PLANTED_PORT := ahb_hrdata[0]
PLANTED_LIBS := $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
PLANTED_NETLIST := $(PLANTED_DIR)/planted.v

.PHONY: equiv-planted
equiv-planted: $(RESULTS_DIR)/placed.odb
	@mkdir -p $(PLANTED_DIR)
	$(PIN) python3 scripts/plant_fault.py --netlist $(RESULTS_DIR)/$(LAST_STAGE).v --liberty $(PLANTED_LIBS) \
	  --port '$(PLANTED_PORT)' --out $(PLANTED_NETLIST)
	@$(EQUIV) --netlist $(PLANTED_NETLIST) --run $(PLANTED_DIR)/run $(EQUIV_ARGS) > $(PLANTED_DIR)/equiv.txt; \
	  status=$$?; cat $(PLANTED_DIR)/equiv.txt; \
	  if [ $$status -eq 1 ] && tail -1 $(PLANTED_DIR)/equiv.txt | grep -q '^equiv: NOT EQUAL (exit 1)'; then \
	    echo "equiv-planted: the job reports the planted fault"; \
	  else echo "equiv-planted: the job did not report the planted fault (exit $$status)"; exit 1; fi
