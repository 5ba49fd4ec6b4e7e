# ---------------------------------------------------------------------------
# Makefile  Murphi models of the queue protocol
# ---------------------------------------------------------------------------

BUILD  := ../build/model
RUMUR  := rumur
RFLAGS := --threads 4 --pack-state off --set-capacity 1000000000
CC     := cc
CFLAGS := -O2 -mcx16
LIMIT  := 300

MODELS := lsq_messages lsq_pipeline

.PHONY: all pass counterexamples clean
.SECONDARY:

all: pass counterexamples

pass: $(MODELS:%=$(BUILD)/%.pass)

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error fails the run
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired" $(BUILD)/$*.log
	touch $@

# ---------------------------------------------------------------------------
# Refuted rules
# ---------------------------------------------------------------------------

# Each switch puts back one refuted rule, and the run must fail on its property
define refute
$(BUILD)/$(2).m: $(1).m
	mkdir -p $(BUILD)
	sed 's/^\(  $(2) *\): false;/\1: true;/' $$< > $$@
	grep -q '^  $(2) *: true;' $$@

$(BUILD)/$(2).refuted: $(BUILD)/$(2)
	! timeout $(LIMIT) $$< > $(BUILD)/$(2).log 2>&1
	grep -q '$(3)' $(BUILD)/$(2).log
	grep -E "states, .* rules fired" $(BUILD)/$(2).log
	touch $$@

counterexamples: $(BUILD)/$(2).refuted
endef

$(eval $(call refute,lsq_pipeline,OLD_HEAD_WRAP,head never leads the tail))
$(eval $(call refute,lsq_pipeline,OLD_FLUSH_TAIL,entries valid exactly between head and tail))
$(eval $(call refute,lsq_pipeline,OLD_ADD,live banks contiguous from bank 0))
$(eval $(call refute,lsq_pipeline,NO_FULL_WRAP,allocation of a live store entry))
$(eval $(call refute,lsq_pipeline,NO_EMPTY_WRAP,an empty ROB leaves no load))
$(eval $(call refute,lsq_messages,EARLY_DISABLE,allocation in a gated bank))
$(eval $(call refute,lsq_messages,LATE_RESULTS,completion for an op that did not search))

clean:
	rm -rf $(BUILD)
