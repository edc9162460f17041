# Protocol models

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/model
CASES := $(ROOT)/tests/cases

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := ncq_messages ncq_messages_two_pages bitmap_rmw
BROKEN := ncq_messages_early_sdb ncq_messages_shared_page ncq_messages_stale_data bitmap_rmw_early_sdb

.PHONY: all negative clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

negative: $(BROKEN:%=$(BUILD)/%.caught)

# Model sources and variants
$(BUILD)/ncq_messages.m: ncq_messages.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/ncq_messages_two_pages.m: ncq_messages.m
	@mkdir -p $(BUILD)
	sed -e 's/^  PAGE_COUNT: 1;/  PAGE_COUNT: 2;/' -e 's/^  CHUNK_COUNT: 1;/  CHUNK_COUNT: 2;/' $< > $@
	grep -q '^  PAGE_COUNT: 2;' $@ && grep -q '^  CHUNK_COUNT: 2;' $@

$(BUILD)/bitmap_rmw.m: bitmap_rmw.m
	@mkdir -p $(BUILD)
	cp $< $@

# Broken inputs: tests/cases/model_<name>_<model>.sed, with the expected report on its "expect:" line
$(BUILD)/ncq_messages_%.m: ncq_messages.m $(CASES)/model_%_messages.sed
	@mkdir -p $(BUILD)
	sed -f $(CASES)/model_$*_messages.sed $< > $@
	! cmp -s $< $@

$(BUILD)/bitmap_rmw_%.m: bitmap_rmw.m $(CASES)/model_%_bitmap.sed
	@mkdir -p $(BUILD)
	sed -f $(CASES)/model_$*_bitmap.sed $< > $@
	! cmp -s $< $@

# Verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	@echo "model: generating $*"
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# Runs that must pass
$(BUILD)/%.pass: $(BUILD)/%.exe
	@echo "model: checking $* (limit $(TIME_LIMIT) s)"
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h -A2 'State Space Explored' $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -h -A3 'error trace for\|not hit' $(BUILD)/$*.log | head -8; \
	  echo "model: $* FAILED, see $(BUILD)/$*.log"; exit 1; fi
	@echo "model: $* passed"
	@touch $@

# Broken variants must report the expected violation
$(BUILD)/%.caught: $(BUILD)/%.exe
	@echo "model: checking broken variant $*"
	@rm -f $@
	@case=$$(echo $* | sed -e 's/^ncq_messages_\(.*\)/\1_messages/' -e 's/^bitmap_rmw_\(.*\)/\1_bitmap/'); \
	expect=$$(sed -n 's/^# expect: //p' $(CASES)/model_$$case.sed); \
	test -n "$$expect" || { echo "model: no expect line for $*"; exit 1; }; \
	status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over $(TIME_LIMIT) s"; exit 1; fi; \
	grep -h -A2 'error trace for' $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 0 ] || ! grep -q "$$expect" $(BUILD)/$*.log; then \
	  echo "model: $* FAILED, the violation was not reported"; exit 1; fi
	@echo "model: $* reports the violation as expected"
	@touch $@

clean:
	rm -rf $(BUILD)
