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
DEADLOCK_miss_protocol_preload    := stuck
DEADLOCK_pipeline                 := stuttering
DEADLOCK_pipeline_three           := stuttering
DEADLOCK_pipeline_preload         := stuttering
DEADLOCK_pipeline_preload_full    := stuttering

RUNS    := miss_protocol miss_protocol_one_entry miss_protocol_preload \
           pipeline pipeline_three pipeline_preload pipeline_preload_full
LOGS    := $(RUNS:%=$(BUILD)/%.log)

.PHONY: model mutants check-tools clean FORCE
.DELETE_ON_ERROR:

model: $(LOGS)
	@grep -H "states," $(LOGS)

# =============================================================================
# Models
# =============================================================================

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# A second run with one miss entry, so that a miss finds no free entry.
$(BUILD)/miss_protocol_one_entry.m: miss_protocol.m Makefile | $(BUILD)
	sed 's/^  ENTRY_COUNT   : 2;$$/  ENTRY_COUNT   : 1;/' $< > $@
	! cmp -s $< $@

# Each rank on its own sample index, so that the sample preload runs. Lines
# have two beats to stay within the time.
$(BUILD)/miss_protocol_preload.m: miss_protocol.m Makefile | $(BUILD)
	sed -e 's/^  TABLE_FITS    : false;$$/  TABLE_FITS    : true;/' \
	    -e 's/^  LINE_BEATS    : 4;$$/  LINE_BEATS    : 2;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# A third context and a second line index, so that two contexts can refill
# while the holder waits. The reads are fixed, lines have two beats and the
# memory may refuse a request three cycles in a row, to stay within the time.
$(BUILD)/pipeline_three.m: pipeline.m Makefile | $(BUILD)
	sed -e 's/^  CONTEXT_COUNT     : 2;$$/  CONTEXT_COUNT     : 3;/' \
	    -e 's/^  ENTRY_COUNT       : 2;$$/  ENTRY_COUNT       : 3;/' \
	    -e 's/^  LINE_BEATS        : 4;$$/  LINE_BEATS        : 2;/' \
	    -e 's/^  LINE_INDEX_COUNT  : 1;$$/  LINE_INDEX_COUNT  : 2;/' \
	    -e 's/^  ACCEPT_GAP        : 1;$$/  ACCEPT_GAP        : 3;/' \
	    -e 's/^  HOLD_LIMIT        : 60;$$/  HOLD_LIMIT        : 71;/' \
	    -e 's/^  AGE_CHECK         : true;$$/  AGE_CHECK         : false;/' \
	    -e 's/^  FIXED_READS       : false;$$/  FIXED_READS       : true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 8

# Each rank on its own sample index, so that the sample preload runs, and five
# entries, so that it can take one while both contexts hold one and two stay
# free.
$(BUILD)/pipeline_preload.m: pipeline.m Makefile | $(BUILD)
	sed -e 's/^  TABLE_FITS        : false;$$/  TABLE_FITS        : true;/' \
	    -e 's/^  ENTRY_COUNT       : 2;$$/  ENTRY_COUNT       : 5;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# Three contexts and three entries with each rank on its own sample index, so
# that the preload can hold an entry while two contexts hold the others and
# the third misses. Reads, beats and the accept gap are those of
# pipeline_three. Context 0 reads rank 1 from its second read on, because the
# other sample misses all come before the preload can take an entry. The
# cover fails the run when no such miss is reached.
$(BUILD)/pipeline_preload_full.m: pipeline.m Makefile | $(BUILD)
	sed -e 's/^  CONTEXT_COUNT     : 2;$$/  CONTEXT_COUNT     : 3;/' \
	    -e 's/^  ENTRY_COUNT       : 2;$$/  ENTRY_COUNT       : 3;/' \
	    -e 's/^  LINE_BEATS        : 4;$$/  LINE_BEATS        : 2;/' \
	    -e 's/^  LINE_INDEX_COUNT  : 1;$$/  LINE_INDEX_COUNT  : 2;/' \
	    -e 's/^  TABLE_FITS        : false;$$/  TABLE_FITS        : true;/' \
	    -e 's/^  ACCEPT_GAP        : 1;$$/  ACCEPT_GAP        : 3;/' \
	    -e 's/^  HOLD_LIMIT        : 60;$$/  HOLD_LIMIT        : 66;/' \
	    -e 's/^  AGE_CHECK         : true;$$/  AGE_CHECK         : false;/' \
	    -e 's/^  FIXED_READS       : false;$$/  FIXED_READS       : true;/' \
	    -e 's/^  LATE_RANK         : false;$$/  LATE_RANK         : true;/' \
	    -e 's/^  FULL_COVER        : false;$$/  FULL_COVER        : true;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 11

# The logs are rebuilt on every call, so that a missing tool fails the target.
$(BUILD)/%.log: $(BUILD)/%.m FORCE | check-tools
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) $< -o $(BUILD)/$*.c
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $@.run || { tail -60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

$(BUILD):
	mkdir -p $@

# A missing checker or compiler stops the target with an error, never a skip.
check-tools:
	@command -v $(RUMUR) > /dev/null || { echo "error: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "error: C compiler $(CC) not found"; exit 1; }

FORCE:

# =============================================================================
# Mutants
# =============================================================================

# Each script in mutants/ breaks one rule of a model, and its expect line names
# the check that must then fail. A mutant that passes or fails on another
# check stops the target.
mutants: | $(BUILD) check-tools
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
	  echo "$$name: $$(grep -m1 -E 'failed|violated|deadlock|undefined|not hit' $$base.log | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
