# Murphi models of the resequencing rules and the slice update pipeline

BUILD ?= ../../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
MEMORY_KB ?= 16000000

models := rsq_messages rsq_messages_one_flow rsq_pipeline rsq_pipeline_follow_on

all: $(models:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# One flow, traffic through a long timeout, copies in the fabric
$(BUILD)/rsq_messages_one_flow.m: rsq_messages.m | $(BUILD)
	sed -e 's/^  FLOWS: 2;$$/  FLOWS: 1;/' \
	    -e 's/^  DUPLICATES: false;$$/  DUPLICATES: true;/' \
	    -e 's/^  SENDER_LEAD: 3;$$/  SENDER_LEAD: TAG_SPACE;/' \
	    -e 's/^  TIMEOUT: 1;$$/  TIMEOUT: 6;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 4
	mv $@.tmp $@

# W = 4 and a limited number of cells, so that follow-on skips occur
$(BUILD)/rsq_pipeline_follow_on.m: rsq_pipeline.m | $(BUILD)
	sed -e 's/^  WINDOW: 2;$$/  WINDOW: 4;/' \
	    -e 's/^  SEQ_SPACE: 8;$$/  SEQ_SPACE: 16;/' \
	    -e 's/^  LATE_LIMIT: 4;$$/  LATE_LIMIT: 8;/' \
	    -e 's/^  ARRIVALS: 3;$$/  ARRIVALS: 4;/' \
	    -e 's/^  CELL_LIMIT: 0;$$/  CELL_LIMIT: 4;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 5
	mv $@.tmp $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only if it finishes in time with no error.
$(BUILD)/%.log: $(BUILD)/%.verifier
	rm -f $@
	( ulimit -v $(MEMORY_KB); /usr/bin/time -f 'wall %e s, peak %M KB' \
	    timeout $(TIME_LIMIT) $(abspath $<) ) > $@.tmp 2>&1; \
	status=$$?; tail -n 4 $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	    echo "$*: FAILED (exit $$status), see $@.tmp"; exit 1; fi
	mv $@.tmp $@
	@echo "$*: passed"

clean:
	rm -rf $(BUILD)

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier
