# Murphi models

MODEL_DIR := model
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16
RUMUR ?= rumur
MODEL_CC ?= gcc

MODEL_NAMES := ownership pipeline
MODEL_FAULTS := ownership:1 ownership:2 ownership:3 ownership:4 ownership:5 ownership:6 \
                pipeline:1 pipeline:2 pipeline:3 pipeline:4 pipeline:5 pipeline:6 pipeline:7

# the pipeline clock always ticks, so its deadlock check is the drain stall
RUMUR_FLAGS_ownership := --deadlock-detection stuttering --pack-state off
RUMUR_FLAGS_pipeline := --deadlock-detection off --pack-state off

.PHONY: model model-faults model-install model-clean

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur, see make model-install)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

# compile it
$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run it, keeping the log only when it passes in time
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model $*: checking with $(MODEL_THREADS) threads, limit $(MODEL_SECONDS) s"
	@timeout $(MODEL_SECONDS) $< > $@.run; status=$$?; \
	grep -E "cover|states, " $@.run; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  sed -n '/error trace for the error/{n;n;p;}' $@.run; \
	  echo "model $*: FAIL, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@; \
	echo "model $*: PASS"

# every planted fault must be caught
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; number=$${fault##*:}; \
	  base=$(MODEL_BUILD)/$${name}_fault$$number; \
	  sed "s/^  FAULT: 0;/  FAULT: $$number;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  flags=$$(if [ $$name = pipeline ]; then echo "$(RUMUR_FLAGS_pipeline)"; else echo "$(RUMUR_FLAGS_ownership)"; fi); \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) $$flags --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$base.bin > $$base.log; status=$$?; \
	  reason=$$(sed -n '/error trace for the error/{n;n;p;}' $$base.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && [ -n "$$reason" ]; then \
	    echo "model $$name fault $$number: caught ($$reason)"; \
	  else \
	    echo "model $$name fault $$number: FAIL, not caught (status $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

model-install:
	apt-get update
	apt-get install -y rumur

model-clean:
	rm -rf $(MODEL_BUILD)
