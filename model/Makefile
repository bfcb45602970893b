# Murphi models of the read-tag protocol (rumur, Debian package rumur)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL := $(ROOT)/model
BUILD := $(ROOT)/build/model

THREADS := 4
LIMIT := timeout 300
CC := cc
CFLAGS := -O2 -mcx16

# passing runs, and the switched-off variants that must give their counterexample
PASS := tag_protocol tag_protocol_answers retire_pipeline
FAIL := tag_protocol_free_on_retire retire_pipeline_no_bypass

EXPECT_tag_protocol_free_on_retire := beat filed under a read that did not request it
EXPECT_retire_pipeline_no_bypass := retire order differs from issue order

# every run pins its own thread count, so runs never overlap
.NOTPARALLEL:

.PHONY: model tools $(PASS:%=pass-%) $(FAIL:%=fail-%)

model: tools $(PASS:%=pass-%) $(FAIL:%=fail-%)

tools:
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

# model sources and variants

$(BUILD)/tag_protocol.m: $(MODEL)/tag_protocol.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/tag_protocol_answers.m: $(MODEL)/tag_protocol.m
	mkdir -p $(BUILD)
	sed 's/^  DUT_FAULTS: true;$$/  DUT_FAULTS: false;/' $< > $@
	grep -q '^  DUT_FAULTS: false;$$' $@

$(BUILD)/tag_protocol_free_on_retire.m: $(MODEL)/tag_protocol.m
	mkdir -p $(BUILD)
	sed 's/^  QUARANTINE_ON_RETIRE: true;$$/  QUARANTINE_ON_RETIRE: false;/' $< > $@
	grep -q '^  QUARANTINE_ON_RETIRE: false;$$' $@

$(BUILD)/retire_pipeline.m: $(MODEL)/retire_pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/retire_pipeline_no_bypass.m: $(MODEL)/retire_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  NEXT_HEAD_BYPASS: true;$$/  NEXT_HEAD_BYPASS: false;/' $< > $@
	grep -q '^  NEXT_HEAD_BYPASS: false;$$' $@

# verifiers; a counterexample run uses one thread so its trace is a shortest one

$(PASS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

$(FAIL:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads 1 --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# runs

$(PASS:%=pass-%): pass-%: $(BUILD)/%.verifier
	$(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; echo "$*: FAILED"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: $$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tr -s ' \t' ' ')"

$(FAIL:%=fail-%): fail-%: $(BUILD)/%.verifier
	! $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -qF '$(EXPECT_$*)' $(BUILD)/$*.log || { tail -n 60 $(BUILD)/$*.log; echo "$*: expected counterexample not found"; exit 1; }
	@echo "$*: counterexample as expected, $$(grep -cE '^Rule .* fired' $(BUILD)/$*.log) steps"
