# -----------------------------------------------------------------------------
# Makefile : model checks of the miss, fill and replay protocol
# -----------------------------------------------------------------------------

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= $(abspath ../build/formal)

CFLAGS_MODEL := -O2 -mcx16
DEADLOCK_miss_protocol            := stuck
DEADLOCK_miss_protocol_one_entry  := stuck
DEADLOCK_pipeline                 := stuttering

RUNS    := miss_protocol miss_protocol_one_entry pipeline
LOGS    := $(RUNS:%=$(BUILD)/%.log)

.PHONY: model mutants clean FORCE
.DELETE_ON_ERROR:

model: $(LOGS)
	@grep -H "states," $(LOGS)

# =============================================================================
# Models
# =============================================================================

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# A second run with one miss entry, so that a miss finds no free entry.
$(BUILD)/miss_protocol_one_entry.m: miss_protocol.m | $(BUILD)
	sed 's/^  ENTRY_COUNT   : 2;$$/  ENTRY_COUNT   : 1;/' $< > $@
	! cmp -s $< $@

# The logs are rebuilt on every call, so that a missing tool fails the target.
$(BUILD)/%.log: $(BUILD)/%.m FORCE
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) $< -o $(BUILD)/$*.c
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $@.run || { tail -60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

$(BUILD):
	mkdir -p $@

FORCE:

# =============================================================================
# Mutants
# =============================================================================

# Each script in mutants/ breaks one rule of a model, and its expect line names
# the check that must then fail. A mutant that passes or fails on another
# check stops the target.
mutants: | $(BUILD)
	@mkdir -p $(BUILD)/mutants
	@for script in mutants/*.sed; do \
	  name=$$(basename $$script .sed); \
	  model=$${name%%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$script); \
	  base=$(BUILD)/mutants/$$name; \
	  sed -f $$script $$model.m > $$base.m; \
	  if cmp -s $$model.m $$base.m; then echo "$$name: script changes nothing"; exit 1; fi; \
	  flags="--deadlock-detection stuck"; \
	  if [ $$model = pipeline ]; then flags="--deadlock-detection stuttering"; fi; \
	  $(RUMUR) --quiet --threads $(THREADS) $$flags $$base.m -o $$base.c || exit 1; \
	  $(CC) $(CFLAGS_MODEL) -o $$base $$base.c -lpthread || exit 1; \
	  if timeout $(LIMIT) $$base > $$base.log; then echo "$$name: not detected"; exit 1; fi; \
	  if ! grep -q "error(s) found" $$base.log; then echo "$$name: no verdict"; exit 1; fi; \
	  if ! grep -Eq "$$expect" $$base.log; then echo "$$name: failed on another check"; exit 1; fi; \
	  echo "$$name: $$(grep -m1 -E 'failed|violated|deadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
