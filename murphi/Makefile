BUILD ?= ../build/murphi
MODELS := gather_messages gather_pipeline
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
DEADLOCK_gather_messages := stuck
DEADLOCK_gather_pipeline := stuttering
TIME_LIMIT ?= 300

.PHONY: model check-tools
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found"; exit 1; }

$(BUILD)/%.c: %.m | check-tools
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out (status 124) or any error report fails the target.
$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -30 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log
	touch $@
