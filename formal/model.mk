# MODEL CHECKING
# Both Murphi models, outside CI. Debian's rumur generates C, which is built with
# -mcx16 for its lock-free queue. Each model must finish within five minutes.
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := lfe_link lfe_pipeline

.PHONY: model

model: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).log)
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
