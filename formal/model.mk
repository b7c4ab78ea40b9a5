# MODEL CHECKING
# Both Murphi models, outside CI. Debian's rumur generates C, which is built with
# -mcx16 for its lock-free queue. Each model run must finish within five minutes.
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := lfe_link lfe_pipeline

.PHONY: model model-protocol model-bounds

model: model-protocol model-bounds

model-protocol: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).log)
	@for m in $(MODELS); do \
	  grep -q "No error found" $(MODEL_BUILD)/$$m.log || { echo "model: $$m failed"; exit 1; }; \
	  echo "model: $$m: $$(grep -h 'states, ' $(MODEL_BUILD)/$$m.log)"; \
	done

$(MODEL_BUILD)/%.log: formal/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $@.new 2>&1; status=$$?; mv $@.new $@; tail -5 $@; \
	  [ $$status = 0 ] && grep -q "No error found" $@

# CROSSING BOUNDS
# Each case of the link model is bound:value:late resolution:expected result. Every bound is
# checked at its stated value with and without late resolution, and one hclk cycle tighter
# with it, where the model must find a counterexample to that bound's invariant. The tighter
# CLK_IN_RESET case after rst_n is also the old bound of 4 cycles.
BOUND_CASES := \
  RISE_AFTER_RESET:3:true:pass RISE_AFTER_RESET:3:false:pass RISE_AFTER_RESET:2:true:fail \
  RISE_AFTER_RST_N:5:true:pass RISE_AFTER_RST_N:5:false:pass RISE_AFTER_RST_N:4:true:fail \
  FALL_AFTER_RESET:9:true:pass FALL_AFTER_RESET:9:false:pass FALL_AFTER_RESET:8:true:fail \
  LINK_AFTER_HRESETN:9:true:pass LINK_AFTER_HRESETN:9:false:pass LINK_AFTER_HRESETN:8:true:fail \
  PENDING_CLEAR:5:true:pass PENDING_CLEAR:5:false:pass PENDING_CLEAR:4:true:fail \
  READ_WAIT:7:true:pass READ_WAIT:7:false:pass READ_WAIT:6:true:fail

bound_field = $(word $(2),$(subst :, ,$(1)))
bound_name = $(call bound_field,$(1),1)_$(call bound_field,$(1),2)_$(if $(filter true,$(call bound_field,$(1),3)),late,on_time)
BOUND_LOGS := $(foreach c,$(BOUND_CASES),$(MODEL_BUILD)/bounds/$(call bound_name,$(c)).log)

# A case passes on "No error found", or fails on its bound's invariant and nothing else.
# Only the checked bound's timer runs, so no other invariant can fire.
define bound_case
$(MODEL_BUILD)/bounds/$(1).m: formal/lfe_link.m formal/model.mk
	@mkdir -p $$(@D)
	sed -e 's/^  CHECKED_BOUND : .*;/  CHECKED_BOUND : $(2);/' \
	  -e 's/^  $(2)_BOUND : .*;/  $(2)_BOUND : $(3);/' \
	  -e 's/^  LATE_RESOLUTION : .*;/  LATE_RESOLUTION : $(4);/' $$< > $$@
	grep -q '^  CHECKED_BOUND : $(2);' $$@ && grep -q '^  $(2)_BOUND : $(3);' $$@ \
	  && grep -q '^  LATE_RESOLUTION : $(4);' $$@

$(MODEL_BUILD)/bounds/$(1).log: $(MODEL_BUILD)/bounds/$(1).m
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$(basename $$@).c $$<
	cc -O2 -mcx16 -o $$(basename $$@) $$(basename $$@).c -lpthread
	timeout 300 $$(basename $$@) > $$(basename $$@).out 2>&1; status=$$$$?; \
	  if [ $(5) = pass ]; then [ $$$$status = 0 ] && grep -q "No error found" $$(basename $$@).out; \
	  else [ $$$$status = 1 ] && grep -q '^\s*invariant ".*" failed' $$(basename $$@).out \
	    && ! grep -q 'assertion\|deadlock\|liveness' $$(basename $$@).out; fi \
	  || { echo "model: $(1) did not $(5)"; tail -5 $$(basename $$@).out; exit 1; }
	cp $$(basename $$@).out $$@
endef

$(foreach c,$(BOUND_CASES),$(eval $(call bound_case,$(call bound_name,$(c)),$(call bound_field,$(c),1),$(call bound_field,$(c),2),$(call bound_field,$(c),3),$(call bound_field,$(c),4))))

model-bounds: $(BOUND_LOGS)
	@for log in $(BOUND_LOGS); do \
	  printf '%-36s %s\n' $$(basename $$log .log) "$$(grep -h 'states, \|failed' $$log | tr -s ' \t' ' ' | head -2 | tr '\n' ' ')"; \
	done
