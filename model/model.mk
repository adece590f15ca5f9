# ------------------------------------------------------------------
# model.mk
# Reference model tests and Murphi model checks
# ------------------------------------------------------------------

MODEL_DIR    := model
MURPHI_DIR   := $(MODEL_DIR)/murphi
MODEL_BUILD  ?= build/model
RUMUR        ?= rumur
RUMUR_FLAGS  := --threads 4 --deadlock-detection stuck
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16

set_const = sed 's/^\( *$(1) *:\) *[0-9]*;/\1 $(2);/'

# ------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------

MODEL_PASS := slot_protocol slot_same_cycle arbiter_rev_b arbiter_rev_a
MODEL_FAIL := slot_no_rule slot_no_same_cycle arbiter_no_full_wins arbiter_late_full

# With four threads the verifier reports whichever error a thread meets
# first, so a variant may name any of the faults that its trace leads to.
EXPECT_slot_no_rule         := read of a slot that holds no stored block|descriptor carries a tag the NI still holds
EXPECT_slot_no_same_cycle   := read of a slot that holds no stored block
EXPECT_arbiter_no_full_wins := write queue overflow
EXPECT_arbiter_late_full    := write queue overflow

$(MODEL_BUILD)/slot_protocol.m: $(MURPHI_DIR)/slot_protocol.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/slot_same_cycle.m: $(MURPHI_DIR)/slot_protocol.m
	mkdir -p $(@D)
	$(call set_const,NI_RULE,2) $< > $@

$(MODEL_BUILD)/slot_no_rule.m: $(MURPHI_DIR)/slot_protocol.m
	mkdir -p $(@D)
	$(call set_const,NI_RULE,0) $< > $@

$(MODEL_BUILD)/slot_no_same_cycle.m: $(MURPHI_DIR)/slot_protocol.m
	mkdir -p $(@D)
	$(call set_const,NI_RULE,2) $< | $(call set_const,SAME_CYCLE,0) > $@

$(MODEL_BUILD)/arbiter_rev_b.m: $(MURPHI_DIR)/bank_arbiter.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/arbiter_rev_a.m: $(MURPHI_DIR)/bank_arbiter.m
	mkdir -p $(@D)
	$(call set_const,REV,0) $< > $@

$(MODEL_BUILD)/arbiter_no_full_wins.m: $(MURPHI_DIR)/bank_arbiter.m
	mkdir -p $(@D)
	$(call set_const,FULL_WINS,0) $< > $@

$(MODEL_BUILD)/arbiter_late_full.m: $(MURPHI_DIR)/bank_arbiter.m
	mkdir -p $(@D)
	$(call set_const,LATE_FULL,1) $< > $@

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a passing configuration must report no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model-force
	./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log | sed 's/^/$*: /'
	touch $@

# a configuration without a decided rule must fail, and for the expected reason
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier model-force
	if ./$< > $(MODEL_BUILD)/$*.log 2>&1; then echo "$*: no counterexample"; exit 1; fi
	grep -q -E "$(EXPECT_$*)" $(MODEL_BUILD)/$*.log || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	echo "$*: counterexample as expected ($(EXPECT_$*))"
	touch $@

.PHONY: model model-unit model-vectors model-force
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model-force:

model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

# the model checker comes from Debian's rumur package
$(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail): | model-checker

.PHONY: model-checker
model-checker:
	@command -v $(RUMUR) > /dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }

model-unit:
	cd $(MODEL_DIR) && python3 -m unittest test_tdq_model

# committed vector files must match the generator
model-vectors:
	mkdir -p $(MODEL_BUILD)/vectors
	python3 $(MODEL_DIR)/gen_vectors.py --out $(MODEL_BUILD)/vectors
	cmp $(MODEL_BUILD)/vectors/quant_vectors.hex tests/cases/quant_vectors.hex
	cmp $(MODEL_BUILD)/vectors/combine_vectors.hex tests/cases/combine_vectors.hex
